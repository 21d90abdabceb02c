# Simulator commands of the register activity table
# The build writes the program {binary}, and the run starts it in the project folder.
ACTIVITY_SIM = $(SIM_TOOL) verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module {top} --Mdir {work} -o {binary} {files}
ACTIVITY_SIM_RUN = {binary} {plusargs}

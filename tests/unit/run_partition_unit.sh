#!/bin/sh
# Partition unit test at 64 or 32 points
set -eu

points=${1:-64}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${2:-$root/build/partition_rtl/unit$points}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Set the transform length in a copy of the package
sed "s/parameter int FFT_POINTS = [0-9]*/parameter int FFT_POINTS = $points/" "$root/rtl/vdp_pkg.sv" > "$work/vdp_pkg.sv"
sources=$(sed -n 's/^\(rtl\/vdp_[a-z0-9_]*\.sv\)$/\1/p' "$root/tests/unit/vdp_partition_files.f" | grep -v vdp_pkg | sed "s|^|$root/|")

# Build the testbench
echo "unit: building at N = $points in $work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j 4 \
  --top-module vdp_partition_unit_tb --Mdir "$work/obj" "$work/vdp_pkg.sv" $sources \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/vdp_kit_cells.sv" "$root/tests/unit/vdp_partition_unit_tb.sv" > "$work/build.log"

# Run random vectors with gaps, then the reference model's vectors back to back
cd "$work"
python3 "$root/tests/unit/partition_unit_vectors.py" --points "$points" --emissions 70 --seed 5 --flush 20 21
"$work/obj/Vvdp_partition_unit_tb" +gaps=30
"$work/obj/Vvdp_partition_unit_tb" +gaps=0 +input="$root/tests/cases/partition_input.hex" \
  +expect="$root/tests/cases/partition_expect.n$points.hex"
echo "unit: N = $points passed"

# Early and late parasitics on a small hierarchical case

# MINMAX_READ chooses the files of the top and of both block instances:
#   max or min  one set for both sides
#   scene       the max set named for late paths and the min set for early ones, as flat_timing.tcl
#               reads bounded wires
#   flags       each file read with -max or -min, for the record
set case [file join $::env(MINMAX_CASES) crosstalk_minmax]
set liberty $::env(MINMAX_LIBERTY)
read_liberty $liberty
read_verilog $case.v
link_design crosstalk_minmax

set blocks {u_block0 u_block1}
switch $::env(MINMAX_READ) {
  max - min {
    set side $::env(MINMAX_READ)
    read_spef ${case}_top_$side.spef
    foreach block $blocks {
      read_spef -path $block ${case}_block_$side.spef
    }
  }
  scene {
    read_spef -name late ${case}_top_max.spef
    read_spef -name early ${case}_top_min.spef
    foreach block $blocks {
      read_spef -name late -path $block ${case}_block_max.spef
      read_spef -name early -path $block ${case}_block_min.spef
    }
    define_scene bound -mode default -liberty $liberty -spef_min early -spef_max late
  }
  flags {
    read_spef -max ${case}_top_max.spef
    read_spef -min ${case}_top_min.spef
    foreach block $blocks {
      read_spef -max -path $block ${case}_block_max.spef
      read_spef -min -path $block ${case}_block_min.spef
    }
  }
}

# Time under on-chip variation, as the project's constraints do
create_clock -name clk -period 2 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0.1 -clock clk [get_ports {d rst_n}]
set_input_transition 0.05 [all_inputs]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report late and early arrivals at both capture registers
# Pin arrivals are read only after a report has updated the timing, since the timer crashed on them
# before.
report_checks -path_delay min_max > /dev/null
foreach block $blocks {
  foreach pin {capture/D capture/CLK} {
    set object [get_pins $block/$pin]
    puts [format "crosstalk_minmax: %s %s late %.6f early %.6f" $::env(MINMAX_READ) $block/$pin \
            [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
  }
}

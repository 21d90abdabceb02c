# Worst setup slack of every cell

# Read a setting from the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "cell_slack: cannot run: $name is not set"
  exit 2
}

# Stop with a reason when an input is missing
proc require_file { path what } {
  if { ![file isfile $path] } {
    puts "cell_slack: cannot run: missing $what $path"
    exit 2
  }
}

set level [setting SLACK_LEVEL]
set netlist [setting SLACK_NETLIST]
set spef [setting SLACK_SPEF]
set sdc [setting SLACK_SDC]
set liberty [setting SLACK_LIBERTY]
set output_file [setting SLACK_OUT]
require_file $netlist "netlist"
require_file $spef "SPEF"
require_file $sdc "SDC"
foreach path $liberty {
  require_file $path "Liberty"
}
puts "cell_slack: $level, func mode, slow corner"

# Read the slow corner's libraries
foreach path $liberty {
  read_liberty $path
}

# Link the level and read the sign-off's extraction
puts "cell_slack: reading $netlist"
read_verilog $netlist
link_design $level
puts "cell_slack: reading $spef"
read_spef $spef
report_parasitic_annotation

# Read the functional constraints with the clock trees propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the worst setup slack over each cell's output pins
# A pin that no constrained path passes reports a slack of about 1e30 and is written as
# unconstrained, so is a cell none of whose output pins is constrained.
set unconstrained_limit 1e20
set output [open $output_file.part w]
puts $output "# cell_slack.tcl, $level, func, slow_1p08V_125C, $netlist, $spef, $sdc"
puts $output "instance\tmaster\toutputs\tconstrained\tworst_slack_ns"
set cells 0
set constrained_cells 0
set unconstrained_cells 0
set no_output_cells 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  set outputs 0
  set constrained 0
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    incr outputs
    set slack [get_property $pin slack_max]
    if { $slack eq "" || [string is alpha $slack] || abs($slack) >= $unconstrained_limit } {
      continue
    }
    incr constrained
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $outputs == 0 } {
    incr no_output_cells
    set worst none
  } elseif { $constrained == 0 } {
    incr unconstrained_cells
    set worst unconstrained
  } else {
    incr constrained_cells
    set worst [format %.4f $worst]
  }
  puts $output "[string map {\\ {}} [get_full_name $inst]]\t$master\t$outputs\t$constrained\t$worst"
  incr cells
  if { $cells % 20000 == 0 } {
    puts "cell_slack: $cells cells done"
  }
}
close $output
if { $constrained_cells == 0 } {
  puts "cell_slack: FAIL no cell of $level has a constrained output pin"
  file delete $output_file.part
  exit 1
}
file rename -force $output_file.part $output_file
puts "cell_slack: $cells cells: $constrained_cells constrained, $unconstrained_cells unconstrained, $no_output_cells without outputs"
puts "cell_slack: written to $output_file"

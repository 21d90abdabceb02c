# Timing of one level under one mode's SDC

# Read a setting from the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "handoff_timing: cannot run: $name is not set"
  exit 2
}

# Stop with a reason when an input is missing
proc require_file { path what } {
  if { ![file isfile $path] } {
    puts "handoff_timing: cannot run: missing $what $path"
    exit 2
  }
}

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set netlist [setting HANDOFF_NETLIST]
set sdc [setting HANDOFF_SDC]
set spefs [setting HANDOFF_SPEFS]
set macro_libs [setting HANDOFF_MACRO_LIBS]
set lefs [setting HANDOFF_LEFS none]
set project_sdc [setting HANDOFF_PROJECT_SDC 0]
set corners {slow typ fast}
require_file $netlist netlist
require_file $sdc SDC
if { [llength $spefs] != 3 || [llength $macro_libs] != 3 } {
  puts "handoff_timing: cannot run: give one SPEF and one macro Liberty for each of $corners"
  exit 2
}
puts "handoff_timing: $level, mode $mode, SDC $sdc"

# Read the physical views, where the tool keeps them
# Sign-off reads the layout with its LEF, and at_mean_arrival then leaves the macros' clock pins out of the mean.
if { $lefs ne "none" } {
  foreach lef $lefs {
    require_file $lef LEF
    read_lef $lef
  }
}

# Read the libraries of the three corners
set kit [setting KIT_STDCELL_LIB_DIR]
set cell_libs [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $kit/sg13g2_stdcell_fast_1p32V_m40C.lib]
define_corners {*}$corners
foreach corner $corners cell_lib $cell_libs macro_lib $macro_libs {
  require_file $cell_lib Liberty
  require_file $macro_lib Liberty
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $macro_lib
}

# Link the netlist and read each corner's parasitics
read_verilog $netlist
link_design $level
foreach corner $corners spef $spefs {
  require_file $spef SPEF
  read_spef -corner $corner $spef
}

# Read the constraints
# The project's SDC counts its port budgets from the mean clock arrival once the trees stand, and is
# timed with the clocks propagated, as sign-off reads it. A hand-off SDC holds all of that itself.
if { $project_sdc } {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}

# Write the constraints as the tool holds them
if { [setting HANDOFF_WRITE none] ne "none" } {
  write_sdc -no_timestamp -digits 4 [setting HANDOFF_WRITE]
  puts "handoff_timing: wrote [setting HANDOFF_WRITE]"
}

# Name the check of a path end
proc check_name { end min_max } {
  set role [$end check_role]
  if { [string match *recovery* $role] } {
    return recovery
  } elseif { [string match *removal* $role] } {
    return removal
  } elseif { $min_max eq "max" } {
    return setup
  }
  return hold
}

# Worst slack of each check over a set of paths: {check {slack endpoint}}
proc worst_of { ends min_max worst } {
  foreach end $ends {
    set check [check_name $end $min_max]
    set slack [get_property $end slack]
    if { ![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0] } {
      dict set worst $check [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Write one line for each check of a clock or port
proc write_worst { handle corner kind name worst } {
  foreach check {setup hold recovery removal} {
    if { [dict exists $worst $check] } {
      lassign [dict get $worst $check] slack endpoint
      puts $handle [format "%s %s %s %s %.4f %s" $corner $kind $name $check $slack $endpoint]
    }
  }
}

set report [setting HANDOFF_REPORT]
set handle [open $report w]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
puts "handoff_timing: [llength $clocks] clocks, [llength $inputs] inputs, [llength $outputs] outputs"
foreach corner $corners {

  # Report the worst path end of each check into each clock
  foreach clock $clocks {
    set worst {}
    foreach min_max {max min} {
      set ends [find_timing_paths -to [get_clocks $clock] -path_delay $min_max -scenes $corner \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst [worst_of $ends $min_max $worst]
    }
    write_worst $handle $corner clock $clock $worst
  }

  # Report the worst path from each input and to each output
  foreach direction {from to} ports [list $inputs $outputs] {
    foreach port $ports {
      set worst {}
      foreach min_max {max min} {
        set ends [find_timing_paths -$direction [get_ports $port] -path_delay $min_max -scenes $corner]
        set worst [worst_of $ends $min_max $worst]
      }
      write_worst $handle $corner $direction $port $worst
    }
  }
  puts "handoff_timing: corner $corner done"
}
close $handle
puts "handoff_timing: wrote $report"
exit 0

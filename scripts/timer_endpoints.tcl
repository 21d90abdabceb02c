# Setup endpoints of one clock's path group

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "timer_endpoints: cannot run: $name is not set"
  exit 2
}

proc require_file { path what } {
  if { ![file isfile $path] } {
    puts "timer_endpoints: cannot run: missing $what $path"
    exit 2
  }
}

set timer [setting TIMERS_TIMER]
set netlist [setting TIMERS_NETLIST]
set spef [setting TIMERS_SPEF]
set sdc [setting TIMERS_SDC]
set liberty [setting TIMERS_LIBERTY]
set lefs [setting TIMERS_LEFS none]
set top [setting TIMERS_TOP vdp_top]
set clock [setting TIMERS_CLOCK clk_dsp]
set out [setting TIMERS_OUT]
foreach path [concat $liberty [list $netlist $spef $sdc]] {
  require_file $path input
}
puts "timer_endpoints: $timer, [sta::version]"

# Read the views and the netlist
foreach path $liberty {
  read_liberty $path
}
# The layout tool links a netlist only against LEF masters.
if { $lefs ne "none" } {
  foreach path $lefs {
    require_file $path LEF
    read_lef $path
  }
}
read_verilog $netlist
link_design $top

# Read the constraints, then the parasitics
# The SPEF is read after the SDC, as the sign-off does, so that the loads it sets are timed with it.
# The sign-off writes its constraints as read back in ns and fF, not in the Liberty's pF.
set sdc_capacitance [setting TIMERS_SDC_CAPACITANCE pF]
set_cmd_units -time ns -capacitance $sdc_capacitance
set ::clock_tree_built 1
read_sdc $sdc
set_cmd_units -time ns -capacitance pF
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Stop when a driver with a load has no parasitics
# Unconnected outputs (Q_N of most flops) drive nets of their own pin only, which the SPEF leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "timer_endpoints: cannot read the parasitic annotation report"
  exit 2
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net {}
  set found 0
  foreach form [list $name [string map {\\ {}} $name]] {
    if { $found } {
      continue
    }
    set pin [get_pins -quiet $form]
    if { [llength $pin] == 1 } {
      set net [get_nets -quiet -of_objects $pin]
      set found 1
    } elseif { [llength [get_ports -quiet $form]] == 1 } {
      set net [get_nets -quiet $form]
      set found 1
    }
  }
  if { !$found } {
    puts "timer_endpoints: cannot find unannotated driver $name"
    exit 2
  }
  if { [llength $net] == 1 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr loaded
    if { $loaded <= 10 } {
      puts "timer_endpoints: no parasitics on $name"
    }
  }
}
puts "timer_endpoints: $unannotated unannotated drivers, $loaded of them with a load"
if { $loaded > 0 } {
  puts "timer_endpoints: FAIL $loaded loaded drivers have no parasitics from $spef"
  exit 1
}

# Write every endpoint of the clock's group with its worst path
set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
if { [llength $ends] == 0 } {
  puts "timer_endpoints: FAIL no setup path in group $clock"
  exit 1
}
set file [open $out w]
puts $file "endpoint\tslack_ns\tarrival_ns\trequired_ns\tstartpoint"
foreach end $ends {
  puts $file [format "%s\t%.6f\t%.6f\t%.6f\t%s" [get_full_name [get_property $end endpoint]] \
    [get_property $end slack] [expr { [$end data_arrival_time] * 1e9 }] [expr { [$end data_required_time] * 1e9 }] \
    [get_full_name [get_property $end startpoint]]]
}
puts $file "end\t[llength $ends]"
close $file
puts "timer_endpoints: [llength $ends] endpoints of $clock written to $out"
exit 0

# Port timing of vdp_top, flat or through its Liberty view

# Read a setting from the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "liberty_timing: cannot run: $name is not set"
  exit 2
}

# Stop with a reason when an input is missing
proc require_file { path what } {
  if { ![file isfile $path] } {
    puts "liberty_timing: cannot run: missing $what $path"
    exit 2
  }
}

set reading [setting LIBERTY_READING]
set corner [setting LIBERTY_CORNER]
set top_netlist [setting LIBERTY_TOP_NETLIST]
set top_lib [setting LIBERTY_TOP_LIB]
set report [setting LIBERTY_REPORT]
require_file $top_netlist "top netlist"
require_file $top_lib "top Liberty"
puts "liberty_timing: $reading reading, corner $corner"

# Read the kit's libraries of the corner, which the sign-off reads
set libs [setting KIT_STDCELL_LIB_DIR]
set sram [setting SRAM_LIB_BASE]
switch $corner {
  slow { set kit [list $libs/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] }
  typ { set kit [list $libs/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] }
  fast { set kit [list $libs/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib] }
  default {
    puts "liberty_timing: cannot run: unknown corner $corner"
    exit 2
  }
}
foreach path $kit {
  require_file $path Liberty
  read_liberty $path
}

# Read the top's ports from its netlist
set handle [open $top_netlist]
set text [read $handle]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text]
if { [llength $declarations] == 0 } {
  puts "liberty_timing: cannot run: no port declarations in $top_netlist"
  exit 2
}

if { $reading eq "flat" } {

  # Link both levels and read the corner's parasitics of each
  set partition_netlist [setting LIBERTY_PARTITION_NETLIST]
  set top_spef [setting LIBERTY_TOP_SPEF]
  set partition_spef [setting LIBERTY_PARTITION_SPEF]
  foreach path [list $partition_netlist $top_spef $partition_spef] {
    require_file $path "flat input"
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design vdp_top
  read_spef $top_spef
  foreach instance {u_partition0 u_partition1 u_partition2 u_partition3} {
    read_spef -path $instance $partition_spef
  }
} else {

  # Wrap the Liberty cell in a module with the same ports
  read_liberty $top_lib
  set wrapper [file rootname $report]_wrapper.v
  set names {}
  set lines {}
  set connections {}
  foreach {whole direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set handle [open $wrapper w]
  puts $handle "module vdp_top_model ([join $names {, }]);"
  puts $handle [join $lines \n]
  puts $handle "  vdp_top u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design vdp_top_model
}

# Set the probe: clocks at their pins, ports at zero delay against their clocks
# Uncertainty and derates stay off in both readings, since the view's arcs already hold the derates
# of the SDC that it was written with, and the probe compares arcs, not budgets.
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
create_clock -name clk_bf -period 16.667 [get_ports clk_bf]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_clk test_mode}]
set_input_transition 0.1 [all_inputs]
set_load 0.02 [all_outputs]

# Take each port's clocks from the view's arcs
set clock_ports {clk_dsp clk_bf clk_apb}
set handle [open $top_lib]
set text [read $handle]
close $handle
set related [dict create]
set arcs 0
foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
  set port [string range $chunk 0 [expr { [string first "\"" $chunk] - 1 }]]
  if { $port in $clock_ports } {
    continue
  }
  foreach group [lrange [split [string map [list "timing()" \x02] $chunk] \x02] 1 end] {
    if { [regexp {related_pin : "([^"]+)";} $group -> clock] && $clock in $clock_ports
         && [regexp {timing_type : (setup_rising|hold_rising|recovery_rising|removal_rising|rising_edge);} $group] } {
      dict set related $port $clock 1
      incr arcs
    }
  }
}
puts "liberty_timing: [dict size $related] ports with $arcs arcs in the view"
dict for {port clocks} $related {
  foreach clock [dict keys $clocks] {
    if { [get_property [get_ports $port] direction] eq "input" } {
      set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }
}

# Report the worst setup and hold slack of each port against each clock
set handle [open $report w]
dict for {port clocks} $related {
  set direction [expr { [get_property [get_ports $port] direction] eq "input" ? "from" : "to" }]
  foreach clock [dict keys $clocks] {
    foreach min_max {max min} check {setup hold} {
      if { $direction eq "from" } {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $min_max]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $min_max]
      }
      if { [llength $ends] == 0 } {
        continue
      }
      set end [lindex $ends 0]
      if { [string match *recovery* [$end check_role]] } {
        set check recovery
      } elseif { [string match *removal* [$end check_role]] } {
        set check removal
      }
      puts $handle [format "%s %s %s %s %.4f" $port $direction $clock $check [get_property $end slack]]
    }
  }
}
close $handle
puts "liberty_timing: wrote $report"
exit 0

# Hold cells in the fan-out of input ports

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "input_hold_cells: cannot run: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

proc require_file { path } {
  if { ![file isfile $path] } {
    puts "input_hold_cells: cannot run: missing $path"
    exit 2
  }
}

# Read the routed top at the slow corner
foreach path [setting HOLD_LIBERTY] {
  require_file $path
  read_liberty $path
}
set database [setting HOLD_DB]
set parasitics [setting HOLD_SPEF]
set sdc [setting HOLD_SDC]
foreach path [list $database $parasitics $sdc] {
  require_file $path
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Walk the combinational fan-out of the ports to the registers
set block [ord::get_db_block]
set pattern [setting HOLD_PORTS]
set pending {}
foreach bterm [$block getBTerms] {
  if { [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    lappend pending [$bterm getNet]
  }
}
if { [llength $pending] == 0 } {
  puts "input_hold_cells: cannot run: no port matches $pattern"
  exit 2
}
set ports [llength $pending]
set seen [dict create]
set holds [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getId]] } {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] eq "BLOCK" } {
      continue
    }
    # Count the cells that the flow's hold repair named
    if { [string match hold* [$inst getName]] } {
      dict set holds [$inst getName] [$master getName]
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

# Sum their delays on the late paths through them
set total 0.0
set by_master [dict create]
dict for {name master} $holds {
  dict incr by_master $master
  set input [get_property [get_pins $name/A] arrival_max_rise]
  set output [get_property [get_pins $name/X] arrival_max_rise]
  if { ![string is double -strict $input] || ![string is double -strict $output] } {
    puts "input_hold_cells: cannot run: no arrival at $name"
    exit 2
  }
  set total [expr { $total + $output - $input }]
}
puts [format "input_hold_cells: ports %s (%d), fan-out %d nets, hold cells %d, %.3f ns at the slow corner" \
        $pattern $ports [dict size $seen] [dict size $holds] $total]
dict for {master count} $by_master {
  puts [format "input_hold_cells:   %-24s %4d" $master $count]
}

# Report the worst paths from the ports
report_checks -from [get_ports $pattern] -path_delay max -format end -group_path_count 3 -digits 3
report_checks -from [get_ports $pattern] -path_delay min -format end -group_path_count 3 -digits 3
exit 0

# Drivers, loads and slews of listed nets

# Write one line for each net of CROSSTALK_NETS to CROSSTALK_NET_DATA:
# net, driver pin, driver cell, drive resistance, fastest and slowest driver slew, receiver pin
# capacitance and slowest receiver slew, in the units of the Liberty files
set names_path [setting CROSSTALK_NETS]
set data_path [setting CROSSTALK_NET_DATA]
require_file $names_path "net list"
set stream [open $names_path]
set names [split [string trim [read $stream]] "\n"]
close $stream
puts "crosstalk_nets: [llength $names] nets from $names_path"

proc pin_slews { pin } {
  set slews {}
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if { [string is double -strict $value] } {
      lappend slews $value
    }
  }
  return $slews
}

# Hold an input port by the constraints' driving cell, CROSSTALK_PORT_DRIVER ("CELL PIN"), if given
set port_driver [setting CROSSTALK_PORT_DRIVER none]
set port_resistance -
if { $port_driver eq "none" } {
  set port_driver ""
} else {
  set lib_pin [lindex [get_lib_pins -quiet */[lindex $port_driver 0]/[lindex $port_driver 1]] 0]
  if { $lib_pin eq "" } {
    puts "crosstalk_nets: FAIL no library pin $port_driver"
    exit 2
  }
  set port_resistance [get_property $lib_pin drive_resistance]
}

set output [open $data_path w]
puts $output [join {net driver cell drive_resistance slew_fast slew_slow receiver_capacitance receiver_slew} "\t"]
set missing 0
foreach name $names {
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    incr missing
    puts $output [join [list $name - - - - - - -] "\t"]
    continue
  }
  set driver -
  set cell -
  set resistance -
  set driver_slews {}
  set receiver_capacitance 0.0
  set receiver_slews {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin is_hierarchical] } {
      continue
    }
    set lib_pin [$pin liberty_port]
    set known [expr { $lib_pin ne "NULL" && $lib_pin ne "" }]
    if { [get_property $pin direction] eq "output" } {
      set driver [get_full_name $pin]
      if { $known } {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set resistance [get_property $lib_pin drive_resistance]
      }
      set driver_slews [pin_slews $pin]
    } elseif { $known } {
      set receiver_capacitance [expr { $receiver_capacitance + [get_property $lib_pin capacitance] }]
      lappend receiver_slews {*}[pin_slews $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_property $port direction] eq "input" } {
      set driver [get_full_name $port]
      set cell port
      if { $port_driver ne "" } {
        set cell "port:[lindex $port_driver 0]"
        set resistance $port_resistance
      }
      set driver_slews [pin_slews $port]
    }
  }
  set fast [expr { [llength $driver_slews] ? [tcl::mathfunc::min {*}$driver_slews] : "-" }]
  set slow [expr { [llength $driver_slews] ? [tcl::mathfunc::max {*}$driver_slews] : "-" }]
  set receiver_slew [expr { [llength $receiver_slews] ? [tcl::mathfunc::max {*}$receiver_slews] : "-" }]
  puts $output [join [list $name $driver $cell $resistance $fast $slow $receiver_capacitance $receiver_slew] "\t"]
}
close $output
puts "crosstalk_nets: wrote $data_path ($missing of [llength $names] nets not found)"

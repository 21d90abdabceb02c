# Drivers, loads and slews of nets

# Write one line for each net of the session, or of the file CROSSTALK_NETS, to CROSSTALK_NET_DATA:
# net, driver pin, driver cell, drive resistance, fastest and slowest slew over the net's pins,
# receiver pin capacitance, and the constant that the net holds (X where none), in the units of the
# Liberty files
set data_path [setting CROSSTALK_NET_DATA]
set started [clock milliseconds]
set names_path [setting CROSSTALK_NETS all]
set missing 0
if { $names_path eq "all" } {
  set nets [get_nets -hierarchical *]
} else {
  require_file $names_path "net list"
  set stream [open $names_path]
  set nets {}
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [get_nets -quiet $name]
    if { [llength $net] == 1 } {
      lappend nets $net
    } else {
      incr missing
    }
  }
  close $stream
}

proc pin_slews { pin } {
  set slews {}
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { [string is double -strict $slew] } {
      lappend slews $slew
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

# Describe each net from its leaf pins and ports
# The timer gives a net held by case analysis or a tie cell its slews all the same, so such a net is
# told apart by its simulated value.
set output [open $data_path w]
puts $output [join {net driver cell drive_resistance slew_fastest slew_slowest receiver_capacitance value} "\t"]
set count 0
set constants 0
foreach net $nets {
  set driver -
  set cell -
  set resistance -
  set slews {}
  set receiver_capacitance 0.0
  set value X
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin is_hierarchical] } {
      continue
    }
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      set value [sta::pin_sim_logic_value $pin]
    }
    lappend slews {*}[pin_slews $pin]
    set lib_pin [$pin liberty_port]
    set known [expr { $lib_pin ne "NULL" && $lib_pin ne "" }]
    if { [get_property $pin direction] eq "output" } {
      set driver [get_full_name $pin]
      if { $known } {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set resistance [get_property $lib_pin drive_resistance]
      }
    } elseif { $known } {
      set receiver_capacitance [expr { $receiver_capacitance + [get_property $lib_pin capacitance] }]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend slews {*}[pin_slews $port]
    if { [get_property $port direction] eq "input" } {
      set driver [get_full_name $port]
      set cell port
      if { $port_driver ne "" } {
        set cell "port:[lindex $port_driver 0]"
        set resistance $port_resistance
      }
    }
  }
  set fastest [expr { [llength $slews] ? [tcl::mathfunc::min {*}$slews] : "-" }]
  set slowest [expr { [llength $slews] ? [tcl::mathfunc::max {*}$slews] : "-" }]
  puts $output [join [list [get_full_name $net] $driver $cell $resistance $fastest $slowest \
                        $receiver_capacitance $value] "\t"]
  incr count
  if { $value ne "X" } {
    incr constants
  }
}
close $output
puts "crosstalk_nets: wrote $data_path ($count nets, $constants constant, $missing not found) in\
  [expr { ([clock milliseconds] - $started) / 1000.0 }] s"

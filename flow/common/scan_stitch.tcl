# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

# Net behind an input port, past the buffer that port buffering put there
proc port_input_net { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 301 "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Net in front of an output port, before the buffer that port buffering put there
proc port_output_net { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 302 "no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

# Buffer beside a port, placed at the port's pin
proc place_port_buffer { block port name input_net output_net } {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set port_box [[$block findBTerm $port] getBBox]
  set x [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
}

# Net on an output pin, made if the pin is open
proc output_pin_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set clock_flops [dict create]
foreach inst [$block getInsts] {
  # Count resized copies too, since timing repair may size up a scan flop
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set pin_name [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]
  set clocks [get_property [get_pins $pin_name] clocks]
  if { [llength $clocks] != 1 } {
    utl::error FLW 303 "flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend clock_flops [get_name [lindex $clocks 0]] $inst
}

# Assign chains to clocks
set clock_chains [dict create]
foreach entry $::env(SCAN_CHAIN_MAP) {
  lassign [split $entry :] clock index
  dict lappend clock_chains $clock $index
}
dict for {clock flops} $clock_flops {
  if { ![dict exists $clock_chains $clock] } {
    utl::error FLW 304 "[llength $flops] flops on $clock, which has no chain"
  }
}

set sync_patterns {}
if { [info exists ::env(SCAN_SYNC_FIRST)] } {
  set sync_patterns $::env(SCAN_SYNC_FIRST)
}
set core [$block getCoreArea]
set band_height [expr { 30.0 * $dbu }]
set test_mode [port_input_net $block test_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

dict for {clock indexes} $clock_chains {
  if { ![dict exists $clock_flops $clock] } {
    utl::error FLW 305 "no flops on $clock for chains $indexes"
  }

  # Order the flops in bands from north to south, alternating west and east
  set keyed {}
  foreach inst [dict get $clock_flops $clock] {
    lassign [$inst getLocation] x y
    set band [expr { int(([$core yMax] - $y) / $band_height) }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # Put the falling-edge flops at the head of the order
  # A falling-edge flop behind a rising-edge one would shift in the value that its neighbour took
  # half a cycle before, and the chain would lose a bit. Ahead of them it shifts half a cycle early.
  set falling [dict create]
  foreach pin [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set falling [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getId] 1
  }
  set falling_flops {}
  set rising_flops {}
  foreach inst $ordered {
    if { [dict exists $falling [$inst getId]] } {
      lappend falling_flops $inst
    } else {
      lappend rising_flops $inst
    }
  }
  set ordered [concat $falling_flops $rising_flops]
  if { [llength $falling_flops] > 0 } {
    utl::info FLW 308 "[llength $falling_flops] falling-edge flops lead the chains of $clock"
  }

  # Cut the order into chains of equal length
  set count [llength $ordered]
  set chains [llength $indexes]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set index [lindex $indexes $chain]
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set members [lrange $ordered $first $last]

    # Move a synchronizer's first stage away from the chain end
    # Its output is metastable in capture, so it must never drive scan_out.
    set position [expr { [llength $members] - 1 }]
    while { $position > 0 } {
      set name [[lindex $members end] getName]
      set plain_name [string map {\\ {}} $name]
      set is_sync 0
      foreach pattern $sync_patterns {
        if { [string match $pattern $plain_name] } {
          set is_sync 1
        }
      }
      if { !$is_sync } {
        break
      }
      incr position -1
      set members [lreplace $members end end]
      set members [linsert $members $position [$block findInst $name]]
    }

    # Buffer the chain input
    # A scan input without loads before stitching got no port buffer, and sign-off wants one at every port.
    set port "scan_in\[$index\]"
    set previous [port_input_net $block $port]
    set port_net [[$block findBTerm $port] getNet]
    if { $previous eq $port_net } {
      set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $previous
      }
      place_port_buffer $block $port "scan_in_buffer_$index" $port_net $previous
    }

    # Connect the chain
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      if { [$scan_data getNet] ne "NULL" } {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_pin_net $block $inst Q]
      puts $report "$clock $index [$inst getName]"
    }

    # Gate the chain output with test_mode in place of the RTL's tie-off
    set out_net [port_output_net $block "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        if { ![string match sg13g2_tie* [[$driver getMaster] getName]] } {
          utl::error FLW 307 "scan_out\[$index\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set port "scan_out\[$index\]"
    if { $out_net eq [[$block findBTerm $port] getNet] } {
      set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
      [$gate findITerm X] connect $gated_net
      place_port_buffer $block $port "scan_out_buffer_$index" $gated_net $out_net
    } else {
      [$gate findITerm X] connect $out_net
    }
    # Put the gate beside its port, since test_mode reaches it from a port of the same edge
    set port_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set x [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$gate_master getWidth]) }]
    set y [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight]) }]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Keep the gate as built, since timing repair would otherwise merge it into other logic
    set_dont_touch [get_cells "scan_out_gate_$index"]
    utl::info FLW 306 "chain $index on $clock: [llength $members] flops"
  }
}
close $report

# Size recovery on the routed block

# Time the routed wires
# The kit's extraction rules are nominal, so the slow and fast corners take the capacitance 12%
# higher and lower, as sign-off does, by the capacitance unit of a copy of the SPEF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X
proc size_read_wires { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach { corner scale } { slow 1.12 fast 0.88 } {
    if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] } {
      utl::error FLW 856 "$spef gives no capacitance unit of 1 PF"
    }
    set file [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
size_read_wires 5_2_size_recovery_before
set report_file [open $::env(REPORTS_DIR)/5_2_size_recovery.rpt w]

proc size_worst_slacks { title } {
  set setup [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  set line [format "%s: setup %.3f ns at %s, hold %.3f ns at %s" $title \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  utl::info FLW 851 $line
  return $line
}

proc size_output_slew { cell } {
  set slew 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      set load_slew [get_property $load slew_max]
      if { $load_slew ne "" && $load_slew > $slew } {
        set slew $load_slew
      }
    }
  }
  return $slew
}

proc size_pin_slacks { cell } {
  set setup inf
  set hold inf
  foreach pin [get_pins -of_objects $cell] {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if { $pin_setup ne "" && $pin_setup < $setup } {
      set setup $pin_setup
    }
    if { $pin_hold ne "" && $pin_hold < $hold } {
      set hold $pin_hold
    }
  }
  return [list $setup $hold]
}

puts $report_file [size_worst_slacks before]

# Find the cells above drive strength 1 with ample setup slack
# Clock-tree cells, kept cells such as the reset tree, and macros stay as built.
set threshold $::env(SIZE_RECOVERY_SLACK)
set keep $::env(SIZE_RECOVERY_KEEP)
set hold_margin $::env(SIZE_RECOVERY_HOLD)
set slew_limit $::env(SIZE_RECOVERY_SLEW)
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$inst isDoNotTouch]
       || ![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] whole family drive] || $drive <= 1 } {
    continue
  }
  # A driver of a macro pin keeps its size, since the SRAM inputs allow only 0.6 ns of slew
  set drives_macro 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { [[[$other getInst] getMaster] isBlock] } {
          set drives_macro 1
        }
      }
    }
  }
  if { $drives_macro } {
    continue
  }
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin clocks] ne "" && [get_property $pin direction] eq "output" } {
      set on_clock 1
    }
  }
  if { $on_clock } {
    continue
  }
  lassign [size_pin_slacks $cell] setup hold
  if { $setup >= $threshold } {
    lappend candidates [list $inst $cell $family $drive $setup $hold]
  }
}
utl::info FLW 852 "[llength $candidates] cells above drive 1 with at least $threshold ns of setup slack"

# Start the incremental global route
# Only the nets of resized cells are routed again.
global_route -start_incremental

# Give each cell the smallest drive that keeps the setup in hand, the hold as it was and a sharp edge
# The slew bound stands well inside the Liberty limits, since sign-off extracts the wires with
# another engine and reads more load on some nets.
proc size_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set area_before 0.0
set area_after 0.0
set resized {}
set originals [dict create]
set chosen_masters [dict create]
foreach candidate $candidates {
  lassign $candidate inst cell family drive setup hold
  set original [[$inst getMaster] getName]
  set chosen $original
  for { set smaller 1 } { $smaller < $drive } { set smaller [expr { $smaller * 2 }] } {
    set master [[ord::get_db] findMaster ${family}_$smaller]
    if { $master eq "NULL" || [llength [get_lib_cells -quiet */${family}_$smaller]] == 0 } {
      continue
    }
    replace_cell $cell ${family}_$smaller
    lassign [size_pin_slacks $cell] new_setup new_hold
    if { $new_setup >= $keep && $new_hold >= min($hold, $hold_margin) && [size_output_slew $cell] <= $slew_limit } {
      set chosen ${family}_$smaller
      break
    }
  }
  if { $chosen eq $original } {
    replace_cell $cell $original
    continue
  }
  set area_before [expr { $area_before + [size_area [[ord::get_db] findMaster $original]] }]
  set area_after [expr { $area_after + [size_area [$inst getMaster]] }]
  dict set originals [$inst getName] $original
  dict set chosen_masters [$inst getName] $chosen
  lappend resized $inst
  puts $report_file [format "%s %s -> %s setup %.3f -> %.3f" [$inst getName] $original $chosen $setup $new_setup]
}
# Take back a resize that breaks a slew, capacitance or fanout limit
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
# A limit is reported at the pin that breaks it, which may be a load of the resized cell, so every
# pin on the cell's nets counts.
set limited [dict create]
foreach word [split $limits] {
  dict set limited [string map {\\ {}} $word] 1
}
set kept {}
foreach inst $resized {
  set breaks 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [dict exists $limited "[[$other getInst] getName]/[[$other getMTerm] getName]"] } {
        set breaks 1
      }
    }
  }
  if { $breaks } {
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [dict get $originals [$inst getName]]
    utl::info FLW 854 "[$inst getName] takes back its resize, which breaks an electrical limit"
    set area_before [expr { $area_before - [size_area [$inst getMaster]] }]
    set area_after [expr { $area_after - [size_area [[ord::get_db] findMaster [dict get $chosen_masters [$inst getName]]]] }]
  } else {
    lappend kept $inst
  }
}
set resized $kept
utl::info FLW 853 [format "resized %d cells down, %.0f um2 to %.0f um2" [llength $resized] $area_before $area_after]

# Legalize and route the touched nets again
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0 && [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_size_recovery_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_size_recovery_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/size_recovery_maze.log -verbose 1

# Check setup and hold on the new wires
size_read_wires 5_2_size_recovery_after
puts $report_file [size_worst_slacks after]
close $report_file

# vdp_top clock schedule

# Clock pins of the top's registers behind a clock net, through buffers, inverters and clock gates
# The partitions' pins end the walk, since their registers have a schedule of their own.
proc branch_clock_pins { net } {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $master eq "vdp_partition" } {
        continue
      }
      if { [[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*lgcp* $master] } {
        lappend pins "[$inst getName]/CLK"
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Mean late clock arrival at the top's own registers of a clock
# With both corners loaded, the late arrival is the slow corner's.
proc top_register_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [string match u_partition* [get_full_name $pin]] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $sum / $count }]
}

# Mean late clock arrival at a list of clock pins
# With both corners loaded, the late arrival is the slow corner's.
proc mean_arrival { names } {
  set sum 0.0
  foreach name $names {
    set sum [expr { $sum + [get_property [get_pins $name] arrival_max_rise] }]
  }
  return [expr { $sum / max(1, [llength $names]) }]
}

# Buffers that every top register of a branch passes, past the partitions' trunk
proc branch_stem { net } {
  set stem {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![$inst isDoNotTouch] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend loads $inst
      }
    }
    if { [llength $loads] != 1 } {
      return $stem
    }
    set inst [lindex $loads 0]
    lappend stem $inst
    set net [[$inst findITerm X] getNet]
  }
}

# Take the second buffer out of a branch's stem, so that the first keeps its load
proc shorten_chain { net } {
  set chain [branch_stem $net]
  if { [llength $chain] < 3 } {
    return 0
  }
  lassign $chain first second third
  set bypassed [[$second findITerm X] getNet]
  [$third findITerm A] disconnect
  [$third findITerm A] connect [[$first findITerm X] getNet]
  odb::dbInst_destroy $second
  odb::dbNet_destroy $bypassed
  return 1
}

# Upsize the weakest buffer of a branch's stem and return it with its former cell
# Once the stem is down to two buffers, the small ones that the tree builder chose may still be
# faster in a larger size.
proc upsize_stem { net } {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set weakest {}
  foreach inst [branch_stem $net] {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if { $index >= 0 && $index < [llength $sizes] - 1 && ($weakest eq {} || $index < [lindex $weakest 1]) } {
      set weakest [list $inst $index]
    }
  }
  if { $weakest eq {} } {
    return {}
  }
  lassign $weakest inst index
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $index + 1 }]]]
  return [list $inst [lindex $sizes $index]]
}

# Schedule the top's clk_dsp registers ahead of the partitions
# The tree builder balances them against the partitions' latest registers, which puts them past the
# top's insertion limit. The skew limit over both levels lets them lead, so the buffers in a row
# that every register of the free-running and the processing branch passes are taken out or upsized,
# one at a time, until each branch's registers arrive on schedule. Each branch is held to the schedule on its own, so that the
# free-running port registers of the output queue stay with the processing registers.
set block [ord::get_db_block]
set gate [$block findInst u_clock_reset.u_processing_gate.u_gate]
set mux [$block findInst u_clock_reset.u_dsp_mux.u_mux]
if { $gate eq "NULL" || $mux eq "NULL" } {
  utl::error FLW 812 "no processing clock gate or clk_dsp root mux"
}
set processing_pins [branch_clock_pins [[$gate findITerm GCLK] getNet]]
set free_pins {}
foreach pin [branch_clock_pins [[$mux findITerm X] getNet]] {
  if { $pin ni $processing_pins } {
    lappend free_pins $pin
  }
}
set branches [list free [[$mux findITerm X] getNet] $free_pins processing [[$gate findITerm GCLK] getNet] $processing_pins]
set removed 0
set upsized 0
foreach { name head pins } $branches {
  set arrival [mean_arrival $pins]
  utl::info FLW 811 [format "%s clk_dsp branch: %d top registers arrive at %.3f ns on average, schedule %.3f ns" \
    $name [llength $pins] $arrival $::env(TOP_CLOCK_ARRIVAL)]
  while { $arrival > $::env(TOP_CLOCK_ARRIVAL) + 0.03 } {
    if { [shorten_chain $head] } {
      incr removed
      estimate_parasitics -placement
      set arrival [mean_arrival $pins]
      continue
    }
    set change [upsize_stem $head]
    if { $change eq {} } {
      utl::info FLW 813 "no delay buffer left to take out or upsize in the $name clk_dsp branch"
      break
    }
    estimate_parasitics -placement
    set upsized_arrival [mean_arrival $pins]
    if { $upsized_arrival >= $arrival } {
      lassign $change inst cell
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      utl::info FLW 816 "upsizing [$inst getName] does not take the $name clk_dsp branch earlier"
      break
    }
    incr upsized
    set arrival $upsized_arrival
  }
  utl::info FLW 814 [format "%s clk_dsp branch arrives at %.3f ns" $name $arrival]
}
utl::info FLW 815 "took out $removed delay buffers and upsized $upsized at the heads of the clk_dsp branches"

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

# Buffers in a row below a net, each driving only the next
# At the head, the net may also feed the partitions' trunk and the processing clock gate.
proc delay_chain { net } {
  set chain {}
  set head 1
  while { 1 } {
    set loads {}
    set others 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
        lappend loads $iterm
      } else {
        incr others
      }
    }
    if { [llength $loads] != 1 || (!$head && $others > 0) } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set output [[$inst findITerm X] getNet]
    lappend chain $inst
    set net $output
    set head 0
  }
  return $chain
}

# Take the second buffer out of a chain, so that the head keeps its load
proc shorten_chain { net } {
  set chain [delay_chain $net]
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

# Schedule the top's clk_dsp registers ahead of the partitions
# The tree builder balances them against the partitions' latest registers, which puts them past the
# top's insertion limit. The skew limit over both levels lets them lead, so the delay chains at the
# head of the free-running and the processing branch are shortened, a buffer at a time, until each
# branch's registers arrive on schedule. Each branch is held to the schedule on its own, so that the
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
foreach { name head pins } $branches {
  set arrival [mean_arrival $pins]
  utl::info FLW 811 [format "%s clk_dsp branch: %d top registers arrive at %.3f ns on average, schedule %.3f ns" \
    $name [llength $pins] $arrival $::env(TOP_CLOCK_ARRIVAL)]
  while { $arrival > $::env(TOP_CLOCK_ARRIVAL) + 0.03 } {
    if { ![shorten_chain $head] } {
      utl::info FLW 813 "no delay buffer left at the head of the $name clk_dsp branch"
      break
    }
    incr removed
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }
  utl::info FLW 814 [format "%s clk_dsp branch arrives at %.3f ns" $name $arrival]
}
utl::info FLW 815 "took out $removed delay buffers from the heads of the clk_dsp branches"

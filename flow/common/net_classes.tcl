# Clock and reset net classes

# Cells that pass a clock from an input to their output, by pin: buffers, inverters and delay
# cells from A, the muxes from their data inputs and the clock gates from CLK. A select or
# enable input ends the clock network, so test_mode and the gate enables stay data.
proc net_classes_clock_outputs { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set through 0
  if { [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master] && $pin eq "A" } {
    set through 1
  } elseif { [string match sg13g2_mux2_* $master] && $pin in {A0 A1} } {
    set through 1
  } elseif { [regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK" } {
    set through 1
  }
  if { !$through } {
    return {}
  }
  set outputs {}
  foreach out [$inst getITerms] {
    if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
      lappend outputs [$out getNet]
    }
  }
  return $outputs
}

# Asynchronous reset and set pins of registers, and the reset ports of hardened partitions
proc net_classes_is_reset_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [net_classes_is_partition $master] } {
    return [expr { $pin eq "rst_n" }]
  }
  return [expr { $pin in {RESET_B SET_B} }]
}

# Walk the clock network forward from every input port
# A port belongs to a clock when its walk reaches a register or SRAM clock pin or a partition's
# clock port. Only nets on the way to such a pin are kept.
proc net_classes_clock_nets { } {
  set block [ord::get_db_block]
  set result [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set visited [dict create]
    set parents [dict create]
    set pending [list [$bterm getNet]]
    set reached {}
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [dict exists $visited [$net getId]] } {
        continue
      }
      dict set visited [$net getId] $net
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set outputs [net_classes_clock_outputs $iterm]
        if { $outputs eq {} } {
          if { [net_classes_is_clock_sink_pin $iterm] } {
            lappend reached $net
          }
          continue
        }
        foreach out $outputs {
          if { ![dict exists $parents [$out getId]] } {
            dict set parents [$out getId] $net
          }
          lappend pending $out
        }
      }
    }
    # Walk back to the port from every reached net, past nets that another port's walk already
    # took, so that a branch shared behind a root mux does not hide this port's own nets
    set marked [dict create]
    foreach net $reached {
      while { $net ne "" && ![dict exists $marked [$net getId]] } {
        dict set marked [$net getId] 1
        dict set result [$net getId] $net
        set net [expr { [dict exists $parents [$net getId]] ? [dict get $parents [$net getId]] : "" }]
      }
    }
  }
  return [dict values $result]
}

# Register and SRAM clock pins, by their function in the kit's cells, and partitions' clock ports
proc net_classes_is_clock_sink_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [net_classes_is_sram $master] } {
    return [string match *_CLK $pin]
  }
  if { [$master getType] eq "BLOCK" } {
    return [expr { $pin in {clk_dsp clk_bf clk_apb scan_clk} }]
  }
  return [expr { $pin eq "CLK" }]
}

# The kit's SRAMs are blocks too, but their pins end the nets like a register's
proc net_classes_is_sram { master } {
  return [string match RM_IHPSG13_* [$master getName]]
}

# Hardened partitions: blocks other than the SRAMs
proc net_classes_is_partition { master } {
  return [expr { [$master getType] eq "BLOCK" && ![net_classes_is_sram $master] }]
}

# Split nets into trunks and leaves
# A leaf drives sinks only; a trunk drives at least one cell that passes the signal on, or a
# hardened partition's pin, behind which the partition's own trunk starts. Antenna diodes count
# as neither.
proc net_classes_split { nets is_sink } {
  set trunks {}
  set leaves {}
  foreach net $nets {
    set leaf 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      if { [net_classes_is_partition [[$iterm getInst] getMaster]] || ![$is_sink $iterm] } {
        set leaf 0
        break
      }
    }
    if { $leaf } {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

proc net_classes_clock_leaf_sink { iterm } {
  return [expr { [net_classes_is_clock_sink_pin $iterm] && ![regexp {^sg13g2_s?lgcp} [[[$iterm getInst] getMaster] getName]] }]
}

# Walk every reset pin back to its sources
# The walk passes any combinational cell and stops at a register's output or a port, so the
# chip reset, the soft reset bits, the synchronizers' outputs and the raw reset logic are all
# found. A partition's rst_n port counts as a reset pin at the top. The bypass muxes' select
# brings test_mode into the class. A tie cell's net, on a register without a reset, is no reset net.
proc net_classes_reset_nets { } {
  set block [ord::get_db_block]
  set result [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [net_classes_is_reset_pin $iterm] } {
        lappend pending [$iterm getNet]
      }
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $result [$net getId]] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set result [$net getId] $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match sg13g2_tie* [$master getName]] } {
      dict unset result [$net getId]
      continue
    }
    if { [$master isSequential] || [$master getType] eq "BLOCK" || [string match *_CLK [[$driver getMTerm] getName]] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend pending [$input getNet]
      }
    }
  }
  return [dict values $result]
}

proc net_classes_reset_leaf_sink { iterm } {
  return [net_classes_is_reset_pin $iterm]
}

# Every class as a dictionary of odb nets: clock_trunk, clock_leaf, reset_trunk, reset_leaf
# A net on both a clock and a reset path counts as a clock net.
proc net_classes { } {
  set clocks [net_classes_clock_nets]
  lassign [net_classes_split $clocks net_classes_clock_leaf_sink] clock_trunks clock_leaves
  set clock_ids [dict create]
  foreach net $clocks {
    dict set clock_ids [$net getId] 1
  }
  set resets {}
  foreach net [net_classes_reset_nets] {
    if { ![dict exists $clock_ids [$net getId]] } {
      lappend resets $net
    }
  }
  lassign [net_classes_split $resets net_classes_reset_leaf_sink] reset_trunks reset_leaves
  return [dict create clock_trunk $clock_trunks clock_leaf $clock_leaves reset_trunk $reset_trunks \
            reset_leaf $reset_leaves]
}

# Write the classes as lines of class and net name
proc net_classes_write { path } {
  set classes [net_classes]
  set stream [open $path w]
  dict for {class nets} $classes {
    foreach net $nets {
      puts $stream "$class\t[$net getName]"
    }
  }
  close $stream
  dict for {class nets} $classes {
    utl::info FLW 890 "net class $class: [llength $nets] nets"
  }
  return $classes
}

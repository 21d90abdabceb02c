# Clock skew and insertion over both levels

# Limits by mode and clock: skew, insertion at partition registers, insertion at top registers
# In shift, scan_clk reaches every register of both levels through the root muxes and is held to
# the limits of every clock other than clk_dsp (specification, section Clock trees).
# Every insertion keeps at least 50 ps under its limit, for a chip team's own extraction.
set insertion_margin 0.05
if { $mode eq "shift" } {
  set tree_limits {
    scan_clk {0.5 2.7 2.7}
  }
} else {
  set tree_limits {
    clk_dsp {0.7 5.0 3.0}
    clk_bf  {0.5 2.7 2.7}
    clk_apb {0.5 2.7 2.7}
  }
}

# A level timed alone measures the clocks it has, at its own registers
if { $timing_level ne "flat" } {
  set tree_limits [dict filter $tree_limits script {clock limits} { llength [get_clocks -quiet $clock] }]
}

# Transition at a register's clock pin that triggers it, from the cell's clock-to-output arc
proc clock_pin_transition { pin } {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set name [get_full_name $lib_cell]
  if { ![info exists ::clock_pin_transitions($name)] } {
    set ::clock_pin_transitions($name) rise
    foreach arc_set [$lib_cell timing_arc_sets] {
      if { [$arc_set role] eq "Reg Clk to Q" } {
        set ::clock_pin_transitions($name) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::clock_pin_transitions($name)
}

# Early and late latency of every clock pin that one edge of a clock triggers
# Each item is the pin, its kind (register, memory or block) and both latencies. A falling-edge
# register's arrival counts from the clock's falling edge, which the timer puts at the waveform's
# fall time, so that time is taken off.
proc clock_pin_latencies { clock edge } {
  set clock_object [get_clocks $clock]
  set offset 0.0
  if { $edge eq "fall" } {
    set offset [sta::time_sta_ui [lindex [$clock_object waveform] 1]]
  }
  set result {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
      set kind memory
    } elseif { $::timing_level eq "vdp_top" && [get_full_name $cell] in $::partitions } {
      set kind block
    } else {
      set kind register
    }
    set transition [expr { $edge eq "rise" ? "rise" : [clock_pin_transition $pin] }]
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    if { ![string is double -strict $late] || ![string is double -strict $early] } {
      continue
    }
    lappend result [list $pin $kind [expr { $early - $offset }] [expr { $late - $offset }]]
  }
  return $result
}

# Collect the clock pin arrivals of every edge-triggered register, by level
# Skew takes each register's latency midway between its early and late arrival, as the port budgets
# do, so that the derates do not widen it. Insertion takes the latest late, derated arrival, the
# strictest reading of the limit. Registers on the falling edge count from that edge.
# SRAMs are no sinks of the tree, since their clock pins may be scheduled early, so they are left out.
# A partition's view clocks its outputs like a register, but its pin is no register of the top.
puts [format "%-8s %-9s %6s %9s %9s %9s %9s  %s" clock level sinks least_ns most_ns late_ns limit_ns verdict]
foreach {clock limits} $tree_limits {
  lassign $limits skew_limit partition_limit top_limit
  set middle {}
  set sinks [dict create partition 0 top 0]
  set earliest [dict create partition {} top {}]
  set latest [dict create partition {} top {}]
  set latest_late [dict create partition {} top {}]
  foreach edge {rise fall} {
    foreach item [clock_pin_latencies $clock $edge] {
      lassign $item pin kind early late
      if { $kind ne "register" } {
        continue
      }
      set level [register_level [get_full_name $pin]]
      set latency [expr { ($early + $late) / 2.0 }]
      dict incr sinks $level
      lappend middle $latency
      if { [dict get $earliest $level] eq "" || $latency < [dict get $earliest $level] } {
        dict set earliest $level $latency
      }
      if { [dict get $latest $level] eq "" || $latency > [dict get $latest $level] } {
        dict set latest $level $latency
      }
      if { [dict get $latest_late $level] eq "" || $late > [dict get $latest_late $level] } {
        dict set latest_late $level $late
      }
    }
  }

  # Check insertion at each level that the clock reaches
  foreach level {partition top} limit [list $partition_limit $top_limit] {
    if { $level ni $levels } {
      continue
    }
    if { [dict get $sinks $level] == 0 } {
      if { $clock in {clk_dsp scan_clk} } {
        puts [format "%-8s %-9s %6d %9s %9s %9s %9.3f  %s" $clock $level 0 - - - $limit "no sinks, FAIL"]
        incr tree_failures
      }
      continue
    }
    set late [dict get $latest_late $level]
    if { $late > $limit } {
      set verdict MISSED
      incr tree_failures
    } elseif { $late > $limit - $insertion_margin } {
      set verdict [format "met with less than %.0f ps to spare, FAIL" [expr { $insertion_margin * 1000 }]]
      incr tree_failures
    } else {
      set verdict met
    }
    puts [format "%-8s %-9s %6d %9.3f %9.3f %9.3f %9.3f  insertion %s" $clock $level [dict get $sinks $level] \
            [dict get $earliest $level] [dict get $latest $level] $late $limit $verdict]
  }

  # Check the skew over both levels
  if { [llength $middle] == 0 } {
    puts [format "%-8s %-9s %6d %9s %9s %9s %9.3f  %s" $clock both 0 - - - $skew_limit "no sinks, FAIL"]
    incr tree_failures
    continue
  }
  set low [tcl::mathfunc::min {*}$middle]
  set high [tcl::mathfunc::max {*}$middle]
  set skew [expr { $high - $low }]
  set verdict [expr { $skew <= $skew_limit ? "met" : "MISSED" }]
  if { $skew > $skew_limit } {
    incr tree_failures
  }
  puts [format "%-8s %-9s %6d %9.3f %9.3f %9s %9.3f  skew %.3f %s" $clock both [llength $middle] $low $high \
          - $skew_limit $skew $verdict]
}

# Write the latency of every clock pin of the mode's clocks to FLAT_CLOCK_ARRIVALS
if { [setting FLAT_CLOCK_ARRIVALS none] ne "none" } {
  set stream [open [setting FLAT_CLOCK_ARRIVALS] w]
  puts $stream [join {clock edge level kind pin early late} "\t"]
  foreach {clock limits} $tree_limits {
    foreach edge {rise fall} {
      foreach item [clock_pin_latencies $clock $edge] {
        lassign $item pin kind early late
        puts $stream [join [list $clock $edge [register_level [get_full_name $pin]] $kind [get_full_name $pin] \
          [format %.6f $early] [format %.6f $late]] "\t"]
      }
    }
  }
  close $stream
  puts "clock_tree: wrote [setting FLAT_CLOCK_ARRIVALS]"
}

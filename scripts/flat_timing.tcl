# Flat timing of vdp_top with its partitions

# Read a setting from the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "flat_timing: cannot run: $name is not set"
  exit 2
}

# Stop with a reason when an input is missing
proc require_file { path what } {
  if { ![file isfile $path] } {
    puts "flat_timing: cannot run: missing $what $path"
    exit 2
  }
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]

# FLAT_LEVEL times one level alone instead of both: vdp_partition, or vdp_top with the partition's
# timing view of the corner (FLAT_PARTITION_VIEW_DIR)
set timing_level [setting FLAT_LEVEL flat]
if { $timing_level ni {flat vdp_partition vdp_top} } {
  puts "flat_timing: cannot run: level $timing_level is none of flat, vdp_partition and vdp_top"
  exit 2
}
set top_netlist none
set partition_netlist none
if { $timing_level ne "vdp_partition" } {
  set top_netlist [setting FLAT_TOP_NETLIST]
  require_file $top_netlist "top netlist"
}
if { $timing_level ne "vdp_top" } {
  set partition_netlist [setting FLAT_PARTITION_NETLIST]
  require_file $partition_netlist "partition netlist"
}
set top_spef [setting FLAT_TOP_SPEF none]
set partition_spef [setting FLAT_PARTITION_SPEF none]
set design [expr { $timing_level eq "vdp_partition" ? "vdp_partition" : "vdp_top" }]
set sdc [setting FLAT_SDC [file join [setting FLAT_PROJECT [pwd]] constraints ${design}_$mode.sdc]]
require_file $sdc "SDC"
if { $timing_level eq "flat" } {
  puts "flat_timing: mode $mode, corner $corner"
} else {
  puts "flat_timing: level $timing_level alone, mode $mode, corner $corner"
}

# Read the corner's libraries, one corner per session
# FLAT_STDCELL_DIR names the standard-cell views: the kit's, which every step reads, or the flow
# platform's older revision, which chip integration may still time with.
set cell_libs [setting FLAT_STDCELL_DIR]
set sram [setting FLAT_SRAM_LIB]
switch $corner {
  slow {
    set liberty [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
  }
  fast {
    set liberty [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
  }
  default {
    puts "flat_timing: cannot run: corner $corner is neither slow nor fast"
    exit 2
  }
}
foreach path $liberty {
  require_file $path "Liberty"
  read_liberty $path
}
set scene_liberty $liberty

# Name the standard cells' revision in the log
set stream [open [lindex $liberty 0]]
set header [read $stream 4000]
close $stream
if { ![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $header -> revision] } {
  puts "flat_timing: cannot run: no revision in [lindex $liberty 0]"
  exit 2
}
puts "flat_timing: standard cells of revision $revision from $cell_libs"

# Link the top with the partition netlist under each instance
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
if { $timing_level eq "vdp_partition" } {
  puts "flat_timing: reading $partition_netlist"
  read_verilog $partition_netlist
  link_design vdp_partition
  set partitions {}
} elseif { $timing_level eq "vdp_top" } {
  set view [file join [setting FLAT_PARTITION_VIEW_DIR] vdp_partition_$corner.lib]
  require_file $view "partition timing view"
  read_liberty $view
  lappend scene_liberty $view
  puts "flat_timing: reading $top_netlist with the partition's view $view"
  read_verilog $top_netlist
  link_design vdp_top
} else {
  puts "flat_timing: reading $top_netlist and $partition_netlist"
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design vdp_top
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne "vdp_partition" } {
    puts "flat_timing: cannot run: no vdp_partition instance $instance"
    exit 2
  }
}
set registers [llength [all_registers]]
if { $timing_level eq "flat" } {
  puts "flat_timing: $registers registers over both levels"
} else {
  puts "flat_timing: $registers registers"
}

# Level of a register or pin by its name
proc register_level { name } {
  if { $::timing_level eq "flat" } {
    return [expr { [string match u_partition* $name] ? "partition" : "top" }]
  }
  return [expr { $::timing_level eq "vdp_partition" ? "partition" : "top" }]
}
set levels [dict get {flat {partition top} vdp_partition partition vdp_top top} $timing_level]

# Read a level's parasitics, with a second file for early paths when one is given
# FLAT_TOP_SPEF_MIN and FLAT_PARTITION_SPEF_MIN bound the wires: the early files serve hold and
# removal, and FLAT_TOP_SPEF and FLAT_PARTITION_SPEF then serve setup and recovery alone. Each set
# is read under a name and a scene takes both, since read_spef -max and -min keep only the last
# file of each side and so drop every level of a flat design but one.
set bounded_wires 0
proc read_level_spef { late early args } {
  if { $early eq "none" } {
    read_spef {*}$args $late
  } else {
    require_file $early "early SPEF"
    read_spef -name flat_late {*}$args $late
    read_spef -name flat_early {*}$args $early
    set ::bounded_wires 1
  }
}
set top_spef_early [setting FLAT_TOP_SPEF_MIN none]
set partition_spef_early [setting FLAT_PARTITION_SPEF_MIN none]

# Read the parasitics of each level
# Without both, the figures are an estimate, which this check reports but never passes.
set parasitics 0
if { $top_spef ne "none" && $timing_level ne "vdp_partition" } {
  require_file $top_spef "top SPEF"
  read_level_spef $top_spef $top_spef_early
  incr parasitics
}
if { $partition_spef ne "none" && $timing_level ne "vdp_top" } {
  require_file $partition_spef "partition SPEF"
  if { $timing_level eq "vdp_partition" } {
    read_level_spef $partition_spef $partition_spef_early
  }
  foreach instance $partitions {
    read_level_spef $partition_spef $partition_spef_early -path $instance
  }
  incr parasitics
}
if { $timing_level ne "flat" } {
  incr parasitics
}
if { $parasitics < 2 } {
  puts "flat_timing: parasitics missing (top $top_spef, partition $partition_spef), wires are not all counted"
}
if { $bounded_wires } {
  define_scene bound -mode default -liberty $scene_liberty -spef_min flat_early -spef_max flat_late
  puts "flat_timing: late parasitics"
  report_parasitic_annotation -name flat_late
  puts "flat_timing: early parasitics"
  report_parasitic_annotation -name flat_early
} else {
  report_parasitic_annotation
}

# Read the mode's constraints with the clock trees propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst slack of each check at the endpoints of one clock
# Output ports are left to each level's own sign-off: their budgets count from the mean clock
# arrival at that level's registers, which a flat session would take over both levels. A level
# timed alone keeps them.
set ::output_ports_skipped 0
proc worst_checks { clock } {
  set worst [dict create]
  foreach min_max {max min} {
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay $min_max \
                -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if { $::timing_level eq "flat" && [string first / [get_full_name [get_property $end endpoint]]] < 0 } {
        incr ::output_ports_skipped
        continue
      }
      set role [$end check_role]
      if { [string match *recovery* $role] } {
        set check recovery
      } elseif { [string match *removal* $role] } {
        set check removal
      } elseif { $min_max eq "max" } {
        set check setup
      } else {
        set check hold
      }
      set slack [get_property $end slack]
      if { ![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0] } {
        dict set worst $check [list $slack [get_full_name [get_property $end endpoint]] $role]
      }
    }
  }
  return $worst
}

# Report every clock of the mode
if { $mode eq "shift" } {
  set clocks {scan_clk}
  set required {setup hold recovery removal}
} elseif { $timing_level eq "vdp_partition" } {
  set clocks {clk_dsp}
  set required {setup hold recovery removal}
} else {
  set clocks {clk_dsp clk_bf clk_apb}
  set required {setup hold recovery removal}
}
set failures 0
puts [format "%-9s %-9s %9s  %s" clock check slack_ns "worst endpoint"]
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] != 1 } {
    puts "flat_timing: FAIL $clock is not defined by $sdc"
    incr failures
    continue
  }
  set worst [worst_checks $clock]
  foreach check {setup hold recovery removal} {
    if { ![dict exists $worst $check] } {
      if { $check in $required } {
        puts [format "%-9s %-9s %9s  %s" $clock $check EMPTY "no path, FAIL"]
        incr failures
      } else {
        puts [format "%-9s %-9s %9s  %s" $clock $check - "none in this mode"]
      }
      continue
    }
    lassign [dict get $worst $check] slack endpoint role
    set verdict [expr { $slack >= 0.0 ? "" : ", FAIL" }]
    if { $slack < 0.0 } {
      incr failures
    }
    puts [format "%-9s %-9s %9.3f  %s (%s%s)" $clock $check $slack $endpoint $role $verdict]
  }
}

if { $timing_level eq "flat" } {
  puts "flat_timing: $::output_ports_skipped output port paths left to the levels' own sign-off"
}

# Report the gating checks, the enable's setup and hold at every clock gate, by level
# They are also among the setup and hold endpoints above. Setup counts at the slow corner and
# hold at the fast one, and both are printed at each.
proc gating_class { title pins } {
  if { [llength $pins] == 0 } {
    puts "flat_timing: FAIL no clock gate of the $title"
    return 1
  }
  set result {}
  set failed 0
  foreach min_max {max min} check {setup hold} {
    set paths [find_timing_paths -to $pins -path_delay $min_max -group_path_count [llength $pins] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [llength $paths]
    if { $timed == 0 } {
      lappend result [format "%-5s %9s %4d of %4d" $check EMPTY 0 [llength $pins]]
      incr failed
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if { [get_property $path slack] < [get_property $worst slack] } {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    if { $slack < 0.0 } {
      incr failed
    }
    lappend result [format "%-5s %9.3f %4d of %4d %s" $check $slack $timed [llength $pins] \
                      [get_full_name [get_property $worst endpoint]]]
  }
  puts [format "gating    %-22s %s" $title [join $result "  "]]
  return $failed
}
set top_gate_pins {}
set partition_gate_pins {}
foreach pin [get_pins -hierarchical */GATE] {
  if { ![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [register_level [get_full_name $pin]] eq "partition" } {
    lappend partition_gate_pins $pin
  } else {
    lappend top_gate_pins $pin
  }
}
if { "top" in $levels } {
  incr failures [gating_class "top gates" $top_gate_pins]
}
if { "partition" in $levels } {
  incr failures [gating_class "partition gates" $partition_gate_pins]
}

# Report recovery and removal by class of reset pin
# In func each domain's synchronizer drives its own tree, and the clk_dsp one also the partitions'
# rst_n; in shift the tester's rst_n reaches every pin through the bypass.
proc reset_class { title from to } {
  set worst {}
  foreach min_max {max min} check {recovery removal} {
    set paths [find_timing_paths -from $from -to $to -path_delay $min_max -group_path_count 1 -sort_by_slack]
    set path [lindex [lsearch -all -inline -glob [lmap path $paths { list [$path check_role] $path }] "*$check*"] 0]
    if { $path eq "" } {
      lappend worst [format "%-8s %9s" $check -]
    } else {
      set end [lindex $path 1]
      lappend worst [format "%-8s %9.3f" $check [get_property $end slack]]
    }
  }
  puts [format "reset     %-34s %s" $title [join $worst "  "]]
}
set top_reset_pins {}
set partition_reset_pins {}
foreach pin [get_pins -hierarchical */RESET_B] {
  if { [register_level [get_full_name $pin]] eq "partition" } {
    lappend partition_reset_pins $pin
  } else {
    lappend top_reset_pins $pin
  }
}

# The partition's view models its rst_n as a data pin of clk_dsp, so at the top alone its setup and
# hold stand for recovery and removal.
proc reset_view_class { title from to } {
  set worst {}
  foreach min_max {max min} check {recovery removal} {
    set paths [find_timing_paths -from $from -to $to -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      lappend worst [format "%-8s %9s" $check -]
    } else {
      lappend worst [format "%-8s %9.3f" $check [get_property [lindex $paths 0] slack]]
    }
  }
  puts [format "reset     %-34s %s" $title [join $worst "  "]]
}
if { $timing_level eq "vdp_partition" } {
  reset_class "rst_n, partition registers" [get_ports rst_n] $partition_reset_pins
} elseif { $mode eq "shift" } {
  reset_class "rst_n, top registers" [get_ports rst_n] $top_reset_pins
  if { $timing_level eq "vdp_top" } {
    reset_view_class "rst_n, partition pins" [get_ports rst_n] [get_pins u_partition*/rst_n]
  } else {
    reset_class "rst_n, partition registers" [get_ports rst_n] $partition_reset_pins
  }
} else {
  foreach domain {dsp bf apb} {
    set source [get_pins -quiet u_clock_reset.u_${domain}_reset.second*/Q]
    if { [llength $source] == 1 } {
      reset_class "clk_$domain synchronizer, top" $source $top_reset_pins
    } else {
      puts "flat_timing: FAIL no clk_$domain reset synchronizer"
      incr failures
    }
  }
  # The power-on synchronizer clears the soft reset timers of clk_apb, which no soft reset touches
  set source [get_pins -quiet u_clock_reset.u_apb_por_reset.second*/Q]
  if { [llength $source] == 1 } {
    reset_class "clk_apb power-on synchronizer" $source $top_reset_pins
  } else {
    puts "flat_timing: FAIL no clk_apb power-on synchronizer"
    incr failures
  }
  set source [get_pins -quiet u_clock_reset.u_dsp_reset.second*/Q]
  if { [llength $source] == 1 } {
    if { $timing_level eq "vdp_top" } {
      reset_view_class "clk_dsp synchronizer, partition pins" $source [get_pins u_partition*/rst_n]
    } else {
      reset_class "clk_dsp synchronizer, partitions" $source $partition_reset_pins
    }
  }
}

# Report the delay through each reset tree, from its source to its farthest and nearest pin
# Each recovery path from the synchronizer is measured between its first point at the tree's source
# and its first point at the tree's end, so that other fan-in of a reset pin does not count. Late
# paths give the farthest pin and early ones the nearest, so both derates apply.
proc tree_delay { paths start finish } {
  set delays {}
  foreach path $paths {
    set begin ""
    set end ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { $begin eq "" && [string match $start $name] } {
        set begin [get_property $point arrival]
      } elseif { $begin ne "" && $end eq "" && [string match $finish $name] } {
        set end [get_property $point arrival]
      }
    }
    if { $begin ne "" && $end ne "" } {
      lappend delays [expr { $end - $begin }]
    }
  }
  return $delays
}
proc reset_tree { title source pins start finish } {
  set count [llength $pins]
  set late [tree_delay [find_timing_paths -from $source -to $pins -path_delay max -group_path_count $count \
    -endpoint_path_count 1] $start $finish]
  set early [tree_delay [find_timing_paths -from $source -to $pins -path_delay min -group_path_count $count \
    -endpoint_path_count 1] $start $finish]
  if { $count == 0 || [llength $late] != $count || [llength $early] != $count } {
    puts "flat_timing: cannot measure the reset tree $title ([llength $late] and [llength $early] of $count paths)"
    incr ::failures
    return
  }
  puts [format "tree      %-34s pins %5d  farthest %6.3f  nearest %6.3f" $title $count \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}
if { $mode eq "func" && $timing_level eq "flat" } {
  set source [get_pins -quiet u_clock_reset.u_dsp_reset.second*/Q]
  set source_name [get_full_name $source]
  set tree_pins [dict create]
  foreach pin [get_fanout -from $source -flat -endpoints_only] {
    if { [get_property $pin lib_pin_name] ne "RESET_B" } {
      continue
    }
    set name [get_full_name $pin]
    set level [expr { [string match u_partition* $name] ? [lindex [split $name /] 0] : "top" }]
    dict lappend tree_pins $level $pin
  }
  reset_tree "clk_dsp synchronizer, top" $source [dict get $tree_pins top] $source_name */RESET_B
  foreach instance $partitions {
    reset_tree "clk_dsp synchronizer, $instance pin" $source [dict get $tree_pins $instance] $source_name $instance/*
  }
  foreach instance $partitions {
    reset_tree "$instance rst_n, its registers" $source [dict get $tree_pins $instance] $instance/* */RESET_B
  }
}

# Report more in the same session from a script of FLAT_REPORT_SCRIPT
if { [setting FLAT_REPORT_SCRIPT none] ne "none" } {
  source [setting FLAT_REPORT_SCRIPT]
}

# Measure the clock trees in the same session
set tree_failures 0
if { [setting FLAT_CLOCK_TREE 0] } {
  source [file join [file dirname [info script]] clock_tree.tcl]
}

if { $failures > 0 || $tree_failures > 0 } {
  puts "flat_timing: FAIL ($failures timing and $tree_failures clock tree problems, mode $mode, corner $corner)"
  exit 1
}
if { $parasitics < 2 } {
  puts "flat_timing: INCOMPLETE, all met without the parasitics of both levels (mode $mode, corner $corner)"
  exit 3
}
puts "flat_timing: PASS (mode $mode, corner $corner)"
exit 0

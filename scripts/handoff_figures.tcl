# Pin and clock figures of a hand-off level

# Read a setting from the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default ne "" } {
    return $default
  }
  puts "handoff_figures: cannot run: $name is not set"
  exit 2
}

set level [setting FIGURES_LEVEL]
set mode [setting FIGURES_MODE]
set views [setting FIGURES_DIR]
set macro_libs [setting FIGURES_MACRO_LIBS]
set corners {slow typ fast}
foreach path [list $views/$level/$level.v $views/$level/$level.lef $views/$level/${level}_$mode.sdc] {
  if { ![file isfile $path] } {
    puts "handoff_figures: cannot run: missing $path"
    exit 2
  }
}

# List the pins of each edge from the view
if { $mode eq "func" } {
  set handle [open $views/$level/$level.lef]
  set text [read $handle]
  close $handle
  regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height
  set edges [dict create]
  foreach body [lrange [split [string map [list "\n  PIN " \x01] $text] \x01] 1 end] {
    set name [lindex [split $body \n] 0]
    if { [string first "USE POWER" $body] >= 0 || [string first "USE GROUND" $body] >= 0 } {
      continue
    }
    if { ![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2] } {
      continue
    }
    set x [expr { ($x1 + $x2) / 2.0 }]
    set y [expr { ($y1 + $y2) / 2.0 }]
    if { $y2 >= $height - 0.001 } {
      dict lappend edges "north $layer" [list $x $name]
    } elseif { $y1 <= 0.001 } {
      dict lappend edges "south $layer" [list $x $name]
    } elseif { $x1 <= 0.001 } {
      dict lappend edges "west $layer" [list $y $name]
    } else {
      dict lappend edges "east $layer" [list $y $name]
    }
  }
  dict for {edge pins} $edges {
    set pins [lsort -real -index 0 $pins]
    set positions [lmap pin $pins { lindex $pin 0 }]
    set steps {}
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
      lappend steps [format %.2f [expr { $b - $a }]]
    }
    set pitch [lindex [lsort -real $steps] [expr { [llength $steps] / 2 }]]
    set groups {}
    foreach pin $pins {
      set group [regsub {\[\d+\]$} [lindex $pin 1] {}]
      if { [lindex $groups end] ne $group } {
        lappend groups $group
      }
    }
    puts [format "FIGURE pins %s %s: %d pins from %.2f to %.2f um, pitch %s um, in order: %s" $level $edge \
      [llength $pins] [lindex $positions 0] [lindex $positions end] $pitch [join $groups {, }]]
  }
}

# Read the hand-off netlist, parasitics and SDC at the three corners
set kit [setting KIT_STDCELL_LIB_DIR]
define_corners {*}$corners
foreach corner $corners cell_lib [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_stdcell_fast_1p32V_m40C.lib] macro_lib $macro_libs {
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $macro_lib
}
read_verilog $views/$level/$level.v
link_design $level
foreach corner $corners {
  read_spef -corner $corner $views/$level/${level}_$corner.spef
}
read_sdc $views/$level/${level}_$mode.sdc

# Take the clock arrival at a pin from report_arrival: {early late}
proc arrival { pin clock corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if { [regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late] } {
    return [list $early $late]
  }
  return {}
}

# Report each clock's insertion, and the clock at the registers that the port budgets count from
set handle [open $views/$level/${level}_$mode.sdc]
set sdc [read $handle]
close $handle
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -scene $corner -digits 3
    set text [sta::redirect_string_end]
    if { [regexp {rise -> rise\s+min\s+max\s+\S+\s+\S+ source latency\s+(\S+)\s+network latency (\S+)\s+(\S+) network latency (\S+)} \
          $text -> early early_pin late late_pin] } {
      puts "FIGURE latency $level $mode $clock $corner: $early to $late ns (first $early_pin, last $late_pin)"
    }
    set references {}
    foreach line [split $sdc \n] {
      if { [string first "\[get_clocks {$clock}\]" $line] >= 0 && [regexp {reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] } {
        lappend references $pin
      }
    }
    foreach pin [lsort -unique $references] {
      set times [arrival [get_pins $pin] $clock $corner]
      if { [llength $times] == 2 } {
        puts "FIGURE reference $level $mode $clock $corner: [lindex $times 0] to [lindex $times 1] ns at $pin"
      }
    }
  }
}

# Report the top's clock at the partitions' clock pins
if { $level eq "vdp_top" && $mode eq "func" } {
  foreach instance {u_partition0 u_partition1 u_partition2 u_partition3} {
    foreach corner $corners {
      set times [arrival [get_pins $instance/clk_dsp] clk_dsp $corner]
      puts "FIGURE partition_pin $instance/clk_dsp $corner: [join $times { to }] ns"
    }
  }
}
exit 0

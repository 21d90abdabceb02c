# vdp_top hold and setup ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Time both modes, one scene for each mode and corner
# The flow's own constraints hold test_mode low, so its hold repair never sees scan shift, where
# all three trees run on scan_clk and a crossing becomes a short path between trees that are
# balanced only to within a few tenths of a ns.
set corners {slow typ fast}
set_mode shift
set_mode func
foreach corner $corners {
  define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES)
}
set scenes [concat $corners [lmap corner $corners { string cat func_ $corner }]]

# Give each scene the extracted wires of its corner
# The kit's extraction rules are nominal, so the slow and fast corners take the capacitance 12%
# higher and lower, as sign-off does, by the capacitance unit of a copy of the SPEF.
proc read_corner_spefs { spef } {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set corner_spef "[file rootname $spef]_$corner.spef"
    if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] } {
      utl::error FLW 878 "$spef gives no capacitance unit of 1 PF"
    }
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $corner_spef
    read_spef -corner func_$corner $corner_spef
  }
}

# Read the constraints on the extracted wires
# The port delays count from the mean clock arrival, which the constraints read once the trees
# stand and the wires are known.
read_corner_spefs $::env(RESULTS_DIR)/6_0_routed.spef
set ::clock_tree_built 1
read_sdc -mode shift $::env(PROJECT_DIR)/constraints/vdp_top_shift.sdc
read_sdc -mode func $::env(PROJECT_DIR)/constraints/vdp_top_func.sdc

# Worst hold slack of each register data pin under the margin, over all scenes
proc hold_misses { scenes margin } {
  set misses {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if { ![dict exists $misses $name] || $slack < [dict get $misses $name] } {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

# Report the worst hold and setup slack of each scene
# The scenes named by their corner alone time scan shift.
proc report_scenes { scenes title } {
  foreach scene $scenes {
    set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
    set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
    utl::info FLW 870 [format "%s %-10s hold %7.3f (%s) setup %7.3f (%s)" $title $scene \
      [get_property $hold slack] [get_full_name [get_property $hold endpoint]] [get_property $setup slack] \
      [get_full_name [get_property $setup endpoint]]]
  }
}

# Find the misses
# Keep 0.1 ns of hold margin, because sign-off extracts the wires with another engine and read
# up to 0.054 ns less hold slack than these scenes on the shift crossings. Reset pins keep 0.3 ns
# of removal: the 0.2 ns floor that stands in for crosstalk on the long reset nets, and 0.1 ns for
# sign-off, which read 0.068 ns less removal than these scenes at the clk_bf reset synchronizer in
# shift at the fast corner (0.200 ns against 0.268 ns, record 031).
set ::hold_margin 0.1
set ::removal_margin 0.3
set hold_margin $::hold_margin
set removal_margin $::removal_margin
set setup_margin $::env(SETUP_SLACK_MARGIN)
proc wanted_margin { name } {
  return [expr { [string match */RESET_B $name] ? $::removal_margin : $::hold_margin }]
}
report_scenes $scenes before
set misses {}
dict for {name slack} [hold_misses $scenes $removal_margin] {
  if { $slack < [wanted_margin $name] } {
    dict set misses $name $slack
  }
}
utl::info FLW 871 "[dict size $misses] register inputs have less than $hold_margin ns of hold or $removal_margin ns of removal slack"

# Start the incremental global route
# Only the nets whose pins change are routed again, and the cells that stand keep their places.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Put a kept delay cell in front of each missing pin
# The delay cells are tried from the shortest, and a pin takes the first that leaves the hold
# margin at every scene, or else the longest that still leaves the setup margin in both modes.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set register_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
set eco_cells {}
set touched_nets {}
dict for {name slack} $misses {
  set pin [get_pins -quiet $name]
  set endpoint $pin

  # Delay an output port at the input of the buffer that drives it
  set port [get_ports -quiet $name]
  if { [llength $port] == 1 && [get_property $port direction] eq "output" } {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
    set cell [get_cells -quiet -of_objects $driver]
    if { $driver eq "" || ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
      utl::warn FLW 879 "$name misses hold by [format %.3f [expr { -$slack }]] ns and is driven by no buffer; left as it is"
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    set endpoint $port
    lappend register_pins [get_full_name $pin]
    set name [get_full_name $pin]
  }

  if { [lsearch -exact $register_pins $name] < 0 || [[$block findInst [get_full_name [get_cells -of_objects $pin]]] isBlock] } {
    if { $slack < 0 } {
      utl::warn FLW 872 "$name misses hold by [format %.3f [expr { -$slack }]] ns and is no register input of a cell; left as it is"
    }
    continue
  }
  set net [get_nets -of_objects $pin]

  # Lift a kept cell's dont_touch for the insertion in front of it, and keep it again after
  # The resizer refuses a load pin on a kept cell (RSZ-3017); the kept cell itself stays as built.
  set load_cell [get_cells -of_objects $pin]
  set load_kept [[$block findInst [get_full_name $load_cell]] isDoNotTouch]
  if { $load_kept } {
    unset_dont_touch $load_cell
  }
  set inserted [insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
    -buffer_name eco_hold_delay -net_name eco_hold_delay]
  if { $load_kept } {
    set_dont_touch $load_cell
  }
  set chosen ""
  foreach master $delay_cells {
    replace_cell $inserted $master
    set hold [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $scenes -sort_by_slack] 0]
    set setup [lindex [find_timing_paths -path_delay max -to $endpoint -scenes $scenes -sort_by_slack] 0]
    if { [get_property $setup slack] < $setup_margin } {
      break
    }
    set chosen $master
    if { [get_property $hold slack] >= [wanted_margin $name] } {
      break
    }
  }
  if { $chosen eq "" } {
    utl::warn FLW 874 "$name: every delay cell leaves less than $setup_margin ns of setup; left as it was"
    remove_buffers $inserted
    continue
  }
  replace_cell $inserted $chosen
  set hold_after [get_property [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $scenes -sort_by_slack] 0] slack]
  set setup_after [get_property [lindex [find_timing_paths -path_delay max -to $endpoint -scenes $scenes -sort_by_slack] 0] slack]
  set_dont_touch $inserted
  lappend eco_cells [get_full_name $inserted]
  lappend touched_nets $net [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction == output"]]
  utl::info FLW 875 [format "%s: %s, hold %.3f -> %.3f, setup %.3f" $name [get_property $inserted ref_name] \
    $slack $hold_after $setup_after]
}
utl::info FLW 876 "inserted [llength $eco_cells] delay cells"

# Give every input port a buffer of its own again
# Repair can leave a port driving logic beside its buffer, and a port must meet a buffer alone.
# Kept cells, such as the scan output gates on test_mode, and antenna diodes stay on the port as built.
set port_buffers 0
set clock_ports {clk_dsp clk_bf clk_apb scan_clk}
foreach port [get_ports -quiet -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" || [get_full_name $port] in $clock_ports } {
    continue
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if { [[$block findInst [get_full_name $cell]] isDoNotTouch] } {
      continue
    }
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && ![string match sg13g2_antenna* $master] } {
      lappend loads $load
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set inserted [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -buffer_name eco_port_buffer -net_name eco_port_buffer]
  set_dont_touch $inserted
  lappend eco_cells [get_full_name $inserted]
  lappend touched_nets $net [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction == output"]]
  incr port_buffers
}
utl::info FLW 880 "gave $port_buffers input ports a buffer of their own"

# Upsize the flow's weak hold buffers on paths short of setup
# The flow's hold repair at global route buffers shared nets by that stage's estimate, and a weak
# hold buffer there can cost a path some tenths of a ns on the routed wires: in trial g26 an
# sg13g2_buf_1 driving four loads took 0.43 ns on the spectrum_ready path, which then missed setup
# at sign-off by 0.04 ns. Each endpoint under the ECO's setup margin in func at the slow corner gets
# the hold buffers of its worst path upsized one step at a time, from the path's start: a step
# stands only if it raises the endpoint's setup slack by 20 ps or more and every hold or removal
# path through the buffer keeps its margin in every scene. The changed nets have lost their
# extracted wires, so these scenes read a step too well: in that trial a step that read 9 ps
# better lost 96 ps at sign-off, once routed and extracted again, while the steps on the
# spectrum_ready path read 84 to 210 ps better and gained 0.36 ns there. Other cells keep their
# sizes, since upsizing logic, repair and input buffers read better here and worse at sign-off.
proc upsized_master { master } {
  if { ![regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $master -> family kind size] } {
    return ""
  }
  set sizes {1 2 4 8 16}
  set index [lsearch -exact $sizes $size]
  if { $index < 0 || $index == [llength $sizes] - 1 } {
    return ""
  }
  return "${family}_[lindex $sizes [expr { $index + 1 }]]"
}
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_setup_gain 0.02
set func_scenes [lmap corner $corners { string cat func_ $corner }]
set upsized {}
set setup_misses [find_timing_paths -path_delay max -scenes func_slow -slack_max $eco_setup_margin \
  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
utl::info FLW 881 "[llength $setup_misses] endpoints have less than $eco_setup_margin ns of setup slack in func at the slow corner"
foreach miss $setup_misses {
  set endpoint [get_property $miss endpoint]
  set start_slack [get_property $miss slack]
  while { 1 } {
    set worst [lindex [find_timing_paths -path_delay max -to $endpoint -scenes $func_scenes -sort_by_slack] 0]
    set slack [get_property $worst slack]
    if { $slack >= $eco_setup_margin } {
      break
    }
    set stepped 0
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      # Only the flow's hold buffers (holdN), which no clock or reset tree holds
      if { $inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^hold[0-9]+$} [$inst getName]] } {
        continue
      }
      set master [get_property $cell ref_name]
      set bigger [upsized_master $master]
      if { $bigger eq "" } {
        continue
      }
      replace_cell $cell $bigger
      set after [get_property [lindex [find_timing_paths -path_delay max -to $endpoint -scenes $func_scenes -sort_by_slack] 0] slack]
      set hold_kept 1
      foreach hold [find_timing_paths -path_delay min -through $pin -scenes $scenes -group_path_count 20 \
                      -endpoint_path_count 1 -sort_by_slack] {
        if { [get_property $hold slack] < [wanted_margin [get_full_name [get_property $hold endpoint]]] } {
          set hold_kept 0
          break
        }
      }
      if { $after >= $slack + $eco_setup_gain && $hold_kept } {
        set stepped 1
        utl::info FLW 884 "[get_full_name $cell]: $master -> $bigger for [get_full_name $endpoint], setup [format %.3f $slack] -> [format %.3f $after]"
        if { [lsearch -exact $upsized [get_full_name $cell]] < 0 } {
          lappend upsized [get_full_name $cell]
          lappend eco_cells [get_full_name $cell]
          foreach cell_pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $cell_pin]
            if { $net ne "" } {
              lappend touched_nets $net
            }
          }
        }
        break
      }
      replace_cell $cell $master
    }
    if { !$stepped } {
      break
    }
  }
  set end_slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint -scenes $func_scenes -sort_by_slack] 0] slack]
  utl::info FLW 882 [format "%s: setup %.3f -> %.3f" [get_full_name $endpoint] $start_slack $end_slack]
}
utl::info FLW 883 "upsized [llength $upsized] cells"

# Long reset nets: the leaf spacing, and strong drivers
# The reset nets that design repair buffers, such as clk_bf's in the front end, may end far from
# their loads, and the repair after the global route adds buffers after flow/common/reset_drivers.tcl
# has run. Their coupling then holds a glitch bound over the threshold (specification, section
# Signal integrity): in trial F of release 1.7 seven such nets read 20.1 to 25.3%, five of them
# behind a buf_8, since the bound there is set by the share of coupling more than by the driver.
# Each reset leaf net whose pins span more than RESET_DRIVER_SPAN (half perimeter) takes the clock
# leaves' spacing rule and is routed again, and a buf_1 or buf_2 that drives such a reset net takes
# RESET_DRIVER_CELL (record 030).
source $::env(COMMON_DIR)/net_classes.tcl
set reset_classes [net_classes]
set reset_drivers 0
set reset_spaced 0
set leaf_rule [$block findNonDefaultRule CLOCK_LEAF]
if { $leaf_rule eq "NULL" } {
  utl::error FLW 887 "no non-default rule CLOCK_LEAF for the long reset nets"
}
foreach class {reset_trunk reset_leaf} {
  foreach net [dict get $reset_classes $class] {
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    }
    if { $driver eq "NULL" || [$driver isDoNotTouch] } {
      continue
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span <= $::env(RESET_DRIVER_SPAN) } {
      continue
    }
    # Space the net as a clock leaf, and route it again
    if { $class eq "reset_leaf" } {
      $net setNonDefaultRule $leaf_rule
      lappend touched_nets [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
      incr reset_spaced
    }
    if { [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2} } {
      continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]]
    replace_cell $cell $::env(RESET_DRIVER_CELL)
    lappend eco_cells [$driver getName]
    foreach cell_pin [get_pins -of_objects $cell] {
      set pin_net [get_nets -quiet -of_objects $cell_pin]
      if { $pin_net ne "" } {
        lappend touched_nets $pin_net
      }
    }
    incr reset_drivers
  }
}
utl::info FLW 886 "$reset_spaced long reset leaf nets take the leaf spacing"

utl::info FLW 885 "$reset_drivers reset nets over $::env(RESET_DRIVER_SPAN) um take a $::env(RESET_DRIVER_CELL) driver"

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells [$inst getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
foreach net $touched_nets {
  set db_net [$block findNet [get_full_name $net]]
  set wire [$db_net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on freshly extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_corner_spefs $::env(RESULTS_DIR)/6_0_eco.spef
report_scenes $scenes after
set misses [hold_misses $scenes 0.0]
if { [dict size $misses] > 0 } {
  utl::warn FLW 877 "[dict size $misses] register inputs still miss hold"
}

# Hand the database to the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

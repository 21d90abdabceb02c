# Reset tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc reset_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] }]
}

proc reset_center { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Find the reset source
# A port name starts the tree at that port. An instance pin names a load of the tree, whose first
# driver other than a buffer is the source.
set source $::env(RESET_TREE_SOURCE)
if { [string first / $source] < 0 } {
  set port [$block findBTerm $source]
  if { $port eq "NULL" } {
    utl::error FLW 701 "no port $source for the reset tree"
  }
  set root_net [$port getNet]
  set root_position [reset_center [$port getBBox]]
  set root_is_port 1
} else {
  set separator [string last / $source]
  set load_inst [$block findInst [string range $source 0 [expr { $separator - 1 }]]]
  if { $load_inst eq "NULL" } {
    utl::error FLW 702 "no instance for the reset tree load $source"
  }
  set net [[$load_inst findITerm [string range $source [expr { $separator + 1 }] end]] getNet]
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      utl::error FLW 703 "reset net [$net getName] has no driving cell"
    }
    if { ![reset_is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set root_net $net
  set root_position [reset_center [[$driver getInst] getBBox]]
  set root_is_port 0
}

# Collect the reset pins behind the source, through buffers
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $root_net]
while { [llength $pending] } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [reset_is_buffer $inst] } {
      lappend old_buffers $inst
      set output [[$inst findITerm X] getNet]
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend sinks $iterm
    }
  }
}
utl::info FLW 704 "reset tree from [$root_net getName]: [llength $sinks] pins behind [llength $old_buffers] buffers"

# Take out the buffers that placement put on the reset
set points {}
foreach iterm $sinks {
  lappend points [concat [reset_center [$iterm getBBox]] [list $iterm]]
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Keep buffers off the macros and their halos, and inside the core
set ::reset_keepouts {}
set ::reset_macros {}
set halo $::env(RESET_TREE_HALO)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::reset_macros [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    lappend ::reset_keepouts [list [expr { double([$box xMin]) / $dbu - $halo }] [expr { double([$box yMin]) / $dbu - $halo }] \
      [expr { double([$box xMax]) / $dbu + $halo }] [expr { double([$box yMax]) / $dbu + $halo }]]
  }
}
set core [$block getCoreArea]
set ::reset_core_box [list [expr { double([$core xMin]) / $dbu + 2.0 }] [expr { double([$core yMin]) / $dbu + 2.0 }] \
  [expr { double([$core xMax]) / $dbu - 10.0 }] [expr { double([$core yMax]) / $dbu - 6.0 }]]

proc reset_inside { x y } {
  foreach box $::reset_keepouts {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      return $box
    }
  }
  return {}
}

proc reset_legal_point { x y } {
  lassign $::reset_core_box cx1 cy1 cx2 cy2
  set x [expr { min(max($x, $cx1), $cx2) }]
  set y [expr { min(max($y, $cy1), $cy2) }]
  set box [reset_inside $x $y]
  if { $box ne {} } {
    lassign $box x1 y1 x2 y2
    set sides [list [list [expr { $x - $x1 }] $x1 $y] [list [expr { $x2 - $x }] $x2 $y] \
      [list [expr { $y - $y1 }] $x $y1] [list [expr { $y2 - $y }] $x $y2]]
    foreach side [lsort -real -index 0 $sides] {
      lassign $side distance sx sy
      if { $sx >= $cx1 && $sx <= $cx2 && $sy >= $cy1 && $sy <= $cy2 } {
        return [list $sx $sy]
      }
    }
  }
  return [list $x $y]
}

set ::reset_new_insts {}
set ::reset_new_nets {}
proc reset_add_buffer { cell name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm X] connect $net
  lassign [reset_legal_point $x $y] x y
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  $inst setLocation [expr { round(($x - $width / 2.0) * $dbu) }] [expr { round(($y - $height / 2.0) * $dbu) }]
  $inst setPlacementStatus PLACED
  lappend ::reset_new_insts $inst
  lappend ::reset_new_nets $net
  return $inst
}

# Split points in halves across their longer side until each group fits the fanout and the span
# A group that fits the fanout but spans a macro would otherwise run its wires across or around it,
# so a group whose pins enclose part of a macro is split as well.
proc reset_split { points limit span } {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set x1 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set crossed 0
  foreach box $::reset_macros {
    if { $x1 < [lindex $box 2] && $x1 + $width > [lindex $box 0] && $y1 < [lindex $box 3] && $y1 + $height > [lindex $box 1] } {
      set crossed 1
    }
  }
  if { $count == 1 || ($count <= $limit && max($width, $height) <= $span && !$crossed) } {
    return [list $points]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index $axis $points]
  set first [expr { $limit * round($count / (2.0 * $limit)) }]
  if { $first <= 0 || $first >= $count } {
    set first [expr { $count / 2 }]
  }
  return [concat [reset_split [lrange $sorted 0 [expr { $first - 1 }]] $limit $span] \
    [reset_split [lrange $sorted $first end] $limit $span]]
}

proc reset_centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# Connect a driver to a load, with repeaters along an L-shaped route on long edges
# The first repeater stands beside the driver, so that a node with several long edges drives short
# wires only. The route turns at whichever corner puts fewer repeaters onto a macro.
set ::reset_repeater_count 0
proc reset_connect { net from to iterm } {
  lassign $from fx fy
  lassign $to tx ty
  set length [expr { abs($tx - $fx) + abs($ty - $fy) }]
  if { $length <= $::env(RESET_TREE_PITCH) } {
    $iterm connect $net
    return
  }
  set start [expr { min(20.0, $length / 2.0) }]
  set repeaters [expr { int(ceil(($length - $start) / $::env(RESET_TREE_PITCH))) }]
  set best {}
  foreach corner [list [list $fx $ty] [list $tx $fy]] {
    set route [list $from $corner $to]
    set points {}
    set blocked 0
    for { set index 1 } { $index <= $repeaters } { incr index } {
      set distance [expr { $start + ($index - 1) * ($length - $start) / double($repeaters) }]
      set first [expr { abs([lindex $corner 0] - $fx) + abs([lindex $corner 1] - $fy) }]
      if { $distance <= $first } {
        set ratio [expr { $first > 0 ? $distance / $first : 0.0 }]
        set x [expr { $fx + ([lindex $corner 0] - $fx) * $ratio }]
        set y [expr { $fy + ([lindex $corner 1] - $fy) * $ratio }]
      } else {
        set rest [expr { $length - $first }]
        set ratio [expr { ($distance - $first) / $rest }]
        set x [expr { [lindex $corner 0] + ($tx - [lindex $corner 0]) * $ratio }]
        set y [expr { [lindex $corner 1] + ($ty - [lindex $corner 1]) * $ratio }]
      }
      if { [reset_inside $x $y] ne {} } {
        incr blocked
      }
      lappend points [list $x $y]
    }
    if { $best eq {} || $blocked < [lindex $best 0] } {
      set best [list $blocked $points]
    }
  }
  foreach point [lindex $best 1] {
    set inst [reset_add_buffer $::env(RESET_TREE_REPEATER) "reset_tree_repeater_$::reset_repeater_count" {*}$point]
    incr ::reset_repeater_count
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
  }
  $iterm connect $net
}

# Cluster the pins into local subtrees, one level for each span, and return their top buffers
proc reset_build { points } {
  if { [llength $::env(RESET_TREE_CELLS)] != [llength $::env(RESET_TREE_SPANS)] - 1 } {
    utl::error FLW 708 "RESET_TREE_CELLS needs one cell for each span after the first"
  }
  set limit $::env(RESET_TREE_LEAF_FANOUT)
  set cell $::env(RESET_TREE_LEAF_CELL)
  set level 0
  foreach span $::env(RESET_TREE_SPANS) {
    set nodes {}
    set index 0
    foreach group [reset_split $points $limit $span] {
      set center [reset_centroid $group]
      set inst [reset_add_buffer $cell "reset_tree_${level}_$index" {*}$center]
      set center [reset_center [$inst getBBox]]
      set net [[$inst findITerm X] getNet]
      foreach point $group {
        reset_connect $net $center [lrange $point 0 1] [lindex $point 2]
      }
      lappend nodes [concat $center [list [$inst findITerm A]]]
      incr index
    }
    utl::info FLW 705 "reset tree level $level: [llength $nodes] $cell"
    set points $nodes
    set limit $::env(RESET_TREE_FANOUT)
    set cell [lindex $::env(RESET_TREE_CELLS) $level]
    incr level
  }
  return $points
}

# Start at the port with a buffer of its own
if { $root_is_port } {
  lappend ::reset_new_nets $root_net
  set inst [reset_add_buffer $::env(RESET_TREE_TRUNK_CELL) reset_tree_port {*}$root_position]
  [$inst findITerm A] connect $root_net
  set root_position [reset_center [$inst getBBox]]
  set root_net [[$inst findITerm X] getNet]
}

# Put the root cells in series after the source
# A delay cell here moves every pin of the tree later alike, which buys removal margin out of a
# recovery margin that the tree does not need.
set root_index 0
foreach cell $::env(RESET_TREE_ROOT_CELLS) {
  lappend ::reset_new_nets $root_net
  set inst [reset_add_buffer $cell reset_tree_root_$root_index {*}$root_position]
  [$inst findITerm A] connect $root_net
  set root_position [reset_center [$inst getBBox]]
  set root_net [[$inst findITerm X] getNet]
  incr root_index
}

# Cluster the registers' pins, and leave the partitions' pins on their own
set nodes {}
set registers {}
foreach point $points {
  if { [[[[lindex $point 2] getInst] getMaster] isBlock] } {
    lappend nodes $point
  } else {
    lappend registers $point
  }
}
set nodes [concat $nodes [reset_build $registers]]

# Run a trunk through the source along the longer side of the loads
# Trunk buffers stand a pitch apart on both sides of the source, and each subtree hangs on the
# trunk buffer nearest to it along the trunk, so that no load lies further from the source than
# the trunk and one branch.
set xs [lmap node $nodes { lindex $node 0 }]
set ys [lmap node $nodes { lindex $node 1 }]
set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
set along [expr { $axis == 0 ? $xs : $ys }]
set origin [lindex $root_position $axis]
set pitch $::env(RESET_TREE_TRUNK_PITCH)
set taps [dict create 0 [list $root_net $root_position]]
foreach { side end } [list -1 [tcl::mathfunc::min {*}$along] 1 [tcl::mathfunc::max {*}$along]] {
  set net $root_net
  set count [expr { int(ceil(abs($end - $origin) / $pitch)) }]
  for { set step 1 } { $step <= $count } { incr step } {
    set position $root_position
    lset position $axis [expr { $origin + $side * $step * $pitch }]
    set inst [reset_add_buffer $::env(RESET_TREE_TRUNK_CELL) "reset_tree_trunk_[expr { $side * $step }]" {*}$position]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
    dict set taps [expr { $side * $step }] [list $net [reset_center [$inst getBBox]]]
  }
}
utl::info FLW 707 "reset trunk of [expr { [dict size $taps] - 1 }] buffers along [expr { $axis == 0 ? "x" : "y" }]"
# With RESET_TREE_SKIP_ROOT set, the branches beside the source hang on the first trunk buffer
# towards them instead, so that the nearest pins lie one trunk stage further from the source for
# removal margin while the farthest, which set recovery, stay as they were.
set skip_root [expr { [info exists ::env(RESET_TREE_SKIP_ROOT)] && $::env(RESET_TREE_SKIP_ROOT) }]
set branches [dict create]
foreach node $nodes {
  set offset [expr { ([lindex $node $axis] - $origin) / $pitch }]
  set step [expr { round($offset) }]
  if { ![dict exists $taps $step] } {
    set step [expr { $step > 0 ? $step - 1 : $step + 1 }]
  }
  if { $skip_root && $step == 0 } {
    set toward [expr { $offset >= 0 ? 1 : -1 }]
    if { [dict exists $taps $toward] } {
      set step $toward
    } elseif { [dict exists $taps [expr { -$toward }]] } {
      set step [expr { -$toward }]
    }
  }
  dict lappend branches $step $node
}

# Hang the branches on the trunk
# A trunk buffer that would drive more than the fanout limit with the next trunk buffer feeds its
# branches through buffers beside it, each taking up to the limit. The split also parts groups whose
# pins enclose a macro, so it can give more groups than the trunk buffer may drive beside the next
# trunk buffer; those groups then hang on a second level of buffers beside it, up to the limit each.
set limit $::env(RESET_TREE_FANOUT)
dict for { step members } $branches {
  lassign [dict get $taps $step] net position
  if { [llength $members] > $limit - 2 } {
    set count [expr { int(ceil([llength $members] / double($limit))) }]
    set groups [reset_split $members [expr { int(ceil([llength $members] / double($count))) }] inf]
    set drivers [list [list $net $position "reset_tree_tap_${step}"]]
    if { [llength $groups] > $limit - 1 } {
      set upper [expr { int(ceil([llength $groups] / double($limit))) }]
      if { $upper > $limit - 1 } {
        utl::error FLW 708 "reset trunk buffer $step would drive [llength $groups] branches, more than two levels of $limit"
      }
      set drivers {}
      for { set index 0 } { $index < $upper } { incr index } {
        set inst [reset_add_buffer $::env(RESET_TREE_TRUNK_CELL) "reset_tree_tap_${step}_upper_$index" {*}$position]
        [$inst findITerm A] connect $net
        lappend drivers [list [[$inst findITerm X] getNet] [reset_center [$inst getBBox]] "reset_tree_tap_${step}_${index}"]
      }
      utl::info FLW 709 "reset trunk buffer $step: [llength $groups] branches behind $upper buffers"
    }
    set per_driver [expr { int(ceil([llength $groups] / double([llength $drivers]))) }]
    set index 0
    foreach group $groups {
      lassign [lindex $drivers [expr { $index / $per_driver }]] driver_net driver_position prefix
      set inst [reset_add_buffer $::env(RESET_TREE_TRUNK_CELL) "${prefix}_$index" {*}$driver_position]
      [$inst findITerm A] connect $driver_net
      set group_net [[$inst findITerm X] getNet]
      set group_position [reset_center [$inst getBBox]]
      foreach node $group {
        reset_connect $group_net $group_position [lrange $node 0 1] [lindex $node 2]
      }
      incr index
    }
  } else {
    foreach node $members {
      reset_connect $net $position [lrange $node 0 1] [lindex $node 2]
    }
  }
}

# Keep the tree as built
# Repair must not rebuffer it or pad it for hold, since its delay is part of the design.
lappend ::reset_new_nets $root_net
foreach inst $::reset_new_insts {
  $inst setDoNotTouch 1
}
foreach net $::reset_new_nets {
  $net setDoNotTouch 1
}
utl::info FLW 706 "reset tree: [llength $::reset_new_insts] buffers, $::reset_repeater_count of them repeaters"
global_connect
detailed_placement
check_placement

# Clock gate feed

# Hang the clock gates from the trunk
# A gate hung from the tree's leaves adds its own stage and the levels of its subtree to every
# register behind it, and the tree builder then delays the whole tree to match. Fed from the
# trunk through one buffer instead, each gate stands where the tree's first level stands, and its
# subtree in place of the levels below. Expects gate_feed_source, the net in front of the last
# trunk buffer, and gate_feed_tree, the trunk's end, where the tree starts.
set feed_fanout $::env(GATE_FEED_FANOUT)
set feed_master [[ord::get_db] findMaster $::env(GATE_FEED_CELL)]

# Find the gates on the trunk's end
set gates {}
foreach iterm [$gate_feed_tree getITerms] {
  set inst [$iterm getInst]
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] } {
    lappend gates $inst
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 611 "no clock gate on [$gate_feed_tree getName]"
}

# Group the gates by height, at most feed_fanout to a feed buffer
set ordered {}
foreach inst $gates {
  set box [$inst getBBox]
  lappend ordered [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set ordered [lsort -integer -index 2 $ordered]
set feed_count [expr { int(ceil(double([llength $ordered]) / $feed_fanout)) }]
if { $feed_count > 8 } {
  utl::error FLW 612 "[llength $ordered] clock gates need more than 8 feed buffers"
}
set per_feed [expr { int(ceil(double([llength $ordered]) / $feed_count)) }]

# Drive each group from a feed buffer beside the last trunk buffer, on the net in front of it
# A net named like its buffer loses its parasitics in the sign-off's extraction, so the two differ.
set trunk_driver [[$gate_feed_tree getFirstOutput] getInst]
set trunk_box [$trunk_driver getBBox]
set step [expr { 2 * ([$trunk_box yMax] - [$trunk_box yMin]) }]
set feed_cells {}
set feed_nets {}
for { set feed 0 } { $feed < $feed_count } { incr feed } {
  set members [lrange $ordered [expr { $feed * $per_feed }] [expr { ($feed + 1) * $per_feed - 1 }]]
  if { [llength $members] == 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $feed_master "clock_gate_feed_buffer_$feed"]
  set net [odb::dbNet_create $block "clock_gate_feed_$feed"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gate_feed_source
  [$buffer findITerm X] connect $net
  $buffer setLocation [$trunk_box xMin] [expr { [$trunk_box yMin] - ($feed + 1) * $step }]
  $buffer setPlacementStatus PLACED
  lappend feed_cells "clock_gate_feed_buffer_$feed"
  lappend feed_nets "clock_gate_feed_$feed"
  foreach member $members {
    set inst [lindex $member 0]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  utl::info FLW 613 [format "clock gate feed %d feeds %d gates" $feed [llength $members]]
}
set_dont_touch [get_nets $feed_nets]
set_dont_touch [get_cells $feed_cells]

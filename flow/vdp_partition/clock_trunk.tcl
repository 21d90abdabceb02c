# vdp_partition clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# Find the clock port and the SRAM strips
set clock_port [$block findBTerm clk_dsp]
if { $clock_port eq "NULL" } {
  utl::error FLW 601 "no clk_dsp port"
}
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set pin_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]

set strip_west $die_width
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set strip_west [expr { min($strip_west, double([$box xMin]) / $dbu) }]
  set y1 [expr { double([$box yMin]) / $dbu }]
  set y2 [expr { double([$box yMax]) / $dbu }]
  if { $y1 + $y2 < $die_height } {
    set band_bottom [expr { max($band_bottom, $y2) }]
  } else {
    set band_top [expr { min($band_top, $y1) }]
  }
}

# Run the trunk down the west margin
# It ends on the west edge of the logic band, halfway between the strips, so that the tree
# below it reaches channel N and channel S over equal distances.
set margin_east [expr { $strip_west - $::env(SRAM_HALO_END) }]
set trunk_x [expr { min($pin_x, $margin_east - 10.0) }]
set trunk_top [expr { $die_height - $::env(PORT_CHANNEL) / 2.0 }]
set trunk_bottom [expr { ($band_top + $band_bottom) / 2.0 }]
set pitch $::env(CLOCK_TRUNK_PITCH)
set stages [expr { int(ceil(($trunk_top - $trunk_bottom) / $pitch)) + 1 }]
set step [expr { ($trunk_top - $trunk_bottom) / ($stages - 1) }]
utl::info FLW 602 [format "clock trunk at x %.2f from y %.2f to %.2f, %d buffers" \
  $trunk_x $trunk_top $trunk_bottom $stages]

# Move the clock loads behind the trunk
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set loads [$root_net getITerms]
set previous $root_net
set trunk_cells {}
set trunk_nets {}
for { set stage 0 } { $stage < $stages } { incr stage } {
  set gate_feed_source $previous
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$stage"]
  set net [odb::dbNet_create $block "clock_trunk_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  set y [expr { $trunk_top - $stage * $step }]
  $buffer setLocation [expr { int($trunk_x * $dbu) }] [expr { int($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  lappend trunk_cells "clock_trunk_buffer_$stage"
  lappend trunk_nets "clock_trunk_$stage"
  set previous $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
utl::info FLW 603 "clock loads moved to [$previous getName]: [llength $loads]"

# Feed the clock gates from the net in front of the last trunk buffer
set gate_feed_tree $previous
if { $::env(GATE_FEED) } {
  source $::env(COMMON_DIR)/gate_feed.tcl
}

# Keep the trunk as built
# The tree builder then starts below the last trunk buffer, and below each clock gate.
set_dont_touch [get_cells $trunk_cells]
if { $::env(GATE_FEED) } {
  set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]
}

# Build the reset tree
source $::env(COMMON_DIR)/reset_tree.tcl

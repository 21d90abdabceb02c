# vdp_top power grid

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the TopMetal1 straps off the partitions' edges
# A strap across an edge meets the partition's Metal5 straps only on one side, so its vias there
# are dropped. The offset is the one that leaves the most room between every edge and its nearest strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width 4.0
set strap_pitch 60.0
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vdp_partition" } {
    set box [$inst getBBox]
    lappend edges [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]
  }
}
# VDD and VSS alternate, so a strap of either net stands every half pitch.
set strap_step [expr { $strap_pitch / 2.0 }]
set strap_offset 0.0
set best_clearance -1.0
for { set offset $strap_width } { $offset < $strap_step + $strap_width } { set offset [expr { $offset + 0.48 }] } {
  set clearance $strap_step
  foreach edge $edges {
    set along [expr { fmod($edge - $offset + 100 * $strap_step, $strap_step) }]
    set clearance [expr { min($clearance, min($along, $strap_step - $along) - $strap_width / 2.0) }]
  }
  if { $clearance > $best_clearance } {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
utl::info FLW 901 [format "TopMetal1 straps at offset %.2f um, %.2f um clear of every partition edge" \
  $strap_offset $best_clearance]

# Count strap offsets from the die's origin
# pdngen counts them from the core, which stands in from the die, so the offsets, and the
# clearance to the partitions' edges found above, are moved by the core's corner.
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]

# Build the strip grid and the TopMetal1 straps over the whole die
# TopMetal1 is the block's supply pin layer; TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.8 -pitch 50.4 -offset [expr { 12.0 - $core_x }]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset [expr { 6.0 - $core_y }]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr { $strap_offset - $core_x }] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Drop onto the partitions' Metal5 supply pins
# A side halo of half a channel on each partition keeps the strip's grid out of the channels.
# Nothing stands there, and straps left in a channel form an island that pdngen joins with an
# extra TopMetal1 strap, which starts 0.22 um below the south edge.
set channel_halo [expr { $::env(PARTITION_CHANNEL) / 2.0 }]
define_pdn_grid -name partition -macro -cells {vdp_partition} -voltage_domains CORE -grid_over_boundary \
  -halo [list $channel_halo 0 $channel_halo 0]
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

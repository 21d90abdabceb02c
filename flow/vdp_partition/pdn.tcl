# vdp_partition power grid

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Count strap offsets from the die's origin
# pdngen counts them from the core, which stands in from the die, so the offsets are moved by the
# core's corner to keep the straps, and the supply pins that the top's sources name, in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]

# Build the core grid
# The Metal5 straps are the partition's supply pins, where the top's TopMetal1 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.8 -pitch 50.4 -offset [expr { 12.0 - $core_x }]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset [expr { 6.0 - $core_y }] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# Join the SRAM supply pins
# Their VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, so the Metal5 straps cross
# every one. The 30.24 um pitch puts a VDD strap over the 38.8 um VDD! section of each strip.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

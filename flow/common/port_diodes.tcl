# Antenna diodes at the input ports

# Put a diode on each input port's net beside its pin
# Wires of the level above reach these nets through the port, which the antenna check of this
# level cannot see, so the gates behind each input get their own protection here. A net kept from
# repair, such as the reset tree's, takes its diode too.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight]) }]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
utl::info FLW 701 "placed $diodes port diodes"

# Legalize the diodes and join their supplies
detailed_placement
check_placement
global_connect

# vdp_top antenna diodes

# Protect the input ports
source $::env(COMMON_DIR)/port_diodes.tcl

# Protect the nets that cross a partition's edge
# The partitions' views carry no antenna figures, so wires of this level that end on a partition
# input, or that a partition output drives into the strip, are checked against nothing here. A diode
# goes beside each partition input pin and beside each cell that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set edge_diodes 0

proc place_diode { block master name net x y } {
  set diode [odb::dbInst_create $block $master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vdp_partition" } {
    continue
  }
  set top_edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      place_diode $block $diode_master "edge_diode_[incr edge_diodes]" $net [$box xMin] \
        [expr { $top_edge + round($::env(PARTITION_HALO) * $dbu) }]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] ne $inst } {
          lassign [[$load getInst] getLocation] x y
          place_diode $block $diode_master "edge_diode_[incr edge_diodes]" $net $x $y
        }
      }
    }
  }
}
utl::info FLW 821 "placed $edge_diodes diodes at the partitions' edges"

# Legalize the diodes and join their supplies
detailed_placement
check_placement
global_connect

# vdp_partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set die_height [expr { double([$die yMax] - [$die yMin]) / $dbu }]
set row [lindex [$block getRows] 0]
set site_width [expr { double([[$row getSite] getWidth]) / $dbu }]
set row_height [expr { double([[$row getSite] getHeight]) / $dbu }]

proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# Find the SRAMs, bank order by name
set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 201 "expected 4 SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr { double([$master getWidth]) / $dbu }]
set sram_height [expr { double([$master getHeight]) / $dbu }]

# Stack the strips from north to south
# Strips 0 and 1 face south and strips 2 and 3 face north, so both inner strips face the logic band.
set port_channel $::env(PORT_CHANNEL)
set bank_channel $::env(BANK_CHANNEL)
set sram_x [snap [expr { ($die_width - $sram_width) / 2.0 }] $site_width]
set strip_y(0) [snap [expr { $die_height - $port_channel - $sram_height }] $row_height]
set strip_y(1) [snap [expr { $strip_y(0) - $bank_channel - $sram_height }] $row_height]
set strip_y(3) 0.0
set strip_y(2) [snap [expr { $strip_y(3) + $sram_height + $bank_channel + $row_height - 1e-3 }] $row_height]
set orientation(0) R0
set orientation(1) R0
set orientation(2) MX
set orientation(3) MX
set band [expr { $strip_y(1) - $strip_y(2) - $sram_height }]
utl::info FLW 202 [format "outline %.2f x %.2f um, SRAM x %.2f, logic band %.2f um" \
  $die_width $die_height $sram_x $band]
if { $band < 100.0 } {
  utl::error FLW 203 "logic band of $band um is too small for the outline"
}

# Place the strips
# Strip 3 stands on the south edge, below the core that stops one row inside the die, and
# place_macro refuses a macro outside the core, so the strips are placed in the database.
for { set strip 0 } { $strip < 4 } { incr strip } {
  set name [lindex $srams $strip]
  set inst [$block findInst $name]
  $inst setOrient $orientation($strip)
  $inst setLocation [expr { round($sram_x * $dbu) }] [expr { round($strip_y($strip) * $dbu) }]
  $inst setPlacementStatus FIRM
  utl::info FLW 204 [format "strip %d: %s at (%.2f, %.2f) %s" \
    $strip $name $sram_x $strip_y($strip) $orientation($strip)]
}

# Keep cells off the strips
# The halo is widest on the pin edge, where the bank registers connect, and narrow on the
# other long edge, so that channels N and S keep their rows.
set halo_pins $::env(SRAM_HALO_PINS)
set halo_side $::env(SRAM_HALO_SIDE)
set halo_end $::env(SRAM_HALO_END)
for { set strip 0 } { $strip < 4 } { incr strip } {
  set x1 [expr { max(0.0, $sram_x - $halo_end) }]
  set x2 [expr { min($die_width, $sram_x + $sram_width + $halo_end) }]
  if { $orientation($strip) eq "R0" } {
    set below $halo_pins
    set above $halo_side
  } else {
    set below $halo_side
    set above $halo_pins
  }
  set y1 [expr { max(0.0, $strip_y($strip) - $below) }]
  set y2 [expr { min($die_height, $strip_y($strip) + $sram_height + $above) }]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Fence each outer bank's registers into its channel
# Channel N holds only bank 0's registers and tie cells, and channel S only bank 3's. Other
# logic that the placer would put there crowds the channel ends, through which every wire of
# the bank leaves. The fences guide global placement and are released after it.
set channel_box(0) [list $sram_x [expr { $strip_y(1) + $sram_height + $halo_side }] \
  [expr { $sram_x + $sram_width }] [expr { $strip_y(0) - $halo_pins }]]
set channel_box(3) [list $sram_x [expr { $strip_y(3) + $sram_height + $halo_pins }] \
  [expr { $sram_x + $sram_width }] [expr { $strip_y(2) - $halo_side }]]
foreach strip {0 3} {
  set bank [join [lrange [split [lindex $srams $strip] .] 0 end-2] .]
  set region [odb::dbRegion_create $block "channel_$strip"]
  $region setRegionType EXCLUSIVE
  lassign $channel_box($strip) x1 y1 x2 y2
  odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  set group [odb::dbGroup_create $region "channel_$strip"]
  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match "$bank.*" [string map {\\ {}} [$inst getName]]] } {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 208 [format "channel of strip %d: %d cells of %s in (%.2f %.2f %.2f %.2f)" \
    $strip $members $bank $x1 $y1 $x2 $y2]
}

# Thin out the side margins beside the strips
# Port wires run down the margins to the band, so cells there are held to a low density.
set margin_density $::env(MARGIN_DENSITY)
set strip_top [expr { $strip_y(0) + $sram_height }]
set west_edge [expr { $sram_x - $halo_end }]
set east_edge [expr { $sram_x + $sram_width + $halo_end }]
create_blockage -region [list 0 $strip_y(1) $west_edge $strip_top] -max_density $margin_density
create_blockage -region [list $east_edge $strip_y(1) $die_width $strip_top] -max_density $margin_density
create_blockage -region [list 0 0 $west_edge [expr { $strip_y(2) + $sram_height }]] -max_density $margin_density
create_blockage -region [list $east_edge 0 $die_width [expr { $strip_y(2) + $sram_height }]] \
  -max_density $margin_density

# Place the ports along the north edge, west to east
# clk_dsp sits above the west margin, where the clock trunk runs down.
set pin_layer Metal2
set pin_pitch [expr { 2.0 * $site_width }]
set clock_x [snap $::env(CLOCK_PIN_X) $site_width]
place_pin -pin_name clk_dsp -layer $pin_layer -location [list $clock_x $die_height] \
  -force_to_die_boundary

# The scan outputs stand beside test_mode, which gates them through a short path.
set port_groups {
  {rst_n scan_en scan_in* test_mode scan_out*}
  {sample_valid sample_empty sample_flush sample_data*}
  {config_*}
  {sample_ready sample_flush_done}
  {result_valid result_first result_sideband result_bin* result_code* result_kz* result_kx*}
  {result_done result_gate* result_emission* result_history* result_centroid* result_zero*}
}
set ports {}
foreach group $port_groups {
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $ports $name] < 0 } {
        lappend matched $name
      }
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name ne "clk_dsp" && [lsearch -exact $ports $name] < 0 && [$bterm getSigType] eq "SIGNAL" } {
    lappend unplaced $name
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 205 "ports without a place on the north edge: $unplaced"
}

set first_x [expr { $clock_x + 20.0 }]
set last_x [expr { $die_width - 20.0 }]
set step [snap [expr { ($last_x - $first_x) / max(1, [llength $ports] - 1) }] $pin_pitch]
if { $step < $pin_pitch } {
  utl::error FLW 206 "[llength $ports] ports do not fit on the north edge"
}
set x [snap $first_x $site_width]
foreach name $ports {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr { $x + $step }]
}
utl::info FLW 207 [format "placed %d ports on the north edge at a %.2f um pitch" \
  [expr { [llength $ports] + 1 }] $step]

# Keep the partition's own wiring out of the pin strip
source $::env(COMMON_DIR)/pin_strips.tcl
block_pin_strips $block

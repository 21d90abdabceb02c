# vdp_top floorplan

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

# Find the partitions, west to east by name
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vdp_partition" } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 401 "expected 4 partitions, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr { double([$master getWidth]) / $dbu }]
set partition_height [expr { double([$master getHeight]) / $dbu }]

# Check the partition view against the outline
if { abs($partition_width - $::env(PARTITION_WIDTH)) > 0.005 || abs($partition_height - $::env(PARTITION_HEIGHT)) > 0.005 } {
  utl::error FLW 408 [format "partition view is %.2f x %.2f um, the outline wants %s x %s um" \
    $partition_width $partition_height $::env(PARTITION_WIDTH) $::env(PARTITION_HEIGHT)]
}
set channel $::env(PARTITION_CHANNEL)
set strip_bottom [expr { $partition_height + $::env(PARTITION_HALO) }]
utl::info FLW 402 [format "die %.2f x %.2f um, partitions %.2f x %.2f um, strip %.2f um" \
  $die_width $die_height $partition_width $partition_height [expr { $die_height - $partition_height }]]

# Place the partitions in a row along the south edge
# The row fills the die from the west edge to the east edge, past the core that stops one site
# inside the die, and place_macro refuses a macro outside the core, so the partitions are placed
# in the database.
set row_width [expr { 4 * $partition_width + 3 * $channel }]
set first_x [snap [expr { ($die_width - $row_width) / 2.0 }] $site_width]
set index 0
foreach name $partitions {
  set x($index) [expr { $first_x + $index * ($partition_width + $channel) }]
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr { round($x($index) * $dbu) }] 0
  $inst setPlacementStatus FIRM
  utl::info FLW 403 [format "%s at (%.2f, 0.00) R0" $name $x($index)]
  incr index
}

# Keep the channels between partitions plain
for { set index 0 } { $index < 3 } { incr index } {
  set channel_west [expr { $x($index) + $partition_width }]
  create_blockage -region [list $channel_west 0 [expr { $channel_west + $channel }] $strip_bottom]
}
if { $first_x > 0 } {
  create_blockage -region [list 0 0 $first_x $strip_bottom]
  create_blockage -region [list [expr { $first_x + $row_width }] 0 $die_width $strip_bottom]
}

# Find the root of the clock and reset trunks
# The partitions' clk_dsp pins stand near their west edges, so the trunk that reaches all four over
# equal lengths starts above their mean, west of the die's middle.
set pin_sum 0.0
foreach name $partitions {
  set box [[[$block findInst $name] findITerm clk_dsp] getBBox]
  set pin_sum [expr { $pin_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
}
set clock_root [snap [expr { $pin_sum / 4.0 }] $site_width]
utl::info FLW 409 [format "clock trunk root at x %.2f" $clock_root]

# Guide the logic into its part of the strip
# Each region holds its own instances and leaves room to others, so lanes may share a column
# with the corner groups. An instance joins the first region whose pattern it matches.
proc make_region { block dbu name boxes patterns } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
      [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" } {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $inst_name] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 404 "region $name matches no instance"
  }
  utl::info FLW 405 "region $name: $count instances"
}

set dealer_top [expr { $strip_bottom + $::env(DEALER_BAND) }]
set corner_width $::env(CORNER_REGION_WIDTH)
set corner_bottom [expr { $die_height - $::env(CORNER_REGION_HEIGHT) }]
for { set index 0 } { $index < 4 } { incr index } {
  set west $x($index)
  set east [expr { $west + $partition_width }]
  make_region $block $dbu dealer_stage$index [list [list $west $strip_bottom $east $dealer_top]] \
    [list "u_dealer_stage$index.*"]
  make_region $block $dbu lane$index [list [list $west $dealer_top $east $die_height]] \
    [list "u_lane$index.*"]
}
make_region $block $dbu front_end [list [list 0 $corner_bottom $corner_width $die_height]] \
  {u_bf_frontend.* u_gate_fifo.* u_clock_reset.u_bf_mux.* u_clock_reset.u_bf_reset.*}
make_region $block $dbu control [list [list [expr { $clock_root - $corner_width / 2 }] $corner_bottom \
  [expr { $clock_root + $corner_width / 2 }] $die_height]] {u_apb_registers.* u_record_counters.* u_clock_reset.*}
make_region $block $dbu output_queue \
  [list [list [expr { $die_width - $corner_width }] $corner_bottom $die_width $die_height]] \
  {u_output_queue.*}

# Place ports along one edge from a start, at a fixed step
proc place_edge { block names layer side start step } {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    switch $side {
      north { set location [list $position [expr { double([$die yMax]) / $dbu }]] }
      west { set location [list 0.0 $position] }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $side eq "north" ? $position + $step : $position - $step }]
  }
}

proc ports_matching { block patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place the beamformer ports at the north end of the west edge
set pin_step [expr { 10 * 0.42 }]
set top_y [snap [expr { $die_height - 20.0 }] 0.42]
set west_ports [ports_matching $block {clk_bf bf_valid bf_emission bf_gate bf_data*}]
place_edge $block $west_ports Metal3 west $top_y $pin_step

# Place the spectrum ports at the north end of the east edge
set east_ports [ports_matching $block {spectrum_ready spectrum_valid spectrum_first spectrum_last spectrum_data*}]
place_edge $block $east_ports Metal3 east $top_y $pin_step

# Place APB, clock and test ports on the north edge, clk_dsp above the clock trunk root
# scan_clk stands next to clk_dsp, since in shift it takes the same root mux and tree. The scan
# outputs stand beside test_mode, which gates them through a short path.
set north_step [expr { 10 * $site_width }]
set before [ports_matching $block {rst_n pm_stop_req pm_stop_ack scan_en scan_in* test_mode scan_out* \
  clk_apb apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_clk}]
set after [ports_matching $block {apb_prdata* apb_pready apb_pslverr}]
set start [snap [expr { $clock_root - ([llength $before] + 1) * $north_step }] $site_width]
place_edge $block [concat $before clk_dsp $after] Metal2 north [expr { $start + $north_step }] $north_step

# Check that every signal port is placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [lsearch -exact [concat $west_ports $east_ports $before clk_dsp $after] \
      [$bterm getName]] < 0 } {
    utl::error FLW 406 "port [$bterm getName] has no place"
  }
}
utl::info FLW 407 "placed [llength $west_ports] west, [llength $east_ports] east and\
  [expr { [llength $before] + [llength $after] + 1 }] north ports"

# Keep the top's own wiring out of its pin strips
source $::env(COMMON_DIR)/pin_strips.tcl
block_pin_strips $block

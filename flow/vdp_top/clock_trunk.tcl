# vdp_top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { box dbu } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc move_to { inst x y dbu } {
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Find the partitions' clock pins and the clock gate that drives them
set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vdp_partition" } {
    lappend names [$inst getName]
  }
}
set partitions {}
foreach name [lsort -dictionary $names] {
  lappend partitions [$block findInst $name]
}
if { [llength $partitions] != 4 } {
  utl::error FLW 801 "expected 4 partitions, found [llength $partitions]"
}
set branch_net [[[lindex $partitions 0] findITerm clk_dsp] getNet]
foreach inst $partitions {
  if { [[$inst findITerm clk_dsp] getNet] ne $branch_net } {
    utl::error FLW 802 "[$inst getName]/clk_dsp is not on the processing clock net [$branch_net getName]"
  }
}
set gate {}
foreach iterm [$branch_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set gate [$iterm getInst]
  }
}
if { $gate eq "" || ![string match sg13g2_slgcp* [[$gate getMaster] getName]] } {
  utl::error FLW 803 "the partitions' clock net [$branch_net getName] is not driven by a clock gate"
}

# Find the root mux in front of the gate
set root_net [[$gate findITerm CLK] getNet]
set root_mux {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set root_mux [$iterm getInst]
  }
}
if { $root_mux eq "" || ![string match sg13g2_mux2* [[$root_mux getMaster] getName]] } {
  utl::error FLW 804 "the processing clock gate is not fed by a root mux"
}

# Take the pin positions and the trunk height
# The trunk runs west and east in the band between the partitions and the strip, where only the
# dealer stages stand.
set pins {}
foreach inst $partitions {
  lappend pins [center [[$inst findITerm clk_dsp] getBBox] $dbu]
}
set pin_y [lindex $pins 0 1]
set trunk_y [expr { $pin_y + $::env(PARTITION_HALO) + $::env(DEALER_BAND) / 2.0 }]
set root_x 0.0
foreach pin $pins {
  set root_x [expr { $root_x + [lindex $pin 0] / 4.0 }]
}
set west_x [expr { ([lindex $pins 0 0] + [lindex $pins 1 0]) / 2.0 }]
set east_x [expr { ([lindex $pins 2 0] + [lindex $pins 3 0]) / 2.0 }]
utl::info FLW 805 [format "trunk root (%.2f, %.2f), branch points at x %.2f and %.2f" $root_x $trunk_y $west_x $east_x]

# Put the root mux and the clock gate at the trunk root
# Every micron between them and the root would delay all four partitions against the top's
# registers, whose tree starts at the same gate.
set mux_width [expr { double([[$root_mux getMaster] getWidth]) / $dbu }]
move_to $root_mux [expr { $root_x - $mux_width - 2.0 }] [expr { $trunk_y + 4.0 }] $dbu
move_to $gate [expr { $root_x + 2.0 }] [expr { $trunk_y + 4.0 }] $dbu

# Build the trunk as a tree of equal branches
# Two root buffers side by side feed a branch point between partitions 0 and 1 and another between
# partitions 2 and 3, one each, since a single root driving both 1 mm wires took 0.24 ns. Each
# branch point holds two buffers on the same input, one for each of its pins, so every pin lies the
# same number of buffers and about the same wire length from the gate. The branch buffers drive the
# pins' wires themselves, since each partition's trunk starts with a buffer at its pin and a tap
# buffer beside it would only add a stage.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set pitch $::env(CLOCK_TRUNK_PITCH)
set trunk_cells {}

proc add_buffer { block master name input x y dbu } {
  upvar trunk_cells trunk_cells
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  move_to $buffer $x $y $dbu
  lappend trunk_cells $name
  return $net
}

proc add_chain { block master name input x1 y1 x2 y2 pitch dbu } {
  upvar trunk_cells trunk_cells
  set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  set stages [expr { max(1, int(ceil($length / $pitch))) }]
  set net $input
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set share [expr { double($stage) / $stages }]
    set net [add_buffer $block $master "${name}_$stage" $net \
      [expr { $x1 + ($x2 - $x1) * $share }] [expr { $y1 + ($y2 - $y1) * $share }] $dbu]
  }
  return $net
}

set west_root [add_buffer $block $trunk_master clock_trunk_root_west $branch_net $root_x $trunk_y $dbu]
set east_root [add_buffer $block $trunk_master clock_trunk_root_east $branch_net $root_x $trunk_y $dbu]
set west [add_chain $block $trunk_master clock_trunk_west $west_root $root_x $trunk_y $west_x $trunk_y $pitch $dbu]
set east [add_chain $block $trunk_master clock_trunk_east $east_root $root_x $trunk_y $east_x $trunk_y $pitch $dbu]

# Give each partition pin a branch buffer of its own
# The last stage of each chain gets a twin beside it on the same input, and each of the two drives
# one partition's pin: one wire of about 0.5 mm instead of two. With one buffer on both wires the
# eastern pins' wire, detoured around the root, took their registers 0.11 ns after the western
# ones; with a buffer for each, the four partitions' latest registers lay within 0.04 ns (record 031).
proc add_twin { block master net name dbu } {
  upvar trunk_cells trunk_cells
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  return [add_buffer $block $master $name $input [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $dbu]
}
set west_twin [add_twin $block $trunk_master $west "[[lindex $partitions 1] getName]_clock_branch" $dbu]
set east_twin [add_twin $block $trunk_master $east "[[lindex $partitions 3] getName]_clock_branch" $dbu]
set branches [list $west $west_twin $east $east_twin]

for { set index 0 } { $index < 4 } { incr index } {
  set iterm [[lindex $partitions $index] findITerm clk_dsp]
  $iterm disconnect
  $iterm connect [lindex $branches $index]
}

# Keep the tree builder from buffering the branch wires again
set_dont_touch [get_nets [list [$west getName] [$east getName] [$west_twin getName] [$east_twin getName]]]
utl::info FLW 806 "clock trunk of [llength $trunk_cells] $::env(CLOCK_TRUNK_CELL) cells to the partitions' clk_dsp pins"

# Legalize the trunk, the gate and the mux, and keep the trunk as built
# The tree builder then takes the trunk's delay and the partitions' own insertion into account
# when it balances the top's registers behind the same gate.
detailed_placement
check_placement
set_dont_touch [get_cells $trunk_cells]

# Build the reset tree
source $::env(COMMON_DIR)/reset_tree.tcl

# vdp_partition SRAM clock schedule

# Move each SRAM clock pin up the tree
# The SRAM reads its inputs with a hold time of about 0.3 ns at the fast corner, while the
# read path from A_DOUT is the longest of the partition. A clock that reaches the SRAM a few
# tree levels early helps both, and the input paths have over 3 ns of setup to spare.
set block [ord::get_db_block]
set levels $::env(SRAM_CLOCK_LEVELS)
set max_fanout 8
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
# Input net of the tree cell that drives a net, if that cell is of the given kind
proc tree_input { net pattern } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[$driver getInst] isDoNotTouch]
       || ![string match $pattern [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return NULL
  }
  return [$input getNet]
}

foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  set target $net
  for { set level 0 } { $level < $levels } { incr level } {
    # Climb one buffer, or two inverters so that the clock keeps its polarity, never the trunk
    set parent [tree_input $target sg13g2_buf_*]
    if { $parent eq "NULL" } {
      set middle [tree_input $target sg13g2_inv_*]
      if { $middle eq "NULL" || [llength [$middle getITerms]] > $max_fanout } {
        break
      }
      set parent [tree_input $middle sg13g2_inv_*]
    }
    if { $parent eq "NULL" || [llength [$parent getITerms]] > $max_fanout } {
      break
    }
    set target $parent
  }
  utl::info FLW 620 "[$inst getName]/A_CLK moved from [$net getName] to [$target getName]"
  if { $target ne $net } {
    $clock_pin disconnect
    $clock_pin connect $target
  }

  # Drive the new clock net from a strong buffer
  # The tree sized that buffer for its own subtrees, and the wire on to the SRAM can run for
  # hundreds of microns: behind a sg13g2_buf_2 the SRAM clock pin saw 0.88 ns of slew, against
  # its limit of 0.595 ns, and the load slowed the subtrees beside it out of the port skew limit.
  set driver [[$target getFirstOutput] getInst]
  set strong [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
  regexp {_(\d+)$} [$strong getName] whole strong_drive
  if { ![$driver isDoNotTouch] && [regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] whole drive]
       && $drive < $strong_drive } {
    utl::info FLW 621 "[$driver getName] sized from [[$driver getMaster] getName] to [$strong getName]"
    $driver swapMaster $strong
  }

  # Remove the tree buffers that no longer drive anything
  while { $net ne $target && [llength [$net getITerms]] == 1 } {
    set buffer [[$net getFirstOutput] getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

source $::env(COMMON_DIR)/cts_done.tcl

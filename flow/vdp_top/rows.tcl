# vdp_top rows

source $::env(COMMON_DIR)/rows.tcl
set block [ord::get_db_block]

# Drop the rows in the channels between partitions
# The channels stay plain under their placement blockages, yet the power grid would put rails on
# their rows, half of the lowest one below the south edge.
set channel_rows 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] \
        && [$box yMax] <= [$area yMax] } {
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
}
utl::info FLW 211 "dropped $channel_rows row segments in the channels between partitions"

# Strong drivers on long reset nets

source $::env(COMMON_DIR)/net_classes.tcl

# A reset net that spans far behind one of the smallest buffers holds its level through a high
# resistance, so the glitch bound of its coupling stays high (specification, section Signal
# integrity). The reset trees' own cells stand within their spans; the buffers that design repair
# put on other reset nets, such as clk_bf's, may not. Each such buffer whose net spans more than
# RESET_DRIVER_SPAN (half perimeter of its pins) takes the cell RESET_DRIVER_CELL. The repair after
# the global route adds buffers that this rule, run before it, does not see.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster $::env(RESET_DRIVER_CELL)]
if { $strong eq "NULL" } {
  utl::error FLW 893 "no cell $::env(RESET_DRIVER_CELL) for the reset drivers"
}
set span_limit $::env(RESET_DRIVER_SPAN)
set classes [net_classes]
set upsized 0
foreach class {reset_trunk reset_leaf} {
  foreach net [dict get $classes $class] {
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
    if { $driver eq "NULL" || [$driver isDoNotTouch] } {
      continue
    }
    if { [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2} } {
      continue
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span > $span_limit } {
      $driver swapMaster $strong
      incr upsized
    }
  }
}
utl::info FLW 894 "$upsized reset net drivers over $span_limit um of span take $::env(RESET_DRIVER_CELL)"
if { $upsized } {
  detailed_placement
  check_placement
}

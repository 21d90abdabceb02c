# vdp_top after the clock tree

# Report the built trees
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
close [open $report w]
foreach scene [sta::scenes] {
  set name [$scene name]
  report_clock_latency -scenes $name -digits 3 >> $report
  report_clock_skew -scenes $name -digits 3 >> $report
}

# Take the non-default rule off the trunk's branch wires
# Each ends on two partitions' clock pins, where the global router's cell at the partition's edge
# holds two tracks outside the partition, fewer than a double-spaced wire takes there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vdp_partition" } {
    [[$inst findITerm clk_dsp] getNet] setNonDefaultRule NULL
  }
}

# Time the ports against the built trees
# The port delays count from the mean clock arrival at the registers, which the constraints
# read only once the trees stand.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Schedule the top's registers against the partitions
source [file join [file dirname [info script]] clock_schedule.tcl]

# Balance the domains for scan shift
source [file join [file dirname [info script]] scan_clock.tcl]

# Delay the crossings' data for shift
source [file join [file dirname [info script]] crossing_delay.tcl]

# Bound the clk_dsp reset tree for shift
# In shift, test_mode passes rst_n through the synchronizer's bypass to every clk_dsp register, a path
# that the flow's test_mode = 0 hides. The tree behind the synchronizer is the same, so it is held to
# a bound that leaves shift recovery ample room after the scan port budget.
set_max_delay $::env(RESET_TREE_DELAY) -ignore_clock_latency -from [get_pins u_clock_reset.u_dsp_reset.second*/Q]

# Report the clock arrival at the partitions' clock pins and the reset paths to their rst_n
set report [open $::env(REPORTS_DIR)/4_partition_pins.rpt w]
foreach pin [get_pins u_partition*/clk_dsp] {
  puts $report [format "%s arrival %.3f (early %.3f)" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report
report_checks -to [get_pins u_partition*/rst_n] -path_delay min_max -group_path_count 4 \
  -format full_clock_expanded -digits 3 >> $::env(REPORTS_DIR)/4_partition_pins.rpt

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing after the tree
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_design_area >> $report

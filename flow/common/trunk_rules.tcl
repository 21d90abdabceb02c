# Non-default rule of the clock and reset trunks

source $::env(COMMON_DIR)/net_classes.tcl

# Find the classes on the placed tree and write them beside the reports
set classes [net_classes_write $::env(REPORTS_DIR)/net_classes.tsv]

# Widen the trunks to twice the minimum and keep their neighbours two tracks away on every signal
# layer below TopMetal1
# The width halves the trunks' wire resistance. TRUNK_RULE_SPACING (0.7 um) keeps a default
# neighbour off the two tracks on either side, where twice the minimum spacing kept it off one: the
# side coupling that the crosstalk bound counts up to three times on late paths then falls with the
# larger distance (specification, section Signal integrity).
set rule_width $::env(TRUNK_RULE_WIDTH)
set rule_spacing $::env(TRUNK_RULE_SPACING)
create_ndr -name CLOCK_RESET_TRUNK \
  -width [join [lmap layer {Metal2 Metal3 Metal4 Metal5} { list $layer $rule_width }]] \
  -spacing [join [lmap layer {Metal2 Metal3 Metal4 Metal5} { list $layer $rule_spacing }]]

# Assign the rule by class, in place of the tree builder's own rule on its upper nets
set assigned 0
foreach class {clock_trunk reset_trunk} {
  foreach net [dict get $classes $class] {
    assign_ndr -ndr CLOCK_RESET_TRUNK -net [$net getName]
    incr assigned
  }
}
utl::info FLW 891 "non-default rule CLOCK_RESET_TRUNK on $assigned trunk nets"

# The partitions' clock feeds at the top keep the narrower spacing
# The top's feeds to the partitions' clk_dsp pins run in the band above the partitions, beside the
# feeds of the other side and the partitions' new ports. At 0.7 um the router took the eastern
# feed 0.85 mm out of its way, and the eastern partitions' registers 0.13 ns after the western
# ones (record 031). The nets driven by the cells of CLOCK_FEED_DRIVERS take
# CLOCK_FEED_RULE_SPACING; their strong drivers keep their edges fast.
if { [info exists ::env(CLOCK_FEED_DRIVERS)] && $::env(CLOCK_FEED_DRIVERS) ne "" } {
  create_ndr -name CLOCK_FEED \
    -width [join [lmap layer {Metal2 Metal3 Metal4 Metal5} { list $layer $rule_width }]] \
    -spacing [join [lmap layer {Metal2 Metal3 Metal4 Metal5} { list $layer $::env(CLOCK_FEED_RULE_SPACING) }]]
  set feeds 0
  foreach net [dict get $classes clock_trunk] {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[$iterm getInst] getName]
      }
    }
    foreach pattern $::env(CLOCK_FEED_DRIVERS) {
      if { [string match $pattern $driver] } {
        assign_ndr -ndr CLOCK_FEED -net [$net getName]
        incr feeds
        break
      }
    }
  }
  utl::info FLW 895 "non-default rule CLOCK_FEED on $feeds partition clock feed nets"
}

# Define a leaf rule, twice the minimum spacing at minimum width
# The top's ECO gives it to the long reset leaves (flow/vdp_top/eco.tcl). The clock leaves take it
# only with CLOCK_LEAF_ASSIGN = 1: spaced clock leaves crowded the top's detailed routing and made
# the partition's registers later (record 030), so neither level assigns it.
set leaf_spacing $::env(LEAF_RULE_SPACING)
if { $leaf_spacing > 0 } {
  create_ndr -name CLOCK_LEAF \
    -spacing [join [lmap layer {Metal2 Metal3 Metal4 Metal5} { list $layer $leaf_spacing }]]
  set leaves 0
  if { $::env(CLOCK_LEAF_ASSIGN) } {
    foreach net [dict get $classes clock_leaf] {
      assign_ndr -ndr CLOCK_LEAF -net [$net getName]
      incr leaves
    }
  }
  utl::info FLW 892 "non-default rule CLOCK_LEAF on $leaves clock leaf nets"
}

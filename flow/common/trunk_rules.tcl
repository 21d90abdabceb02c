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

# Space the clock leaves twice the minimum at minimum width
# A leaf is short, but the registers' clock pins sit among data wires, and the leaves together hold
# as much coupling as the trunks.
set leaf_spacing $::env(LEAF_RULE_SPACING)
if { $leaf_spacing > 0 } {
  create_ndr -name CLOCK_LEAF \
    -spacing [join [lmap layer {Metal2 Metal3 Metal4 Metal5} { list $layer $leaf_spacing }]]
  set leaves 0
  foreach net [dict get $classes clock_leaf] {
    assign_ndr -ndr CLOCK_LEAF -net [$net getName]
    incr leaves
  }
  utl::info FLW 892 "non-default rule CLOCK_LEAF on $leaves clock leaf nets"
}

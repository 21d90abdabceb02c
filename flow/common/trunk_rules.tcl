# Non-default rule of the clock and reset trunks

source $::env(COMMON_DIR)/net_classes.tcl

# Find the classes on the placed tree and write them beside the reports
set classes [net_classes_write $::env(REPORTS_DIR)/net_classes.tsv]

# Widen and space the trunks twice the minimum on every signal layer below TopMetal1
# The spacing keeps the trunks' neighbours a track further away, which lowers the side coupling
# that the crosstalk bound counts twice on late paths, and the width halves the trunks' wire
# resistance (specification, section Signal integrity).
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

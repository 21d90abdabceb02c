# Timing view of a level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Take this session's only corner
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 961 "one corner per session, got '$corner'"
}

# Write the corner's extracted wires
# The kit's extraction rules are nominal, so the slow and fast corners take the capacitance 12%
# higher and lower, as sign-off and the top's ECO do, by the capacitance unit of a copy of the SPEF.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set file [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $file]
close $file
if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] } {
  utl::error FLW 962 "6_final.spef gives no capacitance unit of 1 PF"
}
set corner_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
set file [open $corner_spef w]
puts -nonewline $file $scaled
close $file

# Time the routed level on the corner's wires
read_spef $corner_spef
set_propagated_clock [all_clocks]

# Leave the source latency to the level above, whose tree drives the clock pins
set_clock_latency -source 0 [all_clocks]

# Write the view of this corner
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

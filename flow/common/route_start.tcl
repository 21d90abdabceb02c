# Before global routing

# Protect the inputs against antennas
source $::env(ROUTE_DIODE_TCL)

# Give the clock and reset trunks their rule
source $::env(COMMON_DIR)/trunk_rules.tcl

# Before global routing

# Protect the inputs against antennas
source $::env(ROUTE_DIODE_TCL)

# Strengthen the weak drivers of long reset nets
source $::env(COMMON_DIR)/reset_drivers.tcl

# Give the clock and reset trunks their rule
source $::env(COMMON_DIR)/trunk_rules.tcl

# vdp_partition rows

source $::env(COMMON_DIR)/rows.tcl

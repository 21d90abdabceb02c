# vdp_partition layout settings

export DESIGN_NAME = vdp_partition
export DESIGN_NICKNAME = vdp_partition
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LEVEL_DIR)/../..)
export COMMON_DIR = $(PROJECT_DIR)/flow/common

# Netlist and constraints
export SDC_FILE ?= $(PROJECT_DIR)/constraints/vdp_partition_flow.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS ?= slow fast

# Standard-cell views of the kit, ahead of the platform's older copy
include $(PROJECT_DIR)/flow/common/liberty.mk
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_TYP_LIB) $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# Outline
# Both levels take their outline from flow/outline.mk, derived from the placed cell areas, and
# the floorplan derives every position from it.
include $(PROJECT_DIR)/flow/outline.mk
include $(PROJECT_DIR)/flow/common/rows.mk
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA := $(call core_area,$(PARTITION_WIDTH),$(PARTITION_HEIGHT))

# Floorplan
export MACRO_COUNT = 4
export UTILIZATION_TARGET = 52
export PORT_CHANNEL = 48
export MARGIN_DENSITY = 10
export BANK_CHANNEL = 50
export SRAM_HALO_PINS = 8
export SRAM_HALO_SIDE = 4
export SRAM_HALO_END = 10
export CLOCK_PIN_X = 40
export SCAN_CHAIN_MAP = clk_dsp:0 clk_dsp:1 clk_dsp:2 clk_dsp:3
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export ROW_HALO_X = $(SRAM_HALO_END)
export ROW_HALO_Y = $(SRAM_HALO_SIDE)
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/check_supplies.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Placement
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/detail_place_done.tcl

# Clock tree
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_PITCH = 900
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export GATE_FEED ?= 1
export GATE_FEED_FANOUT ?= 5
export GATE_FEED_CELL = sg13g2_buf_16
# The tree may use inverters beside buffers. A tree of inverters of 8 and 16 and buffers of 16
# alone moved the clock gates, lengthened the gate feeds and made the latest register 0.09 ns later
# (records 030 and 031). A skew bound of 0.1 ns brought its latest register
# about 50 ps earlier but left the sign-off's setup at -0.117 ns on the sample_valid input, against
# +0.364 ns with 0.2 ns, so the bound stays at 0.2 ns.
PARTITION_CTS_MAX_SKEW ?= 0.2
export CTS_ARGS ?= -sink_clustering_size 8 -max_skew $(PARTITION_CTS_MAX_SKEW) -no_gate_clones -buf_list {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1
# Reset tree from rst_n to every reset pin, built with the trunk
# Every buffer drives at most eight pins, the Liberty fanout limit. A leaf spans at most 60 um and
# the level above it 150 um, so that neither reaches across an SRAM. Each level is sized for its
# load: the leaves and the two levels above them keep their output slew under 0.1 ns at the slow
# corner, and recovery is set by the trunk and repeaters, which the smaller levels leave as it was.
export RESET_TREE_SOURCE = rst_n
export RESET_TREE_LEAF_CELL = sg13g2_buf_2
export RESET_TREE_LEAF_FANOUT = 8
export RESET_TREE_SPANS = 60 150 400
export RESET_TREE_CELLS = sg13g2_buf_4 sg13g2_buf_8
export RESET_TREE_FANOUT = 8
export RESET_TREE_REPEATER = sg13g2_buf_8
export RESET_TREE_TRUNK_CELL = sg13g2_buf_16
# The branches beside the port hang on the first trunk buffer towards them, and a second buffer
# follows the port's, so that the nearest reset pin lies two stages further from rst_n. On the
# kit's 0.1.4 Liberty the partition's sign-off removal at the fast corner had fallen to 0.14 ns,
# under the 0.2 ns floor; this gives 0.26 ns and leaves 1.35 ns of recovery at the slow corner.
export RESET_TREE_ROOT_CELLS = sg13g2_buf_16
export RESET_TREE_SKIP_ROOT = 1
export RESET_TREE_PITCH = 300
export RESET_TREE_TRUNK_PITCH = 300
export RESET_TREE_HALO = 6
export SRAM_CLOCK_LEVELS ?= 1
export SRAM_CLOCK_CELL = sg13g2_buf_16
export POST_CTS_TCL = $(LEVEL_DIR)/sram_clocks.tcl
export TIMING_SDC_FILE = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_start.tcl
export ROUTE_DIODE_TCL = $(COMMON_DIR)/port_diodes.tcl
# Clock and reset routing rules (flow/common/trunk_rules.tcl): trunks 0.4 um wide and 0.7 um from
# their neighbours; clock leaves at the default rule. Before the global route, a buf_1 or buf_2
# that drives a reset net spanning over 150 um becomes a buf_8 (flow/common/reset_drivers.tcl).
export TRUNK_RULE_WIDTH ?= 0.4
export TRUNK_RULE_SPACING ?= 0.7
export LEAF_RULE_SPACING ?= 0.42
export CLOCK_LEAF_ASSIGN ?= 0
export RESET_DRIVER_CELL ?= sg13g2_buf_8
export RESET_DRIVER_SPAN ?= 150
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_done.tcl
# Cells above drive 1 with at least 1 ns of setup slack on the routed wires take the smallest drive
# that keeps 0.5 ns of setup, the hold margin and 0.3 ns of slew, and their nets are routed again.
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/size_recovery.tcl
export SIZE_RECOVERY_SLACK = 1.0
export SIZE_RECOVERY_KEEP = 0.5
export SIZE_RECOVERY_HOLD = $(HOLD_SLACK_MARGIN)
export SIZE_RECOVERY_SLEW = 0.3

# Fill
# Decap cells break Metal1 spacing rules of the kit, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Timing repair
# Repair keeps 0.15 ns of setup on the layout tool's estimate. With none, a weak repair buffer on the
# long wire from sample_valid read 0.83 ns on the sign-off's extraction and left 0.037 ns of
# setup there, where the sign-off must keep 0.1 ns.
export SETUP_SLACK_MARGIN ?= 0.15
export PLACE_SETUP_MARGIN ?= 0.0
# Repair keeps 0.08 ns of hold at the registers. The SRAM inputs get 0.10 ns more by the flow
# constraints' uncertainty at their clock pins, since the flow's fast corner reads hold there about
# 0.07 ns better than sign-off.
export HOLD_SLACK_MARGIN ?= 0.08
# Design repair keeps 10% of each pin's capacitance limit free. The trunks' routing rule
# moved wires enough that a repair buffer sized on the global routes drove 322 fF against 300.
export CAP_MARGIN ?= 10

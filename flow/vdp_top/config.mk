# vdp_top layout settings

export DESIGN_NAME = vdp_top
export DESIGN_NICKNAME = vdp_top
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LEVEL_DIR)/../..)
export COMMON_DIR = $(PROJECT_DIR)/flow/common

# Netlist and constraints
export SDC_FILE ?= $(PROJECT_DIR)/constraints/vdp_top_flow.sdc

# Partition views
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/vdp_partition/main/results/ihp-sg13g2/vdp_partition/abstract
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/vdp_partition.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/vdp_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/vdp_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_VIEWS)/vdp_partition_typ.lib
export CORNERS ?= slow fast

# Standard-cell views of the kit, ahead of the platform's older copy
include $(PROJECT_DIR)/flow/common/liberty.mk
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_TYP_LIB) $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# Outline
# The partitions and channels set the width of the 2:1 die, and the strip takes the rest of the height.
include $(PROJECT_DIR)/flow/outline.mk
include $(PROJECT_DIR)/flow/common/rows.mk
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(call core_area,$(TOP_WIDTH),$(TOP_HEIGHT))

# Floorplan
export MACRO_COUNT = 4
export PARTITION_HALO = 4
export DEALER_BAND = 30
export CORNER_REGION_WIDTH = 900
export CORNER_REGION_HEIGHT = 300
export SCAN_CHAIN_MAP = clk_dsp:16 clk_dsp:17 clk_dsp:18 clk_dsp:19 clk_bf:20 clk_apb:21
export SCAN_SYNC_FIRST = *.stage?0?* *_reset.first*
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export ROW_HALO_X = $(PARTITION_HALO)
export ROW_HALO_Y = $(PARTITION_HALO)
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/check_supplies.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Placement
export PLACE_DENSITY ?= 0.65
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/detail_place_done.tcl

# Clock tree
# The trunk to the partitions' clk_dsp pins is built by hand before the tree, so that the four pins
# share one delay; the tree builder then balances the top's registers against trunk and partitions.
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_PITCH = 1100
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
# The tree builder takes cells of drive 4 and up: the buf_1 and buf_2 stages that it chose before
# left slow edges on coupled wires (record 030). A buf_16 at each root loaded the processing clock
# gate and made every clk_dsp and scan_clk register 0.06 ns later (record 031).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2 -no_gate_clones -buf_list {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}
# Mean late clk_dsp arrival at the top's registers of each branch at the slow corner, as the layout
# tool estimates it after the tree. In shift scan_clk takes the same trees and must reach every
# register within 2.7 ns less 50 ps, and the top's latest derated arrival lies about 0.2 ns after
# the mean once routed. The tree builder balances the top's registers against the partitions'
# latest, about 2.35 ns on average, and the schedule takes them to 2.30 ns where it can.
export TOP_CLOCK_ARRIVAL ?= 2.30
export SCAN_CLOCK_BRANCH_CELL = sg13g2_buf_8
export SCAN_CLOCK_DELAY_CELL = sg13g2_buf_2
export CROSSING_DELAY_CELL = sg13g2_dlygate4sd3_1
# Longest delay from the clk_dsp reset synchronizer through its tree. In shift, rst_n comes from the
# tester 16 ns after scan_clk and passes the bypass to the same tree, which then has well over 6 ns.
export RESET_TREE_DELAY = 6.0
# clk_dsp reset tree from the synchronizer's output mux to the top's reset pins and the partitions'
# rst_n, built with the trunk
export RESET_TREE_SOURCE = u_partition0/rst_n
export RESET_TREE_LEAF_CELL = sg13g2_buf_2
export RESET_TREE_LEAF_FANOUT = 8
export RESET_TREE_SPANS = 60 150 400
export RESET_TREE_CELLS = sg13g2_buf_4 sg13g2_buf_8
export RESET_TREE_FANOUT = 8
export RESET_TREE_REPEATER = sg13g2_buf_8
export RESET_TREE_TRUNK_CELL = sg13g2_buf_16
# A delay cell and a strong buffer after the synchronizer keep the fast removal margin of the
# top's registers, which the smaller tree cells and faster scan flops had cut from 0.54 to 0.44 ns
# at one register, while the slow recovery margin stays above 4 ns.
export RESET_TREE_ROOT_CELLS = sg13g2_dlygate4sd3_1 sg13g2_buf_16
export RESET_TREE_PITCH = 300
export RESET_TREE_TRUNK_PITCH = 300
export RESET_TREE_HALO = 6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_done.tcl
export TIMING_SDC_FILE = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_start.tcl
export ROUTE_DIODE_TCL = $(LEVEL_DIR)/antenna_diodes.tcl
# Clock and reset routing rules (flow/common/trunk_rules.tcl): trunks 0.4 um wide and 0.7 um from
# their neighbours, but the feeds from the trunk's root to the partitions' pins 0.42 um; clock
# leaves at the default rule, and the leaf rule of 0.42 um for the ECO's long reset leaves. Before
# the global route, a buf_1 or buf_2 that drives a reset net spanning over 150 um becomes a buf_8
# (flow/common/reset_drivers.tcl).
export TRUNK_RULE_WIDTH ?= 0.4
export TRUNK_RULE_SPACING ?= 0.7
export LEAF_RULE_SPACING ?= 0.42
export CLOCK_LEAF_ASSIGN ?= 0
export CLOCK_FEED_DRIVERS ?= clock_trunk_root_* clock_trunk_east_* clock_trunk_west_* u_partition*_clock_branch
export CLOCK_FEED_RULE_SPACING ?= 0.42
export RESET_DRIVER_CELL ?= sg13g2_buf_8
export RESET_DRIVER_SPAN ?= 150
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_done.tcl
# The top gets no size recovery after routing. Its flow constraints hold test_mode low, so a resize
# cannot be judged in scan shift, where scan_clk runs through the clock muxes. A trial gave back
# 1,913 um2 and left 148 register inputs under the hold ECO's margin instead of 37.

# Fill and GDS
# Decap cells break Metal1 spacing rules of the kit, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PARTITION_GDS ?= $(PARTITION_VIEWS)/../base/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Timing repair
# Extraction took up to 0.3 ns from the flow's estimate on the gate FIFO's read mux into the dealer.
export SETUP_SLACK_MARGIN ?= 0.15
# Setup slack under which the ECO upsizes hold buffers, on its own extraction: the release floor of
# 0.1 ns, the 0.07 ns by which sign-off's extraction read below the ECO's on the spectrum_ready
# paths, and as much again for the rerouted nets
export ECO_SETUP_MARGIN ?= 0.25
export PLACE_SETUP_MARGIN ?= 0.0
export HOLD_SLACK_MARGIN ?= 0.1


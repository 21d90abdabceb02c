# Nushagak-VDP build

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
RUN ?= main
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
PYTHON ?= python3

include $(PROJECT_DIR)/flow/common/liberty.mk
include $(PROJECT_DIR)/tools/tools.mk

# Sources
RTL_PACKAGE = $(PROJECT_DIR)/rtl/vdp_pkg.sv
RTL_SOURCES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
PARTITION_SOURCES ?= $(RTL_SOURCES)
TOP_SOURCES ?= $(RTL_SOURCES)

# Run folders
PARTITION_WORK = $(BUILD_DIR)/vdp_partition/$(RUN)
PARTITION_NETLIST = $(PARTITION_WORK)/synth/vdp_partition.v
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/vdp_partition/base
PARTITION_SDC ?= $(PROJECT_DIR)/constraints/vdp_partition_flow.sdc
TOP_WORK = $(BUILD_DIR)/vdp_top/$(RUN)
TOP_NETLIST = $(TOP_WORK)/synth/vdp_top.v
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vdp_top/base
# Final top after the hold ECO
TOP_FINAL_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vdp_top/eco
TOP_SDC ?= $(PROJECT_DIR)/constraints/vdp_top_flow.sdc
TOP_REGION_MODULES = vdp_bf_frontend vdp_gate_fifo vdp_dealer vdp_dealer_stage vdp_lane vdp_output_queue \
  vdp_apb_registers vdp_record_counters vdp_clock_reset

# Outline
# flow/outline.mk holds the outline of both levels, derived from their placed cell areas (make outline).
include $(PROJECT_DIR)/flow/outline.mk
STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

PARTITION_FLOW_VARS = SDC_FILE=$(PARTITION_SDC)
TOP_FLOW_VARS = PARTITION_VIEWS=$(PARTITION_ABSTRACT) SDC_FILE=$(TOP_SDC)

# Run the layout flow: $(call run_flow,LEVEL,NETLIST,TARGETS,EXTRA)
define run_flow
mkdir -p $(BUILD_DIR)/$(1)/$(RUN)
cd $(BUILD_DIR)/$(1)/$(RUN) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(BUILD_DIR)/$(1)/$(RUN) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(2) $(LAYOUT_FLOW_VARS) $(4) $(3)
endef

.PHONY: all synth floorplan place ci-flow check-floorplan
.PHONY: partition-synth partition-floorplan partition-place partition-global-place partition-abstract partition-image
.PHONY: partition-cts partition-global-route partition-route partition-final partition-gds partition-steps
.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-eco top-gds top-abstract
.PHONY: top-check-floorplan top-image outline top-steps

all: place

synth: partition-synth top-synth
floorplan: partition-floorplan top-floorplan
place: partition-place top-place

# vdp_partition
partition-synth:
	$(call run_synthesis,vdp_partition,$(PARTITION_SOURCES),$(PARTITION_SDC),$(PARTITION_NETLIST),$(PARTITION_WORK)/synth)

partition-floorplan: partition-synth
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-yosys do-1_synth do-floorplan,$(PARTITION_FLOW_VARS))

partition-global-place: partition-floorplan
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(PARTITION_FLOW_VARS))

partition-place: partition-floorplan
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-place,$(PARTITION_FLOW_VARS))

# vdp_partition clock tree, routing and views
partition-cts: partition-place
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-cts,$(PARTITION_FLOW_VARS))

# Routing takes more threads than the steps before it.
PARTITION_ROUTE_CORES ?= 8
PARTITION_ROUTE_VARS = $(PARTITION_FLOW_VARS) NUM_CORES=$(PARTITION_ROUTE_CORES)

partition-global-route: partition-cts
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-5_1_grt,$(PARTITION_ROUTE_VARS))

partition-route: partition-global-route
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(PARTITION_ROUTE_VARS))

partition-final: partition-route
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-finish,$(PARTITION_ROUTE_VARS))

partition-gds: partition-final
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),do-gds,$(PARTITION_ROUTE_VARS))

# Rerun flow steps on the standing results, from the stage that changed
# Example: make partition-steps PARTITION_STEPS="do-5_1_grt do-5_2_route"
partition-steps:
	$(call run_flow,vdp_partition,$(PARTITION_NETLIST),$(PARTITION_STEPS),$(PARTITION_ROUTE_VARS))

# Views of a routed level: $(call write_views,LEVEL,NETLIST,RESULTS,VIEWS,EXTRA)
# The timing views are written from a copy of the SDC without set_driving_cell, which would count
# the port driver into every arc, and in one session for each corner, so that no corner takes
# another's delays. Each corner is timed on its own copy of the extracted wires, which stays beside
# the views. The physical view leaves the pin strips open on the pins' layers.
VIEW_SCRIPTS = $(PROJECT_DIR)/flow/common
VIEW_VARS = FLOW_VARIANT=abstract
define write_views
mkdir -p $(4)
rm -f $(4)/$(1).lef $(4)/$(1)_*.lib $(4)/$(1)_*.spef
cp $(3)/6_final.odb $(3)/6_final.spef $(4)/
grep -v set_driving_cell $(3)/6_final.sdc > $(4)/6_final.sdc
for corner in slow typ fast; do
  $(call run_flow,$(1),$(2),run,$(5) $(VIEW_VARS) CORNERS=$$corner RUN_SCRIPT=$(VIEW_SCRIPTS)/abstract_timing.tcl RUN_LOG_NAME_STEM=abstract_$$corner)
done
$(call run_flow,$(1),$(2),run,$(5) $(VIEW_VARS) CORNERS=slow RUN_SCRIPT=$(VIEW_SCRIPTS)/abstract_lef.tcl RUN_LOG_NAME_STEM=abstract_lef)
endef

# Views of the routed partition for the top
PARTITION_ABSTRACT = $(PARTITION_WORK)/results/ihp-sg13g2/vdp_partition/abstract
partition-abstract: partition-final
	$(call write_views,vdp_partition,$(PARTITION_NETLIST),$(PARTITION_RESULTS),$(PARTITION_ABSTRACT),$(PARTITION_FLOW_VARS))

# vdp_top
top-synth:
	$(call run_synthesis,vdp_top,$(TOP_SOURCES),$(TOP_SDC),$(TOP_NETLIST),$(TOP_WORK)/synth,vdp_partition,$(TOP_REGION_MODULES))

top-floorplan: top-synth partition-abstract
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-yosys do-1_synth do-floorplan,$(TOP_FLOW_VARS))

top-place: top-floorplan
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-place,$(TOP_FLOW_VARS))

# vdp_top clock trees, routing and GDS with the partitions merged
top-cts: top-place
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-cts,$(TOP_FLOW_VARS))

top-global-route: top-cts
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-5_1_grt,$(TOP_FLOW_VARS))

top-route: top-global-route
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_FLOW_VARS))

top-final: top-route
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-finish,$(TOP_FLOW_VARS))

# Rerun flow steps of the top on the standing results, from the stage that changed
top-steps:
	$(call run_flow,vdp_top,$(TOP_NETLIST),$(TOP_STEPS),$(TOP_FLOW_VARS))

# Hold ECO on the routed top, as a flow variant of its own
# It starts from a copy of the routed top, and the flow's final report and GDS merge then run on
# its result. The merge reads the partition's GDS.
TOP_ECO_VARS = $(TOP_FLOW_VARS) FLOW_VARIANT=eco
top-eco: top-final partition-gds
	mkdir -p $(TOP_FINAL_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_0_routed.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL_RESULTS)/6_0_routed.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL_RESULTS)/6_final.sdc
	$(call run_flow,vdp_top,$(TOP_NETLIST),run,$(TOP_ECO_VARS) CORNERS="slow typ fast" RUN_SCRIPT=$(PROJECT_DIR)/flow/vdp_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	$(call run_flow,vdp_top,$(TOP_NETLIST),do-6_report do-gds,$(TOP_ECO_VARS))

top-gds: top-eco

# Views of the routed top for chip integration
TOP_ABSTRACT = $(TOP_WORK)/results/ihp-sg13g2/vdp_top/abstract
top-abstract: top-eco
	$(call write_views,vdp_top,$(TOP_NETLIST),$(TOP_FINAL_RESULTS),$(TOP_ABSTRACT),$(TOP_FLOW_VARS))

# Derive the outline again from the placed cell areas of both levels and their growth to the final layout
outline:
	$(PYTHON) $(PROJECT_DIR)/scripts/outline.py --partition $(PARTITION_RESULTS)/3_place.def \
	  --partition-final $(PARTITION_RESULTS)/6_final.def --top $(TOP_RESULTS)/3_place.def \
	  --top-final $(TOP_RESULTS)/6_final.def --lef $(STDCELL_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_LEF) \
	  --lef $(PARTITION_ABSTRACT)/vdp_partition.lef --liberty $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --output $(PROJECT_DIR)/flow/outline.mk

# Floorplan and scan check of a placed view: $(call check_floorplan,LEVEL,DEF,LEFS,STAGE)
define check_floorplan
$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --level $(1) --def $(2) --stage $(if $(4),$(4),placed) \
  --config $(PROJECT_DIR)/flow/$(1)/config.mk $(foreach lef,$(STDCELL_DIR)/lef/sg13g2_stdcell.lef $(3),--lef $(lef))
endef

# Partition through global placement, then the floorplan check
ci-flow: partition-global-place
	$(call check_flow_logs,$(PARTITION_WORK)/logs/ihp-sg13g2/vdp_partition/base)
	$(call check_floorplan,vdp_partition,$(PARTITION_RESULTS)/3_3_place_gp.def,$(SRAM_LEF),global)

check-floorplan:
	$(call check_floorplan,vdp_partition,$(PARTITION_RESULTS)/3_place.def,$(SRAM_LEF))

# Layout pictures: $(call save_image,DEF,LEFS,PNG,MICRONS_PER_PIXEL)
define save_image
QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef SC_LEF=$(STDCELL_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(2)" IMAGE_DEF=$(1) IMAGE_FILE=$(3) IMAGE_RESOLUTION=$(if $(4),$(4),1.0) \
  openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/common/save_image.tcl
endef

top-check-floorplan:
	$(call check_floorplan,vdp_top,$(TOP_RESULTS)/3_place.def,$(PARTITION_ABSTRACT)/vdp_partition.lef)

partition-image:
	$(call save_image,$(PARTITION_RESULTS)/3_place.def,$(SRAM_LEF),$(PARTITION_WORK)/vdp_partition_placed.png)

top-image:
	$(call save_image,$(TOP_RESULTS)/3_place.def,$(PARTITION_ABSTRACT)/vdp_partition.lef,$(TOP_WORK)/vdp_top_placed.png)

# Pictures of the final levels for the documents
# Cells show the placement density, macros stand out, and the clock trunk is the only wiring drawn.
# The top's picture takes the partition's over each partition, at the same scale.
TOP_PICTURE ?= $(PROJECT_DIR)/doc/images/vdp_top_routed.png
PARTITION_PICTURE ?= $(PROJECT_DIR)/doc/images/vdp_partition_routed.png
TOP_PICTURE_SCALE ?= 3.0
PARTITION_PICTURE_SCALE ?= 1.5
.PHONY: pictures top-picture partition-picture
pictures: top-picture partition-picture

top-picture:
	mkdir -p $(TOP_WORK)
	$(call save_image,$(PARTITION_RESULTS)/6_final.def,$(SRAM_LEF),$(TOP_WORK)/partition_at_top_scale.png,$(TOP_PICTURE_SCALE))
	$(call save_image,$(TOP_FINAL_RESULTS)/6_final.def,$(PARTITION_ABSTRACT)/vdp_partition.lef,$(TOP_WORK)/top_cells.png,$(TOP_PICTURE_SCALE))
	LAYOUT_LEVEL_PNG=$(TOP_WORK)/top_cells.png LAYOUT_DEF=$(TOP_FINAL_RESULTS)/6_final.def \
	  LAYOUT_PARTITION_PNG=$(TOP_WORK)/partition_at_top_scale.png LAYOUT_PARTITION_DEF=$(PARTITION_RESULTS)/6_final.def \
	  LAYOUT_RESOLUTION=$(TOP_PICTURE_SCALE) LAYOUT_PNG=$(TOP_PICTURE) klayout -zz -r $(PROJECT_DIR)/scripts/layout_image.py

partition-picture:
	mkdir -p $(PARTITION_WORK)
	$(call save_image,$(PARTITION_RESULTS)/6_final.def,$(SRAM_LEF),$(PARTITION_WORK)/partition_cells.png,$(PARTITION_PICTURE_SCALE))
	LAYOUT_LEVEL_PNG=$(PARTITION_WORK)/partition_cells.png LAYOUT_DEF=$(PARTITION_RESULTS)/6_final.def \
	  LAYOUT_RESOLUTION=$(PARTITION_PICTURE_SCALE) LAYOUT_PNG=$(PARTITION_PICTURE) klayout -zz -r $(PROJECT_DIR)/scripts/layout_image.py

# The project's checks read the top after its ECO
FLAT_TOP_NETLIST = $(TOP_FINAL_RESULTS)/6_final.v
FLAT_TOP_SPEF = $(TOP_FINAL_RESULTS)/6_final.spef
CHANNELS_DEF = $(TOP_FINAL_RESULTS)/6_final.def
include $(PROJECT_DIR)/scripts/checks.mk
include $(PROJECT_DIR)/scripts/area.mk
include $(PROJECT_DIR)/scripts/activity.mk
include $(PROJECT_DIR)/ci.mk
include $(PROJECT_DIR)/signoff.mk
include $(PROJECT_DIR)/handoff.mk

# Register groups by clock and load condition, with their activity in the workload run

include $(PROJECT_DIR)/tools/activity_tools.mk

ACTIVITY_DIR ?= $(PROJECT_DIR)/build/activity
ACTIVITY_TABLE ?= $(ACTIVITY_DIR)/register_activity.rst
ACTIVITY_FLAGS ?=

# Checkout whose RTL and testbench are measured, this one unless named
ACTIVITY_PROJECT ?= $(PROJECT_DIR)
ACTIVITY_LIBERTY = $(STDCELL_TYP_LIB) $(SRAM_LIB_BASE)_typ_1p20V_25C.lib
ACTIVITY_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(ACTIVITY_PROJECT)/tests/unit/vdp_kit_cells.sv

# Per-instance power of a finished partition layout, built from the same RTL
# Example: make register-activity ACTIVITY_PROJECT=../base ACTIVITY_BUILD_ROOT=../base/build
ACTIVITY_BUILD_ROOT ?=
ACTIVITY_POWER = $(ACTIVITY_BUILD_ROOT)/signoff/vdp_partition/power/instances.tsv
ACTIVITY_NETLIST = $(ACTIVITY_BUILD_ROOT)/flow/vdp_partition/main/results/ihp-sg13g2/vdp_partition/base/6_final.v

.PHONY: register-activity

register-activity:
	mkdir -p $(ACTIVITY_DIR)
	cd $(PROJECT_DIR) && time $(PYTHON) scripts/register_activity.py --project $(ACTIVITY_PROJECT) \
	  --design designs/vdp_top.json $(foreach lib,$(ACTIVITY_LIBERTY),--liberty $(lib)) \
	  $(foreach model,$(ACTIVITY_MODELS),--model $(model)) --build "$(ACTIVITY_SIM)" --run "$(ACTIVITY_SIM_RUN)" \
	  --work $(ACTIVITY_DIR) --output $(ACTIVITY_TABLE) \
	  $(if $(ACTIVITY_BUILD_ROOT),--power $(ACTIVITY_POWER) --netlist $(ACTIVITY_NETLIST)) $(ACTIVITY_FLAGS)

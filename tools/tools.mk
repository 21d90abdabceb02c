# Tool commands

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis settings
SYNTH_SCRIPT_FILE = $(PROJECT_DIR)/tools/synth.tcl
SYNTH_STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SYNTH_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Synthesis maps with the standard-cell Liberty that the layout flow and sign-off time with
SYNTH_SLOW_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_LIB_BASE)_slow_1p08V_125C.lib
SYNTH_LEF_FILES = $(SYNTH_STDCELL_DIR)/lef/sg13g2_tech.lef \
                  $(SYNTH_STDCELL_DIR)/lef/sg13g2_stdcell.lef \
                  $(SYNTH_SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SYNTH_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*

# Run synthesis: $(call run_synthesis,TOP,SOURCES,SDC,NETLIST,REPORT_DIR,BLACKBOXES,KEPT_MODULES)
define run_synthesis
mkdir -p $(dir $(4)) $(5)
SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_REPORTS=$(5) \
SYNTH_LIBS="$(SYNTH_SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_THREADS=$(NUM_CORES) SYNTH_STAGES=$(5)/stages SYNTH_BLACKBOXES="$(6)" SYNTH_KEEP_MODULES="$(7)" \
$(SYNTH_TOOL) $(SYNTH_SCRIPT_FILE) 2>&1 | tee $(5)/synth.log; test $${PIPESTATUS[0]} -eq 0
endef

# Layout tool for the flow
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_TOOL)

# Fail on a constraint that matches nothing, as the layout tool's logs report it: $(call check_flow_logs,LOG_DIR)
define check_flow_logs
if grep -H "WARNING STA-[0-9]*\] .* not found" $(1)/*.log; then echo "constraints name objects that do not exist"; exit 1; fi
endef

include $(PROJECT_DIR)/tools/equivalence.mk

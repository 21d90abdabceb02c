# Project checks beside sign-off

include $(PROJECT_DIR)/tools/checks_tools.mk

CHECKS_DIR = $(PROJECT_DIR)/build/checks
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIM_MODELS = $(STDCELL_DIR)/verilog/sg13g2_stdcell.v $(STDCELL_DIR)/verilog/sg13g2_udp.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
STA ?= sta

.PHONY: checks check-reset-x check-reset-x-netlist check-scan-partition check-scan-top
.PHONY: check-flat-timing check-clock-tree check-utilization check-channels check-stop-restart
.PHONY: ir-sources check-ir-sources check-flat-platform-liberty check-crosstalk check-crosstalk-bad-input

checks: check-reset-x check-reset-x-netlist check-scan-partition check-scan-top check-flat-timing \
  check-flat-platform-liberty check-clock-tree check-crosstalk \
  check-utilization check-channels check-stop-restart check-ir-sources

# Four-state reset simulation, on RTL and on netlists
RESET_X_NETLISTS ?= $(TOP_NETLIST) $(PARTITION_NETLIST)
define reset_x
cd $(PROJECT_DIR) && $(PYTHON) scripts/sim_harness.py --name reset_x --simulator "$(CHECK_SIM)" \
  --top vdp_reset_x_tb --harness tests/reset_x/vdp_reset_x_tb.sv --design designs/vdp_top.json \
  $(foreach model,$(SIM_MODELS),--model $(model)) $(foreach netlist,$(1),--netlist $(netlist)) \
  --work $(CHECKS_DIR)/reset_x/$(2)
endef

check-reset-x:
	$(call reset_x,,rtl)

check-reset-x-netlist:
	$(call reset_x,$(RESET_X_NETLISTS),netlist)

# Scan shift through every chain of a stitched level, the top with its partitions' netlists
SCAN_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/3_place.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/3_place.v
define scan_shift
cd $(PROJECT_DIR) && $(PYTHON) scripts/scan_shift_sim.py --level $(1) --simulator "$(CHECK_SIM)" \
  $(foreach model,$(SIM_MODELS),--model $(model)) $(foreach netlist,$(2),--netlist $(netlist)) \
  --work $(CHECKS_DIR)/scan/$(1)
endef

check-scan-partition:
	$(call scan_shift,vdp_partition,$(SCAN_PARTITION_NETLIST))

check-scan-top:
	$(call scan_shift,vdp_top,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST))

# Flat timing of both levels, one session for each mode and corner
# Each level's parasitics are the sign-off's own extraction of that corner, so that flat figures
# compare with the sign-off's figures of each level. The flow's single SPEF gave a partition
# hold path 78 ps less than the sign-off's extraction (runs/013).
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/vdp_top/parasitics
FLAT_PARTITION_PARASITICS ?= $(SIGNOFF_OUT)/vdp_partition/parasitics
FLAT_STDCELL_DIR ?= $(KIT_STDCELL_LIB_DIR)
define flat_session
case $(2) in slow) extraction=slow_1p08V_125C ;; fast) extraction=fast_1p32V_m40C ;; *) echo "no extraction corner for $(2)"; exit 2 ;; esac
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCK_TREE=$(3) FLAT_PROJECT=$(PROJECT_DIR) FLAT_STDCELL_DIR=$(FLAT_STDCELL_DIR) FLAT_SRAM_LIB=$(SRAM_LIB_BASE) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$extraction.spef FLAT_PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$$extraction.spef \
  timeout 3600 $(STA) -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/flat_timing.tcl \
  2>&1 | tee $(CHECKS_DIR)/flat/$(1)_$(2).log | grep -v '^Warning'
endef

check-flat-timing:
	mkdir -p $(CHECKS_DIR)/flat
	status=0
	for mode in func shift; do
	  for corner in slow fast; do
	    $(call flat_session,$${mode},$${corner},0) || status=1
	  done
	done
	exit $$status

# Flat timing on the flow platform's standard-cell Liberty, revision 0.1.3, which chip integration
# may still time with
check-flat-platform-liberty:
	mkdir -p $(CHECKS_DIR)/flat_platform
	$(MAKE) --no-print-directory check-flat-timing CHECKS_DIR=$(CHECKS_DIR)/flat_platform \
	  FLAT_STDCELL_DIR=$(PLATFORM_STDCELL_LIB_DIR)

# Clock skew and insertion over both levels, from the flat session: the functional clocks in func,
# scan_clk in shift
check-clock-tree:
	mkdir -p $(CHECKS_DIR)/flat
	status=0
	for mode in func shift; do
	  for corner in slow fast; do
	    $(call flat_session,$${mode},$${corner},1) || status=1
	  done
	done
	exit $$status

# Crosstalk bound on the routed layouts of both levels
# The layout tool extracts each level with its coupling and finds the clock and reset nets. Nominal
# sessions give every net's slews, and the timer then reads each coupling of those nets as ground
# at a late and an early factor from the slews of its two nets, at each corner, flat and at each
# level, the top on the partition's timing views.
CROSSTALK_PARTITION_ODB ?= $(PARTITION_RESULTS)/6_final.odb
CROSSTALK_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
CROSSTALK_PARTITION_SDC ?= $(PARTITION_RESULTS)/6_final.sdc
CROSSTALK_TOP_SDC ?= $(TOP_FINAL_RESULTS)/6_final.sdc
CROSSTALK_PARTITION_VIEWS ?= $(PARTITION_WORK)/results/ihp-sg13g2/vdp_partition/abstract
CROSSTALK_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
CROSSTALK_CC_MODEL ?= 10
# The flow's class query, or the check's own for comparison
CROSSTALK_NET_CLASSES ?= $(PROJECT_DIR)/flow/common/net_classes.tcl
define crosstalk_check
cd $(PROJECT_DIR) && $(PYTHON) scripts/crosstalk_check.py --project $(PROJECT_DIR) --work $(1) \
  --partition-odb $(CROSSTALK_PARTITION_ODB) --top-odb $(CROSSTALK_TOP_ODB) \
  --partition-sdc $(CROSSTALK_PARTITION_SDC) --top-sdc $(CROSSTALK_TOP_SDC) \
  --partition-views $(CROSSTALK_PARTITION_VIEWS) --stdcell-dir $(FLAT_STDCELL_DIR) --sram-lib $(SRAM_LIB_BASE) \
  --rules $(CROSSTALK_RULES) --layout-tool $(LAYOUT_TOOL) --sta $(STA) \
  --net-classes $(CROSSTALK_NET_CLASSES) --fallback-classes $(PROJECT_DIR)/scripts/crosstalk_classes.tcl \
  --cores $(NUM_CORES) --cc-model $(2)
endef

check-crosstalk:
	$(call crosstalk_check,$(CHECKS_DIR)/crosstalk,$(CROSSTALK_CC_MODEL))

# The bound on hand-written parasitics, which must refuse what it cannot read, and the check on
# parasitics extracted without coupling, which must fail for that reason
check-crosstalk-bad-input:
	cd $(PROJECT_DIR) && $(PYTHON) scripts/crosstalk_spef_test.py
	mkdir -p $(CHECKS_DIR)
	if ($(call crosstalk_check,$(CHECKS_DIR)/crosstalk_bad_input,0)) > $(CHECKS_DIR)/crosstalk_bad_input.log 2>&1; then
	  echo "check-crosstalk-bad-input: the check passed on parasitics without coupling"
	  exit 1
	fi
	grep -E "no coupling capacitance|check_crosstalk" $(CHECKS_DIR)/crosstalk_bad_input.log
	grep -q "check_crosstalk: FAIL.*no coupling capacitance" $(CHECKS_DIR)/crosstalk_bad_input.log
	echo "check-crosstalk-bad-input: PASS, the check failed on parasitics without coupling"

# Partition utilization and the channels between partitions, from the final DEF of each level
UTILIZATION_DEF ?= $(PARTITION_RESULTS)/6_final.def
CHANNELS_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
CHANNELS_PARTITION_LEF ?= $(PARTITION_WORK)/results/ihp-sg13g2/vdp_partition/abstract/vdp_partition.lef
KIT_LEFS = $(STDCELL_DIR)/lef/sg13g2_tech.lef $(STDCELL_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

check-utilization:
	cd $(PROJECT_DIR) && $(PYTHON) scripts/utilization_channels.py --level vdp_partition --def $(UTILIZATION_DEF) \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef))

check-channels:
	cd $(PROJECT_DIR) && $(PYTHON) scripts/utilization_channels.py --level vdp_top --def $(CHANNELS_DEF) \
	  $(foreach lef,$(KIT_LEFS) $(CHANNELS_PARTITION_LEF),--lef $(lef))

# Stop-restart figures of the top-level testbench
check-stop-restart:
	cd $(PROJECT_DIR) && $(PYTHON) scripts/stop_restart_figures.py --design designs/vdp_top.json \
	  --model $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  --model $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  --model tests/unit/vdp_kit_cells.sv --define FUNCTIONAL --work $(CHECKS_DIR)/stop_restart

# Supply feed points of the IR-drop check, from the final layouts of both levels
IR_SOURCES_TOP_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
IR_SOURCES_PARTITION_DEF ?= $(PARTITION_RESULTS)/6_final.def
# The four partitions get 952 via stacks per net each, at different phases of the TopMetal1 pitch.
# The ir check run with each one's put u_partition1 highest, so its via stacks feed the partition.
IR_SOURCES_INSTANCE ?= u_partition1
# Chip supply grid on TopMetal2: horizontal straps, width and pitch of one net, first VDD centre, um
IR_CHIP_WIDTH ?= 10
IR_CHIP_PITCH ?= 100
IR_CHIP_OFFSET ?= 25
define ir_sources
cd $(PROJECT_DIR) && $(PYTHON) scripts/ir_sources.py --top-def $(IR_SOURCES_TOP_DEF) \
  --partition-def $(IR_SOURCES_PARTITION_DEF) --instance $(IR_SOURCES_INSTANCE) \
  --chip-width $(IR_CHIP_WIDTH) --chip-pitch $(IR_CHIP_PITCH) --chip-offset $(IR_CHIP_OFFSET) \
  --partition-out signoff/vdp_partition.sources.toml --top-out signoff/vdp_top.sources.toml $(1)
endef

ir-sources:
	$(call ir_sources,)

check-ir-sources:
	$(call ir_sources,--compare)

# Setup slack of the top's clk_dsp endpoints in the sign-off's timer, OpenSTA and the layout tool
# Both sessions read the sign-off's netlist, SPEF and constraints of the top (func, slow) with the
# Liberty files of its session; timer_compare.py checks them against the sign-off's own.
TIMERS_BUILD ?= $(PROJECT_DIR)/build
TIMERS_DIR ?= $(TIMERS_BUILD)/checks/timers
TIMERS_THREADS ?= 2
# The sign-off writes the constraints it held in ns and fF.
TIMERS_SDC_CAPACITANCE ?= fF
TIMERS_SIGNOFF = $(TIMERS_BUILD)/signoff/vdp_top
TIMERS_SCENE = $(TIMERS_SIGNOFF)/timing/func/slow_1p08V_125C
TIMERS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TIMERS_ABSTRACT = $(TIMERS_BUILD)/flow/vdp_partition/main/results/ihp-sg13g2/vdp_partition/abstract
TIMERS_LIBERTY = $(STDCELL_SLOW_LIB) \
  $(TIMERS_SIGNOFF)/liberty$(TIMERS_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(TIMERS_ABSTRACT)/vdp_partition_slow.lib
TIMERS_LEFS = $(TIMERS_PLATFORM)/lef/sg13g2_tech.lef $(TIMERS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TIMERS_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(TIMERS_ABSTRACT)/vdp_partition.lef
TIMERS_ENV = TIMERS_NETLIST=$(TIMERS_SIGNOFF)/layout/final.v TIMERS_SPEF=$(TIMERS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  TIMERS_SDC=$(TIMERS_SCENE)/effective.sdc TIMERS_SDC_CAPACITANCE=$(TIMERS_SDC_CAPACITANCE) TIMERS_LIBERTY="$(TIMERS_LIBERTY)"

.PHONY: check-timers
check-timers:
	mkdir -p $(TIMERS_DIR)
	$(TIMERS_ENV) TIMERS_TIMER=opensta TIMERS_OUT=$(TIMERS_DIR)/opensta.tsv \
	  timeout 3600 $(STA) -no_init -exit -threads $(TIMERS_THREADS) $(PROJECT_DIR)/scripts/timer_endpoints.tcl \
	  > $(TIMERS_DIR)/opensta.log 2>&1 & opensta=$$!
	$(TIMERS_ENV) TIMERS_TIMER=layout TIMERS_OUT=$(TIMERS_DIR)/layout.tsv TIMERS_LEFS="$(TIMERS_LEFS)" \
	  timeout 3600 $(LAYOUT_TOOL) -no_init -exit -threads $(TIMERS_THREADS) $(PROJECT_DIR)/scripts/timer_endpoints.tcl \
	  > $(TIMERS_DIR)/layout.log 2>&1 & layout=$$!
	status=0
	wait $$opensta || { echo "timer_endpoints: OpenSTA session failed, see $(TIMERS_DIR)/opensta.log"; status=1; }
	wait $$layout || { echo "timer_endpoints: layout tool session failed, see $(TIMERS_DIR)/layout.log"; status=1; }
	grep -h '^timer_endpoints' $(TIMERS_DIR)/opensta.log $(TIMERS_DIR)/layout.log
	test $$status -eq 0
	cd $(PROJECT_DIR) && $(PYTHON) scripts/timer_compare.py --signoff $(TIMERS_SCENE) \
	  --report-json $(TIMERS_SIGNOFF)/report.json --opensta $(TIMERS_DIR)/opensta.tsv --layout $(TIMERS_DIR)/layout.tsv \
	  --liberty $(TIMERS_LIBERTY) --spef $(TIMERS_SIGNOFF)/parasitics/slow_1p08V_125C.spef --sdc-capacitance $(TIMERS_SDC_CAPACITANCE) \
	  --output $(TIMERS_DIR)/compare.rst | tee $(TIMERS_DIR)/compare.txt

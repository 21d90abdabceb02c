# Unit benches, early constraint runs and the CI entry

UNIT_DIR = $(PROJECT_DIR)/build/unit
UNIT_VERILATOR = verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style

.PHONY: ci unit unit-partition unit-input unit-apb unit-lane unit-reset-gates unit-crossing unit-settings-split \
  unit-gaps mutant-proofs mutant-refutations early-partition early-top bench-64 port-timing

ci:
	bash $(PROJECT_DIR)/scripts/ci.sh

unit: unit-partition unit-input unit-apb unit-lane unit-reset-gates unit-crossing unit-settings-split unit-gaps

unit-partition:
	sh $(PROJECT_DIR)/tests/unit/run_partition_unit.sh 32 $(UNIT_DIR)/partition32

unit-lane:
	sh $(PROJECT_DIR)/tests/unit/run_lane_tb.sh $(UNIT_DIR)/lane

# Run a unit bench from its file list: $(call run_unit_bench,NAME,TOP)
define run_unit_bench
mkdir -p $(UNIT_DIR)/$(1)
cd $(PROJECT_DIR) && $(UNIT_VERILATOR) --top-module $(2) -Mdir $(UNIT_DIR)/$(1)/obj -f tests/unit/vdp_$(1).f > $(UNIT_DIR)/$(1)/build.log 2>&1
cd $(PROJECT_DIR) && $(UNIT_DIR)/$(1)/obj/V$(2) | tee $(UNIT_DIR)/$(1)/run.log
grep -q "PASS" $(UNIT_DIR)/$(1)/run.log
! grep -q -E "FAIL|Error|ERROR" $(UNIT_DIR)/$(1)/run.log
endef

unit-input:
	$(call run_unit_bench,input,vdp_input_tb)

unit-apb:
	$(call run_unit_bench,apb,vdp_apb_tb)

# Gate FIFO and held copies against a reset of one side, with synchronizers that take a change late
unit-crossing:
	$(call run_unit_bench,crossing,vdp_crossing_tb)

# Gated registers from random start values with the reset held from time zero, eight seeds
RESET_GATES_SEEDS ?= 1 2 3 4 5 6 7 8
unit-reset-gates:
	mkdir -p $(UNIT_DIR)/reset_gates
	cd $(PROJECT_DIR) && $(UNIT_VERILATOR) --x-initial unique --top-module vdp_reset_gates_tb \
	  -Mdir $(UNIT_DIR)/reset_gates/obj -f tests/unit/vdp_reset_gates.f > $(UNIT_DIR)/reset_gates/build.log 2>&1
	rm -f $(UNIT_DIR)/reset_gates/run.log
	for seed in $(RESET_GATES_SEEDS); do \
	  echo "seed $$seed" >> $(UNIT_DIR)/reset_gates/run.log; \
	  $(UNIT_DIR)/reset_gates/obj/Vvdp_reset_gates_tb +verilator+rand+reset+2 +verilator+seed+$$seed >> $(UNIT_DIR)/reset_gates/run.log 2>&1; \
	done
	cat $(UNIT_DIR)/reset_gates/run.log
	test $$(grep -c "^PASS: reset gates" $(UNIT_DIR)/reset_gates/run.log) -eq $(words $(RESET_GATES_SEEDS))
	! grep -q -E "FAIL|Error|ERROR" $(UNIT_DIR)/reset_gates/run.log

# A clk_apb reset and two plain writes 6 us into an emission, each record against whole settings
SETTINGS_SPLIT_DIR = $(UNIT_DIR)/settings_split
SETTINGS_SPLIT_POINTS = $(shell sed -n 's/.*parameter int FFT_POINTS = \([0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/vdp_pkg.sv)
SETTINGS_SPLIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
unit-settings-split:
	mkdir -p $(SETTINGS_SPLIT_DIR)
	$(PYTHON) $(PROJECT_DIR)/tests/unit/settings_split_case.py --points $(SETTINGS_SPLIT_POINTS) --out $(SETTINGS_SPLIT_DIR)
	cd $(PROJECT_DIR) && $(UNIT_VERILATOR) +define+FUNCTIONAL --top-module vdp_settings_split_tb \
	  -Mdir $(SETTINGS_SPLIT_DIR)/obj $(SETTINGS_SPLIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(SETTINGS_SPLIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v -f tests/unit/vdp_settings_split.f \
	  > $(SETTINGS_SPLIT_DIR)/build.log 2>&1
	rm -f $(SETTINGS_SPLIT_DIR)/run.log
	for variant in reset writes; do \
	  $(SETTINGS_SPLIT_DIR)/obj/Vvdp_settings_split_tb +variant=$$variant +work=$(SETTINGS_SPLIT_DIR) \
	    >> $(SETTINGS_SPLIT_DIR)/run.log 2>&1; \
	done
	cat $(SETTINGS_SPLIT_DIR)/run.log
	test $$(grep -c "^PASS: settings split" $(SETTINGS_SPLIT_DIR)/run.log) -eq 2
	! grep -q -E "FAIL|Error|ERROR" $(SETTINGS_SPLIT_DIR)/run.log

# Gaps in the gate sequence at the top level: a stop at the marker after a short emission, the
# same over short emissions of 1 to 128 gates and stops of 0.3 to 0.9 us, and emissions lost
# whole at a full gate FIFO
GAPS_TESTS ?= short_stop lost_emissions short_stop_sweep
unit-gaps:
	mkdir -p $(UNIT_DIR)/gaps
	cd $(PROJECT_DIR) && $(UNIT_VERILATOR) +define+FUNCTIONAL --top-module vdp_gaps_tb -Mdir $(UNIT_DIR)/gaps/obj \
	  -f tests/unit/vdp_gaps.f $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(UNIT_DIR)/gaps/build.log 2>&1
	rm -f $(UNIT_DIR)/gaps/run.log
	for test in $(GAPS_TESTS); do \
	  $(UNIT_DIR)/gaps/obj/Vvdp_gaps_tb +test=$$test | tee -a $(UNIT_DIR)/gaps/run.log; \
	done
	test $$(grep -c "^UNIT PASS" $(UNIT_DIR)/gaps/run.log) -eq $(words $(GAPS_TESTS))
	! grep -q -E "FAIL|Error|ERROR" $(UNIT_DIR)/gaps/run.log

# Equivalence proofs of the partition's surviving mutants, and the same proofs on mutations that
# change the outputs, which must each end with a counterexample (outside CI, about two minutes)
mutant-proofs:
	bash $(PROJECT_DIR)/tests/formal/run_mutant_proofs.sh $(PROJECT_DIR)/build/formal/proofs

mutant-refutations:
	bash $(PROJECT_DIR)/tests/formal/run_mutant_proofs.sh --refute $(PROJECT_DIR)/build/formal/refutations

# Top-level testbench at 64 points, outside CI and the sign-off bench list
# Runs listed in the design description take their plusargs from there.
BENCH_64_RUNS ?= workload stop_restart
BENCH_64_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(PROJECT_DIR)/tests/unit/vdp_kit_cells.sv

bench-64:
	cd $(PROJECT_DIR) && time $(PYTHON) scripts/bench_points.py --points 64 --design designs/vdp_top.json \
	  --simulator "$(CHECK_SIM)" $(foreach model,$(BENCH_64_MODELS),--model $(model)) \
	  $(foreach run,$(BENCH_64_RUNS),--run $(run)) --work $(PROJECT_DIR)/build/bench64

# Output rate, record latency and the first marker after a soft reset, outside CI (about six minutes)
port-timing:
	NUM_CORES=$(NUM_CORES) sh $(PROJECT_DIR)/tests/unit/run_port_timing.sh $(PROJECT_DIR)/build/port_timing

# Constraints and taps before routing: the placed partition, the synthesized top
early-partition:
	signoff run signoff/vdp_partition.toml -D run=$(RUN) --early $(PARTITION_RESULTS)/3_3_place_gp.def --out $(PROJECT_DIR)/build/early/$(RUN)/vdp_partition

early-top: top-synth partition-abstract
	signoff run signoff/vdp_top.toml -D run=$(RUN) --early $(TOP_NETLIST) --out $(PROJECT_DIR)/build/early/$(RUN)/vdp_top

# Hand-off views for chip integration

# These rules read the final layouts and rebuild none of them. Build the layouts first (make
# top-gds partition-abstract, or make signoff); a missing layout file stops make with its name.
HANDOFF_DIR = $(PROJECT_DIR)/build/handoff/$(RUN)
HANDOFF_WORK = $(PROJECT_DIR)/build/handoff/$(RUN)-work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
STA_TOOL ?= sta
OPENROAD_TOOL ?= openroad
HANDOFF_SCRIPTS = $(PROJECT_DIR)/scripts/handoff_timing.tcl $(PROJECT_DIR)/scripts/handoff_sdc.py
TECH_LEF = $(STDCELL_DIR)/lef/sg13g2_tech.lef
SRAM_LIB = $(SRAM_LIB_BASE)
SRAM_LIBS = $(SRAM_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
# Revision of the standard-cell Liberty that the views are timed with, as its file states it
STDCELL_REVISION = $(shell sed -n 's/.*[$$]Revision: *\([0-9.]*\) *[$$].*/\1/p' $(STDCELL_SLOW_LIB) | head -1)

.PHONY: handoff handoff-checks handoff-check-sdc handoff-check-abstract handoff-check-liberty handoff-figures

# Where each level's views come from
# The top's extracted wires of each corner are the ones its hold ECO timed; the partition's are
# written beside its timing views, from the final extraction.
vdp_partition_RESULTS = $(PARTITION_RESULTS)
vdp_partition_VIEWS = $(PARTITION_ABSTRACT)
vdp_partition_SPEF = $(PARTITION_ABSTRACT)/vdp_partition_%.spef
vdp_partition_MACRO_LEF = $(SRAM_LEF)
vdp_partition_MACRO_LIBS = $(SRAM_LIBS)
vdp_top_RESULTS = $(TOP_FINAL_RESULTS)
vdp_top_VIEWS = $(TOP_ABSTRACT)
vdp_top_SPEF = $(TOP_FINAL_RESULTS)/6_0_eco_%.spef
vdp_top_MACRO_LEF = $(PARTITION_ABSTRACT)/vdp_partition.lef
vdp_top_MACRO_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_ABSTRACT)/vdp_partition_$(corner).lib)

# Files of one level's hand-off
handoff_files = $(foreach name,$(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
  $(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(name))

handoff: $(call handoff_files,vdp_partition) $(call handoff_files,vdp_top)
	ls -l $(HANDOFF_DIR)/vdp_partition $(HANDOFF_DIR)/vdp_top

# Timing and physical views of the routed levels, when the layout is newer than they are
$(PARTITION_ABSTRACT)/vdp_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_ABSTRACT)/vdp_partition_$(corner).lib \
    $(PARTITION_ABSTRACT)/vdp_partition_$(corner).spef) &: $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef
	$(call write_views,vdp_partition,$(PARTITION_NETLIST),$(PARTITION_RESULTS),$(PARTITION_ABSTRACT),$(PARTITION_FLOW_VARS))

$(TOP_ABSTRACT)/vdp_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ABSTRACT)/vdp_top_$(corner).lib) &: \
    $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef $(vdp_top_MACRO_LIBS)
	$(call write_views,vdp_top,$(TOP_NETLIST),$(TOP_FINAL_RESULTS),$(TOP_ABSTRACT),$(TOP_FLOW_VARS))

# Collect one level's views: $(call handoff_level,LEVEL)
# The SDC of each mode is the project's SDC as OpenROAD holds it on the final layout, with its
# clocks propagated and every port budget counted from the register that at_mean_arrival picks
# with the three corners loaded. The same session writes the project SDC's timing, which the
# check compares with the hand-off SDC's.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $($(1)_RESULTS)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $($(1)_VIEWS)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $($(1)_VIEWS)/$(1)_%.lib
	mkdir -p $$(@D)
	test -n "$(STDCELL_REVISION)" || { echo "handoff: no revision in $(STDCELL_SLOW_LIB)"; exit 1; }
	{ echo "/* $(1) $$* corner, timed with the kit's standard-cell Liberty revision $(STDCELL_REVISION) */"; cat $$<; } > $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $($(1)_SPEF)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(PROJECT_DIR)/constraints/$(1)_%.sdc $($(1)_RESULTS)/6_final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(subst %,$(corner),$($(1)_SPEF))) $($(1)_MACRO_LIBS) $(HANDOFF_SCRIPTS)
	mkdir -p $$(@D) $(HANDOFF_WORK)
	echo "handoff: $(1) $$* constraints on the final layout"
	PDK_ROOT=$(PDK_ROOT) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_NETLIST=$($(1)_RESULTS)/6_final.v \
	  HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(subst %,$(corner),$($(1)_SPEF)))" \
	  HANDOFF_MACRO_LIBS="$($(1)_MACRO_LIBS)" HANDOFF_LEFS="$(TECH_LEF) $(STDCELL_DIR)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEF)" \
	  HANDOFF_SDC=$$< HANDOFF_PROJECT_SDC=1 HANDOFF_WRITE=$(HANDOFF_WORK)/$(1)_$$*_written.sdc \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/$(1)_$$*_project.txt \
	  timeout 3600 $(OPENROAD_TOOL) -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/$(1)_$$*_project.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_$$*_project.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_sdc.py clean --raw $(HANDOFF_WORK)/$(1)_$$*_written.sdc --output $$@ \
	  --header "$(1) $$* mode for chip integration. Generated by make handoff: OpenROAD read constraints/$(1)_$$*.sdc" \
	  --header "on the final layout (scripts/handoff_timing.tcl) and wrote it out, and scripts/handoff_sdc.py cleaned it." \
	  --header "Port budgets count from the clock at the -reference_pin register. The source gives each exception its reason." \
	  --header "Timed with the kit's standard-cell Liberty revision $(STDCELL_REVISION)."
endef

$(eval $(call handoff_level,vdp_partition))
$(eval $(call handoff_level,vdp_top))

# Checks of the hand-off views
# HANDOFF_CHECK_DIR names the views to check, so that a copy with one file changed can be tried,
# and HANDOFF_CHECK_WORK takes the checks' own reports.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)
HANDOFF_CHECK_LEVELS ?= vdp_partition vdp_top
handoff-checks:
	status=0
	$(MAKE) --no-print-directory handoff-check-sdc || status=1
	$(MAKE) --no-print-directory handoff-check-abstract || status=1
	$(MAKE) --no-print-directory handoff-check-liberty || status=1
	exit $$status

# Read each hand-off SDC into OpenSTA alone, with the hand-off netlist and SPEF, and compare the
# worst path of every clock, input and output at each corner with the project's SDC
handoff-check-sdc: handoff
	mkdir -p $(HANDOFF_CHECK_WORK)
	status=0
	for level in $(HANDOFF_CHECK_LEVELS); do
	  if [ $$level = vdp_top ]; then
	    macro_libs="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/vdp_partition/vdp_partition_$(corner).lib)"
	  else
	    macro_libs="$(SRAM_LIBS)"
	  fi
	  for mode in $(HANDOFF_MODES); do
	    echo "handoff-check-sdc: $$level $$mode in $(STA_TOOL) with $(HANDOFF_CHECK_DIR)/$$level/$${level}_$$mode.sdc"
	    PDK_ROOT=$(PDK_ROOT) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_NETLIST=$(HANDOFF_CHECK_DIR)/$$level/$$level.v \
	      HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$$level/$${level}_$(corner).spef)" \
	      HANDOFF_MACRO_LIBS="$$macro_libs" HANDOFF_SDC=$(HANDOFF_CHECK_DIR)/$$level/$${level}_$$mode.sdc \
	      HANDOFF_REPORT=$(HANDOFF_CHECK_WORK)/$${level}_$${mode}_handoff.txt \
	      timeout 3600 $(STA_TOOL) -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/handoff_timing.tcl \
	      > $(HANDOFF_CHECK_WORK)/$${level}_$${mode}_handoff.log 2>&1 || { tail -20 $(HANDOFF_CHECK_WORK)/$${level}_$${mode}_handoff.log; status=1; continue; }
	    $(PYTHON) $(PROJECT_DIR)/scripts/handoff_sdc.py compare --reference $(HANDOFF_WORK)/$${level}_$${mode}_project.txt \
	      --handoff $(HANDOFF_CHECK_WORK)/$${level}_$${mode}_handoff.txt --label "$$level $$mode" || status=1
	  done
	done
	exit $$status

# Read each LEF view back into the layout tool beside its layout and compare pins and obstructions,
# then hold every layer of each GDS to the outline
handoff-check-abstract: handoff
	status=0
	for level in $(HANDOFF_CHECK_LEVELS); do
	  if [ $$level = vdp_top ]; then layout=$(TOP_FINAL_RESULTS)/6_final.odb; else layout=$(PARTITION_RESULTS)/6_final.odb; fi
	  ABSTRACT_LEVEL=$$level ABSTRACT_LAYOUT=$$layout ABSTRACT_LEF=$(HANDOFF_CHECK_DIR)/$$level/$$level.lef \
	    timeout 1800 $(LAYOUT_TOOL) -exit -no_init $(PROJECT_DIR)/scripts/check_abstract.tcl 2>&1 | grep "^check_abstract" \
	    || status=1
	  OUTLINE_LEVEL=$$level OUTLINE_GDS=$(HANDOFF_CHECK_DIR)/$$level/$$level.gds OUTLINE_LEF=$(HANDOFF_CHECK_DIR)/$$level/$$level.lef \
	    OUTLINE_LAYERS=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    timeout 1800 klayout -zz -r $(PROJECT_DIR)/scripts/check_gds_outline.py || status=1
	done
	exit $$status

# Compare the top's Liberty view with flat timing of both levels at each corner
handoff-check-liberty: handoff
	mkdir -p $(HANDOFF_CHECK_WORK)
	status=0
	for corner in $(HANDOFF_CORNERS); do
	  for reading in flat model; do
	    echo "handoff-check-liberty: $$reading timing of vdp_top at $$corner"
	    PDK_ROOT=$(PDK_ROOT) LIBERTY_READING=$$reading LIBERTY_CORNER=$$corner \
	      LIBERTY_TOP_NETLIST=$(HANDOFF_CHECK_DIR)/vdp_top/vdp_top.v LIBERTY_TOP_LIB=$(HANDOFF_CHECK_DIR)/vdp_top/vdp_top_$$corner.lib \
	      LIBERTY_PARTITION_NETLIST=$(HANDOFF_CHECK_DIR)/vdp_partition/vdp_partition.v \
	      LIBERTY_TOP_SPEF=$(HANDOFF_CHECK_DIR)/vdp_top/vdp_top_$$corner.spef \
	      LIBERTY_PARTITION_SPEF=$(HANDOFF_CHECK_DIR)/vdp_partition/vdp_partition_$$corner.spef \
	      LIBERTY_REPORT=$(HANDOFF_CHECK_WORK)/liberty_$${reading}_$$corner.txt \
	      timeout 3600 $(STA_TOOL) -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/liberty_timing.tcl \
	      > $(HANDOFF_CHECK_WORK)/liberty_$${reading}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_CHECK_WORK)/liberty_$${reading}_$$corner.log; status=1; }
	  done
	  $(PYTHON) $(PROJECT_DIR)/scripts/liberty_compare.py --flat $(HANDOFF_CHECK_WORK)/liberty_flat_$$corner.txt \
	    --model $(HANDOFF_CHECK_WORK)/liberty_model_$$corner.txt --corner $$corner || status=1
	done
	exit $$status

# Pin sides, clock insertion and the budgets' reference registers of the hand-off views, for the
# integration notes
handoff-figures: handoff
	for level in vdp_partition vdp_top; do
	  if [ $$level = vdp_top ]; then
	    macro_libs="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vdp_partition/vdp_partition_$(corner).lib)"
	  else
	    macro_libs="$(SRAM_LIBS)"
	  fi
	  for mode in $(HANDOFF_MODES); do
	    PDK_ROOT=$(PDK_ROOT) FIGURES_LEVEL=$$level FIGURES_MODE=$$mode FIGURES_DIR=$(HANDOFF_DIR) FIGURES_MACRO_LIBS="$$macro_libs" \
	      timeout 3600 $(STA_TOOL) -exit -threads $(NUM_CORES) $(PROJECT_DIR)/scripts/handoff_figures.tcl 2>&1 | grep "^FIGURE\|^handoff_figures"
	  done
	done

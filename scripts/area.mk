# Area and power breakdown of a finished build

# Example: make area-report AREA_BUILD=../release-1.1/build AREA_OUT=build/area/rel11 \
#   AREA_BUILD_NAME="a rebuild of 3f5fe32 (release 1.1)"
AREA_BUILD ?= $(PROJECT_DIR)/build
AREA_OUT ?= $(PROJECT_DIR)/build/area
AREA_STA_THREADS ?= 2
STA ?= sta

AREA_STAGES = 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 6_final
# Cell areas are the same in both revisions of the standard-cell Liberty; a build of an earlier
# release reads its own with AREA_STDCELL_LIB_DIR=$(PLATFORM_STDCELL_LIB_DIR).
AREA_STDCELL_LIB_DIR ?= $(KIT_STDCELL_LIB_DIR)
AREA_SRAM_LIB = $(SRAM_LIB_BASE)_slow_1p08V_125C.lib
AREA_PARTITION_LIB = $(AREA_BUILD)/flow/vdp_partition/main/results/ihp-sg13g2/vdp_partition/abstract/vdp_partition_slow.lib
AREA_LIBERTY_vdp_partition = $(AREA_STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(AREA_SRAM_LIB)
AREA_LIBERTY_vdp_top = $(AREA_LIBERTY_vdp_partition) $(AREA_PARTITION_LIB)
# The top's final layout is the ECO's database, one stage after base/6_final.
AREA_FINAL_vdp_partition = base/6_final
AREA_FINAL_vdp_top = eco/6_final
AREA_EXTRA_vdp_top = --partition-report $(AREA_BUILD)/signoff/vdp_partition/report.json

.PHONY: area-report area-partition area-top

area-report: area-partition area-top

area-partition:
	$(call area_level,vdp_partition)

area-top:
	$(call area_level,vdp_top)

# Area and power of one level: $(call area_level,LEVEL)
define area_level
results=$(AREA_BUILD)/flow/$(1)/main/results/ihp-sg13g2/$(1)
signoff=$(AREA_BUILD)/signoff/$(1)
data=$(AREA_OUT)/data/$(1)
logs=$(AREA_OUT)/logs/$(1)
final=$$results/$(AREA_FINAL_$(1))

# Check the inputs
missing=0
for path in $(foreach stage,$(AREA_STAGES),$$results/base/$(stage).odb) $$final.odb $$final.v \
  $$signoff/parasitics/slow_1p08V_125C.spef $$signoff/power/instances.tsv $$signoff/report.json \
  $(PROJECT_DIR)/constraints/$(1)_func.sdc $(AREA_LIBERTY_$(1)) $(if $(AREA_EXTRA_$(1)),$(AREA_BUILD)/signoff/vdp_partition/report.json); do
  if [ ! -f $$path ]; then echo "area: $(1): missing input $$path"; missing=1; fi
done
if [ $$missing -ne 0 ]; then echo "area: FAIL ($(1), inputs missing)"; exit 2; fi
mkdir -p $$data $$logs
rm -f $$data/*.tsv

# Time the final netlist beside the stage dumps
echo "area: $(1): cell slack with OpenSTA on $(AREA_STA_THREADS) threads (log $$logs/cell_slack.log)"
start=$$SECONDS
SLACK_LEVEL=$(1) SLACK_NETLIST=$$final.v SLACK_SPEF=$$signoff/parasitics/slow_1p08V_125C.spef \
  SLACK_SDC=$(PROJECT_DIR)/constraints/$(1)_func.sdc SLACK_LIBERTY="$(AREA_LIBERTY_$(1))" SLACK_OUT=$$data/slack.tsv \
  timeout 1800 $(STA) -no_init -exit -threads $(AREA_STA_THREADS) $(PROJECT_DIR)/scripts/cell_slack.tcl \
  > $$logs/cell_slack.log 2>&1 & slack=$$!

# Dump the instances of each stage, one layout tool session each
status=0
stage_args=""
for stage in $(AREA_STAGES) $(if $(filter vdp_top,$(1)),eco); do
  database=$$results/base/$$stage.odb
  pins=none
  if [ $$stage = eco ]; then database=$$final.odb; fi
  if [ $$database = $$final.odb ]; then pins=$$data/pins.tsv; fi
  STAGES_ODB=$$database STAGES_STAGE=$$stage STAGES_OUT=$$data/$$stage.tsv STAGES_PINS=$$pins \
    timeout 600 $(LAYOUT_TOOL) -no_init -exit -threads 1 $(PROJECT_DIR)/scripts/instance_stages.tcl \
    > $$logs/$$stage.log 2>&1 || { echo "area: $(1): stage $$stage failed, see $$logs/$$stage.log"; status=1; }
  grep -h '^instance_stages' $$logs/$$stage.log | grep -v reading || true
  stage_args="$$stage_args --stage $$stage=$$data/$$stage.tsv"
done
echo "area: $(1): stage dumps took $$((SECONDS - start)) s"
wait $$slack || { echo "area: $(1): OpenSTA session failed, see $$logs/cell_slack.log"; status=1; }
grep -h '^cell_slack' $$logs/cell_slack.log || true
echo "area: $(1): stage dumps and cell slack took $$((SECONDS - start)) s"
if [ $$status -ne 0 ]; then echo "area: FAIL ($(1))"; exit 1; fi

# Sort the cells into classes, units and power groups
start=$$SECONDS
test -n "$(AREA_BUILD_NAME)" || { echo "area: name the build with AREA_BUILD_NAME"; exit 1; }
cd $(PROJECT_DIR) && timeout 900 $(PYTHON) scripts/area_power.py --level $(1) --build $(AREA_BUILD) \
  --build-name "$(AREA_BUILD_NAME)" $$stage_args \
  --pins $$data/pins.tsv --slack $$data/slack.tsv --power $$signoff/power/instances.tsv \
  --report $$signoff/report.json $(AREA_EXTRA_$(1)) $(foreach path,$(AREA_LIBERTY_$(1)),--liberty $(path)) \
  --output $(AREA_OUT)
echo "area: $(1): classes and tables took $$((SECONDS - start)) s"
endef

# Standard-cell Liberty of the flow platform against the kit's, on the cells of the final layouts
# Example: make liberty-revisions AREA_BUILD=../release-1.2/build LIBERTY_OUT=runs/022-liberty-revisions.rst \
#   LIBERTY_LAYOUTS="the final layouts of the release run of aeeb461 (release 1.2)"
LIBERTY_LAYOUTS ?= the final layouts of the build
LIBERTY_OUT ?= $(AREA_OUT)/liberty-revisions.rst

.PHONY: liberty-revisions

liberty-revisions:
	cd $(PROJECT_DIR) && $(PYTHON) scripts/liberty_revisions.py --build $(AREA_BUILD) --layouts "$(LIBERTY_LAYOUTS)" \
	  --old-dir $(PLATFORM_STDCELL_LIB_DIR) --new-dir $(KIT_STDCELL_LIB_DIR) --output $(LIBERTY_OUT)

# Hold cells on the beamformer inputs' paths, at the slow corner of the sign-off's extraction
HOLD_SDC ?= $(PROJECT_DIR)/constraints/vdp_top_func.sdc
.PHONY: input-hold-report
input-hold-report:
	mkdir -p $(AREA_OUT)
	HOLD_LIBERTY="$(AREA_LIBERTY_vdp_top)" HOLD_DB=$(AREA_BUILD)/flow/vdp_top/main/results/ihp-sg13g2/vdp_top/eco/6_final.odb \
	  HOLD_SPEF=$(AREA_BUILD)/signoff/vdp_top/parasitics/slow_1p08V_125C.spef HOLD_SDC=$(HOLD_SDC) HOLD_PORTS='bf_*' \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/scripts/input_hold_cells.tcl 2>&1 | grep -v '^\[INFO' | tee $(AREA_OUT)/input_hold_cells.log

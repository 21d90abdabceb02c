# Full rebuild, sign-off of both levels and the hand-off views

SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-partition signoff-top

# Rebuild both levels to GDS, sign off the partition, then the top, then run the project's checks
# and build and check the hand-off views.
# Each step runs even when an earlier one misses, and the target fails if any step failed.
signoff: top-gds partition-gds partition-abstract
	status=0
	signoff run signoff/vdp_partition.toml -D run=$(RUN) -j $(SIGNOFF_CORES) || status=1
	signoff run signoff/vdp_top.toml -D run=$(RUN) -j $(SIGNOFF_CORES) || status=1
	$(MAKE) --no-print-directory checks || status=1
	$(MAKE) --no-print-directory handoff-checks || status=1
	exit $$status

signoff-partition: partition-gds partition-abstract
	signoff run signoff/vdp_partition.toml -D run=$(RUN) -j $(SIGNOFF_CORES)

signoff-top: top-gds
	signoff run signoff/vdp_top.toml -D run=$(RUN) -j $(SIGNOFF_CORES)

# Picture of the routed top for the README, from the merged GDS
LAYOUT_PICTURE ?= $(PROJECT_DIR)/doc/images/vdp_top_routed.png
top-picture:
	LAYOUT_GDS=$(TOP_FINAL_RESULTS)/6_final.gds LAYOUT_PNG=$(LAYOUT_PICTURE) LAYOUT_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  klayout -zz -r $(PROJECT_DIR)/scripts/layout_image.py

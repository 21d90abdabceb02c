# Full rebuild, sign-off of both levels and the hand-off views

SIGNOFF_CORES ?= 8
# Give --record to renew runs/signoff.csv, --release for the release bars
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-partition signoff-top

# Rebuild both levels to GDS, sign off the partition, then the top, then run the project's checks
# and build and check the hand-off views.
# Each step runs even when an earlier one misses, and the target fails if any step failed.
signoff: top-gds partition-gds partition-abstract
	status=0
	signoff run signoff/vdp_partition.toml -D run=$(RUN) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1
	signoff run signoff/vdp_top.toml -D run=$(RUN) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1
	$(MAKE) --no-print-directory -k checks || status=1
	$(MAKE) --no-print-directory -k handoff-checks || status=1
	exit $$status

signoff-partition: partition-gds partition-abstract
	signoff run signoff/vdp_partition.toml -D run=$(RUN) -j $(SIGNOFF_CORES)

signoff-top: top-gds
	signoff run signoff/vdp_top.toml -D run=$(RUN) -j $(SIGNOFF_CORES)

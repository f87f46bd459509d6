# Lerma IOTLB block build

export BUILD ?= build/iotlb
export NUM_CORES ?= 8
SIGNOFF_CONFIG := signoff/iotlb.toml

.PHONY: all bench mutants coverage early ci ci-checks ci-flow clean rtl-alone

all: place

include flow/stamp.mk
include flow/synth.mk
include flow/pnr.mk
-include flow/route.mk
-include flow/eco.mk
include flow/checks.mk
include flow/handoff.mk
-include models/model.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(NUM_CORES) --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(NUM_CORES) --out build/signoff-coverage

# The rtl check by itself on the final database
# Inside r12's whole run (every check at once, -j 8) it failed on a database where it passed run
# alone (r19); in r20's whole run it passed, so this target serves to read the check apart.
rtl-alone: $(BUILD)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only rtl --out build/signoff-rtl

# Hold the placed database's constraints and taps to the limits
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb

# Run what every landing must pass
# The sign-off checks and the flow run side by side, the checks on CI_CHECK_CORES threads and
# the flow on NUM_CORES. One after the other, the local CI run of 6303a20 took 3,099 s, 962 s of it in
# bench, mutants and coverage.
CI_CHECK_CORES ?= 6

ci:
	$(MAKE) --no-print-directory -j 2 ci-checks ci-flow

ci-checks:
	$(MAKE) --no-print-directory -j 1 bench
	$(MAKE) --no-print-directory -j 1 mutants coverage NUM_CORES=$(CI_CHECK_CORES)

ci-flow:
	$(MAKE) --no-print-directory -j 1 place early check-floorplan check-floorplan-selftest

clean:
	rm -rf $(BUILD)

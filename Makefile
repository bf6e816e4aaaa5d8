# Prion-AGG build, test and sign-off
SHELL := /bin/bash
CONFIG := signoff/prion_agg.toml

# build/ is not in the repository
$(shell mkdir -p build)

.PHONY: all test function unit ci-place check-floorplan early signoff clean

all: place

-include tests/lane.mk
-include tests/regs.mk
-include tests/bench.mk
-include tests/fourstate.mk
-include tests/scan.mk
-include model/model.mk
-include formal/model.mk
-include flow/flow.mk
-include flow/backend.mk
-include tests/own.mk
-include flow/handoff.mk

# Function: lock, design, bench, coverage and mutant checks of the sign-off command,
# then the unit tests and the four-state reset check. With make -k the unit
# tests still run when the sign-off run fails.
test: function unit

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

unit: lane-test regs-test model-test fourstate fourstate-selftest

# Flow through placement, as CI runs it
ci-place: place

check-floorplan: check_floorplan

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early build/pd/3_place.odb -j 4 --out build/signoff/early

# The whole flow to GDS and views, the full sign-off run and our own target
# scripts with their selftests. Every check runs even when an earlier one
# fails, so that each gives its figure, and the target fails at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: gds views
	@failed=""; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/prion_agg || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory clock_report || failed="$$failed clock_report"; \
	$(MAKE) --no-print-directory vt_share || failed="$$failed vt_share"; \
	$(MAKE) --no-print-directory chain-leaves || failed="$$failed chain-leaves"; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=build/pd/6_final.odb SCAN_BUILD=build/scan/final \
		|| failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory fourstate || failed="$$failed fourstate"; \
	$(MAKE) --no-print-directory liberty-accuracy || failed="$$failed liberty-accuracy"; \
	$(MAKE) --no-print-directory flat-column || failed="$$failed flat-column"; \
	$(MAKE) --no-print-directory own-selftests || failed="$$failed own-selftests"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every target script passed"

clean:
	rm -rf build/*

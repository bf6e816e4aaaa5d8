# Prion-AGG build, test and sign-off
SHELL := /bin/bash
CONFIG := signoff/prion_agg.toml

# build/ is not in the repository
$(shell mkdir -p build)

.PHONY: all test unit ci-place check-floorplan early signoff clean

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

# Function: lock, design, bench, coverage and mutant checks of the sign-off command,
# then the unit tests and the four-state reset check
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
	$(MAKE) unit

unit: lane-test regs-test model-test fourstate fourstate-selftest

# Flow through placement, as CI runs it
ci-place: place

check-floorplan: check_floorplan

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early build/pd/3_place.odb -j 4 --out build/signoff/early

# The whole flow to GDS and views, the full sign-off run and our own target scripts
signoff: gds views
	signoff run $(CONFIG) -j 8 --out build/signoff/prion_agg
	$(MAKE) clock_report vt_share scan-sim fourstate

clean:
	rm -rf build/*

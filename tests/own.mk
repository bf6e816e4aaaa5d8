# Liberty accuracy, and the selftests of our own target scripts

OWN_BUILD := build/own
OWN_PLACED := build/pd/3_place.odb
OWN_OPENROAD := openroad -no_init -exit -threads 4
LIBERTY_DB ?= build/pd/6_final.odb
LIBERTY_SPEF ?= build/pd/6_final.spef
LIBERTY_VIEWS ?= build/views
LIBERTY_MODELS := $(foreach corner,SS TT FF,$(LIBERTY_VIEWS)/prion_agg_$(corner).lib $(LIBERTY_VIEWS)/prion_agg_$(corner).sdc)
LIBERTY_ENV = LIBERTY_DB=$(LIBERTY_DB) LIBERTY_SPEF=$(LIBERTY_SPEF)
OWN_SELFTESTS := scan-sim-selftest fourstate-selftest clock-report-selftest vt-share-selftest \
                 check-floorplan-selftest liberty-accuracy-selftest chain-leaves-selftest \
                 congestion-map-selftest

.PHONY: liberty-accuracy liberty-accuracy-selftest clock-report-selftest vt-share-selftest \
        check-floorplan-selftest own-selftests chain-leaves chain-leaves-selftest \
        congestion-map congestion-map-selftest

# Liberty models against the routed block at SS, TT and FF
liberty-accuracy: $(LIBERTY_DB) $(LIBERTY_SPEF) $(LIBERTY_MODELS) scripts/liberty_accuracy.tcl
	env $(LIBERTY_ENV) LIBERTY_VIEWS=$(LIBERTY_VIEWS) openroad -no_init -exit scripts/liberty_accuracy.tcl

# Scan chain links across clock leaves on the final database
chain-leaves: final
	openroad -no_init -exit -threads 2 scripts/chain_leaves.tcl

# Routing congestion map from the global route guides: a picture and a
# table for reading two builds of one floorplan against each other, not a
# check with a limit (scripts/congestion_map.py says what it counts).
# CONGESTION_BASE=DB adds the difference from a second database.
CONGESTION_DB ?= build/pd/5_1_grt.odb
CONGESTION_OUT ?= $(OWN_BUILD)/congestion/5_1_grt
congestion-map: scripts/congestion_map.py
	mkdir -p $(dir $(CONGESTION_OUT))
	env CONGESTION_DB=$(CONGESTION_DB) CONGESTION_OUT=$(CONGESTION_OUT) CONGESTION_BASE=$(CONGESTION_BASE) \
		openroad -python -no_init scripts/congestion_map.py > $(CONGESTION_OUT).log 2>&1 \
		|| { grep '^congestion_map' $(CONGESTION_OUT).log; exit 1; }
	grep '^congestion_map: wrote' $(CONGESTION_OUT).log

# Every selftest runs, and the target fails at the end if any of them failed.
own-selftests:
	@failed=""; \
	for target in $(OWN_SELFTESTS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-selftests: FAIL:$$failed"; exit 1; fi; \
	echo "own-selftests: PASS, every bad input was caught"

# Each selftest below passes only if its bad input makes the check fail.

# The placed database has no clock tree, so every corner must be refused.
clock-report-selftest: $(OWN_PLACED) scripts/clock_report.tcl
	mkdir -p $(OWN_BUILD)/clock_report
	! env CLOCK_DB=$(OWN_PLACED) CLOCK_SPEF= openroad -no_init -exit scripts/clock_report.tcl \
		> $(OWN_BUILD)/clock_report/no_tree.log 2>&1
	test $$(grep -c 'so clk has no tree' $(OWN_BUILD)/clock_report/no_tree.log) -eq 3
	grep -q '^clock_report: FAIL' $(OWN_BUILD)/clock_report/no_tree.log
	@echo "clock-report-selftest: a database without a clock tree was refused"

# Every LVT and RVT cell swapped to its SLVT twin
vt-share-selftest: $(OWN_PLACED) scripts/vt_share.tcl tests/cases/all_slvt.tcl
	mkdir -p $(OWN_BUILD)/vt_share
	rm -f $(OWN_BUILD)/vt_share/all_slvt.odb
	env SWAP_DB=$(OWN_PLACED) SWAP_OUT=$(OWN_BUILD)/vt_share/all_slvt.odb $(OWN_OPENROAD) \
		tests/cases/all_slvt.tcl > $(OWN_BUILD)/vt_share/swap.log 2>&1
	! env VT_DB=$(OWN_BUILD)/vt_share/all_slvt.odb openroad -no_init -exit scripts/vt_share.tcl \
		> $(OWN_BUILD)/vt_share/all_slvt.log 2>&1
	grep -E '^slvt_share_pct 100.0 ' $(OWN_BUILD)/vt_share/all_slvt.log
	grep -q '^vt_share: FAIL' $(OWN_BUILD)/vt_share/all_slvt.log
	rm -f $(OWN_BUILD)/vt_share/all_slvt.odb

# The placement still has the synthesis chain order, with about a fifth of
# its links across the clock nets of the clock gates.
chain-leaves-selftest: $(OWN_PLACED) scripts/chain_leaves.tcl
	mkdir -p $(OWN_BUILD)/chain_leaves
	! env LEAVES_DB=$(OWN_PLACED) openroad -no_init -exit -threads 2 scripts/chain_leaves.tcl \
		> $(OWN_BUILD)/chain_leaves/placed.log 2>&1
	grep -E '^across_leaves_pct ' $(OWN_BUILD)/chain_leaves/placed.log
	grep -q '^chain_leaves: FAIL' $(OWN_BUILD)/chain_leaves/placed.log
	! grep -q '^ERROR' $(OWN_BUILD)/chain_leaves/placed.log

# Synthesized cell area doubled, so the starting utilization is far above 53%
check-floorplan-selftest: $(OWN_PLACED) scripts/check_floorplan.tcl tests/cases/inflated_area.tcl
	mkdir -p $(OWN_BUILD)/floorplan
	rm -f $(OWN_BUILD)/floorplan/inflated_area.odb
	env AREA_DB=$(OWN_PLACED) AREA_OUT=$(OWN_BUILD)/floorplan/inflated_area.odb $(OWN_OPENROAD) \
		tests/cases/inflated_area.tcl > $(OWN_BUILD)/floorplan/inflate.log 2>&1
	! env CHECK_DB=$(OWN_BUILD)/floorplan/inflated_area.odb openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(OWN_BUILD)/floorplan/inflated_area.log 2>&1
	grep -E '^FAIL utilization: starting' $(OWN_BUILD)/floorplan/inflated_area.log
	rm -f $(OWN_BUILD)/floorplan/inflated_area.odb

# The TT model, without its reg_ack pin, and the TT SDC stand in for the SS
# ones. The clock-to-output arcs are then off by the difference between the
# corners, about 150 ps, far beyond what the right model shows. A second run
# gives the model an SDC without the scan_en to scan_out[15] bound, which the
# check must refuse rather than compare that port with its bound left in. A third takes
# the early rise-only and fall-only groups out of the SS model, so that the
# outputs keep only their late arcs and the early arrivals come out late by
# the spread between the analyses (22 ps at SS in R06).
liberty-accuracy-selftest: $(LIBERTY_DB) $(LIBERTY_SPEF) $(LIBERTY_MODELS) scripts/liberty_accuracy.tcl
	mkdir -p $(OWN_BUILD)/liberty_selftest/views
	awk '/^ *pin\("reg_ack"\) *\{/ { skip = 1; depth = 0 } \
	     skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) { skip = 0; dropped++ } next } \
	     { print } \
	     END { exit dropped != 1 }' \
		$(LIBERTY_VIEWS)/prion_agg_TT.lib > $(OWN_BUILD)/liberty_selftest/views/prion_agg_SS.lib
	cp $(LIBERTY_VIEWS)/prion_agg_TT.sdc $(OWN_BUILD)/liberty_selftest/views/prion_agg_SS.sdc
	! env $(LIBERTY_ENV) LIBERTY_VIEWS=$(OWN_BUILD)/liberty_selftest/views LIBERTY_OUT=$(OWN_BUILD)/liberty_selftest \
		LIBERTY_CORNERS=SS openroad -no_init -exit scripts/liberty_accuracy.tcl \
		> $(OWN_BUILD)/liberty_selftest/wrong_model.log 2>&1
	awk '$$1 == "output_max" && ($$3 > 10 || $$3 < -10) { print; caught = 1 } END { exit !caught }' \
		$(OWN_BUILD)/liberty_selftest/wrong_model.log
	grep -E 'missing: port reg_ack is not in the model' $(OWN_BUILD)/liberty_selftest/wrong_model.log
	grep -q '^liberty_accuracy: FAIL' $(OWN_BUILD)/liberty_selftest/wrong_model.log
	mkdir -p $(OWN_BUILD)/liberty_selftest/bounds/views
	cp $(LIBERTY_VIEWS)/prion_agg_SS.lib $(OWN_BUILD)/liberty_selftest/bounds/views/prion_agg_SS.lib
	grep -v -- '-from \[get_ports scan_en\] -to \[get_ports {scan_out\[15\]}\]' $(LIBERTY_VIEWS)/prion_agg_SS.sdc \
		> $(OWN_BUILD)/liberty_selftest/bounds/views/prion_agg_SS.sdc
	! cmp -s $(LIBERTY_VIEWS)/prion_agg_SS.sdc $(OWN_BUILD)/liberty_selftest/bounds/views/prion_agg_SS.sdc
	! env $(LIBERTY_ENV) LIBERTY_VIEWS=$(OWN_BUILD)/liberty_selftest/bounds/views \
		LIBERTY_OUT=$(OWN_BUILD)/liberty_selftest/bounds LIBERTY_CORNERS=SS \
		openroad -no_init -exit scripts/liberty_accuracy.tcl > $(OWN_BUILD)/liberty_selftest/no_bound.log 2>&1
	grep -E 'holds 0 lines of: set_max_delay 2500' $(OWN_BUILD)/liberty_selftest/no_bound.log
	grep -q '^SS model could not be timed' $(OWN_BUILD)/liberty_selftest/no_bound.log
	grep -q '^liberty_accuracy: FAIL' $(OWN_BUILD)/liberty_selftest/no_bound.log
	mkdir -p $(OWN_BUILD)/liberty_selftest/late_only/views
	awk '/^      timing\(\) \{$$/ { group = $$0 "\n"; inside = 1; next } \
	     inside { group = group $$0 "\n" } \
	     inside && /^      \}$$/ { inside = 0; \
	         if (group ~ /rising_edge/ && (group !~ /cell_rise/ || group !~ /cell_fall/)) { dropped++ } \
	         else { printf "%s", group } next } \
	     !inside { print } \
	     END { exit dropped == 0 }' \
		$(LIBERTY_VIEWS)/prion_agg_SS.lib > $(OWN_BUILD)/liberty_selftest/late_only/views/prion_agg_SS.lib
	cp $(LIBERTY_VIEWS)/prion_agg_SS.sdc $(OWN_BUILD)/liberty_selftest/late_only/views/prion_agg_SS.sdc
	! env $(LIBERTY_ENV) LIBERTY_VIEWS=$(OWN_BUILD)/liberty_selftest/late_only/views \
		LIBERTY_OUT=$(OWN_BUILD)/liberty_selftest/late_only LIBERTY_CORNERS=SS \
		openroad -no_init -exit scripts/liberty_accuracy.tcl > $(OWN_BUILD)/liberty_selftest/late_only.log 2>&1
	awk '$$1 == "output_min" && $$3 > 10 { print; caught = 1 } END { exit !caught }' \
		$(OWN_BUILD)/liberty_selftest/late_only.log
	grep -q '^liberty_accuracy: FAIL' $(OWN_BUILD)/liberty_selftest/late_only.log
	@echo "liberty-accuracy-selftest: the TT model without reg_ack, an SDC without the scan_en to scan_out[15] bound and a model without early arcs were caught"

# Setup slack of the accumulate loop and of the macro read data to the east
# pins, on the final database with sign-off's SS parasitics
.PHONY: risk-paths
risk-paths: build/pd/6_final.odb build/signoff/prion_agg/parasitics/SS.spef scripts/risk_paths.tcl
	mkdir -p $(OWN_BUILD)
	$(OWN_OPENROAD) scripts/risk_paths.tcl > $(OWN_BUILD)/risk_paths.log 2>&1 || \
		{ tail -n 20 $(OWN_BUILD)/risk_paths.log; exit 1; }
	grep -E '^(accumulate|macro|beat)' $(OWN_BUILD)/risk_paths.log

# The placed database has no global routes, so the map must be refused.
congestion-map-selftest: $(OWN_PLACED) scripts/congestion_map.py
	mkdir -p $(OWN_BUILD)/congestion
	! env CONGESTION_DB=$(OWN_PLACED) CONGESTION_OUT=$(OWN_BUILD)/congestion/placed \
		openroad -python -no_init scripts/congestion_map.py > $(OWN_BUILD)/congestion/placed.log 2>&1
	grep -q '^congestion_map: FAIL' $(OWN_BUILD)/congestion/placed.log
	test ! -e $(OWN_BUILD)/congestion/placed.png
	@echo "congestion-map-selftest: a database without global routes was refused"

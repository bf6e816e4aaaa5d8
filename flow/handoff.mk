# Hand-off views of prion_agg from the closed database, with their checks

PYTHON_EXE ?= python3
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_SELFTEST := build/own/handoff
HANDOFF_LAYER_MAP := $(PD_PLATFORM)/KLayout/asap7.lyt
HANDOFF_LEF := $(PD_VIEWS)/prion_agg.lef
HANDOFF_PIN_ORDER := $(PD_VIEWS)/prion_agg.pin_order
HANDOFF_LIBS := $(foreach corner,SS TT FF,$(PD_VIEWS)/prion_agg_$(corner).lib)
HANDOFF_SCAN := $(PD_VIEWS)/prion_agg.scan
HANDOFF_SCAN_CHAINS := build/scan/final/chains.txt
HANDOFF_SDC_INPUTS := $(PD_DIR)/6_final.odb $(PD_DIR)/6_final.spef $(PD_SETTINGS) $(PD_CORNERS) \
                      flow/scripts/mode_sdc.tcl

OWN_SELFTESTS += lef-gds-compare-selftest pin-order-check-selftest timestamp-path-selftest \
                 column-route-selftest handoff-selftest flat-column-selftest scan-view-check-selftest

.PHONY: flat-column flat-column-inputs flat-column-selftest
.PHONY: handoff handoff-run-name mode_sdc view-checks lef-gds-compare pin-order-check \
        timestamp-path column-route lef-gds-compare-selftest pin-order-check-selftest \
        timestamp-path-selftest column-route-selftest handoff-selftest scan-view-check scan-view-check-selftest

# Each mode's SDC as resolved on the final database
mode_sdc: final
	$(PD_STAGE) sdc_func $(PD_VIEWS)/prion_agg_func.sdc \
	    $(HANDOFF_SDC_INPUTS) constraints/prion_agg.sdc -- \
	    env SDC_MODE=func $(PD_OPENROAD) flow/scripts/mode_sdc.tcl
	$(PD_STAGE) sdc_shift $(PD_VIEWS)/prion_agg_shift.sdc \
	    $(HANDOFF_SDC_INPUTS) constraints/prion_agg_shift.sdc -- \
	    env SDC_MODE=shift $(PD_OPENROAD) flow/scripts/mode_sdc.tcl

# Scan chain view, traced from the final database
$(HANDOFF_SCAN): $(PD_DIR)/6_final.odb scripts/scan_netlist.tcl constraints/prion_agg_shift.sdc
	mkdir -p $(HANDOFF_CHECKS)/scan_view $(PD_VIEWS)
	rm -f $@
	env SCAN_DB=$(PD_DIR)/6_final.odb SCAN_DIR=$(HANDOFF_CHECKS)/scan_view SCAN_VIEW=$@ \
	    openroad -no_init -exit -threads 2 scripts/scan_netlist.tcl > $(HANDOFF_CHECKS)/scan_view.log 2>&1 \
	    || { grep '^ERROR' $(HANDOFF_CHECKS)/scan_view.log; rm -f $@; exit 1; }

# Checks of the views
lef-gds-compare: gds views
	mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/lef_gds_compare.py $(HANDOFF_LEF) $(PD_DIR)/6_final.gds \
	    --layer-map $(HANDOFF_LAYER_MAP) > $(HANDOFF_CHECKS)/lef_gds_compare.log 2>&1; \
	    status=$$?; cat $(HANDOFF_CHECKS)/lef_gds_compare.log; exit $$status

pin-order-check: views final
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/pin_order_check.py $(HANDOFF_PIN_ORDER) $(PD_DIR)/6_final.def \
	    > $(HANDOFF_CHECKS)/pin_order_check.log 2>&1; \
	    status=$$?; cat $(HANDOFF_CHECKS)/pin_order_check.log; exit $$status

# Two copies in a column, timed on the Liberty models
timestamp-path: views
	mkdir -p $(HANDOFF_CHECKS)
	sta -no_init -no_splash -exit scripts/timestamp_path.tcl \
	    > $(HANDOFF_CHECKS)/timestamp_path.log 2>&1; \
	    status=$$?; grep -E '^(link|corner|SS|TT|FF|timestamp_path)' $(HANDOFF_CHECKS)/timestamp_path.log; \
	    exit $$status

# Two copies in a column on the LEF, routed through the gap between them
column-route: views
	mkdir -p $(HANDOFF_CHECKS)
	openroad -no_init -exit -threads 4 scripts/column_route.tcl \
	    > $(HANDOFF_CHECKS)/column_route.log 2>&1; \
	    status=$$?; grep '^column_route' $(HANDOFF_CHECKS)/column_route.log; exit $$status

# Scan chain view against the final netlist and the chain list that scan-sim shifts
scan-view-check: final $(HANDOFF_SCAN)
	$(MAKE) --no-print-directory SCAN_DB=$(PD_DIR)/6_final.odb SCAN_BUILD=build/scan/final $(HANDOFF_SCAN_CHAINS)
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/scan_view_check.py $(HANDOFF_SCAN) $(PD_DIR)/6_final.v $(HANDOFF_SCAN_CHAINS) \
	    constraints/prion_agg_shift.sdc > $(HANDOFF_CHECKS)/scan_view_check.log 2>&1; \
	    status=$$?; grep -v ' PASS  chain list PASS$$' $(HANDOFF_CHECKS)/scan_view_check.log; exit $$status

view-checks: lef-gds-compare pin-order-check timestamp-path column-route scan-view-check

# Flat timing of two copies in a column, at SS and FF in func and shift
# The column's netlist, the gap's parasitics from column-route, and the nets
# that cross a copy's edge stitched from both; then one column session and
# one block-alone session for each corner and mode, four side by side.
FLAT_BUILD := build/flat_column
FLAT_CASES := SS:func SS:shift FF:func FF:shift
FLAT_ENV = FLAT_BUILD=$(FLAT_BUILD) FLAT_NETLIST=$(PD_DIR)/6_final.v FLAT_SPEF=$(PD_DIR)/6_final.spef

flat-column-inputs: column-route final
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)/inputs
	openroad -no_init -exit scripts/flat_column_inputs.tcl > $(FLAT_BUILD)/inputs.log 2>&1; \
	    status=$$?; grep '^flat_column_inputs' $(FLAT_BUILD)/inputs.log; exit $$status
	python3 scripts/flat_column_spef.py $(PD_DIR)/6_final.spef $(FLAT_BUILD)/inputs/gap.spef \
	    $(PD_PLATFORM)/setRC.tcl $(FLAT_BUILD)/inputs/top.spef

flat-column: flat-column-inputs
	@failed=""; pids=""; \
	for case in $(FLAT_CASES); do \
	    env $(FLAT_ENV) scripts/flat_column.sh $${case%%:*} $${case##*:} & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	python3 scripts/flat_column_check.py $(FLAT_BUILD) | tee $(FLAT_BUILD)/flat_column.log; \
	status=$${PIPESTATUS[0]}; \
	if [ -n "$$failed" ] || [ $$status -ne 0 ]; then exit 1; fi

# The hand-off set, RUN naming the run it comes from
handoff-run-name:
	@test -n "$(RUN)" || { echo "handoff: name the run the views come from, as in make handoff RUN=R07"; exit 1; }

handoff: handoff-run-name gds views mode_sdc view-checks
	RUN=$(RUN) scripts/handoff.sh

# Selftests, each passing only if its bad input is caught

# One pin moved by one M5 track, and an M9 obstruction over the supply straps
lef-gds-compare-selftest: $(HANDOFF_LEF) $(PD_DIR)/6_final.gds scripts/lef_gds_compare.py tests/cases/bad_lef.py
	mkdir -p $(HANDOFF_SELFTEST)
	python3 tests/cases/bad_lef.py $(HANDOFF_LEF) $(HANDOFF_SELFTEST)/moved_pin.lef --move 'ts_in[5]' 0.048 0
	! $(PYTHON_EXE) scripts/lef_gds_compare.py $(HANDOFF_SELFTEST)/moved_pin.lef $(PD_DIR)/6_final.gds \
	    --layer-map $(HANDOFF_LAYER_MAP) > $(HANDOFF_SELFTEST)/moved_pin.log 2>&1
	grep -F 'MISMATCH pin ts_in[5]:' $(HANDOFF_SELFTEST)/moved_pin.log
	grep -q '^lef_gds_compare: FAIL' $(HANDOFF_SELFTEST)/moved_pin.log
	python3 tests/cases/bad_lef.py $(HANDOFF_LEF) $(HANDOFF_SELFTEST)/m9_obstruction.lef --obstruct-m9
	! $(PYTHON_EXE) scripts/lef_gds_compare.py $(HANDOFF_SELFTEST)/m9_obstruction.lef $(PD_DIR)/6_final.gds \
	    --layer-map $(HANDOFF_LAYER_MAP) > $(HANDOFF_SELFTEST)/m9_obstruction.log 2>&1
	grep -F 'MISMATCH supply: LEF obstructions on M9 cover the supply pins' $(HANDOFF_SELFTEST)/m9_obstruction.log
	grep -q '^lef_gds_compare: FAIL' $(HANDOFF_SELFTEST)/m9_obstruction.log
	@echo "lef-gds-compare-selftest: a moved pin and an obstruction over the M9 straps were caught"

# ts_out[3] and ts_out[4] swapped in the south section
pin-order-check-selftest: $(HANDOFF_PIN_ORDER) $(PD_DIR)/6_final.def scripts/pin_order_check.py
	mkdir -p $(HANDOFF_SELFTEST)
	awk '$$0 == "ts_out[3]" { held = $$0; next } { print } $$0 == "ts_out[4]" && held != "" { print held; held = "" }' \
	    $(HANDOFF_PIN_ORDER) > $(HANDOFF_SELFTEST)/swapped.pin_order
	! cmp -s $(HANDOFF_PIN_ORDER) $(HANDOFF_SELFTEST)/swapped.pin_order
	! python3 scripts/pin_order_check.py $(HANDOFF_SELFTEST)/swapped.pin_order $(PD_DIR)/6_final.def \
	    > $(HANDOFF_SELFTEST)/swapped.log 2>&1
	grep -F 'MISMATCH #S: ts_out[3]' $(HANDOFF_SELFTEST)/swapped.log
	grep -q '^pin_order_check: FAIL' $(HANDOFF_SELFTEST)/swapped.log
	@echo "pin-order-check-selftest: two swapped pins were caught"

# Flops 10 and 11 of chain 3 swapped in a copy of the view
scan-view-check-selftest: $(HANDOFF_SCAN) $(PD_DIR)/6_final.v scripts/scan_view_check.py
	$(MAKE) --no-print-directory SCAN_DB=$(PD_DIR)/6_final.odb SCAN_BUILD=build/scan/final $(HANDOFF_SCAN_CHAINS)
	mkdir -p $(HANDOFF_SELFTEST)
	awk '$$1 == "chain" { chain = $$2 } \
	     chain == 3 && $$1 == "flop" && ($$2 == 10 || $$2 == 11) { name[$$2] = $$4; line[$$2] = $$0; if ($$2 == 10) next; \
	         split(line[10], first, " "); print first[1], first[2], first[3], name[11]; print $$1, $$2, $$3, name[10]; swapped++; next } \
	     { print } \
	     END { exit swapped != 1 }' \
	    $(HANDOFF_SCAN) > $(HANDOFF_SELFTEST)/swapped.scan
	python3 scripts/scan_view_check.py $(HANDOFF_SCAN) $(PD_DIR)/6_final.v $(HANDOFF_SCAN_CHAINS) \
	    constraints/prion_agg_shift.sdc > $(HANDOFF_SELFTEST)/scan_good.log 2>&1
	grep -q '^scan_view_check: PASS' $(HANDOFF_SELFTEST)/scan_good.log
	! python3 scripts/scan_view_check.py $(HANDOFF_SELFTEST)/swapped.scan $(PD_DIR)/6_final.v $(HANDOFF_SCAN_CHAINS) \
	    constraints/prion_agg_shift.sdc > $(HANDOFF_SELFTEST)/scan_swapped.log 2>&1
	grep -E '^MISMATCH chain 3 flop 10 .*: SI from ' $(HANDOFF_SELFTEST)/scan_swapped.log
	grep -E '^MISMATCH chain 3 flop 11: view has .*, scan-sim has ' $(HANDOFF_SELFTEST)/scan_swapped.log
	grep -q '^scan_view_check: FAIL' $(HANDOFF_SELFTEST)/scan_swapped.log
	@echo "scan-view-check-selftest: two swapped flops were caught"

# The SS model without the setup and hold arcs of ts_in[7]
timestamp-path-selftest: $(HANDOFF_LIBS) scripts/timestamp_path.tcl
	mkdir -p $(HANDOFF_SELFTEST)/views
	awk '/^ *pin\("ts_in\[7\]"\) *\{/ { inside = 1 } \
	     inside && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
	     skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) { skip = 0; dropped++ } next } \
	     inside && /^ *\} *$$/ { inside = 0 } \
	     { print } \
	     END { exit dropped != 2 }' \
	    $(PD_VIEWS)/prion_agg_SS.lib > $(HANDOFF_SELFTEST)/views/prion_agg_SS.lib
	cp $(PD_VIEWS)/prion_agg_TT.lib $(PD_VIEWS)/prion_agg_FF.lib $(HANDOFF_SELFTEST)/views/
	! env TIMESTAMP_VIEWS=$(HANDOFF_SELFTEST)/views sta -no_init -no_splash -exit scripts/timestamp_path.tcl \
	    > $(HANDOFF_SELFTEST)/no_arcs.log 2>&1
	grep -E '^SS setup: 47 of 48 links timed' $(HANDOFF_SELFTEST)/no_arcs.log
	grep -q '^timestamp_path: FAIL' $(HANDOFF_SELFTEST)/no_arcs.log
	@echo "timestamp-path-selftest: a model without the arcs of one ts_in bit was caught"

# reg_req moved 1 um into the outline, under the M5 obstruction
column-route-selftest: $(HANDOFF_LEF) scripts/column_route.tcl tests/cases/bad_lef.py
	mkdir -p $(HANDOFF_SELFTEST)
	python3 tests/cases/bad_lef.py $(HANDOFF_LEF) $(HANDOFF_SELFTEST)/buried_pin.lef --move reg_req 0 -1.0
	! env COLUMN_LEF=$(HANDOFF_SELFTEST)/buried_pin.lef COLUMN_OUT=$(HANDOFF_SELFTEST)/column openroad -no_init -exit -threads 4 scripts/column_route.tcl \
	    > $(HANDOFF_SELFTEST)/buried_pin.log 2>&1
	grep -q '^column_route: FAIL' $(HANDOFF_SELFTEST)/buried_pin.log
	@echo "column-route-selftest: a register pin buried under the obstruction was caught"

# The view set without the FF model and with an empty LEF
handoff-selftest: $(HANDOFF_LIBS) $(HANDOFF_LEF) scripts/handoff.sh
	rm -rf $(HANDOFF_SELFTEST)/partial
	mkdir -p $(HANDOFF_SELFTEST)/partial/views
	for file in $(PD_VIEWS)/*; do ln -s $(abspath .)/$$file $(HANDOFF_SELFTEST)/partial/views/; done
	rm $(HANDOFF_SELFTEST)/partial/views/prion_agg_FF.lib $(HANDOFF_SELFTEST)/partial/views/prion_agg.lef
	touch $(HANDOFF_SELFTEST)/partial/views/prion_agg.lef
	! env RUN=selftest HANDOFF_VIEWS=$(HANDOFF_SELFTEST)/partial/views \
	    HANDOFF_OUT=$(HANDOFF_SELFTEST)/partial/out scripts/handoff.sh > $(HANDOFF_SELFTEST)/partial.log 2>&1
	grep -F 'missing or empty: $(HANDOFF_SELFTEST)/partial/views/prion_agg_FF.lib' $(HANDOFF_SELFTEST)/partial.log
	grep -F 'missing or empty: $(HANDOFF_SELFTEST)/partial/views/prion_agg.lef' $(HANDOFF_SELFTEST)/partial.log
	! grep -F 'missing or empty: $(HANDOFF_SELFTEST)/partial/views/prion_agg_SS.lib' $(HANDOFF_SELFTEST)/partial.log
	test ! -e $(HANDOFF_SELFTEST)/partial/out
	@echo "handoff-selftest: a view set without the FF model and with an empty LEF was refused"

# A column whose lower clk feed has no parasitics, and result files with an
# unparsed line and with a negative slack
FLAT_SELFTEST := build/own/flat_column
flat-column-selftest: scripts/flat_column.tcl scripts/flat_column.sh scripts/flat_column_check.py \
        tests/cases/flat_column/column_FF_func.txt
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/results
	cp tests/cases/flat_column/*.txt $(FLAT_SELFTEST)/results/
	python3 scripts/flat_column_check.py $(FLAT_SELFTEST)/results > $(FLAT_SELFTEST)/good.log 2>&1
	grep -q '^flat_column: PASS' $(FLAT_SELFTEST)/good.log
	cp -r $(FLAT_SELFTEST)/results $(FLAT_SELFTEST)/unparsed
	sed -i 's/^worst lower hold \(\S*\) /worst lower hold \1ps /' $(FLAT_SELFTEST)/unparsed/column_SS_shift.txt
	! python3 scripts/flat_column_check.py $(FLAT_SELFTEST)/unparsed > $(FLAT_SELFTEST)/unparsed.log 2>&1
	grep -q 'column_SS_shift.txt:[0-9]*: unparsed line: worst lower hold' $(FLAT_SELFTEST)/unparsed.log
	grep -q '^flat_column: FAIL' $(FLAT_SELFTEST)/unparsed.log
	cp -r $(FLAT_SELFTEST)/results $(FLAT_SELFTEST)/negative
	sed -i 's/^worst link hold \S* /worst link hold -0.4 /' $(FLAT_SELFTEST)/negative/column_FF_func.txt
	! python3 scripts/flat_column_check.py $(FLAT_SELFTEST)/negative > $(FLAT_SELFTEST)/negative.log 2>&1
	grep -q '^flat_column: FF func hold link: slack -0.4 ps' $(FLAT_SELFTEST)/negative.log
	grep -q '^flat_column: FAIL' $(FLAT_SELFTEST)/negative.log
	test -f $(FLAT_BUILD)/inputs/top.spef || $(MAKE) --no-print-directory flat-column-inputs
	mkdir -p $(FLAT_SELFTEST)/no_feed/inputs
	cp $(FLAT_BUILD)/inputs/column_flat.v $(FLAT_SELFTEST)/no_feed/inputs/
	awk '/^\*D_NET clk_lower /{skip = 1} !skip {print} skip && /^\*END/{skip = 0}' \
	    $(FLAT_BUILD)/inputs/top.spef > $(FLAT_SELFTEST)/no_feed/inputs/top.spef
	! grep -q '^\*D_NET clk_lower ' $(FLAT_SELFTEST)/no_feed/inputs/top.spef
	! env FLAT_BUILD=$(FLAT_SELFTEST)/no_feed FLAT_NETLIST=$(PD_DIR)/6_final.v FLAT_SPEF=$(PD_DIR)/6_final.spef \
	    scripts/flat_column.sh FF func > $(FLAT_SELFTEST)/no_feed.log 2>&1
	grep -q '^partly without parasitics: clkdrv_clk_lower/Y$$' $(FLAT_SELFTEST)/no_feed/column_FF_func.log
	grep -q '^flat_column: 0 nets without parasitics and 1 partly without$$' $(FLAT_SELFTEST)/no_feed/column_FF_func.log
	grep -q '^flat_column: FAIL' $(FLAT_SELFTEST)/no_feed/column_FF_func.log
	@echo "flat-column-selftest: an unparsed result line, a negative link slack and a clock feed without parasitics were caught"

# Physical flow of prion_agg from synthesis through placement

PD_THREADS := 8
PD_DIR     := build/pd
PD_SDC     := constraints/prion_agg.sdc
PD_RTL     := $(sort $(wildcard rtl/*.v))
PD_SYNTH   := build/flow/results/asap7/prion_agg/base
PD_NETLIST := $(PD_SYNTH)/1_2_yosys.v
PD_REPORTS := build/flow/reports
PD_SETTINGS := flow/scripts/settings.tcl

PD_STAGE    := scripts/stage.sh
PD_OPENROAD := env NETLIST=$(PD_NETLIST) SDC_FILE=$(PD_SDC) \
               openroad -no_init -exit -threads $(PD_THREADS)

# The platform overwrites DONT_USE_CELLS, so ours goes on the command line.
# DFFHQx4 has no scan twin.
PD_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           NUM_CORES=$(PD_THREADS) \
           DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: synth floorplan pdn place check_floorplan place_image

synth:
	$(PD_STAGE) synth $(PD_NETLIST) flow/config.mk $(PD_RTL) $(PD_SDC) -- \
	    sh -c '$(PD_ORFS) clean_synth && $(PD_ORFS) synth'
	awk '/^=== design hierarchy/ { module = "total"; next } \
	     /^=== / { module = $$2 } \
	     /^ +[0-9]+ +[0-9.E+]+ cells$$/ && module != "" { printf "%-28s %8d %10s\n", module, $$1, $$2; module = "" }' \
	    $(PD_REPORTS)/asap7/prion_agg/base/synth_stat.txt > $(PD_REPORTS)/synth_cells_by_module.txt

floorplan: synth
	$(PD_STAGE) floorplan $(PD_DIR)/2_floorplan.odb \
	    $(PD_NETLIST) $(PD_SDC) $(PD_SETTINGS) flow/scripts/floorplan.tcl -- \
	    $(PD_OPENROAD) flow/scripts/floorplan.tcl

pdn: floorplan
	$(PD_STAGE) pdn $(PD_DIR)/2_pdn.odb \
	    $(PD_DIR)/2_floorplan.odb $(PD_SETTINGS) flow/scripts/pdn.tcl -- \
	    $(PD_OPENROAD) flow/scripts/pdn.tcl

# Timing-driven global placement (1) is the flow's. CI places with 0, which
# takes about 5 minutes against about 22 and feeds the same checks.
PLACE_TIMING_DRIVEN ?= 1

place: pdn
	$(PD_STAGE) place $(PD_DIR)/3_place.odb \
	    $(PD_DIR)/2_pdn.odb $(PD_SDC) $(PD_SETTINGS) flow/scripts/place.tcl -- \
	    env PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(PD_OPENROAD) flow/scripts/place.tcl

check_floorplan: place
	env CHECK_DB=$(PD_DIR)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Picture of the placed layout, drawn without a display
place_image: place
	env IMAGE_DB=$(PD_DIR)/3_place.odb IMAGE_FILE=$(PD_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/scripts/image.tcl

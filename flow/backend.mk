# Physical flow of prion_agg from the placed database to the hand-off views

PD_CORNERS := flow/scripts/corners.tcl
PD_VIEWS   := build/views
PD_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: cts grt route eco final gds views clock_report vt_share

cts: place
	$(PD_STAGE) cts $(PD_DIR)/4_cts.odb \
	    $(PD_DIR)/3_place.odb $(PD_SDC) $(PD_SETTINGS) $(PD_CORNERS) flow/scripts/chain_order.tcl flow/scripts/scan_branches.tcl flow/scripts/hold_guard.tcl flow/scripts/cts.tcl -- \
	    $(PD_OPENROAD) flow/scripts/cts.tcl

grt: cts
	$(PD_STAGE) grt $(PD_DIR)/5_1_grt.odb \
	    $(PD_DIR)/4_cts.odb $(PD_SDC) $(PD_SETTINGS) $(PD_CORNERS) flow/scripts/clock_leaves.tcl flow/scripts/port_buffers.tcl flow/scripts/hold_guard.tcl flow/scripts/global_route.tcl -- \
	    $(PD_OPENROAD) flow/scripts/global_route.tcl

route: grt
	$(PD_STAGE) route $(PD_DIR)/5_2_route.odb \
	    $(PD_DIR)/5_1_grt.odb $(PD_SDC) $(PD_SETTINGS) $(PD_CORNERS) flow/scripts/route.tcl -- \
	    $(PD_OPENROAD) flow/scripts/route.tcl

# The last timing misses are repaired on the routed database.
eco: route
	$(PD_STAGE) eco $(PD_DIR)/5_3_eco.odb \
	    $(PD_DIR)/5_2_route.odb $(PD_SDC) $(PD_SETTINGS) $(PD_CORNERS) flow/scripts/extract.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_pin_slew.tcl flow/scripts/macro_clock_skew.tcl flow/scripts/hold_guard.tcl flow/scripts/eco.tcl flow/scripts/eco.sh -- \
	    flow/scripts/eco.sh $(PD_OPENROAD) flow/scripts/eco.tcl

final: eco
	$(PD_STAGE) final $(PD_DIR)/6_final.odb \
	    $(PD_DIR)/5_3_eco.odb $(PD_SDC) $(PD_SETTINGS) $(PD_CORNERS) flow/scripts/final.tcl -- \
	    $(PD_OPENROAD) flow/scripts/final.tcl

# GDS
# The layer map is the one in the platform's .lyt. Its LEF paths are written
# relative to the DEF's folder, because KLayout resolves them from there and
# drops the vias, with a warning only, when they miss.
PD_LEFS := $(PD_PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavour,L R SL,$(PD_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
           $(PD_PLATFORM)/lef/fakeram7_256x256.lef $(PD_PLATFORM)/lef/fakeram_256x128.lef
PD_CELL_GDS := $(foreach flavour,L R SL,$(PD_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The fakeram macros come without layout, so they stay empty cells.
gds: final
	$(PD_STAGE) gds $(PD_DIR)/6_final.gds \
	    $(PD_DIR)/6_final.def flow/backend.mk -- \
	    sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	        --template $(PD_PLATFORM)/KLayout/asap7.lyt --output $(PD_DIR)/klayout.lyt \
	        --lef-files $(PD_LEFS) --reference-dir $$(cd $(PD_DIR) && pwd -P) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz \
	        -rd design_name=prion_agg \
	        -rd in_def=$$(cd $(PD_DIR) && pwd -P)/6_final.def \
	        -rd in_files="$(PD_CELL_GDS)" \
	        -rd seal_file= \
	        -rd out_file=$(PD_DIR)/6_final.gds \
	        -rd tech_file=$(PD_DIR)/klayout.lyt \
	        -rd layer_map= \
	        -r $(FLOW_HOME)/util/def2stream.py'

# Views
# Each Liberty model is written in a session with only its own corner
# loaded, since with several loaded every model gets the slow corner's
# clock-to-output.
PD_VIEW_INPUTS := $(PD_DIR)/6_final.odb $(PD_DIR)/6_final.spef $(PD_SDC) $(PD_SETTINGS) $(PD_CORNERS) flow/scripts/views.tcl

views: final
	$(PD_STAGE) views_ss $(PD_VIEWS)/prion_agg_SS.lib $(PD_VIEW_INPUTS) -- \
	    env VIEW_CORNER=SS $(PD_OPENROAD) flow/scripts/views.tcl
	$(PD_STAGE) views_tt $(PD_VIEWS)/prion_agg_TT.lib $(PD_VIEW_INPUTS) -- \
	    env VIEW_CORNER=TT $(PD_OPENROAD) flow/scripts/views.tcl
	$(PD_STAGE) views_ff $(PD_VIEWS)/prion_agg_FF.lib $(PD_VIEW_INPUTS) -- \
	    env VIEW_CORNER=FF $(PD_OPENROAD) flow/scripts/views.tcl
	$(PD_STAGE) abstract $(PD_VIEWS)/prion_agg.lef \
	    $(PD_DIR)/6_final.odb $(PD_SETTINGS) flow/scripts/abstract.tcl -- \
	    $(PD_OPENROAD) flow/scripts/abstract.tcl

# Targets that sign-off does not measure
clock_report: final
	openroad -no_init -exit scripts/clock_report.tcl

vt_share: final
	openroad -no_init -exit scripts/vt_share.tcl

# Global routing of prion_agg, with timing repair on its parasitics

source flow/scripts/corners.tcl

read_db build/pd/4_cts.odb
read_slow_fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells

file mkdir build/pd/reports

# Layer adjustments
# M2 carries the cell rails and most pin access, and M3 the first escapes, so
# they keep the most room in reserve. The upper layers lose some tracks to
# the M5 and M6 straps already, which global routing counts as blockage.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# Route
# Any overflow left after the congestion iterations stops the stage here, with
# the congestion report written for the GUI.
pin_access
global_route \
    -congestion_iterations 100 \
    -congestion_report_file build/pd/reports/5_1_grt_congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_corner_slack grt_before_repair

# Repair on global-route parasitics
# Moved and new cells are routed again incrementally after each step.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pd/reports/5_1_grt_repair_design.rpt

estimate_parasitics -global_routing

# Setup is repaired with a 30 ps margin. In R06 the endpoints within 30 ps
# of failing on global routes lost 19 ps on average (8 ps standard
# deviation) to detailed routing: long nets came out up to 60% above their
# estimated capacitance, while the clock arrivals moved together.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -verbose
repair_input_hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pd/reports/5_1_grt_repair_timing.rpt

check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_corner_slack grt
report_worst_paths
report_design_area

write_db build/pd/5_1_grt.odb

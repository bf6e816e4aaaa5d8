# Global routing of prion_agg, with timing repair on its parasitics

source flow/scripts/corners.tcl
source flow/scripts/port_buffers.tcl

# Clock leaves
exec env SDC_FILE=$::env(SDC_FILE) openroad -no_init -exit -threads [ord::thread_count] \
    flow/scripts/clock_leaves.tcl >@ stdout 2>@ stderr

read_db build/pd/5_0_leaves.odb
read_slow_fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells

file mkdir build/pd/reports

grt_layer_adjustments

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

# Split clock leaves and clock arrivals on the new routes
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_*_half [$inst getName]]} {
        set clone_net [[$inst findITerm Y] getNet]
        set original [[[ord::get_db_block] findInst [string range [$inst getName] 0 end-5]] findITerm Y]
        set slews {}
        foreach net [list [$original getNet] $clone_net] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend slews [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
                }
            }
        }
        puts [format "%s: slowest sink %.1f ps after the split" [$clone_net getName] [tcl::mathfunc::max {*}$slews]]
    }
}
set arrivals [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]
puts [format "Clock arrivals at the clk registers: %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Output port buffers
# Placed here rather than in the ECO, so that detailed routing routes them
# with the block: R08 and R09 added 16 in the ECO, whose reroute then took
# up 7,240 nets and stopped with DRT-1231 on nets it had not touched.
# The legalizer is set up first by a detailed_placement that moves nothing
# (the placement is legal): without it insert_buffer stopped with signal 8
# in dpl::Opendp::pointOffMacro in this session.
detailed_placement
global_route -start_incremental
buffer_output_ports [ord::get_db_block] grt
detailed_placement
global_route -end_incremental -congestion_report_file build/pd/reports/5_1_grt_port_buffers.rpt
estimate_parasitics -global_routing

# Repair on global-route parasitics
# Moved and new cells are routed again incrementally after each step.
# Slew and capacitance are repaired 20% inside their limits: long nets from
# weak drivers came out 10 to 25% above their global-route estimate once
# routed (R07: 31 pins over the 320 ps slew limit at SS on the routed
# database before its ECO, up to 392.5 ps).
repair_design -slew_margin 20 -cap_margin 20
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
# Hold is repaired with a 20 ps margin. Detailed routing took 11.4 ps of
# hold at FF in R08 and R09 (+8.5 ps on global routes after a 10 ps repair,
# -2.9 ps routed), which the ECO then repaired with 42 buffers and a reroute.
repair_timing -hold -hold_margin 20 -verbose
repair_input_hold -hold_margin 20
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

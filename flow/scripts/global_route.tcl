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
# Nets are also split to at most 48 loads, for this session only. In R08
# and R09 the placement buffer u_slot0/place9781 (BUFx10) drove 78 loads
# along a 30 um column; routed, 68 um of M2 and M3 and 240 vias came to
# 6.3 kohm in extraction, and 26 of its loads had 323 to 333 ps of slew at
# FF against 320, where the placement estimate gave 168 ps. On R09's tree
# 185 signal nets had more than 48 loads.
set_max_fanout 48 [current_design]
repair_design -slew_margin 20 -cap_margin 20
# The fanout repair drives each group of 48 loads from a new BUFx2 and does
# not check the slew of these nets in the same pass (R10: 308.6 ps on
# u_reg_core/fanout14655/Y on global routes, and 2,023 SE and other pins
# over 320 ps at SS once routed, up to 417 ps), so a second pass repairs
# their slew (on R10's tree: 140 slew violations, 173 buffers in 86 nets).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pd/reports/5_1_grt_repair_design.rpt

estimate_parasitics -global_routing

# Setup is repaired with a 35 ps margin. In R06 the endpoints within 30 ps
# of failing on global routes lost 19 ps on average (8 ps standard
# deviation) to detailed routing: long nets came out up to 60% above their
# estimated capacitance, while the clock arrivals moved together. Release
# 1.2 routes only from +32.0 ps at SS after this stage's hold repair. With
# a 30 ps margin the repair ended 0 to 4 ps above it (R13 +34.0 ps; release
# 1.2's attempt 2 +31.9 ps before and +30.9 ps after hold repair, with the
# bypass flags' paths to the lanes' operand registers worst), so the
# margin is raised by that gate's 2 ps, the hold repair's 1 ps and 2 ps for
# the repair's own spread.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 35 -verbose
unset_case_analysis [get_ports scan_en]
# Hold is repaired with a 15 ps margin. Detailed routing took 11.4 ps of
# hold at FF in R08 and R09 (+8.5 ps on global routes after a 10 ps repair,
# -2.9 ps routed, on scan-in pins of u_slot_state), which the ECO then
# repaired with 42 buffers and a reroute. A 20 ps margin found 7,178
# endpoints under it at FF on R09's tree, most of them direct scan-in
# connections, and had put in 4,215 buffers (+1.0% area) when it was stopped
# unfinished.
source flow/scripts/hold_guard.tcl
hold_guard_on
repair_timing -hold -hold_margin 15 -verbose
repair_input_hold -hold_margin 15
hold_guard_off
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

# The worst hold endpoints at FF, to read against the routed database's
# (build/pd/reports/5_3_eco_round1_before_hold_ff.txt). A report only: if it
# cannot be written, the log says so and the stage stands.
if {[catch {write_hold_endpoints build/pd/reports/5_1_grt_hold_ff.txt 500} message]} {
    puts "write_hold_endpoints: not written: $message"
}

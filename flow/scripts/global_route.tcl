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

# Slow clock leaves
# In R06 some leaf nets of 40 flops reached up to 75.7 ps of clock slew at
# TT after detailed routing, against 60 ps. Their wire dominates, so a
# leaf buffer of twice the strength took off only 3 to 5 ps. Every leaf
# whose slowest sink is over 45 ps at SS on the global routes is split in
# two by place, each copy at the centre of its half. Those leaves held the
# latest flops, so the split also takes a few ps off the skew.
set leaf_slew_limit 45.0
set block [ord::get_db_block]

proc sink_slews {net} {
    set slews {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend slews [get_property $pin slew_max]
        }
    }
    return $slews
}

proc register_arrival_range {} {
    set arrivals [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]
    return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

puts "Clock arrivals at the clk registers before the split: [register_arrival_range]"
set slow_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set worst [tcl::mathfunc::max 0 {*}[sink_slews $net]]
    if {$worst > $leaf_slew_limit} {
        lappend slow_leaves [list $inst $worst]
    }
}

global_route -start_incremental
set split_nets {}
foreach entry $slow_leaves {
    lassign $entry inst worst
    set net [[$inst findITerm Y] getNet]
    set placed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend placed [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {[llength $placed] < 2} {
        continue
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set half [expr {[llength $placed] / 2}]
    set first [lrange $placed 0 [expr {$half - 1}]]
    set second [lrange $placed $half end]

    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_half]
    set clone_net [odb::dbNet_create $block [$net getName]_half]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach entry $second {
        [lindex $entry 0] connect $clone_net
    }
    foreach {cell group} [list $inst $first $clone $second] {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $cell setPlacementStatus PLACED
    }
    lappend split_nets [list $net $clone_net $worst]
}
detailed_placement
global_route -end_incremental -congestion_report_file build/pd/reports/5_1_grt_leaves.rpt

estimate_parasitics -global_routing
foreach entry $split_nets {
    lassign $entry net clone_net worst
    puts [format "Split %s: slowest sink %.1f ps, now %.1f and %.1f ps" [$net getName] $worst \
        [tcl::mathfunc::max {*}[sink_slews $net]] [tcl::mathfunc::max {*}[sink_slews $clone_net]]]
}
puts "Split [llength $split_nets] clock leaves"
puts "Clock arrivals at the clk registers after the split: [register_arrival_range]"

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

# Clock leaves of prion_agg split by their slew on global routes

source flow/scripts/corners.tcl

read_db build/pd/4_cts.odb
read_slow_fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
grt_layer_adjustments

pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Slow clock leaves
# In R06 some leaf nets of 40 flops reached up to 75.7 ps of clock slew at
# TT after detailed routing, against 60 ps. Their wire dominates, so a
# leaf buffer of twice the strength took off only 3 to 5 ps. Every leaf
# whose slowest sink is over 45 ps at SS on the global routes is split in
# two by place, and the copy stays beside the original: moved to the centre
# of its half, it lengthened the tree net above and made the latest flops
# 13 ps later. Cells that odb creates leave the parasitics estimator in a
# state that stops repair_design (EST-0104), so the split is made in a
# session of its own and global_route.tcl routes the result from the start.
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

set split_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set worst [tcl::mathfunc::max 0 {*}[sink_slews $net]]
    if {$worst <= $leaf_slew_limit} {
        continue
    }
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

    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_half]
    set clone_net [odb::dbNet_create $block [$net getName]_half]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach entry [lrange $placed [expr {[llength $placed] / 2}] end] {
        [lindex $entry 0] connect $clone_net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    lappend split_nets [$net getName]
    puts [format "Split %s: slowest sink %.1f ps" [$net getName] $worst]
}
puts "Split [llength $split_nets] clock leaves"
detailed_placement
write_db build/pd/5_0_leaves.odb

# Clock tree of prion_agg and the timing repair after it

source flow/scripts/corners.tcl

read_db build/pd/3_place.odb
read_slow_fast
read_sdc $::env(SDC_FILE)
set_parasitics
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um. Without this the builder sees a slow wire and adds levels.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The tree builder gives the SRAMs a branch of their own and clocks them far
# ahead of the flops, so they are taken off the clock here and hung on the
# register tree once it is built.
set macros {}
set macro_clock_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend macro_clock_nets [$iterm getNet]
        $iterm disconnect
        lappend macros $inst
    }
}
set macro_clock_nets [lsort -unique $macro_clock_nets]
if {[llength $macro_clock_nets] != 1} {
    error "the macros hang on [llength $macro_clock_nets] clock nets, expected one"
}
set macro_clock_net [lindex $macro_clock_nets 0]
puts "Took [llength $macros] macro clock pins off [$macro_clock_net getName]"

# Clock gates
# The wrapper's ICGx1 drives the root of its gated branch with a slow edge,
# and the builder then delays every ungated branch to match. Each gate is
# swapped for the ICGx4 SLVT, which has the same pins and function.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
detailed_placement
puts "Swapped $gates clock gates to [$gate_master getName]"

# Tree
# The tree is built from SLVT buffers. With LVT ones the latest flops came out
# about 410 ps after the clock edge at SS, over the 350 ps limit. Each H-tree
# branch may take up to 80% of its region's sinks (0.6 by default), since the
# output region is dense and the rest of its clusters were otherwise hung on
# the far side of the die. Dummy loads are off because with two corners
# loaded the builder takes the dummy from the fast library and then finds no
# LEF master for it (CTS-0118).
set other_flavours [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_R}]
set_dont_use $other_flavours
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list BUFx12_ASAP7_75t_SL \
    -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 \
    -sink_clustering_enable \
    -sink_clustering_size 40 \
    -sink_clustering_max_diameter 45 \
    -clustering_unbalance_ratio 0.8 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Clock entry buffer
# The switch's BUFx4 on the clk port would otherwise drive the wire from the
# west edge into the tree. It is added after the tree, because the builder
# balances it against the gated branches and pads the rest with delay cells.
set clock_pin [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net clk \
    -location [list [expr {[$clock_pin xMax] / double($dbu) + 2.0}] \
        [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]] \
    -buffer_name clk_entry -net_name clk_root

# Crowded tree buffers
# In the dense slot-state region the builder leaves some tree buffers driving
# up to 40 others over long wires, and their flops come last. Each buffer
# with more than 12 buffer loads is cloned, and the loads are shared out by
# place among the copies, each copy sitting at the centre of its own share.
# Leaf buffers, which drive flops, keep their clusters.
set tree_fanout 12
set crowded {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set loads 0
    set buffer_loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffer_loads
            }
        }
    }
    if {$loads > $tree_fanout && $buffer_loads == $loads} {
        lappend crowded $inst
    }
}

proc move_to_centre {inst shares} {
    set sum_x 0
    set sum_y 0
    foreach entry $shares {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    $inst setLocation [expr {$sum_x / [llength $shares]}] [expr {$sum_y / [llength $shares]}]
}

foreach inst $crowded {
    set net [[$inst findITerm Y] getNet]
    set placed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend placed [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set copies [expr {int(ceil(double([llength $placed]) / $tree_fanout))}]
    set share [expr {int(ceil(double([llength $placed]) / $copies))}]

    for {set copy 1} {$copy < $copies} {incr copy} {
        set group [lrange $placed [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$copy]
        set clone_net [odb::dbNet_create $block [$net getName]_split$copy]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$inst findITerm A] getNet]
        [$clone findITerm Y] connect $clone_net
        foreach entry $group {
            [lindex $entry 0] connect $clone_net
        }
        move_to_centre $clone $group
        $clone setPlacementStatus PLACED
    }
    move_to_centre $inst [lrange $placed 0 [expr {$share - 1}]]
    puts "Split [$inst getName] ([llength $placed] loads) into $copies"
}

# Far loads
# A tree buffer whose net reaches a load more than 45 um away drives every
# load through that wire, and such nets came out up to 16 ps slower on global
# routes than on placement estimates (the egress gate, 84 um from its
# driver). Each far load gets a copy of its buffer, placed beside the buffer,
# so that the long wire has a driver of its own.
set far_reach [expr {45 * $dbu}]
set far_loads {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match *delaybuf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $far_reach} {
            lappend far_loads [list $inst $iterm]
        }
    }
}

set copy 0
foreach entry $far_loads {
    lassign $entry inst iterm
    incr copy
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_far$copy]
    set clone_net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_far$copy]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    $iterm connect $clone_net
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] gets its own copy of [$inst getName]"
}

unset_dont_use $other_flavours
set_dont_use $dont_use_cells
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# Macros on the register tree
# Each macro clock pin is driven by a buffer beside it, since the pin takes
# 25 fF, and with the buffer at the tree end of a long wire the macros came
# out up to 43 ps earlier on global routes than the placement estimate had
# them. A second buffer beside the sink of the tapped tree net drives the
# wire between the two, so the tree net gains no more than a stub. The tap is
# the tree net that brings the pin closest to the lead ahead of the registers
# that drive the macro. The lead aims at 32 ps, short of the 40 ps intended,
# because a macro that comes out early widens the skew, and delay cells on
# the macro inputs make up the hold. No macro is aimed more than 65 ps ahead
# of the latest register, which keeps 15 ps of the skew limit for global
# routing.
set macro_lead 32.0
set macro_window 65.0
set tap_reach 80.0
set tap_trials 6
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set slower_buffers [lmap name {BUFx8 BUFx6f BUFx4f} {$db findMaster ${name}_ASAP7_75t_SL}]

# Arrivals are taken without the SDC's derates, as the clock report takes
# them. The SDC is read again after the taps.
unset_timing_derate

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc instance_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc distance_um {iterm x y} {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    return [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($::dbu)}]
}

# Only nets reached from the macros' own clock net through buffers are taps,
# so that no macro ends up behind a clock gate.
set tree_nets {}
set pending [list $macro_clock_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

set core [$block getCoreArea]
set macro_names [lmap inst $macros {$inst getName}]
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
        lappend register_arrivals [late_arrival $pin]
    }
}
set latest_register [tcl::mathfunc::max {*}$register_arrivals]
puts [format "Latest register %.1f ps" $latest_register]
set macro_targets [dict create]
foreach inst $macros {
    set name [$inst getName]
    set clock_iterm [$inst findITerm clk]

    # Registers that drive the macro
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set registers [get_fanin -to $inputs -flat -startpoints_only -only_cells]
    set arrivals {}
    foreach clock_pin [get_pins -of_objects $registers -filter "is_register_clock"] {
        if {[get_full_name [get_cells -of_objects $clock_pin]] ni $macro_names} {
            lappend arrivals [late_arrival $clock_pin]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register drives $name"
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {max($register_arrival - $macro_lead, $latest_register - $macro_window)}]
    dict set macro_targets $name $register_arrival

    # Pin buffer, on the open side of the macro edge that holds the pin
    set suffix [string map {/ _} $name]
    set pin_buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$suffix]
    set macro_net [odb::dbNet_create $block macro_clknet_$suffix]
    $macro_net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $macro_net
    $clock_iterm connect $macro_net

    set macro_box [$inst getBBox]
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - 2 * $dbu - [$macro_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    set buffer_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$macro_buffer getHeight])}]
    $pin_buffer setLocation $buffer_x $buffer_y
    $pin_buffer setPlacementStatus PLACED

    # Tap buffer
    set tap_buffer [odb::dbInst_create $block $macro_buffer macro_tapbuf_$suffix]
    $tap_buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block macro_tapnet_$suffix]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $tap_net
    [$pin_buffer findITerm A] connect $tap_net
    set buffer_input [$tap_buffer findITerm A]

    # Each tree net by its sink nearest the pin
    set tree_sinks {}
    foreach net $tree_nets {
        set nearest ""
        set nearest_distance 1e30
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set distance [distance_um $iterm $pin_x $pin_y]
            if {$distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            lappend tree_sinks [list $net $nearest_distance \
                [late_arrival [instance_pin $nearest]] [[$nearest getInst] getLocation]]
        }
    }

    # Nets within reach, widened until there are enough to try
    set reach $tap_reach
    set candidates {}
    while {[llength $candidates] < $tap_trials && $reach < 1000} {
        set candidates {}
        foreach entry $tree_sinks {
            lassign $entry net distance arrival location
            if {$distance <= $reach} {
                lappend candidates [list $net $arrival $location]
            }
        }
        set reach [expr {2 * $reach}]
    }

    # Each trial takes the untried net that best fits the delay of the two
    # buffers seen so far, and the best timed one is kept.
    set buffer_delay 45.0
    set best ""
    set best_error 1e30
    for {set trial 0} {$trial < $tap_trials && [llength $candidates] > 0} {incr trial} {
        set ranked [lsort -real -index 3 [lmap entry $candidates {
            lassign $entry net tap_arrival location
            list $net $tap_arrival $location [expr {abs($tap_arrival + $buffer_delay - $target)}]
        }]]
        lassign [lindex $ranked 0] net tap_arrival location
        set candidates [lrange $ranked 1 end]
        $tap_buffer setLocation {*}$location
        $buffer_input connect $net
        estimate_parasitics -placement
        set macro_arrival [late_arrival [instance_pin $clock_iterm]]
        set buffer_delay [expr {$macro_arrival - $tap_arrival}]
        if {abs($macro_arrival - $target) < $best_error} {
            set best [list $net $location]
            set best_error [expr {abs($macro_arrival - $target)}]
        }
        $buffer_input disconnect
    }
    lassign $best net location
    $tap_buffer setLocation {*}$location
    $buffer_input connect $net

    # A pin that comes out early is slowed with a smaller pin buffer.
    estimate_parasitics -placement
    set macro_arrival [late_arrival [instance_pin $clock_iterm]]
    set best_master $macro_buffer
    foreach master $slower_buffers {
        if {$macro_arrival >= $target - 3.0} {
            break
        }
        $pin_buffer swapMaster $master
        estimate_parasitics -placement
        set arrival [late_arrival [instance_pin $clock_iterm]]
        if {abs($arrival - $target) >= abs($macro_arrival - $target)} {
            $pin_buffer swapMaster $best_master
            break
        }
        set best_master $master
        set macro_arrival $arrival
    }
    puts [format "%s hangs on %s through %s" $name [$net getName] [$best_master getName]]
}

detailed_placement
estimate_parasitics -placement

puts [format "%-22s %12s %10s %8s" macro registers_ps macro_ps lead_ps]
foreach inst $macros {
    set name [$inst getName]
    set macro_arrival [late_arrival [instance_pin [$inst findITerm clk]]]
    set register_arrival [dict get $macro_targets $name]
    puts [format "%-22s %12.1f %10.1f %8.1f" $name $register_arrival $macro_arrival \
        [expr {$register_arrival - $macro_arrival}]]
}

# Scan chains in clock-leaf order
source flow/scripts/chain_order.tcl
detailed_placement

# Constraints after the tree
# Port budgets count from the registers' mean clock arrival, which the SDC
# measures once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_corner_slack cts_before_repair

# Scan branches of registers near the setup bar
source flow/scripts/scan_branches.tcl
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup is repaired in functional mode and hold with scan_en free, as the
# reports take them. Hold gets a 10 ps margin, since hold inside the block
# reads a few ps worse once it is timed flat in the switch.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -verbose
unset_case_analysis [get_ports scan_en]
source flow/scripts/hold_guard.tcl
hold_guard_on
repair_timing -hold -hold_margin 10 -verbose
repair_input_hold -hold_margin 10
hold_guard_off

# Placement
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_corner_slack cts
report_worst_paths
report_design_area

write_db build/pd/4_cts.odb

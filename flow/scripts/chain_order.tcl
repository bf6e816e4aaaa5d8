# Scan chains in clock-leaf order, sourced by cts.tcl once the tree is built

set chain_count 16
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc chain_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc chain_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# An input port's own net, or the net behind its port buffer
proc chain_port_net {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [chain_is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Scan inputs and scan-out gates on a net, also behind the buffers that
# repair_design put on long scan wires
proc chain_scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [chain_is_flop $inst]} {
                lappend found $iterm
            } elseif {[string match scan_out*_gate [$inst getName]]} {
                lappend found $iterm
            } elseif {[chain_is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc chain_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_port_location {port_name} {
    set box [[lindex [[$::block findBTerm $port_name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc chain_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc chain_wire_um {order start} {
    set total 0.0
    set previous $start
    foreach inst $order {
        set here [chain_location $inst]
        set total [expr {$total + [chain_distance $previous $here]}]
        set previous $here
    }
    return $total
}

proc chain_crossings {order} {
    set count 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[chain_leaf [lindex $order $index]] ne [chain_leaf [lindex $order [expr {$index - 1}]]]} {
            incr count
        }
    }
    return $count
}

# Present chains, traced from each scan input
set old_chains {}
set chain_clock {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    set net [chain_port_net "scan_in\[$chain\]"]
    while {1} {
        set loads [chain_scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads on [$net getName] after [llength $order] flops"
        }
        set inst [[lindex $loads 0] getInst]
        if {![chain_is_flop $inst]} {
            break
        }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[$inst getName] ne "scan_out${chain}_gate"} {
        error "chain $chain ends on [$inst getName], not on scan_out${chain}_gate"
    }
    lappend old_chains $order
}

# Clock arrival of each leaf
# The mean late arrival at the leaf's flops, without derates, as the tree
# stage takes arrivals.
set leaf_arrival [dict create]
set leaf_sum [dict create]
set leaf_count [dict create]
foreach order $old_chains {
    foreach inst $order {
        set leaf [chain_leaf $inst]
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        dict incr leaf_count $leaf
        if {![dict exists $leaf_sum $leaf]} {
            dict set leaf_sum $leaf 0.0
        }
        dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + $arrival}]
    }
}
dict for {leaf count} $leaf_count {
    dict set leaf_arrival $leaf [expr {[dict get $leaf_sum $leaf] / $count}]
}

# Synchronizer pairs
# A synchronizer's first stage may only feed its own second stage, so each
# second stage leaves the pool and goes back in right behind its first.
set partner_of [dict create]
set seconds {}
foreach order $old_chains {
    foreach inst $order {
        set name [$inst getName]
        if {[string match *stage_first* $name]} {
            set partner [$block findInst [string map {stage_first stage_last} $name]]
            if {$partner eq "NULL"} {
                error "no second stage for $name"
            }
            dict set partner_of $name $partner
            lappend seconds [$partner getName]
        }
    }
}

# Chains by clock
# Chains 0 to 14 share the clk flops and chain 15 takes the cfg_clk flops,
# each chain keeping its present length less its second stages.
set clock_of [dict create]
foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set clock_chains [dict create clk {} cfg_clk {}]
set pools [dict create clk {} cfg_clk {}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "cfg_clk"}]
    dict lappend clock_chains $clock $chain
    set length 0
    foreach inst [lindex $old_chains $chain] {
        if {![dict exists $clock_of [$inst getName]] || [dict get $clock_of [$inst getName]] ne $clock} {
            error "[$inst getName] on chain $chain is not clocked by $clock alone"
        }
        if {[$inst getName] ni $seconds} {
            dict lappend pools $clock $inst
            incr length
        }
    }
    set target_length($chain) $length
}

# Leaves into chains
# Leaves are taken west to east by their centre and cut into chains of the
# present lengths, so each chain keeps its strip. A leaf that a cut falls in
# is split by place.
set new_chains {}
foreach clock {clk cfg_clk} {
    set groups [dict create]
    foreach inst [dict get $pools $clock] {
        dict lappend groups [chain_leaf $inst] $inst
    }
    set centres {}
    dict for {leaf members} $groups {
        set sum_x 0
        foreach inst $members {
            incr sum_x [lindex [chain_location $inst] 0]
        }
        lappend centres [list $leaf [expr {$sum_x / double([llength $members])}]]
    }
    set flat {}
    foreach entry [lsort -real -index 1 $centres] {
        set members [lmap inst [dict get $groups [lindex $entry 0]] {
            list $inst [lindex [chain_location $inst] 0]
        }]
        foreach member [lsort -integer -index 1 $members] {
            lappend flat [lindex $member 0]
        }
    }
    set start 0
    foreach chain [dict get $clock_chains $clock] {
        set chain_members($chain) [lrange $flat $start [expr {$start + $target_length($chain) - 1}]]
        incr start $target_length($chain)
    }
    if {$start != [llength $flat]} {
        error "$clock: chains take $start of [llength $flat] flops"
    }
}

# Order within a chain
# Each leaf's flops form a group. The chain runs north through the western
# groups and back south through the eastern ones, so it starts and ends near
# its pins on the south edge. The next group is the one nearest the chain's
# end, with each ps between the two leaves' arrivals counted as 2 um, so that
# groups join where their arrivals are closest. The eastern half is built
# from the scan output back. Inside a group each next flop is the nearest.
set arrival_weight_um 2.0

proc chain_walk {group_list groups start} {
    set order {}
    set here $start
    set previous_leaf ""
    while {[llength $group_list] > 0} {
        set best_index 0
        set best_cost 1e30
        set index 0
        foreach leaf $group_list {
            set distance 1e30
            foreach inst [dict get $groups $leaf] {
                set distance [expr {min($distance, [chain_distance $here [chain_location $inst]])}]
            }
            set cost $distance
            if {$previous_leaf ne ""} {
                set cost [expr {$cost + $::arrival_weight_um *
                    abs([dict get $::leaf_arrival $leaf] - [dict get $::leaf_arrival $previous_leaf])}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_index $index
            }
            incr index
        }
        set leaf [lindex $group_list $best_index]
        set group_list [lreplace $group_list $best_index $best_index]
        set previous_leaf $leaf

        set left [dict get $groups $leaf]
        while {[llength $left] > 0} {
            set nearest 0
            set nearest_distance 1e30
            set index 0
            foreach inst $left {
                set distance [chain_distance $here [chain_location $inst]]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest $index
                }
                incr index
            }
            set inst [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend order $inst
            set here [chain_location $inst]
        }
    }
    return [list $order $here]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set groups [dict create]
    foreach inst $chain_members($chain) {
        dict lappend groups [chain_leaf $inst] $inst
    }
    set centres {}
    dict for {leaf group} $groups {
        set sum_x 0
        foreach inst $group {
            incr sum_x [lindex [chain_location $inst] 0]
        }
        lappend centres [list $leaf [expr {$sum_x / double([llength $group])}] [llength $group]]
    }
    set west {}
    set east {}
    set taken 0
    foreach entry [lsort -real -index 1 $centres] {
        if {$taken < [llength $chain_members($chain)] / 2} {
            lappend west [lindex $entry 0]
        } else {
            lappend east [lindex $entry 0]
        }
        incr taken [lindex $entry 2]
    }
    lassign [chain_walk $west $groups [chain_port_location "scan_in\[$chain\]"]] north_part north_end
    lassign [chain_walk $east $groups [chain_port_location "scan_out\[$chain\]"]] south_part south_end
    set order [concat $north_part [lreverse $south_part]]

    foreach inst $order {
        set name [$inst getName]
        if {[dict exists $partner_of $name]} {
            set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] [dict get $partner_of $name]]
        }
    }
    lappend new_chains $order
}

# Stitching
# Each scan input moves to its new driver. The scan-out gate follows the
# chain's new last flop.
set scan_enable [chain_port_net scan_en]
set total_before 0
set total_after 0
set wire_before 0.0
set wire_after 0.0
set placed_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set old [lindex $old_chains $chain]
    set order [lindex $new_chains $chain]
    incr placed_flops [llength $order]
    set start [chain_port_location "scan_in\[$chain\]"]
    set before [chain_crossings $old]
    set after [chain_crossings $order]
    incr total_before $before
    incr total_after $after
    set wire_before [expr {$wire_before + [chain_wire_um $old $start]}]
    set wire_after [expr {$wire_after + [chain_wire_um $order $start]}]

    set previous [chain_port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set gate [$block findInst "scan_out${chain}_gate"]
    set gate_input [$gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    puts [format "chain %2d: %5d flops, links across clock leaves %4d before, %4d after" \
        $chain [llength $order] $before $after]
}

set old_count [llength [concat {*}$old_chains]]
if {$placed_flops != $old_count || [llength [lsort -unique [concat {*}$new_chains]]] != $old_count} {
    error "the new chains hold $placed_flops flops, [llength [lsort -unique [concat {*}$new_chains]]] of them\
        different, against $old_count before"
}

# Buffers left without loads
# repair_design at placement buffered some long scan wires. Those that now
# drive nothing are removed, with their nets.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![chain_is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            [$inst findITerm A] disconnect
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
}
puts [format "chains: links across clock leaves %d before, %d after; flop to flop wire %.0f um before, %.0f um after; %d buffers without loads removed" \
    $total_before $total_after $wire_before $wire_after $removed]

# Scan chains in clock-leaf order, as release 1.1's trial had them
#
# Not part of the flow. Rebuilt from the trial recorded in runs/r13_release.rst
# (section "Trial: scan chains in clock-leaf order") so that its setup loss can
# be read against release 1.1 and against flow/scripts/chain_order.tcl. It is
# sourced in place of flow/scripts/chain_order.tcl at the same point of
# flow/scripts/cts.tcl (after the tree, before the tree stage's timing repair),
# in a copy of the flow used only for the trial (runs/r14_release.rst, Where
# the trial lost setup).
#
# Each chain keeps its flops, its scan-in and its scan-out. Its flops are
# grouped by the clock net at their CLK pin, the groups follow each other in
# the order of their first flop in the present chain, each group keeps the
# present order of its flops, and a synchronizer's second stage goes right
# behind its first. Nothing orders a group by place, and nothing joins groups
# by their arrivals.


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


# Synchronizer second stages
set seconds [dict create]
set partner_of [dict create]
foreach order $old_chains {
    foreach inst $order {
        set name [$inst getName]
        if {[string match *stage_first* $name]} {
            set partner [$block findInst [string map {stage_first stage_last} $name]]
            if {$partner eq "NULL"} {
                error "no second stage for $name"
            }
            dict set seconds [$partner getName] 1
            dict set partner_of $name $partner
        }
    }
}

# Order within a chain: groups by leaf, in order of first appearance
set new_chains {}
foreach order $old_chains {
    set groups [dict create]
    foreach inst $order {
        if {[dict exists $seconds [$inst getName]]} {
            continue
        }
        dict lappend groups [chain_leaf $inst] $inst
    }
    set new_order {}
    dict for {leaf members} $groups {
        foreach inst $members {
            lappend new_order $inst
            if {[dict exists $partner_of [$inst getName]]} {
                lappend new_order [dict get $partner_of [$inst getName]]
            }
        }
    }
    lappend new_chains $new_order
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

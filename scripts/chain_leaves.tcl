# Scan chain links that join flops on different clock leaves

# Limit in percent of all flop-to-flop links
set limit 10.0
set chain_count 16

set database build/pd/6_final.odb
if {[info exists ::env(LEAVES_DB)]} {
    set database $::env(LEAVES_DB)
}
if {![file readable $database]} {
    puts "ERROR: cannot read $database"
    puts "chain_leaves: FAIL"
    exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Port, repair and hold buffers on the scan wires
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_flop $inst]} {
                lappend found $inst
            } elseif {[string match scan_out*_gate [$inst getName]]} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# Trace each chain
set errors {}
set total_links 0
set total_across 0
puts [format "%-6s %6s %6s %7s %6s" chain flops links across share]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend errors "chain $chain: no net on scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set order {}
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "error"
            lappend errors "chain $chain: [llength $loads] scan loads on [$net getName] after [llength $order] flops"
            break
        }
        set inst [lindex $loads 0]
        if {![is_flop $inst]} {
            set end [$inst getName]
            break
        }
        if {[llength $order] > 100000} {
            set end "error"
            lappend errors "chain $chain: no end after [llength $order] flops"
            break
        }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "error"
            lappend errors "chain $chain: [$inst getName] has no net on QN"
        }
    }
    if {$end eq "error"} {
        continue
    }
    if {$end ne "scan_out${chain}_gate"} {
        lappend errors "chain $chain ends on $end, not on scan_out${chain}_gate"
        continue
    }

    set across 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set leaf [leaf_of [lindex $order $index]]
        set previous_leaf [leaf_of [lindex $order [expr {$index - 1}]]]
        if {$leaf eq "" || $previous_leaf eq ""} {
            lappend errors "chain $chain: flop [expr {$index + 1}] or its predecessor has no clock net"
        } elseif {$leaf ne $previous_leaf} {
            incr across
        }
    }
    set links [expr {max([llength $order] - 1, 0)}]
    incr total_links $links
    incr total_across $across
    puts [format "%-6d %6d %6d %7d %5.1f%%" $chain [llength $order] $links $across \
        [expr {$links > 0 ? 100.0 * $across / $links : 0.0}]]
}

# Verdict
foreach error $errors {
    puts "ERROR: $error"
}
if {$total_links == 0} {
    puts "ERROR: no flop-to-flop links traced in $database"
    puts "chain_leaves: FAIL"
    exit 1
}
set share [expr {100.0 * $total_across / $total_links}]
puts [format "total  links %d across leaves %d" $total_links $total_across]
puts [format "across_leaves_pct %.1f limit %.0f" $share $limit]
if {[llength $errors] > 0 || $share > $limit} {
    puts "chain_leaves: FAIL"
    exit 1
}
puts "chain_leaves: PASS"

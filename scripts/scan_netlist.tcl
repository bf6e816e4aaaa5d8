# Netlist and scan chain list of the placed prion_agg for the shift simulation

set database_file [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/pd/3_place.odb"}]
set output_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan"}]
set chain_count 16

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Input port behind a net, through buffers, inverters and clock gates. An odd
# number of inverters gives the port name with a leading ~.
proc root_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set port [input_port_of $net]
        if {$port ne ""} {
            return [expr {$inverted ? "~$port" : $port}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [master_of $inst]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan loads of a net: SI pins of scan flops and scan_out ports, reached through
# buffers, inverters and AND gates whose other input is scan_en. Each load
# comes with the number of inverters on its way.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverters
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [master_of $inst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inverters]
                }
            } elseif {[regexp {^(BUF|HB)} $master_name]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverters]
            } elseif {[string match INV* $master_name]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
            } elseif {[string match AND2* $master_name]} {
                set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                if {[root_port [$other getNet]] eq "scan_en"} {
                    lappend pending [list [[$inst findITerm Y] getNet] $inverters]
                }
            }
        }
    }
    return $found
}

read_db $database_file
set block [ord::get_db_block]

# Scan flops and their enables
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]]} {
        lappend scan_flops $inst
    }
}
if {[llength $scan_flops] == 0} {
    puts "ERROR: no SDFH flops in $database_file"
    exit 1
}

set errors {}
foreach inst $scan_flops {
    set enable [root_port [[$inst findITerm SE] getNet]]
    if {$enable ne "scan_en"} {
        lappend errors "[$inst getName] has SE on {$enable}, not scan_en"
    }
}

# Chains from scan_in to scan_out
set chain_of [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend errors "chain $chain: no net on $scan_in"
        lappend chains {}
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set inverters 0
    set problem ""
    while {$problem eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set problem "after [llength $flops] flops the path reaches [llength $loads] scan loads\
                {[lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]}"
            break
        }
        lassign [lindex $loads 0] kind target path_inverters
        incr inverters $path_inverters
        if {$kind eq "port"} {
            if {$target ne $scan_out} {
                set problem "ends on $target, not $scan_out"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $chain_of $name]} {
            set problem "reaches $name, already on chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $chain
        set clock [root_port [[$target findITerm CLK] getNet]]
        if {$clock eq ""} {
            set clock "none"
        }
        lappend flops [list $name $clock $inverters]
        dict set clocks $clock 1
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "$name has no net on QN"
        }
    }
    set clock_names [dict keys $clocks]
    if {$problem eq "" && [llength $flops] == 0} {
        set problem "holds no flops"
    }
    if {$problem eq "" && [llength $clock_names] != 1} {
        set problem "mixes clocks {$clock_names}"
    }
    set expected_clock [expr {$chain < 15 ? "clk" : "cfg_clk"}]
    if {$problem eq "" && [lindex $clock_names 0] ne $expected_clock} {
        set problem "is clocked from {[lindex $clock_names 0]}, not $expected_clock"
    }
    if {$problem ne ""} {
        lappend errors "chain $chain $problem"
    }
    lappend chains [list $scan_in $scan_out [lindex $clock_names 0] $inverters $flops]
    puts [format "Chain %2d: %5d flops on %s, %d inverters%s" $chain [llength $flops] \
        [join $clock_names ,] $inverters [expr {$problem eq "" ? "" : ", broken"}]]
}

set unchained 0
foreach inst $scan_flops {
    if {![dict exists $chain_of [$inst getName]]} {
        if {$unchained < 10} {
            lappend errors "[$inst getName] is on no chain"
        }
        incr unchained
    }
}
if {$unchained > 10} {
    lappend errors "[expr {$unchained - 10}] more scan flops on no chain"
}
puts "[dict size $chain_of] of [llength $scan_flops] scan flops on $chain_count chains"

if {[llength $errors] > 0} {
    foreach error $errors {
        puts "ERROR: $error"
    }
    exit 1
}

# Chain list
# A chain line gives the index, both ports, the clock, the flop count and the
# inverters outside the flops, and one line per flop follows from scan_in on.
file mkdir $output_dir
set file [open $output_dir/chains.txt w]
puts $file "# chain index scan_in scan_out clock flops inverters, then flop instance clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out clock inverters flops
    puts $file "chain $chain $scan_in $scan_out $clock [llength $flops] $inverters"
    foreach flop $flops {
        puts $file "flop [lindex $flop 0] [lindex $flop 1]"
    }
}
close $file

# Scan chain view
# A flop's phase says whether its QN carries the bit shifted in at scan_in or
# its complement. The flop itself counts, so the first flop is inverted.
proc out_gate {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [master_of $inst]
        if {[string match AND2* $master_name]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master_name]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc phase {inversions} {
    return [expr {$inversions % 2 ? "inverted" : "same"}]
}

if {[info exists ::env(SCAN_VIEW)]} {
    set shift_sdc [expr {[info exists ::env(SCAN_SHIFT_SDC)] ? $::env(SCAN_SHIFT_SDC) : "constraints/prion_agg_shift.sdc"}]
    set file [open $shift_sdc]
    set periods [dict create]
    foreach {line clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} [read $file]] {
        dict set periods $clock $period
    }
    close $file

    set lines [list \
        "# prion_agg scan chains, traced from $database_file" \
        "# Format and use: integration notes, Scan chain view" \
        "design prion_agg" \
        "scan_enable scan_en high"]
    foreach clock {clk cfg_clk} {
        if {![dict exists $periods $clock]} {
            puts "ERROR: $shift_sdc creates no clock $clock"
            exit 1
        }
        lappend lines "shift_clock $clock [dict get $periods $clock] ps"
    }
    lappend lines "chains $chain_count"

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [lindex $chains $chain] scan_in scan_out clock inverters flops
        set gate [out_gate [[$block findBTerm $scan_out] getNet]]
        if {$gate eq ""} {
            puts "ERROR: chain $chain: no AND gate drives $scan_out"
            exit 1
        }
        lappend lines "" "chain $chain" "scan_in $scan_in" "scan_out $scan_out" "clock $clock" \
            "length [llength $flops]" "scan_out_phase [phase [expr {[llength $flops] + $inverters}]]" \
            "out_gate [string map {\\ {}} [$gate getName]] [master_of $gate]"
        set position 0
        foreach flop $flops {
            incr position
            lassign $flop name flop_clock path_inverters
            lappend lines "flop $position [phase [expr {$position + $path_inverters}]] [string map {\\ {}} $name]"
        }
        lappend lines "end"
    }

    file mkdir [file dirname $::env(SCAN_VIEW)]
    set file [open $::env(SCAN_VIEW) w]
    puts $file [join $lines "\n"]
    close $file
    puts "Wrote $::env(SCAN_VIEW)"
}

# Netlist
# Taps and fill have no function and no simulation model.
set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {master_of $inst}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical_cells $master
    }
}
write_verilog -remove_cells $physical_cells $output_dir/netlist.v
puts "Wrote $output_dir/chains.txt and $output_dir/netlist.v"

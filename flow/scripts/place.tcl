# Placement of prion_agg with scan stitching

source flow/scripts/settings.tcl

read_db build/pd/2_pdn.odb
read_libraries

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Scan ties
# The floorplan's tie on SE and SI and the RTL's tie on scan_out are removed
# before the timing graph is built, which reading the SDC does. Cells deleted
# after that crash the later repair_design (a freed pin in the graph). SE
# goes to scan_en now, and SI floats until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [$block findNet scan_tie]
foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    if {$pin eq "SE"} {
        $iterm connect $scan_enable
    }
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# The RTL drives scan_out from tie cells through buffers.
for {set chain 0} {$chain < 16} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set net $port_net
    while {[set driver [driver_of $net]] ne ""} {
        set master_name [[$driver getMaster] getName]
        if {[string match TIE* $master_name]} {
            set input_net ""
        } elseif {[string match BUF* $master_name]} {
            set input_net [[$driver findITerm A] getNet]
        } else {
            error "scan_out\[$chain\] is driven by $master_name, not by a constant"
        }
        odb::dbInst_destroy $driver
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
        if {$input_net eq "" || [llength [$input_net getITerms]] > 1} {
            break
        }
        set net $input_net
    }
}

read_sdc $::env(SDC_FILE)
set_parasitics
set_dont_use $dont_use_cells

# Port buffers
buffer_ports

# Global placement
# Timing-driven unless PLACE_TIMING_DRIVEN is 0 (CI's setting, see flow.mk).
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
if {$timing_driven ni {0 1}} {
    error "PLACE_TIMING_DRIVEN is $timing_driven, not 0 or 1"
}
if {$timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# Scan chains
# Chains 0 to 14 hold the clk flops and chain 15 the cfg_clk flops. Each clk
# chain takes one vertical strip of the core, runs north through the west half
# of its strip and back south through the east half, so it starts and ends
# near the scan pins on the south edge.
proc flops_of_clock {clock_name} {
    set flops {}
    foreach cell [all_registers -clock $clock_name -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc order_by_location {flops chain_count} {
    set located {}
    foreach inst $flops {
        lappend located [list $inst {*}[$inst getLocation]]
    }
    set located [lsort -integer -index 1 $located]
    set chain_length [expr {int(ceil(double([llength $located]) / $chain_count))}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lrange $located [expr {$chain * $chain_length}] \
            [expr {($chain + 1) * $chain_length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order {}
        foreach entry [concat $north $south] {
            lappend order [lindex $entry 0]
        }
        lappend chains $order
    }
    return $chains
}

set core_flops [flops_of_clock clk]
set config_flops [flops_of_clock cfg_clk]
set chains [concat [order_by_location $core_flops 15] [order_by_location $config_flops 1]]

# Every scan flop must fall in exactly one of the two domains.
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flop_count
    }
}
set domain_flops [lsort -unique [concat $core_flops $config_flops]]
if {[llength $domain_flops] != $scan_flop_count ||
    [llength $core_flops] + [llength $config_flops] != $scan_flop_count} {
    error "[llength $core_flops] clk and [llength $config_flops] cfg_clk flops\
        do not split $scan_flop_count scan flops"
}

# A synchronizer's first stage may only feed its second stage, so the second
# stage is moved right behind it. agg_sync names its stages stage_first and
# stage_last.
set chain_of [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    foreach inst [lindex $chains $chain] {
        dict set chain_of [$inst getName] $chain
    }
}
set synchronizers 0
for {set chain 0} {$chain < 16} {incr chain} {
    foreach inst [lindex $chains $chain] {
        set name [$inst getName]
        if {![string match *stage_first* $name]} {
            continue
        }
        set partner_name [string map {stage_first stage_last} $name]
        set partner [$block findInst $partner_name]
        if {$partner eq "NULL" || ![dict exists $chain_of $partner_name]} {
            error "no second stage $partner_name for $name"
        }
        set partner_chain [dict get $chain_of $partner_name]
        set flops [lindex $chains $partner_chain]
        lset chains $partner_chain [lreplace $flops [lsearch -exact $flops $partner] [lsearch -exact $flops $partner]]
        set flops [lindex $chains $chain]
        lset chains $chain [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $partner]
        dict set chain_of $partner_name $chain
        incr synchronizers
    }
}
puts "Kept $synchronizers synchronizer pairs together"

# An input port's own net, or the net behind its port buffer
proc inner_net {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

set scan_enable [inner_net scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    set previous [inner_net "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The last flop reaches scan_out through an AND with scan_en beside it, so
    # scan_out stays low in functional mode as the RTL has it.
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out${chain}_gate"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
    puts [format "Chain %2d: %5d flops" $chain [llength [lindex $chains $chain]]]
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at SS
# The reports are for functional mode, where scan_en is held low.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 3 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

report_design_area
report_flavours

write_db build/pd/3_place.odb
write_def build/pd/3_place.def

# Cell count of prion_agg by kind

set database build/pd/6_final.odb
if {[info exists ::env(CELLS_DB)]} {
    set database $::env(CELLS_DB)
}
read_db $database

# A cell whose output drives a clock net is part of the tree, clock gates
# apart. Hold buffers carry the name that repair_timing -hold gives them.
set kinds {macros flops clock_gates clock_tree hold_buffers logic taps_and_fill}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
    dict set counts $kind 0
    dict set areas $kind 0.0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {[$master isBlock]} {
        set kind macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set kind taps_and_fill
    } elseif {[string match ICG* $name]} {
        set kind clock_gates
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
        set kind flops
    } elseif {$drives_clock} {
        set kind clock_tree
    } elseif {[string match hold* [lindex [split [$inst getName] /] end]]} {
        set kind hold_buffers
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + \
        double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts $database
puts [format "%-14s %8s %10s" kind cells area_um2]
set total 0
foreach kind $kinds {
    puts [format "%-14s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    if {$kind ne "taps_and_fill" && $kind ne "macros"} {
        incr total [dict get $counts $kind]
    }
}
puts [format "%-14s %8d" standard_cells $total]
if {$total == 0} {
    error "no standard cells in $database"
}

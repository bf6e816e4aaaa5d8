# Liberty timing model of prion_agg at one corner (VIEW_CORNER: SS, TT or FF)

source flow/scripts/corners.tcl

set corner $::env(VIEW_CORNER)
file mkdir build/views

read_db build/pd/6_final.odb
read_one_corner $corner
read_spef build/pd/6_final.spef

# The SDC puts the switch's BUFx4 on every input, the clocks too, and
# write_timing_model would fold that driver into every arc (about 25 ps). It
# also puts 5 fF on every output, which the output arcs would carry in their
# delay and again through the load index of their tables (10.6 ps late on
# beat_data[304] at SS). The model is written from a copy without
# set_driving_cell and set_load, so that the switch times its own drivers
# and loads.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_(driving_cell|load)\s.*$} $constraints {} constraints
if {[regexp {set_driving_cell|set_load} $constraints]} {
    error "set_driving_cell or set_load is left in the copy of $::env(SDC_FILE)"
}
set copy [open build/views/prion_agg_$corner.sdc w]
puts -nonewline $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc build/views/prion_agg_$corner.sdc
set_propagated_clock [all_clocks]

# The switch sets the source latency, so the model carries only the block's
# own tree.
set_clock_latency -source 0 [all_clocks]

set library build/views/prion_agg_$corner.lib
write_timing_model -library_name prion_agg_[string tolower $corner] -cell_name prion_agg $library

# Early clock-to-output and input-to-output arcs
# write_timing_model takes every clock-to-output arc and every combinational
# arc from the max analysis, whose pin capacitances are the high end of the
# ASAP7 ranges. The min analysis takes the low end, so the block's own early
# arrivals at the outputs come sooner, by up to 26 ps at SS in R06, and
# scan_en to scan_out[15] came 17.1 ps sooner at SS in R18, where the path
# runs 301 um through three repeaters: the model's one combinational arc gave
# the late delay to the min analysis too. Each late group therefore gets a
# rise-only and a fall-only copy, moved earlier by the spread between the
# latest and the earliest arrival at its output, counted from the clock edge
# for a clock-to-output group and from the input's own arrival for a
# combinational one. OpenSTA keeps only the first of two groups that carry
# the same arcs, but it keeps these beside the full late group, and each
# analysis takes the worse of parallel arcs.

# write_timing_model put the derates back after writing the model without them.
unset_timing_derate
sta::find_requireds
set spreads [dict create]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        set arrivals [dict create]
        foreach side {max min} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[lindex [split $tag] 3] eq "unclocked"} {
                    continue
                }
                set start [$path start_path]
                if {[[$start pin] is_top_level_port]} {
                    set input [get_full_name [$start pin]]
                    dict lappend arrivals input:$input,$side \
                        [expr {([$path arrival] - [$start arrival]) * 1e12}]
                    continue
                }
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ (\S+)} $tag -> clock kind]} {
                    error "$name: tag $tag is not from a rising clock edge"
                }
                if {$kind eq "(clock"} {
                    continue
                }
                dict lappend arrivals $clock,$side [expr {[$path arrival] * 1e12}]
            }
            $paths finish
        }
        foreach key [dict keys $arrivals *,max] {
            set clock [lindex [split $key ,] 0]
            if {![dict exists $arrivals $clock,min]} {
                error "$name: $edge from $clock has no early arrival"
            }
            set spread [expr {[tcl::mathfunc::max {*}[dict get $arrivals $clock,max]]
                - [tcl::mathfunc::min {*}[dict get $arrivals $clock,min]]}]
            if {$spread < 0} {
                error "$name: $edge from $clock arrives [format %.1f [expr {-$spread}]] ps later in the min analysis than in the max"
            }

            # The min analysis can end with a slew a few hundredths of a ps
            # above the max one, and the early copy then keeps the late slew.
            set slew_spread [expr {max(0.0, [get_property $port slew_max_$edge] - [get_property $port slew_min_$edge])}]
            dict set spreads [list $name $clock $edge] [list $spread $slew_spread]
        }
    }
}

proc shifted {group table spread} {
    set pattern [string map [list TABLE $table] {TABLE\((\S+)\) \{\s+index_1\(("[^"]+")\);\s+values\("([^"]+)"\);}]
    if {![regexp $pattern $group -> template index values]} {
        error "no $table table in:\n$group"
    }
    set moved [lmap value [split $values ,] {format %.5f [expr {$value - $spread}]}]
    return [list "        $table\($template) \{" "          index_1($index);" \
        "          values(\"[join $moved ,]\");" "        \}"]
}

# Each early pair goes at the end of its output pin.
set source [open $library]
set text [read $source]
close $source
regsub -line {^  comment\s*: "";$} $text \
    {  comment : "Arcs through the SRAM macros rest on their typical-only Liberty and are estimates.";} text
set written {}
set pin ""
set group {}
set pairs {}
foreach line [split $text "\n"] {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        set pairs {}
    } elseif {$line eq "      timing() \{"} {
        set group {}
    } elseif {$line eq "      \}" && [regexp {timing_type : rising_edge;} $group]} {
        regexp {related_pin : "([^"]+)";} $group -> clock
        foreach edge {rise fall} {
            set key [list $pin $clock $edge]
            if {![dict exists $spreads $key]} {
                error "$pin: no early $edge arrival from $clock"
            }
            lassign [dict get $spreads $key] spread slew_spread
            dict unset spreads $key
            lappend pairs "      timing() \{" "        related_pin : \"$clock\";" \
                "        timing_type : rising_edge;" \
                {*}[shifted $group cell_$edge $spread] \
                {*}[shifted $group ${edge}_transition $slew_spread] "      \}"
        }
        set group {}
    } elseif {$line eq "      \}" && [regexp {timing_type : combinational;} $group]} {
        regexp {related_pin : "([^"]+)";} $group -> input
        if {![regexp {timing_sense : (\S+);} $group -> sense]} {
            error "$pin: combinational group from $input has no timing_sense"
        }
        foreach edge {rise fall} {
            set key [list $pin input:$input $edge]
            if {![dict exists $spreads $key]} {
                error "$pin: no early $edge arrival from $input"
            }
            lassign [dict get $spreads $key] spread slew_spread
            dict unset spreads $key
            lappend pairs "      timing() \{" "        related_pin : \"$input\";" \
                "        timing_sense : $sense;" "        timing_type : combinational;" \
                {*}[shifted $group cell_$edge $spread] \
                {*}[shifted $group ${edge}_transition $slew_spread] "      \}"
        }
        set group {}
    } elseif {$line eq "    \}" && $pin ne ""} {
        lappend written {*}$pairs
        set pin ""
    }
    append group $line "\n"
    lappend written $line
}
if {[dict size $spreads] > 0} {
    error "early arrivals without a late group: [dict keys $spreads]"
}

set target [open $library w]
puts -nonewline $target [join $written "\n"]
close $target

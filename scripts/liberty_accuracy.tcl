# Liberty models of prion_agg against the routed block's own timing, port by port

# Limit, which the environment may tighten only
set limit 10.0
if {[info exists ::env(LIBERTY_LIMIT_PS)]} {
    set limit [expr {min($limit, $::env(LIBERTY_LIMIT_PS))}]
}

# Block, models and results
# An empty LIBERTY_SPEF estimates the parasitics from the global routes, or
# from placement on a database that has none.
set database build/pd/6_final.odb
if {[info exists ::env(LIBERTY_DB)]} {
    set database $::env(LIBERTY_DB)
}
set parasitics build/pd/6_final.spef
if {[info exists ::env(LIBERTY_SPEF)]} {
    set parasitics $::env(LIBERTY_SPEF)
}
set views build/views
if {[info exists ::env(LIBERTY_VIEWS)]} {
    set views $::env(LIBERTY_VIEWS)
}
set output build/own/liberty
if {[info exists ::env(LIBERTY_OUT)]} {
    set output $::env(LIBERTY_OUT)
}
set corners {SS TT FF}
if {[info exists ::env(LIBERTY_CORNERS)]} {
    set corners $::env(LIBERTY_CORNERS)
}

# Latency-free bounds
# A Liberty arc is counted from the model's clock pin, so it cannot carry a
# set_max_delay -ignore_clock_latency, and write_timing_model takes the
# capture latency off such a bound. Both sessions therefore read a copy of
# the SDC without these bounds and their hold false paths, and time those
# ports as plain clocked paths. The switch applies the bounds again.
set latency_free_bounds {
    {set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]}
    {set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]}
    {set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]}
    {set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]}
    {set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_ports {scan_out[15]}]}
}

proc copy_without_latency_free_bounds {source_name copy_name} {
    set source [open $source_name]
    set lines [split [read $source] "\n"]
    close $source
    foreach bound $::latency_free_bounds {
        set found [lsearch -all -exact [lmap line $lines {string trim $line}] $bound]
        if {[llength $found] != 1} {
            error "$source_name holds [llength $found] lines of: $bound"
        }
        set lines [lreplace $lines $found $found]
    }
    if {[lsearch -glob $lines {*-ignore_clock_latency*}] >= 0} {
        error "$source_name holds a latency-free bound that is not in the list"
    }
    set copy [open $copy_name w]
    puts -nonewline $copy [join $lines "\n"]
    close $copy
}

# Port table
# Each entry is taken at its port and counted from the clock's edge at the
# clock port: the arrival at an output of a path from a register, the delay
# of a path from an input to an output, and the required time at an input of
# its paths into registers. None of these depends on the port budgets or on
# the register that the SDC takes them from, which the model cannot see.
# Paths from an input to an output are cut before the required times are
# taken, since the output's budget would otherwise count in them.
proc clocked_paths {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return {}
    }

    # An input that drives nothing, like the unused sideband bits, has no timing.
    set edges [$vertex out_edge_iterator]
    set fanout [$edges has_next]
    $edges finish
    if {[$pin is_driver] && !$fanout} {
        return {}
    }

    set found {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[lindex [split $tag] 3] eq "unclocked"} {
                    continue
                }
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (\S+)} $tag -> clock kind]} {
                    error "tag $tag at [get_full_name $pin] is not understood"
                }
                if {$kind ne "(clock"} {
                    lappend found [list $side $edge $clock $path]
                }
            }
            $paths finish
        }
    }
    return $found
}

# Worst of the paths that share a key
proc add_entry {table_name key value} {
    upvar $table_name table
    set value [expr {$value * 1e12}]
    if {[dict exists $table $key]} {
        set later [expr {[lindex $key 1] in {input_hold output_max through_max}}]
        set old [dict get $table $key]
        set value [expr {$later ? max($old, $value) : min($old, $value)}]
    }
    dict set table $key $value
}

proc write_port_table {file_name} {
    sta::find_requireds
    set table [dict create]
    set ports {}
    set inputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        lappend ports "port $name [get_property $port direction]"
        set pin [sta::get_port_pin $port]
        if {![$pin is_load]} {
            lappend inputs $port
            continue
        }
        foreach entry [clocked_paths $pin] {
            lassign $entry side edge clock path
            set start [$path start_path]
            if {[[$start pin] is_top_level_port]} {
                set delay [expr {[$path arrival] - [$start arrival]}]
                add_entry table [list $name through_$side [get_full_name [$start pin]] $edge] $delay
            } else {
                add_entry table [list $name output_$side $clock $edge] [$path arrival]
            }
        }
    }

    set_false_path -to [all_outputs]
    sta::find_requireds
    foreach port $inputs {
        set name [get_full_name $port]
        foreach entry [clocked_paths [sta::get_port_pin $port]] {
            lassign $entry side edge clock path
            if {abs([$path required]) > 1e-3} {
                continue
            }
            set check [expr {$side eq "max" ? "input_setup" : "input_hold"}]
            add_entry table [list $name $check $clock $edge] [$path required]
        }
    }

    # Cut taken off again, so that a second table starts from the same SDC
    unset_path_exceptions -to [all_outputs]

    set file [open $file_name w]
    puts $file [join $ports "\n"]
    dict for {key value} $table {
        puts $file [format "%s %.2f" [join $key] $value]
    }
    close $file
}

# Block at one corner
if {[info exists ::env(LIBERTY_SESSION)] && $::env(LIBERTY_SESSION) eq "block"} {
    set corner $::env(LIBERTY_CORNER)
    source flow/scripts/corners.tcl

    read_db $database
    read_one_corner $corner
    set ::clock_tree_built 1
    copy_without_latency_free_bounds constraints/prion_agg.sdc $output/block_$corner.sdc
    read_sdc $output/block_$corner.sdc

    # The OCV derates are a margin that each level's STA puts on the arcs, and
    # write_timing_model leaves them out of the model, so both sides drop them.
    unset_timing_derate
    set_propagated_clock [all_clocks]

    # Parasitics come after the SDC, because estimate_parasitics builds each
    # net with the port loads set at that moment. Estimated first, the block
    # was timed without the 5 fF on its outputs.
    set_parasitics
    if {$parasitics ne ""} {
        read_spef $parasitics
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        puts "Parasitics estimated from placement"
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    write_port_table $output/block_$corner.txt

    # Bounds restored, to find the ports that they cover
    foreach bound $latency_free_bounds {
        eval $bound
    }
    write_port_table $output/bounded_$corner.txt
    exit 0
}

# Model at one corner
# The wrapper holds one instance of the model and takes its ports, which
# carry the block's names, so the SDC that views.tcl wrote beside the model
# reads as it does on the block.
if {[info exists ::env(LIBERTY_SESSION)] && $::env(LIBERTY_SESSION) eq "model"} {
    set corner $::env(LIBERTY_CORNER)
    set library $views/prion_agg_$corner.lib
    source flow/scripts/corners.tcl
    foreach cells [corner_libraries $corner] {
        read_liberty $cells
    }
    read_liberty $library
    set cell [lindex [get_lib_cells -quiet */prion_agg] 0]
    if {$cell eq ""} {
        error "$library has no cell prion_agg"
    }

    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} {
            error "port $name of $library is $direction"
        }
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        } elseif {[regexp {[][]} $name]} {
            set name "\\$name "
        }
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper $output/wrapper_$corner.v
    set file [open $wrapper w]
    puts $file "module prion_agg_wrapper ([join $names {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  prion_agg model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design prion_agg_wrapper
    set ::clock_tree_built 1
    copy_without_latency_free_bounds $views/prion_agg_$corner.sdc $output/model_$corner.sdc
    read_sdc $output/model_$corner.sdc
    unset_timing_derate
    set_propagated_clock [all_clocks]

    # The model's SDC leaves out the switch's drivers, which the block's SDC
    # puts on every input, clocks included. They are put back here, so that
    # they drive the model's pin capacitances as they drive the block's ports.
    # The output loads are set again too, in case the model's SDC drops them.
    set source [open constraints/prion_agg.sdc]
    set commands [regexp -all -inline -line {^\s*set_(?:driving_cell|load)\s.*$} [read $source]]
    close $source
    if {[llength $commands] != 2} {
        error "constraints/prion_agg.sdc holds [llength $commands] set_driving_cell and set_load lines, not 2"
    }
    foreach command $commands {
        eval $command
    }

    write_port_table $output/model_$corner.txt
    exit 0
}

# Every corner
# The views are written in function mode with scan_en free, so the sessions
# read the SDC that way too.
unset -nocomplain ::env(SIGNOFF_MODE)
file mkdir $output
puts "$database, parasitics [expr {$parasitics eq {} ? {estimated} : $parasitics}], models in $views"

proc read_port_table {file_name} {
    set ports [dict create]
    set entries [dict create]
    set file [open $file_name]
    foreach line [split [string trim [read $file]] "\n"] {
        if {[lindex $line 0] eq "port" && [llength $line] == 3} {
            dict set ports [lindex $line 1] [lindex $line 2]
        } elseif {[llength $line] == 5 && [string is double [lindex $line 4]]} {
            dict set entries [lrange $line 0 3] [lindex $line 4]
        } else {
            close $file
            error "$file_name: line not understood: $line"
        }
    }
    close $file
    if {[dict size $ports] == 0 || [dict size $entries] == 0} {
        error "$file_name holds no ports or no timing"
    }
    return [list $ports $entries]
}

set failed 0
foreach corner $corners {
    set ::env(LIBERTY_CORNER) $corner
    set timed 1
    file delete $output/bounded_$corner.txt
    foreach session {block model} tool {openroad sta} {
        set ::env(LIBERTY_SESSION) $session
        set log $output/${session}_$corner.log
        file delete $output/${session}_$corner.txt
        if {[catch {exec $tool -no_init -exit -threads 4 [info script] >& $log}]} {
            puts [exec tail -n 5 $log]
            puts "$corner $session could not be timed, log in $log"
            set timed 0
            break
        }
    }
    unset ::env(LIBERTY_SESSION)
    if {!$timed} {
        set failed 1
        continue
    }

    if {[catch {
        lassign [read_port_table $output/block_$corner.txt] block_ports block
        lassign [read_port_table $output/model_$corner.txt] model_ports model
        lassign [read_port_table $output/bounded_$corner.txt] bounded_ports bounded
    } message]} {
        puts "$corner: $message"
        set failed 1
        continue
    }

    # The model declares the supplies as plain inputs, which carry no timing.
    set supplies {}
    dict for {port direction} $block_ports {
        if {$direction in {power ground}} {
            lappend supplies $port
            dict unset block_ports $port
            dict unset model_ports $port
        }
    }

    # Ports that the latency-free bounds cover
    set covered {}
    foreach key [lsort -unique [concat [dict keys $block] [dict keys $bounded]]] {
        if {![dict exists $block $key] || ![dict exists $bounded $key]
            || abs([dict get $block $key] - [dict get $bounded $key]) > 0.05} {
            lappend covered [lindex $key 0]
        }
    }
    set covered [lsort -unique $covered]

    # Ports and entries on one side only
    set missing {}
    foreach port [lsort -unique [concat [dict keys $block_ports] [dict keys $model_ports]]] {
        if {![dict exists $model_ports $port]} {
            lappend missing "port $port is not in the model"
        } elseif {![dict exists $block_ports $port]} {
            lappend missing "port $port is not in the block"
        } elseif {[dict get $block_ports $port] ne [dict get $model_ports $port]} {
            lappend missing "port $port is [dict get $block_ports $port] in the block and [dict get $model_ports $port] in the model"
        }
    }
    foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
        if {![dict exists $model $key]} {
            lappend missing "[join $key] is in the block only"
        } elseif {![dict exists $block $key]} {
            lappend missing "[join $key] is in the model only"
        }
    }

    # Differences
    set rows {}
    dict for {key value} $block {
        if {[dict exists $model $key]} {
            set difference [expr {[dict get $model $key] - $value}]
            lappend rows [list {*}$key $value [dict get $model $key] $difference [expr {abs($difference)}]]
        }
    }
    set rows [lsort -real -decreasing -index end $rows]

    puts ""
    puts [format "%s: %d ports, %d entries compared, %d on one side only, supplies %s left out" \
        $corner [dict size $block_ports] [llength $rows] [llength $missing] [join $supplies ,]]
    puts [format "  %-12s %8s %14s" check entries "worst_diff_ps"]
    foreach check {input_setup input_hold output_max output_min through_max through_min} {
        set selected [lsearch -all -inline -exact -index 1 $rows $check]
        if {[llength $selected] == 0} {
            puts [format "  %-12s %8d %14s" $check 0 -]
            continue
        }
        puts [format "  %-12s %8d %14.1f" $check [llength $selected] [lindex $selected 0 6]]
    }
    puts [format "  %-18s %-12s %-16s %-4s %9s %9s %8s" port check clock edge block_ps model_ps diff_ps]
    foreach row [lrange $rows 0 9] {
        puts [format "  %-18s %-12s %-16s %-4s %9.1f %9.1f %8.1f" {*}[lrange $row 0 6]]
    }
    puts "  latency-free bounds, timed here as plain clocked paths and applied again by the switch:"
    puts "    ports [expr {[llength $covered] ? [join $covered { }] : {none found}}]"
    set entry_misses [lsearch -all -inline -not -glob $missing {port *}]
    foreach line [concat [lsearch -all -inline -glob $missing {port *}] [lrange $entry_misses 0 9]] {
        puts "  missing: $line"
    }
    if {[llength $entry_misses] > 10} {
        puts "  missing: [expr {[llength $entry_misses] - 10}] more entries"
    }

    set file [open $output/compare_$corner.txt w]
    puts $file "# port check clock edge block_ps model_ps diff_ps"
    foreach row $rows {
        puts $file [format "%s %s %s %s %.1f %.1f %.1f" {*}[lrange $row 0 6]]
    }
    foreach line $missing {
        puts $file "# missing: $line"
    }
    puts $file "# latency-free bounds at: $covered"
    close $file

    set over 0
    foreach row $rows {
        if {[lindex $row end] > $limit} {
            incr over
        }
    }
    set worst [expr {[llength $rows] ? [lindex $rows 0 end] : 0.0}]
    puts [format "liberty %s worst_diff_ps %.1f over_limit %d missing %d" $corner $worst $over [llength $missing]]
    if {[llength $covered] == 0} {
        puts "  no entry changed when the latency-free bounds were restored"
    }
    if {$over > 0 || [llength $missing] > 0 || [llength $rows] == 0 || [llength $covered] == 0} {
        set failed 1
    }
}

puts ""
if {$failed} {
    puts [format "liberty_accuracy: FAIL (limit %.0f ps)" $limit]
    exit 1
}
puts [format "liberty_accuracy: PASS (limit %.0f ps)" $limit]

# Worst setup endpoints at SS in functional mode, for reading one build
# against another endpoint by endpoint (scripts/setup_compare.py).
#
# Sourced into a flow stage after its timing is read (a probe, not part of
# the flow): write_setup_endpoints FILE COUNT. Each line gives the slack,
# the data arrival and the capture clock arrival at the endpoint, the launch
# clock arrival at the launching register (ps), the Manhattan length (um)
# from the launching register to the scan input that its output also drives
# ("-" where it drives none), the capture clock net, the endpoint and the
# startpoint. The path objects are read out before any pin property, since a
# property can start a new search, which frees them.

proc setup_scan_link_um {inst} {
    set block [ord::get_db_block]
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return "-"
    }
    set here [$inst getBBox]
    set pending [list [$output getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$load getMaster] getName]
            if {$pin eq "SI" || [string match scan_out*_gate [$load getName]]} {
                set there [$load getBBox]
                set um [expr {(abs([$there xMin] - [$here xMin]) + abs([$there yMin] - [$here yMin])) \
                              / double([$block getDbUnitsPerMicron])}]
                return [format %.1f $um]
            }
            if {[string match HB* $master] || [string match BUF* $master]} {
                # hold and repair buffers on the scan wire
                if {[llength [$net getITerms]] <= 2} {
                    lappend pending [[$load findITerm Y] getNet]
                }
            }
        }
    }
    return "-"
}

proc write_setup_endpoints {file count} {
    set_case_analysis 0 [get_ports scan_en]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path $paths {
        lappend rows [list [get_property $path endpoint] [get_property $path startpoint] \
                          [get_property $path slack]]
    }
    set out [open $file w]
    puts $out "# slack_ps data_arrival_ps capture_clock_ps launch_clock_ps scan_link_um capture_clock_net endpoint startpoint"
    foreach row $rows {
        lassign $row endpoint startpoint slack
        set arrival [expr {max([get_property $endpoint arrival_max_rise],
                               [get_property $endpoint arrival_max_fall])}]
        set capture "-"
        set capture_net "-"
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell ne ""} {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                set capture [format %.1f [get_property $clock_pin arrival_max_rise]]
                set capture_net [get_full_name [get_nets -of_objects $clock_pin]]
            }
        }
        set launch "-"
        set link "-"
        set start_name [get_full_name $startpoint]
        set start_cell [get_cells -quiet -of_objects $startpoint]
        set start_clock [expr {$start_cell eq "" ? "" : [get_pins -quiet [get_full_name $start_cell]/CLK]}]
        if {$start_clock ne ""} {
            set launch [format %.1f [get_property $start_clock arrival_max_rise]]
            set link [setup_scan_link_um [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]]
        }
        puts $out [format "%.1f %.1f %s %s %s %s %s %s" $slack $arrival $capture $launch $link \
            $capture_net [get_full_name $endpoint] $start_name]
    }
    close $out
    unset_case_analysis [get_ports scan_en]
    puts "Wrote [llength $rows] setup endpoints at SS to $file"
}

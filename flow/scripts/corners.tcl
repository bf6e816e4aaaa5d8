# Corner libraries for the stages after placement

source flow/scripts/settings.tcl

# The SRAM macros have only a typical view, so the same file serves every
# corner, and the SDC derates it.
proc corner_libraries {code} {
    set dir $::platform_dir/lib/NLDM
    set files {}
    foreach flavour {LVT RVT SLVT} {
        lappend files \
            $dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    }
    lappend files $dir/fakeram7_256x256.lib $dir/fakeram_256x128.lib
    return $files
}

# Setup is repaired at the slow corner and hold at the fast one, in one session.
proc read_slow_fast {} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} code {SS FF} {
        foreach lib [corner_libraries $code] {
            read_liberty -corner $corner $lib
        }
    }
}

# A view is written, or a clock measured, with one corner loaded.
proc read_one_corner {code} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libraries $code] {
        read_liberty $lib
    }
}

# Global routing layer adjustments
# M2 carries the cell rails and most pin access, and M3 the first escapes, so
# they keep the most room in reserve. The upper layers lose some tracks to
# the M5 and M6 straps already, which global routing counts as blockage.
proc grt_layer_adjustments {} {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.20
    set_global_routing_layer_adjustment M5-M7 0.10
}

# Hold on input ports
# A path from an input port to its first flop has a 0 ps minimum input
# delay and only a buffer or two. Such paths lost up to 8 ps of hold at FF
# between the repair at global route and sign-off (scan_in[4] in R06, two
# scan inputs and the ingress bus in R05), so they are repaired again with
# their minimum input delays taken 20 ps earlier. The SDC's own delays are
# put back afterwards.
proc repair_input_hold {args} {
    set core_inputs [concat $::ingress [get_ports ts_in*] $::core_scan_inputs]
    set cfg_inputs [concat $::register_inputs [get_ports {scan_in[15]}]]
    set_input_delay {*}$::core_arrival -min -20 $core_inputs
    set_input_delay {*}$::cfg_arrival -min -20 $cfg_inputs
    repair_timing -hold {*}$args -verbose
    set_input_delay {*}$::core_arrival -min 0 $core_inputs
    set_input_delay {*}$::cfg_arrival -min 0 $cfg_inputs
}

# Reports
# Setup is taken in functional mode, with scan_en held low, since scan_en and
# the chains are timed at the 5 ns shift clock in their own mode. Hold is
# taken with scan_en free, so that the shift paths count too. Both leave
# scan_en free.
proc setup_worst_ps {corner} {
    set_case_analysis 0 [get_ports scan_en]
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    unset_case_analysis [get_ports scan_en]
    return $worst
}

proc report_corner_slack {stage} {
    set_case_analysis 0 [get_ports scan_en]
    set scene [sta::find_scene slow]
    puts [format "%s setup slow worst_ps %.1f tns_ps %.1f" $stage \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    unset_case_analysis [get_ports scan_en]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s hold %s worst_ps %.1f tns_ps %.1f" $stage $corner \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

proc report_worst_paths {} {
    set_case_analysis 0 [get_ports scan_en]
    report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    unset_case_analysis [get_ports scan_en]
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1
}

# Worst hold endpoints at FF, for reading one stage against the next
# endpoint by endpoint: slack, data arrival and capture clock arrival (ps),
# the capture clock net and the startpoint. The path objects are read out
# before any pin property, since a property can start a new search, which
# frees them.
proc write_hold_endpoints {file count} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path $paths {
        lappend rows [list [get_property $path endpoint] [get_property $path startpoint] \
                          [get_property $path slack]]
    }
    set out [open $file w]
    puts $out "# slack_ps data_arrival_ps capture_clock_ps capture_clock_net endpoint startpoint"
    foreach row $rows {
        lassign $row endpoint startpoint slack
        set arrival [expr {min([get_property $endpoint arrival_min_rise],
                               [get_property $endpoint arrival_min_fall])}]
        set capture ""
        set capture_net ""
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell ne ""} {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                set capture [format %.1f [get_property $clock_pin arrival_min_rise]]
                set capture_net [get_full_name [get_nets -of_objects $clock_pin]]
            }
        }
        puts $out [format "%.1f %.1f %s %s %s %s" $slack $arrival \
            [expr {$capture eq "" ? "-" : $capture}] [expr {$capture_net eq "" ? "-" : $capture_net}] \
            [get_full_name $endpoint] [get_full_name $startpoint]]
    }
    close $out
    puts "Wrote [llength $rows] hold endpoints at FF to $file"
}

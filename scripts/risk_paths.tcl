# Setup slack at SS of the two paths that the requirements name as risks

source flow/scripts/corners.tcl

set database build/pd/6_final.odb
if {[info exists ::env(RISK_DB)]} {
    set database $::env(RISK_DB)
}
set parasitics build/signoff/prion_agg/parasitics/SS.spef
if {[info exists ::env(RISK_SPEF)]} {
    set parasitics $::env(RISK_SPEF)
}
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        error "risk_paths: $file is missing"
    }
}

read_db $database
read_one_corner SS
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/prion_agg.sdc
set_propagated_clock [all_clocks]
set_parasitics
read_spef $parasitics

proc registers_matching {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] == 0} {
        error "risk_paths: no register matches $pattern"
    }
    return $cells
}

proc worst {label args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {[llength $paths] == 0} {
        error "risk_paths: no path for $label"
    }
    set path [lindex $paths 0]
    puts [format "%-34s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 1
}

# Accumulate loop
# The lane flops take the old value either forwarded from the lane result
# registers or read from the accumulator macros through their wrappers.
set lane_flops [registers_matching u_lanes/lanes*]
worst "accumulate, forwarded" -from [registers_matching u_lanes/*] -to $lane_flops
worst "accumulate, from the macros" -from [registers_matching u_acc_*] -to $lane_flops

# Macro read data to the east pins
# The beat register in egress takes the payload sums from the shadow
# macros and drives beat_data.
worst "macro read data to the beat flops" -from [registers_matching u_shadow*/u_macro] \
    -to [registers_matching u_egress/beat_data*]
worst "beat flops to the east pins" -to [get_ports beat_*]

# Constraints of one mode (SDC_MODE: func or shift) as the closed block resolves them

source flow/scripts/corners.tcl

set mode $::env(SDC_MODE)
set sources [dict create func constraints/prion_agg.sdc shift constraints/prion_agg_shift.sdc]
if {![dict exists $sources $mode]} {
    error "SDC_MODE must be func or shift, not $mode"
}
file mkdir build/views

# The port budgets count from the mean clock arrival at the registers, which
# our SDC finds with a helper of the sign-off command. Written out, each budget
# names the register that was nearest the mean at every corner, so the
# switch can read the file without that helper.
read_db build/pd/6_final.odb
source $platform_dir/liberty_suppressions.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
read_spef build/pd/6_final.spef
set ::clock_tree_built 1
read_sdc [dict get $sources $mode]
set_propagated_clock [all_clocks]

write_sdc -no_timestamp build/views/prion_agg_$mode.sdc

# Mean register arrival of each clock, from which the port budgets count
foreach clock {clk cfg_clk} {
    foreach corner {SS TT FF} {
        puts [format "%s %s mean_register_arrival_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}

# Clock leaves of prion_agg whose slowest sink is over a slew target at TT,
# on a routed database with its extracted parasitics, in a session of its own
# (the ECO loads SS and FF only). Writes one line per leaf net: the net and
# the slew of its slowest sink in ps.

source flow/scripts/corners.tcl

read_db $::env(CLOCK_SLEW_DB)
read_one_corner TT
set_parasitics
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set target $::env(CLOCK_SLEW_TARGET_PS)
set block [ord::get_db_block]
set out [open $::env(CLOCK_SLEW_OUT) w]
set leaves 0
set worst_all 0.0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    incr leaves
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    set worst_all [expr {max($worst_all, $worst)}]
    if {$worst > $target} {
        puts $out [format "%s %.2f" [$net getName] $worst]
    }
}
close $out
if {$leaves == 0} {
    error "clock_pin_slew: no clock leaf buffer found"
}
puts [format "clock_pin_slew: %d leaves at TT, slowest sink %.2f ps, target %.1f ps" $leaves $worst_all $target]

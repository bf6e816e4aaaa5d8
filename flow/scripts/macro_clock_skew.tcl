# Macro clock pins that come too early at SS, on a routed database with its
# extracted parasitics, in a session of its own (the ECO loads SS and FF, and
# a clock's latency mixes corners when several are loaded).
#
# Skew is measured as scripts/clock_report.tcl measures it: the rising
# edge's nominal arrival at every register and macro clock pin of clk, with
# the SDC's derates taken off. Each macro whose clock pin is more than
# MACRO_SKEW_BOUND_PS ahead of the latest sink is slowed by a smaller pin
# buffer (macro_clkbuf_*, placed by flow/scripts/cts.tcl): of BUFx12f, BUFx8,
# BUFx6f and BUFx4f, the one that brings the pin at or after the bound with
# the least added delay, or, when none reaches it, the latest. In R15 the
# earliest sink was u_acc_a1/u_macro's clock pin, 81.7 ps ahead of the
# write-back leaf of u_payload at SS (limit 80): the only sink ahead of
# 80 ps, where the earliest register was 66.1 ps ahead.
#
# Writes one line per slowed macro: the pin buffer, its new master, and the
# pin's arrival before and after in ps. The ECO applies them.

source flow/scripts/corners.tcl

read_db $::env(MACRO_SKEW_DB)
read_one_corner SS
set_parasitics
read_spef $::env(MACRO_SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_timing_derate
set_propagated_clock [all_clocks]

set bound $::env(MACRO_SKEW_BOUND_PS)
set block [ord::get_db_block]
set db [ord::get_db]

proc arrival_ps {pin} {
    # In the library's time unit, ps in ASAP7
    return [get_property $pin arrival_max_rise]
}

proc sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        lappend arrivals [list [arrival_ps $pin] [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        error "macro_clock_skew: clk has no sinks"
    }
    return [lsort -real -index 0 $arrivals]
}

set arrivals [sink_arrivals]
set latest [lindex $arrivals end 0]
set earliest [lindex $arrivals 0]
puts [format "macro_clock_skew: %d sinks, latest %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps, bound %.1f ps" \
    [llength $arrivals] $latest [lindex $arrivals end 1] {*}$earliest [expr {$latest - [lindex $earliest 0]}] $bound]
set floor [expr {$latest - $bound}]

set masters {}
foreach name {BUFx12f BUFx8 BUFx6f BUFx4f} {
    set master ${name}_ASAP7_75t_SL
    if {[$db findMaster $master] eq "NULL"} {
        error "macro_clock_skew: no master $master"
    }
    lappend masters $master
}

set out [open $::env(MACRO_SKEW_OUT) w]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set before [arrival_ps $clock_pin]
    if {$before >= $floor} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match macro_clkbuf_* [$driver getName]]} {
        error "macro_clock_skew: the clock pin of $name is not driven by its pin buffer"
    }
    set buffer [$driver getName]
    set original [[$driver getMaster] getName]

    # Each master in turn; the arrival is read on the same routed wire.
    set tried {}
    foreach master $masters {
        replace_cell $buffer $master
        lappend tried [list $master [arrival_ps $clock_pin]]
    }
    set reaching {}
    foreach entry $tried {
        if {[lindex $entry 1] >= $floor} {
            lappend reaching $entry
        }
    }
    set reaching [lsort -real -index 1 $reaching]
    if {[llength $reaching] > 0} {
        lassign [lindex $reaching 0] chosen after
    } else {
        lassign [lindex [lsort -real -index 1 $tried] end] chosen after
    }
    replace_cell $buffer $chosen
    puts "macro_clock_skew: $name through $buffer ($original), tried [join [lmap entry $tried {format {%s %.1f} {*}$entry}] {, }]"
    puts [format "macro_clock_skew: %s %s, %.1f ps -> %.1f ps (at least %.1f ps asked)" \
        $buffer $chosen $before $after $floor]
    if {$chosen ne $original} {
        puts $out [format "%s %s %.2f %.2f" $buffer $chosen $before $after]
    }
}
close $out
if {$macros == 0} {
    error "macro_clock_skew: no macro found"
}

set arrivals [sink_arrivals]
puts [format "macro_clock_skew: after the swaps, skew %.1f ps at SS on the routed wires (earliest %s %.1f ps, latest %s %.1f ps), bound %.1f ps" \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] \
    [lindex $arrivals 0 1] [lindex $arrivals 0 0] [lindex $arrivals end 1] [lindex $arrivals end 0] $bound]

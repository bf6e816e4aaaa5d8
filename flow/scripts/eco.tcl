# Timing ECO of prion_agg on the routed database

source flow/scripts/corners.tcl
source flow/scripts/port_buffers.tcl

# The routed database, or in a second round the first round's result
# (flow/scripts/eco.sh)
set eco_input build/pd/5_2_route.odb
if {[info exists ::env(ECO_INPUT)]} {
    set eco_input $::env(ECO_INPUT)
}
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}
read_db $eco_input
read_slow_fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
file mkdir build/pd/reports

# Parasitics of the routed wires
# They are extracted in a session of their own, since extraction drops the
# router's patches from the database that this stage writes. Nets that the
# repair adds or changes are estimated until they are routed.
set before_spef build/pd/5_3_eco_before.spef
if {$eco_round > 1} {
    set before_spef build/pd/5_3_eco_round${eco_round}_before.spef
}
exec env EXTRACT_DB=$eco_input EXTRACT_SPEF=$before_spef \
    openroad -no_init -exit -threads 8 flow/scripts/extract.tcl \
    >@ stdout 2>@ stderr
read_spef -corner slow $before_spef
read_spef -corner fast $before_spef
report_corner_slack eco_before
# The worst hold endpoints at FF on the routed wires, to read against global
# route's (build/pd/reports/5_1_grt_hold_ff.txt). A report only.
if {[catch {write_hold_endpoints build/pd/reports/5_3_eco_round${eco_round}_before_hold_ff.txt 500} message]} {
    puts "write_hold_endpoints: not written: $message"
}

# Snapshot
# Each instance's master and place, and each net's pins, so that afterwards
# only the wiring of what the repair touched is taken up again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Clock pin slew at TT
# Sign-off holds each clock pin to 60 ps at TT. The leaves are split at
# global route by their slew there (flow/scripts/clock_leaves.tcl), and
# routing can still take a leaf over: in R11 clknet_leaf_3_u_acc_b1/buffer_clk
# (BUFx12 on 40 flops, 28.9 ps at the driver) reached 61.5 ps at its far
# flops at TT. Every leaf whose slowest sink is over 57 ps at TT on the
# routed wires is split here in two by place, as at global route. The leaf
# slews at TT are measured in a session of their own, since this one loads
# SS and FF.
set clock_slew_target 57.0
exec env CLOCK_SLEW_DB=$eco_input CLOCK_SLEW_SPEF=$before_spef \
    CLOCK_SLEW_OUT=build/pd/reports/5_3_slow_leaves.txt CLOCK_SLEW_TARGET_PS=$clock_slew_target \
    openroad -no_init -exit -threads 8 flow/scripts/clock_pin_slew.tcl \
    >@ stdout 2>@ stderr
set slow_leaves {}
set f [open build/pd/reports/5_3_slow_leaves.txt r]
foreach line [split [read $f] \n] {
    if {[string trim $line] ne ""} {
        lappend slow_leaves $line
    }
}
close $f

# Clock skew at SS
# clock_report.tcl holds skew to 80 ps at every corner. In R15 the routed
# tree read 81.7 ps at SS, from one macro clock pin (u_acc_a1/u_macro,
# 248.9 ps) against the write-back leaf of u_payload (330.6 ps); the
# earliest register was 264.5 ps. A macro pin more than macro_skew_bound_ps
# ahead of the latest sink gets a smaller pin buffer, chosen on the routed
# wires at SS in a session of its own (flow/scripts/macro_clock_skew.tcl).
# The bound leaves 4 ps of the limit for the reroute. The swap comes ahead
# of the need for a repair, so that the hold at the macro's inputs at FF and
# the setup from its read data at SS are judged, and repaired, with the new
# arrival.
set macro_skew_bound_ps 76.0
exec env MACRO_SKEW_DB=$eco_input MACRO_SKEW_SPEF=$before_spef \
    MACRO_SKEW_OUT=build/pd/reports/5_3_macro_clock_buffers.txt MACRO_SKEW_BOUND_PS=$macro_skew_bound_ps \
    openroad -no_init -exit -threads 8 flow/scripts/macro_clock_skew.tcl \
    >@ stdout 2>@ stderr
set macro_swaps {}
set f [open build/pd/reports/5_3_macro_clock_buffers.txt r]
foreach line [split [read $f] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(macro_clkbuf_\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> buffer master before after]} {
        error "ECO: unparsed line in 5_3_macro_clock_buffers.txt: $line"
    }
    lappend macro_swaps [list $buffer $master $before $after]
}
close $f

global_route -start_incremental

foreach swap $macro_swaps {
    lassign $swap buffer master before after
    set inst [$block findInst $buffer]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "ECO: no instance $buffer or master $master"
    }
    puts [format "ECO: %s %s -> %s, its macro clock pin %.1f -> %.1f ps at SS" \
        $buffer [[$inst getMaster] getName] $master $before $after]
    $inst swapMaster $new_master
}

# Output port buffers
# Global route buffers the output ports (flow/scripts/port_buffers.tcl);
# a port left without one is buffered here.
set port_buffers [buffer_output_ports $block ECO]

# Hold margin at FF
# A flat analysis of the switch times hold inside a copy a few ps worse than
# the block alone: scripts/flat_column.tcl measured the change on two copies
# of R12 in a column (doc/integration.rst). The block therefore keeps at
# least hold_target_ps of hold at FF on its own routed wires, and the ECO
# repairs hold whenever the routed database is under that target, not only
# when it is negative. It repairs to hold_repair_margin_ps, since the reroute
# of the repaired nets and their neighbours moves slack by a few ps: in R12
# the ECO repaired to 5 ps on the routed wires and its own extraction after
# the reroute read +2.9 ps. The result is judged on that extraction (below),
# and flow/scripts/eco.sh runs a second round when it is under the target.
set hold_target_ps 6.0
set hold_repair_margin_ps 12.0

# Setup target
# Release 1.2 asks for at least +20 ps of setup at SS at sign-off. In its
# routed database before the ECO (R15's first ECO) setup at SS was +18.3 ps,
# down from +36.0 ps at global route, all four endpoints under 25 ps
# launched by u_acc_a1/bypass: an AO21x1 in u_acc_a1 and an AO22x1 in
# u_lanes drive 14.6 and 11.9 fF of routed wire into the lanes (160 and
# 134 ps of slew, 75 and 100 ps of delay). The ECO therefore repairs
# whenever setup at SS is under setup_target_ps, and repairs to
# setup_repair_margin_ps, 5 ps more, for the reroute of the repaired nets
# and their neighbours (R13's reroute moved untouched endpoints by up to
# 4 ps). The ECO's extraction read setup at SS as sign-off did in R13
# (+22.3 ps both).
set setup_target_ps 20.0
set setup_repair_margin_ps 25.0

# Need for a repair
# Each reroute of the routed block risks DRT-1231 and changes nets that the
# repair left alone, so the ECO repairs only when the routed database misses
# a limit or the hold target: setup at SS in func, hold at SS below 0 or at
# FF below the target, slew or capacitance. It then repairs with the margins
# below; otherwise it changes nothing.
set_case_analysis 0 [get_ports scan_en]
set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
unset_case_analysis [get_ports scan_en]
set hold_slow_worst [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]
set hold_fast_worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set repair [expr {$setup_worst < $setup_target_ps || $hold_slow_worst < 0 || $hold_fast_worst < $hold_target_ps ||
                  $slew_violations > 0 || $cap_violations > 0}]
puts [format "ECO round %d: routed setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF (target %.1f), %d slew and %d capacitance violations, %d clock leaves over %.0f ps at TT, %d macro pin buffers slowed, repair %s" \
    $eco_round $setup_worst $hold_slow_worst $hold_fast_worst $hold_target_ps $slew_violations $cap_violations \
    [llength $slow_leaves] $clock_slew_target [llength $macro_swaps] \
    [expr {$repair || [llength $slow_leaves] > 0 || [llength $macro_swaps] > 0 ? "needed" : "not needed"}]]

# Repair
# Slew and capacitance first, then setup at SS in functional mode and hold
# with scan_en free, as in the earlier stages. Pin swaps and buffer
# removal are left out, since both rewire nets in place and the snapshot
# then misses them. Slew and capacitance are repaired 15% inside their
# limits, since the reroute changes nets that the repair left alone: in R07
# x1_data[7] (an INVx1 driving 83 um) grew from 18.9 to 21.3 fF of wire and
# went over the 320 ps slew limit at SS (351.7 ps).
if {$repair} {
    repair_design -slew_margin 15 -cap_margin 15
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_repair_margin_ps -skip_pin_swap -skip_buffer_removal -verbose
    unset_case_analysis [get_ports scan_en]
    source flow/scripts/hold_guard.tcl
    hold_guard_on
    repair_timing -hold -hold_margin $hold_repair_margin_ps -skip_pin_swap -skip_buffer_removal -verbose
    repair_input_hold -hold_margin $hold_repair_margin_ps -skip_pin_swap -skip_buffer_removal
    hold_guard_off
    report_corner_slack eco_repaired_estimate
}

# Slow clock leaves, split after the repairs: cells that odb creates leave
# the parasitics estimator in a state that stops repair_design (EST-0104,
# flow/scripts/clock_leaves.tcl). The copy takes the far half of the sinks
# along the leaf's longer side and stays beside the original, as at global
# route.
foreach line $slow_leaves {
    # Read by pattern, not as a Tcl list, which would drop the escape in a
    # name such as clknet_leaf_3_u_acc_b1\/buffer_clk.
    if {![regexp {^(\S+)\s+(\S+)$} $line -> net_name worst]} {
        error "ECO: unparsed line in 5_3_slow_leaves.txt: $line"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "ECO: no clock leaf net $net_name"
    }
    set inst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq ""} {
        error "ECO: clock leaf net $net_name has no driver"
    }
    set placed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend placed [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_eco]
    set clone_net [odb::dbNet_create $block ${net_name}_eco]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach entry [lrange $placed [expr {[llength $placed] / 2}] end] {
        [lindex $entry 0] connect $clone_net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    puts [format "ECO: split clock leaf %s (slowest sink %.1f ps at TT), %d of %d sinks to %s" \
        $net_name $worst [expr {[llength $placed] - [llength $placed] / 2}] [llength $placed] [$clone getName]]
}
if {$repair || $port_buffers > 0 || [llength $slow_leaves] > 0 || [llength $macro_swaps] > 0} {
    detailed_placement
}
check_placement -verbose
global_connect

# Touched nets
# A net is taken up when its pins changed or when one of its cells was
# resized or moved. New nets have no wiring yet.
set touched_cells {}
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend touched_cells $inst
    }
}
set touched_nets [dict create]
foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched_nets $name $net
    }
}

# Neighbours
# A new or moved cell can cover the access points that a neighbour's pins
# had, and the router then stops (DRT-1231) on a net that the repair did not
# touch. The nets of every cell within 2 um of a touched one are taken up
# too. Cells are looked up in 10 um bins.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set reach [expr {2 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins $x,$y $inst
        }
    }
}
set neighbours [dict create]
foreach inst $touched_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} {
                continue
            }
            foreach other [dict get $bins $x,$y] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 &&
                    [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1 &&
                    ![[$other getMaster] isBlock]} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
puts "ECO: [dict size $neighbours] cells within reach of a touched one"
set rewired 0
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "ECO: [llength $touched_cells] cells added or changed, [dict size $touched_nets] nets touched, $rewired wires taken up"
if {[dict size $touched_nets] == 0} {
    puts "ECO: no change"
}

set changes [dict size $touched_nets]

# Scan-enable nets
# R09 took up the wires of all 342 nets on SE pins before routing (12,269
# pins), since its first two stops were on SE pins of untouched nets. Its
# router then stopped on a D and an SI pin in the same pass, so the take-up
# did not prevent the stop and made each attempt reroute more; it is left
# out, and a pin that stops an attempt is taken up by the next one (below).

# Pins without access
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch. R08 stopped so twice at the same point of
# its second pass, 45 minutes in, on u_slot0/buffer_data[86]$_DFF_P_/SE.
# A detailed_route run again in the same session reads the whole design as
# new and routed every net again (R08: 23,520 violations in the first pass
# against 11,866), so the stage is restarted instead (flow/scripts/eco.sh):
# the pins that stopped an earlier attempt come in the file ECO_PINS, and
# the wires of the nets on them are taken up here, before routing.
set pins_without_access {}
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
    set f [open $::env(ECO_PINS) r]
    foreach line [split [read $f] \n] {
        if {[string trim $line] ne ""} {
            lappend pins_without_access [string trim $line]
        }
    }
    close $f
}
proc pin_net {block pin} {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    # The database keeps the escapes of the netlist (buffer_data\[86\]); a
    # name read as a Tcl list has lost them.
    set inst "NULL"
    foreach name [list $inst_name [string map {\\ {}} $inst_name] \
                      [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            break
        }
    }
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: the pin $pin that stopped the router has no net"
    }
    return [$iterm getNet]
}
foreach pin [lsort -unique $pins_without_access] {
    set net [pin_net $block $pin]
    if {$net eq ""} {
        error "ECO: no cell for the pin $pin that stopped the router"
    }
    set wired [expr {[$net getWire] ne "NULL"}]
    if {$wired} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched_nets [$net getName] $net
    puts "ECO: $pin stopped the router before, net [$net getName] taken up (wired: $wired)"
}

# Route the touched nets
global_route -end_incremental -congestion_report_file build/pd/reports/5_3_eco_congestion.rpt
if {$changes > 0} {
    detailed_route \
        -output_drc build/pd/reports/5_3_eco_drc.rpt \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
} else {
    puts "ECO: no change, the routed database is kept as it is"
    set violations 0
}
check_antennas -report_file build/pd/reports/5_3_eco_antennas.rpt

write_db build/pd/5_3_eco.odb

# Checks
if {![design_is_routed -verbose]} {
    error "some nets are not routed after the ECO"
}
if {$violations > 0} {
    error "the ECO route left $violations DRC violations, see build/pd/reports/5_3_eco_drc.rpt"
}

# Timing of the result
# The database is written, so the extraction may now drop the patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/pd/5_3_eco.spef
read_spef -corner slow build/pd/5_3_eco.spef
read_spef -corner fast build/pd/5_3_eco.spef
report_corner_slack eco
# Judged on this extraction: flow/scripts/eco.sh reads this line.
set hold_fast_after [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set_case_analysis 0 [get_ports scan_en]
set setup_after [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
unset_case_analysis [get_ports scan_en]
puts [format "ECO round %d: hold at FF %.1f ps and setup at SS %.1f ps after the reroute, target %.1f ps and %.1f ps: %s" \
    $eco_round $hold_fast_after $setup_after $hold_target_ps $setup_target_ps \
    [expr {$hold_fast_after >= $hold_target_ps && $setup_after >= $setup_target_ps ? "met" : "under"}]]
report_worst_paths
# Slew and capacitance on the extracted result, for the log; sign-off judges.
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
if {[catch {write_hold_endpoints build/pd/reports/5_3_eco_round${eco_round}_after_hold_ff.txt 500} message]} {
    puts "write_hold_endpoints: not written: $message"
}

# Scan branches of registers near the setup bar, sourced by cts.tcl once the
# constraints after the tree are read and the clocks are propagated
#
# Hold repair pads a short scan link by a buffer at the driving pin, and the
# functional loads of the same QN net with less than the hold margin then sit
# behind that buffer too. In R14 global route's hold repair put one at the
# QN pin of u_acc_b1/bypass, whose scan link to u_acc_b0/buffer_address[3]
# is 7 um long, and the bypass flag's functional paths lost 31 ps of setup.
# A register whose QN is less than branch_slack_ps from the setup bar at SS
# (functional mode, scan_en held at 0) therefore drives its scan link through
# a BUFx2 of its own, placed beside it. The scan link is the buffer's only
# load, so hold buffers for the scan path go behind it and the functional
# loads keep the QN net to themselves.

set branch_slack_ps 100.0
set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$branch_master eq "NULL" || $branch_master eq ""} {
    error "scan_branches: BUFx2_ASAP7_75t_R not found"
}
set block [ord::get_db_block]

# The scan load on a QN net: a scan flop's SI or a scan-out gate's input
proc branch_scan_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $iterm
        } elseif {[string match scan_out*_gate [$inst getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

set_case_analysis 0 [get_ports scan_en]
set candidates {}
set unread 0
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
        continue
    }
    # The pin is taken from the cell, not by name: a name such as
    # buffer_address[3] would be read as a pattern.
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {![string is double -strict $slack]} {
        # A QN with no functional load (the chain's own link only) is untimed
        # with scan_en at 0, and has no functional path to protect.
        incr unread
        continue
    }
    if {$slack < $branch_slack_ps} {
        lappend candidates [list $inst $slack]
    }
}
unset_case_analysis [get_ports scan_en]

set branches 0
set skipped 0
foreach entry [lsort -real -index 1 $candidates] {
    lassign $entry inst slack
    set net [[$inst findITerm QN] getNet]
    set scan_loads [branch_scan_load $net]
    if {[llength $scan_loads] != 1} {
        # No scan link on the QN net itself (the chain reaches the next flop
        # through a repair buffer already), so there is nothing to split.
        incr skipped
        continue
    }
    set functional 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr functional
        }
    }
    incr functional -1
    if {$functional == 0} {
        incr skipped
        continue
    }
    set scan_load [lindex $scan_loads 0]
    set branch_net [odb::dbNet_create $block "scan_branch_${branches}_net"]
    set buffer [odb::dbInst_create $block $branch_master "scan_branch_${branches}"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    $scan_load disconnect
    $scan_load connect $branch_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "scan_branch_%d: %s (%.1f ps) drives %s/%s through a BUFx2" $branches \
        [$inst getName] $slack [[$scan_load getInst] getName] [[$scan_load getMTerm] getName]]
    incr branches
}
puts [format "scan branches: %d registers under %.0f ps of setup slack at SS, %d given a branch buffer, %d left (no direct scan link or no functional load); %d QN pins untimed in functional mode" \
    [llength $candidates] $branch_slack_ps $branches $skipped $unread]

# Hold repair kept off the functional nets of the scan-branch registers
# (flow/scripts/scan_branches.tcl), sourced by the stages that repair hold
#
# repair_timing -hold walks a failing hold path from its start and pads it at
# the first driver that has loads under the hold margin, moving every such
# load behind the new buffer. For a scan link that first driver is the
# launching flop's QN, so the functional loads of that QN under the margin
# end up behind the padding as well (R14: hold13113 at u_acc_b1/bypass QN,
# 31 ps of setup lost). The QN net of each register that drives its scan link
# through a scan_branch_* buffer is marked do-not-touch during hold repair
# only, so the padding goes to the next driver on the path, the branch
# buffer, whose only load is the scan link. Setup repair and the other
# repairs keep the net free.

proc hold_guard_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_branch_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc hold_guard_on {} {
    set ::hold_guarded [hold_guard_nets]
    foreach net $::hold_guarded {
        $net setDoNotTouch 1
    }
    puts "hold guard: [llength $::hold_guarded] scan-branch register nets closed to hold repair"
}

# Each guarded net must come out of hold repair with no hold buffer among
# its loads; one that has one means the guard did not hold, and the stage
# stops rather than go on with the functional paths padded.
proc hold_guard_off {} {
    set padded {}
    foreach net $::hold_guarded {
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
                lappend padded "[$net getName] -> [[$iterm getInst] getName]"
            }
        }
    }
    puts "hold guard: [llength $::hold_guarded] nets opened again, [llength $padded] padded by hold repair"
    if {[llength $padded] > 0} {
        error "hold guard: hold repair padded guarded nets: [join $padded {, }]"
    }
}

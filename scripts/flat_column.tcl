# Flat timing of a column of two prion_agg copies, one corner and one mode a
# session, in sta.
#
# FLAT_DESIGN=column: both copies of the final netlist under column_flat
# (scripts/flat_column_inputs.tcl), each copy's SPEF read under its instance
# path, the timestamp link with the routed gap's parasitics, and clk,
# cfg_clk and scan_en fed from top ports through the switch's feed buffers.
# FLAT_DESIGN=block: the block alone, its clock ports driven by the block
# SDC's BUFx4, for the same endpoints. Both get the block SDC's clocks,
# uncertainty, derates and crossing exceptions and no port budgets.
#
# Environment: FLAT_DESIGN (column or block), FLAT_CORNER (SS or FF),
# FLAT_MODE (func or shift), FLAT_NETLIST, FLAT_SPEF (the block's final
# netlist and SPEF), FLAT_INPUTS (folder of flat_column_inputs.tcl),
# FLAT_RESULT (the result file), FLAT_ENDPOINTS (block only: the column's
# result file, whose endpoints are looked up).
#
# Result lines, one field list each (times in ps):
#   annotation <design> unannotated <n> partial <n> dangling <n>
#   clock_pin <copy> <clock> slew <ps> arrival <ps>
#   worst <scope> <check> <slack> <endpoint> <startpoint>
#   endpoint <scope> <check> <slack> <endpoint>
#   lookup <check> <slack|none> <endpoint>
#   done
# scope is upper or lower (inside a copy), link, or block.

source flow/scripts/corners.tcl

foreach name {FLAT_DESIGN FLAT_CORNER FLAT_MODE FLAT_NETLIST FLAT_SPEF FLAT_RESULT} {
    if {![info exists ::env($name)]} {
        puts "flat_column: $name is not set"
        exit 1
    }
}
set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$design ni {column block} || $corner ni {SS FF} || $mode ni {func shift}} {
    puts "flat_column: unknown design, corner or mode: $design $corner $mode"
    exit 1
}
set inputs build/flat_column/inputs
if {[info exists ::env(FLAT_INPUTS)]} {
    set inputs $::env(FLAT_INPUTS)
}

# Endpoints listed for each scope and check
set listed 20

proc fail {message} {
    puts "flat_column: $message"
    puts "flat_column: FAIL"
    exit 1
}

# Times come back in the Liberty's unit, ps for ASAP7.
proc ps {time} {
    return [format %.1f $time]
}

set result [open $::env(FLAT_RESULT).part w]

if {[catch {
    # One corner a session: with several loaded, a generated clock's
    # latency and the fast views mix the corners.
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    read_verilog $::env(FLAT_NETLIST)
    if {$design eq "column"} {
        read_verilog $inputs/column_flat.v
        link_design column_flat
        read_spef -path u_upper $::env(FLAT_SPEF)
        read_spef -path u_lower $::env(FLAT_SPEF)
        # Read last: the nets that cross a copy's edge, stitched from
        # the copies' port nets and the wires between them
        read_spef $inputs/top.spef
    } else {
        link_design prion_agg
        read_spef $::env(FLAT_SPEF)
    }
} message]} {
    fail "reading the design stopped: $message"
}

# Parasitics
# Every driven net must carry parasitics: a net without them would be timed
# as a bare pin load. A driver whose net has no load (an unused input bit or
# a dangling output of synthesis) needs none; it is counted apart.
proc net_loads {pin} {
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
            if {$other ne $pin && [sta::Pin_is_leaf $other] &&
                [get_property $other direction] in {input inout}} {
                incr loads
            }
        }
    }
    return $loads
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set state ""
set unannotated {}
set dangling 0
set partial {}
set counts {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set state unannotated
        lappend counts $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set state partial
        lappend counts $count
    } elseif {$state eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "the annotation report names $name, which is no pin"
        }
        if {[net_loads $pin] == 0} {
            incr dangling
        } else {
            lappend unannotated $name
        }
    } elseif {$state eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$state eq "partial" && [regexp {^  (\S+)$} $line]} {
        # a load pin without parasitics, under its driver
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in the parasitic annotation report: $line"
    }
}
if {[llength $counts] != 2 || [lindex $counts 1] != [llength $partial] ||
    [lindex $counts 0] != [llength $unannotated] + $dangling} {
    fail "the parasitic annotation report does not add up: $counts"
}
puts $result "annotation $design unannotated [llength $unannotated] partial [llength $partial] dangling $dangling"
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
    puts "without parasitics: [lrange $unannotated 0 19]"
    puts "partly without parasitics: [lrange $partial 0 19]"
    close $result
    fail "[llength $unannotated] nets without parasitics and [llength $partial] partly without"
}

# Constraints
# Both designs get the block SDC's clocks, uncertainty, derates and crossing
# exceptions, the column on its top ports and the block on its own. Neither
# gets the block's port budgets: the copies' inputs and outputs other than
# the link are left unconstrained in the column, and so are the block's, so
# that in both only the paths inside the block (and the link) are timed.
# The block alone is driven as sign-off drives it, by the SDC's BUFx4 on
# each clock port; the column by the feeds of flat_column_inputs.tcl.
set periods [expr {$mode eq "func" ? {clk 1250 cfg_clk 4000} : {clk 5000 cfg_clk 5000}}]
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
if {$design eq "column"} {
    set_input_transition 20 [get_ports {clk cfg_clk scan_en}]
    set scopes {upper lower}
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk cfg_clk scan_en}]
    set scopes {block}
}
# scan_en is held low in func. In shift it is left free rather than held
# high: OpenSTA passes no clock edge through an ICG whose test enable is
# held at 1, which would leave every register behind a clock gate untimed
# (the sign-off tool times them). Free, it times the scan and the
# functional data paths at the shift clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set bound [dict get $periods clk]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Clock at the copies' pins, read at the first cell inside each copy
if {$design eq "column"} {
    foreach copy {upper lower} {
        foreach clock {clk cfg_clk} {
            set first {}
            foreach pin [get_pins -quiet -of_objects [get_nets u_$copy/$clock]] {
                if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
                    lappend first $pin
                }
            }
            if {[llength $first] != 1} {
                fail "expected one cell on u_$copy/$clock, found [llength $first]"
            }
            set pin [lindex $first 0]
            puts $result [format "clock_pin %s %s slew %s arrival %s" $copy $clock \
                [ps [get_property $pin slew_max]] [ps [get_property $pin arrival_max_rise]]]
        }
    }
}

# Paths inside a scope start and end at cells of it (a name without a '/'
# is a port), and a copy's paths start and end under its instance.
proc scope_prefix {scope} {
    return [expr {$scope eq "block" ? "" : "u_$scope/"}]
}
proc inside {scope name} {
    set prefix [scope_prefix $scope]
    if {$prefix eq ""} {
        return [expr {[string first / $name] > 0}]
    }
    return [expr {[string first $prefix $name] == 0}]
}

proc report_scope {scope check paths} {
    global result listed
    set kept {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        if {$scope eq "link" || ([inside $scope $endpoint] && [inside $scope $startpoint])} {
            lappend kept $path
        }
    }
    if {[llength $kept] == 0} {
        fail "no $check path in scope $scope"
    }
    set kept [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $kept]
    set worst [lindex $kept 0]
    puts $result [format "worst %s %s %s %s %s" $scope $check [ps [get_property $worst slack]] \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
    foreach path [lrange $kept 0 [expr {$listed - 1}]] {
        puts $result [format "endpoint %s %s %s %s" $scope $check [ps [get_property $path slack]] \
            [get_full_name [get_property $path endpoint]]]
    }
    # Reported now: the next search frees these path objects.
    puts "Worst $check path, $scope:"
    sta::report_path_end $worst
}

sta::set_report_path_format full_clock_expanded
# The worst paths of the design, sorted into scopes. No port is
# constrained, so the lists hold only paths between cells.
foreach check {setup hold} side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1]
    foreach scope $scopes {
        report_scope $scope $check $paths
    }
}
if {$design eq "column"} {
    set links [get_pins u_lower/ts_in*]
    if {[llength $links] != 48} {
        fail "expected 48 ts_in pins on u_lower, found [llength $links]"
    }
    foreach check {setup hold} side {max min} {
        set paths [find_timing_paths -through $links -path_delay $side \
                       -group_path_count 48 -endpoint_path_count 1]
        report_scope link $check $paths
    }
}

# The block's slack on the endpoints inside the column's copies
if {$design eq "block" && [info exists ::env(FLAT_ENDPOINTS)]} {
    set f [open $::env(FLAT_ENDPOINTS) r]
    set lines [split [read $f] \n]
    close $f
    set seen [dict create]
    foreach line $lines {
        if {![regexp {^(?:worst|endpoint) (upper|lower) (setup|hold) \S+ u_(?:upper|lower)/(\S+)} \
                  $line -> scope check endpoint]} {
            continue
        }
        if {[dict exists $seen $check,$endpoint]} {
            continue
        }
        dict set seen $check,$endpoint 1
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "the column's endpoint $endpoint is not a pin of the block"
        }
        # The worst path to the pin from inside the block (a start without a
        # '/' is a port)
        set paths [find_timing_paths -to $pin -path_delay $side -endpoint_path_count 20 \
                       -group_path_count 20]
        set slack none
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            if {[string first / $start] < 0} {
                continue
            }
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack ne "none"} {
            set slack [ps $slack]
        }
        puts $result "lookup $check $slack $endpoint"
    }
}

puts $result done
close $result
file rename -force $::env(FLAT_RESULT).part $::env(FLAT_RESULT)

puts "flat_column: $design $corner $mode written to $::env(FLAT_RESULT)"

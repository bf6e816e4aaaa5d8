# Timestamp path between two copies of prion_agg in a column, timed on the Liberty models

set views build/views
if {[info exists ::env(TIMESTAMP_VIEWS)]} {
    set views $::env(TIMESTAMP_VIEWS)
}
set out build/timestamp
file mkdir $out

# Copies stand one register-bus gap apart, and each ts_out bit runs straight
# down on M5 into the ts_in bit of the copy below.
set gap_um 10.8
if {[info exists ::env(TIMESTAMP_GAP_UM)]} {
    set gap_um $::env(TIMESTAMP_GAP_UM)
}
set period_ps 1250.0
set setup_uncertainty_ps 30.0
set hold_uncertainty_ps 8.0

# Wire load of one link from the platform's M5 capacitance. Its resistance
# (about 0.2 kohm for the 10.8 um gap) adds well under 1 ps and is left out.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_layer_rc -layer M5 .*-capacitance (\S+)} $rc_text -> m5_ff_per_um]} {
    error "no M5 capacitance in the platform's setRC.tcl"
}
set link_ff [expr {$gap_um * $m5_ff_per_um}]

# Two copies, the upper one driving the lower one's timestamp
set netlist [open $out/column_pair.v w]
puts $netlist "module column_pair (clk, ts_in, ts_out);
  input clk;
  input \[47:0\] ts_in;
  output \[47:0\] ts_out;
  wire \[47:0\] ts_link;
  prion_agg u_upper (.clk(clk), .ts_in(ts_in), .ts_out(ts_link));
  prion_agg u_lower (.clk(clk), .ts_in(ts_link), .ts_out(ts_out));
endmodule"
close $netlist

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/prion_agg_$corner.lib
}
read_verilog $out/column_pair.v
link_design column_pair

# Both copies get clk at the same instant, as a balanced switch tree gives it.
# The clock is propagated, because each model's arcs already hold its own
# tree. With an ideal clock OpenSTA takes the tree delay back out of the
# clock-to-output arcs, which made setup look 84 ps better at SS.
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty_ps [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty_ps [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_load $link_ff [get_nets ts_link*]
puts [format "link: %.1f um of M5, %.2f fF" $gap_um $link_ff]

# Worst bit at each corner
set failed 0
set links [get_pins u_lower/ts_in*]
if {[llength $links] != 48} {
    error "expected 48 ts_in pins on u_lower, found [llength $links]"
}
puts "corner check  clock_to_output_ps  constraint_ps  uncertainty_ps  slack_ps  worst_bit"
foreach corner $corners {
    foreach check {setup hold} side {max min} uncertainty [list $setup_uncertainty_ps $hold_uncertainty_ps] {
        set paths [find_timing_paths -to $links -path_delay $side -corner $corner \
                       -group_path_count 48 -endpoint_path_count 1]
        if {[llength $paths] != 48} {
            puts "$corner $check: [llength $paths] of 48 links timed"
            set failed 1
            continue
        }
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        # Path times come back in seconds.
        set arrival [expr {[$worst data_arrival_time] * 1e12}]
        set required [expr {[$worst data_required_time] * 1e12}]
        set clock_edge [expr {$check eq "setup" ? $period_ps : 0.0}]
        set constraint [expr {$check eq "setup" ? $clock_edge - $uncertainty - $required : $required - $uncertainty}]
        set slack [expr {[$worst slack] * 1e12}]
        puts [format "%-6s %-6s %18.1f %14.1f %15.1f %9.1f  %s" $corner $check \
            $arrival $constraint $uncertainty $slack [get_full_name [$worst pin]]]
        if {$slack < 0} {
            set failed 1
        }
    }
}

foreach corner $corners {
    report_checks -to $links -path_delay min_max -corner $corner -digits 1 -fields {cap slew}
}

if {$failed} {
    puts "timestamp_path: FAIL"
    exit 1
}
puts "timestamp_path: PASS"

# Inputs of the flat timing of a column of two prion_agg copies
# (scripts/flat_column.tcl): the top netlist, and the parasitics of the
# timestamp link from the routed gap of scripts/column_route.tcl (gap.spef),
# which scripts/flat_column_spef.py stitches to the copies' port nets.
#
# Environment: FLAT_COLUMN_DB (column_route's database, default
# build/column/column_pair.odb), FLAT_INPUTS (output folder, default
# build/flat_column/inputs).

set platform $::env(FLOW_HOME)/platforms/asap7
set column_db build/column/column_pair.odb
if {[info exists ::env(FLAT_COLUMN_DB)]} {
    set column_db $::env(FLAT_COLUMN_DB)
}
set out build/flat_column/inputs
if {[info exists ::env(FLAT_INPUTS)]} {
    set out $::env(FLAT_INPUTS)
}
file mkdir $out

# Gap wires
# The link nets ts_link[0] to ts_link[47] join u_upper's ts_out to u_lower's
# ts_in across the gap, as column_route routed them. Their parasitics come
# from the platform's extraction rules, as the block's own do.
if {![file exists $column_db]} {
    puts "flat_column_inputs: no routed column $column_db (make column-route)"
    puts "flat_column_inputs: FAIL"
    exit 1
}
read_db $column_db
set block [ord::get_db_block]
set links 0
foreach net [$block getNets] {
    if {[string match {ts_link*} [$net getName]]} {
        if {[$net getWire] eq "NULL"} {
            puts "flat_column_inputs: [$net getName] has no routed wire in $column_db"
            puts "flat_column_inputs: FAIL"
            exit 1
        }
        incr links
    }
}
if {$links != 48} {
    puts "flat_column_inputs: expected 48 routed ts_link nets in $column_db, found $links"
    puts "flat_column_inputs: FAIL"
    exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/gap.spef
# The SPEF names its nets through a name map.
set f [open $out/gap.spef r]
set spef_text [read $f]
close $f
set gap_nets 0
foreach {line index} [regexp -all -inline -line {^\*(\d+) ts_link\[\d+\]$} $spef_text] {
    if {[regexp -line "^\\*D_NET \\*$index " $spef_text]} {
        incr gap_nets
    }
}
if {$gap_nets != 48} {
    puts "flat_column_inputs: gap.spef holds $gap_nets of the 48 ts_link nets"
    puts "flat_column_inputs: FAIL"
    exit 1
}

# Clock and scan-enable feeds
# At a copy, a switch's clock tree ends in a strong clock buffer beside the
# copy's clock pin. The feed here is the buffer of the block's own tree,
# BUFx12_ASAP7_75t_SL (flow/scripts/cts.tcl), which a tree built by the same
# tool in the same kit also uses, one for each copy and clock, 20 um of wire
# from the pin on the pin's own layer (clk on M4 at the west edge, cfg_clk on
# M5 at the north edge): the buffer stands in the channel beside the copy.
# The two buffers of a clock hang on one top port through two equal 102.6 um
# branches of M5, half the 205.2 um pitch of the copies in the column, as a
# balanced tree gives them; the port has a 20 ps transition, that of a tree
# level above. scan_en reaches both copies from one port on the same two
# branches. The wires' parasitics are written by scripts/flat_column_spef.py.
set feed_buffer BUFx12_ASAP7_75t_SL

set v [open $out/column_flat.v w]
puts $v "// Column of two prion_agg copies for flat timing (scripts/flat_column_inputs.tcl)
module column_flat (clk, cfg_clk, scan_en);
  input clk;
  input cfg_clk;
  input scan_en;
  wire clk_upper, clk_lower, cfg_clk_upper, cfg_clk_lower;
  wire \[47:0\] ts_link;
  $feed_buffer clkdrv_clk_upper (.A(clk), .Y(clk_upper));
  $feed_buffer clkdrv_clk_lower (.A(clk), .Y(clk_lower));
  $feed_buffer clkdrv_cfg_clk_upper (.A(cfg_clk), .Y(cfg_clk_upper));
  $feed_buffer clkdrv_cfg_clk_lower (.A(cfg_clk), .Y(cfg_clk_lower));
  prion_agg u_upper (.clk(clk_upper), .cfg_clk(cfg_clk_upper), .scan_en(scan_en), .ts_out(ts_link));
  prion_agg u_lower (.clk(clk_lower), .cfg_clk(cfg_clk_lower), .scan_en(scan_en), .ts_in(ts_link));
endmodule"
close $v
puts "flat_column_inputs: 48 link nets from $column_db, feeds of $feed_buffer"
puts "flat_column_inputs: PASS"

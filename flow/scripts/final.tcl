# Fill, final database, DEF, netlist and parasitics of prion_agg

source flow/scripts/corners.tcl

read_db build/pd/5_3_eco.odb
read_slow_fast
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill
# Plain filler only, since decap cells placed after routing can break the
# spacing to the M1 wires already there. Every flavour is offered, because
# the filler placer matches the threshold implant of the cells beside a gap.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement

# Every row must be full. With a legal placement that holds when the cells
# cover exactly the rows' area.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {abs($row_area - $cell_area) > 0.5 * $dbu * $dbu} {
    error [format "cells cover %.2f of %.2f um2 of rows" \
        [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
}
puts [format "Rows full: %.2f um2" [expr {$row_area / $dbu / $dbu}]]

# Supplies of the fill and of every cell added since placement
global_connect

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches from the database.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_db build/pd/6_final.odb
write_def build/pd/6_final.def
write_verilog -remove_cells $physical_only build/pd/6_final.v

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/pd/6_final.spef
read_spef -corner slow build/pd/6_final.spef
read_spef -corner fast build/pd/6_final.spef

# Report
report_corner_slack final
report_worst_paths
report_design_area

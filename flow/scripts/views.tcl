# Liberty timing model of prion_agg at one corner (VIEW_CORNER: SS, TT or FF)

source flow/scripts/corners.tcl

set corner $::env(VIEW_CORNER)
file mkdir build/views

read_db build/pd/6_final.odb
read_one_corner $corner
read_spef build/pd/6_final.spef

# The SDC puts the switch's BUFx4 on every input, the clocks too, and
# write_timing_model would fold that driver into every arc (about 25 ps). It
# also puts 5 fF on every output, which the output arcs would carry in their
# delay and again through the load index of their tables (10.6 ps late on
# beat_data[304] at SS). The model is written from a copy without
# set_driving_cell and set_load, so that the switch times its own drivers
# and loads.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_(driving_cell|load)\s.*$} $constraints {} constraints
if {[regexp {set_driving_cell|set_load} $constraints]} {
    error "set_driving_cell or set_load is left in the copy of $::env(SDC_FILE)"
}
set copy [open build/views/prion_agg_$corner.sdc w]
puts -nonewline $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc build/views/prion_agg_$corner.sdc
set_propagated_clock [all_clocks]

# The switch sets the source latency, so the model carries only the block's
# own tree.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name prion_agg_[string tolower $corner] -cell_name prion_agg \
    build/views/prion_agg_$corner.lib

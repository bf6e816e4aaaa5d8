# Copy of a database whose synthesized cell area is doubled, so that its
# starting utilization is far above the 53% target

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
    error "$::env(AREA_DB) has no synthesized_cell_area property"
}
$property setValue [expr {2 * [$property getValue]}]
puts [format "synthesized_cell_area %.1f um2" [$property getValue]]

write_db $::env(AREA_OUT)

# Two copies of prion_agg stacked in a column, routed through the gap between them on the LEF abstract

set platform $::env(FLOW_HOME)/platforms/asap7
set lef build/views/prion_agg.lef
if {[info exists ::env(COLUMN_LEF)]} {
    set lef $::env(COLUMN_LEF)
}
set gap_um 10.8
if {[info exists ::env(COLUMN_GAP_UM)]} {
    set gap_um $::env(COLUMN_GAP_UM)
}
set out build/column
if {[info exists ::env(COLUMN_OUT)]} {
    set out $::env(COLUMN_OUT)
}
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster prion_agg]
if {$master eq "NULL"} {
    error "$lef holds no macro prion_agg"
}

# Ports reached in the gap
# The lower copy's register port faces the gap from below and the upper
# copy's scan port from above. The register bus enters from the west end of
# the gap and the scan wires from the east end, two M4 tracks apart.
set register_pins {}
set scan_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^(reg_|cfg_)} $name]} {
        lappend register_pins [list $name [$mterm getIoType]]
    } elseif {[regexp {^scan_} $name]} {
        lappend scan_pins [list $name [$mterm getIoType]]
    }
}
if {[llength $register_pins] != 85 || [llength $scan_pins] != 33} {
    error "expected 85 register and 33 scan pins, found [llength $register_pins] and [llength $scan_pins]"
}

# Placement in nanometres. The die ends at the copies' outlines, so the gap
# is the only room the router has below M8. Both origins sit on the 10.8 um
# grid when the gap is a whole number of pitches.
set gap [expr {round($gap_um * 1000)}]
set height [$master getHeight]
set die_width [$master getWidth]
set die_height [expr {2 * $height + $gap}]
set gap_bottom $height
set track_pitch 48
set track_offset 12
set first_track [expr {$track_offset + $track_pitch * int(ceil(($gap_bottom + 300 - $track_offset) / double($track_pitch)))}]
if {$first_track + 2 * $track_pitch * [llength $register_pins] > $gap_bottom + $gap} {
    error "the register pins do not fit along the end of a $gap_um um gap"
}

set def [open $out/column_pair.def w]
puts $def "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN column_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( $die_width $die_height ) ;
COMPONENTS 2 ;
- u_lower prion_agg + FIXED ( 0 0 ) N ;
- u_upper prion_agg + FIXED ( 0 [expr {$height + $gap}] ) N ;
END COMPONENTS
PINS [expr {[llength $register_pins] + [llength $scan_pins]}] ;"
foreach group [list $register_pins $scan_pins] x [list 0 $die_width] shape {{0 -12 84 12} {-84 -12 0 12}} {
    set y $first_track
    foreach entry $group {
        lassign $entry name direction
        lassign $shape left bottom right top
        puts $def "- $name + NET $name + DIRECTION $direction + USE SIGNAL\
            + PORT + LAYER M4 ( $left $bottom ) ( $right $top ) + FIXED ( $x $y ) N ;"
        incr y [expr {2 * $track_pitch}]
    }
}
puts $def "END PINS
NETS [expr {[llength $register_pins] + [llength $scan_pins] + 48}] ;"
foreach entry $register_pins {
    set name [lindex $entry 0]
    puts $def "- $name ( PIN $name ) ( u_lower $name ) ;"
}
foreach entry $scan_pins {
    set name [lindex $entry 0]
    puts $def "- $name ( PIN $name ) ( u_upper $name ) ;"
}
for {set i 0} {$i < 48} {incr i} {
    puts $def "- ts_link\[$i\] ( u_upper ts_out\[$i\] ) ( u_lower ts_in\[$i\] ) ;"
}
puts $def "END NETS
END DESIGN"
close $def

read_def $out/column_pair.def
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

if {[catch {global_route} message] || [catch {detailed_route -output_drc $out/drc.rpt} message]} {
    puts "column_route: the router stopped: $message"
    puts "column_route: FAIL"
    exit 1
}

# Result
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set violations [detailed_route_num_drvs]
puts "column_route: gap $gap_um um, [llength [[ord::get_db_block] getNets]] nets, $unrouted unrouted,\
    $violations router violations"
if {$unrouted > 0 || $violations > 0} {
    puts "column_route: FAIL"
    exit 1
}
# The routed column, whose gap wires the flat timing of two copies reads
# (scripts/flat_column_inputs.tcl)
write_db $out/column_pair.odb
puts "column_route: PASS"

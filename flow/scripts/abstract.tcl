# LEF abstract and pin order of prion_agg

source flow/scripts/settings.tcl

file mkdir build/views
read_db build/pd/6_final.odb

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    set text [format %.3f [expr {double($value) / $::dbu}]]
    return [regsub {\.?0+$} $text {}]
}

proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set lef [open build/views/prion_agg.lef w]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
UNITS
  DATABASE MICRONS $dbu ;
END UNITS

MACRO prion_agg
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN prion_agg 0 0 ;
  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# Signal pins, as placed
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [list [$bterm getName] $bterm]
    }
}
foreach entry [lsort -dictionary -index 0 $signals] {
    lassign $entry name bterm
    puts $lef "  PIN $name
    DIRECTION [$bterm getIoType] ;
    USE SIGNAL ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect $box]"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

# Supply pins
# Only the M9 straps are offered. The pin list in the database also holds the
# short pieces where the rails and the M6 to M8 straps meet the die edge, and
# the ends of each M9 strap. Those stay out, so the switch connects on its own
# M9 grid and nowhere else.
set top_layer [$tech findLayer M9]
foreach net_name {VDD VSS} use {POWER GROUND} {
    set straps {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                lappend straps [list [$box xMin] $box]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "$net_name has no M9 strap from the south to the north edge among its pins"
    }
    puts $lef "  PIN $net_name
    DIRECTION INOUT ;
    USE $use ;
    PORT
      LAYER M9 ;"
    foreach strap [lsort -integer -index 0 $straps] {
        puts $lef "        [rect [lindex $strap 1]]"
    }
    puts $lef "    END
  END $net_name"
    puts "$net_name: [llength $straps] M9 straps"
}

# Obstructions
# Implants and M1 to M7 are taken over the whole outline, as the cells, the
# macros and the signal wires fill it. M8 is obstructed only under the
# block's own straps, and M9 holds nothing but the supply pins.
set implants {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach master [dict values $masters] {
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
            dict set implants [$layer getName] 1
        }
    }
}

puts $lef "  OBS"
foreach layer [concat [lsort [dict keys $implants]] {M1 M2 M3 M4 M5 M6 M7}] {
    puts $lef "    LAYER $layer ;\n      [rect $die]"
}
set power_layer [$tech findLayer M8]
puts $lef "    LAYER M8 ;"
set power_straps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $power_layer} {
                puts $lef "      [rect $box]"
                incr power_straps
            }
        }
    }
}
if {$power_straps == 0} {
    error "no M8 strap found on VDD or VSS"
}
puts $lef "  END
END prion_agg

END LIBRARY"
close $lef
puts "M8 straps obstructed: $power_straps"
puts "Implants obstructed: [lsort [dict keys $implants]]"

# Pin order
# One section for each edge: north and south from west to east, east and west
# from south to north.
set sides [dict create N {} S {} E {} W {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
        E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    set position [expr {$side in {N S} ? $x : $y}]
    dict lappend sides $side [list [$bterm getName] $position]
}

set order [open build/views/prion_agg.pin_order w]
foreach side {N S E W} {
    puts $order "#$side"
    foreach entry [lsort -index 1 -integer [dict get $sides $side]] {
        puts $order [lindex $entry 0]
    }
}
close $order

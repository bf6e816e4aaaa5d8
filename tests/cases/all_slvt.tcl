# Copy of a database with every LVT and RVT standard cell swapped to its SLVT twin

read_db $::env(SWAP_DB)
set db [ord::get_db]

set swapped 0
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        incr missing
        continue
    }
    $inst swapMaster $twin
    incr swapped
}
puts "$swapped cells swapped to SLVT, $missing without a twin"
if {$swapped == 0} {
    error "no cell of $::env(SWAP_DB) was swapped"
}

write_db $::env(SWAP_OUT)

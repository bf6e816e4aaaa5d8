# Output port buffers of prion_agg
# The scan_out gates are added at stitching, after the flow's port buffers,
# so they drive their ports directly. Each output port whose driver is not a
# buffer gets a BUFx4 beside the port. Used at global route, so that the
# buffers are routed with the block, and again in the ECO, which finds none
# left unless a later step drove a port from another cell.
proc buffer_output_ports {block stage} {
    set port_buffer BUFx4_ASAP7_75t_L
    set dbu [$block getDbUnitsPerMicron]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set suffix [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -location [list $x [expr {$y + 1.0}]] \
            -buffer_name port_buffer_$suffix -net_name port_net_$suffix
        incr port_buffers
    }
    puts "$stage: $port_buffers output ports buffered"
    return $port_buffers
}

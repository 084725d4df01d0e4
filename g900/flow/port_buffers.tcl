# port buffers of the grade: the 800 MHz procedures, with each output's buffer driving its port alone

source base/flow/port_buffers.tcl

# insert_buffer puts every load of an output's net behind the new buffer, so the internal loads
# of a net that also leaves the block are moved back ahead of it.
rename add_port_buffers add_port_buffers_shared

proc add_port_buffers {{every_port 0}} {
    set count [add_port_buffers_shared $every_port]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set buffer [[$net getFirstOutput] getInst]
        if {![string match port_buffer_* [$buffer getName]]} {
            continue
        }
        set inside [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $inside
            }
        }
    }
    return $count
}

# port buffers
# Every port that switches gets a BUFx4 just inside the core beside its pin. The clocks have
# their own tree, the scan ports meet a flop, and a port driven by a tie cell never switches.

proc is_buffer_or_register {master} {
    return [expr {[$master isSequential] || [regexp {^BUF} [$master getName]]}]
}

proc port_location {bterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {2 * $dbu}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ports whose net reaches logic, or all switching ports with every_port
proc unbuffered_ports {{every_port 0}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in {core_clk fabric_clk}
            || [regexp {^scan_(in|out)} $name]} {
            continue
        }
        set logic 0
        set switching 0
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set switching 1
                    if {![is_buffer_or_register [[$iterm getInst] getMaster]]} {
                        set logic 1
                    }
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set switching 1
                if {![is_buffer_or_register [[$driver getInst] getMaster]]} {
                    set logic 1
                }
            }
        }
        if {$logic || ($every_port && $switching)} {
            lappend found $bterm
        }
    }
    return $found
}

proc add_port_buffers {{every_port 0}} {
    set count 0
    foreach bterm [unbuffered_ports $every_port] {
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [port_location $bterm] -buffer_name port_buffer_$name
        incr count
    }
    return $count
}

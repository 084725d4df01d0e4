# port buffers
# Every port that switches gets a BUFx4 just inside the core beside its pin. The clocks have
# their own tree, and a port driven by a tie cell never switches. The scan ports are stitched
# after global placement: scan_in meets a flop's SI pin, and each scan_out gets its buffer when
# its chain is stitched (buffer_scan_outputs), since the chain's last flop drives logic too.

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

# ports whose net reaches logic, or all switching ports with every_port; the scan ports are
# left out with skip_scan
proc unbuffered_ports {{every_port 0} {skip_scan 0}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in {core_clk fabric_clk}
            || ($skip_scan && [regexp {^scan_(in|out)} $name])} {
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
            # A register that drives the port and logic as well leaves the port on that logic's
            # wire, so then the other loads count too.
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set switching 1
                set master [[$driver getInst] getMaster]
                if {![is_buffer_or_register $master]} {
                    set logic 1
                } elseif {[$master isSequential]} {
                    foreach iterm [$net getITerms] {
                        if {![is_buffer_or_register [[$iterm getInst] getMaster]]} {
                            set logic 1
                        }
                    }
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
    foreach bterm [unbuffered_ports $every_port 1] {
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [port_location $bterm] -buffer_name port_buffer_$name
        incr count
    }
    return $count
}

# A BUFx4 beside each scan_out pin that a buffer doesn't drive yet, between the chain's last
# flop and the port. That flop's QN also drives its functional loads, which stay on the flop's
# net.
proc buffer_scan_outputs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {![regexp {^scan_out\[(\d+)\]$} $name -> index] || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inst [odb::dbInst_create $block $master port_buffer_scan_out_$index]
        $bterm disconnect
        if {[$block findNet $name] eq "NULL"} {
            set port_net [odb::dbNet_create $block $name]
        } else {
            set port_net [odb::dbNet_create $block port_net_scan_out_$index]
        }
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
        lassign [port_location $bterm] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr count
    }
    return $count
}

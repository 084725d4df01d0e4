# ECO 1 edits, shared by the planning sessions and the ECO itself
# Every object is found by query, so the edits apply to any build of release 1.0.

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc is_buffer_master {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# switching output ports of the core_clk port groups and the scan outputs, with the buffer at
# each port
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_master [[$driver getInst] getMaster]]} {
        return ""
    }
    return [$driver getInst]
}

# The net that the port's buffer chain starts from: the output of the first cell before the
# port that is not a buffer. Buffers and HB cells keep the level, so that net carries the same
# value as the port.
proc source_net {buffer} {
    set inst $buffer
    while {[is_buffer_master [$inst getMaster]]} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "[$inst getName] has an undriven input"
        }
        set inst [$driver getInst]
    }
    return $net
}

# output ports whose buffer also drives logic, as {port buffer {loads}}
proc readback_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set buffer [port_buffer $bterm]
        if {$buffer eq ""} {
            continue
        }
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend loads $iterm
            }
        }
        if {[llength $loads]} {
            lappend found [list $bterm $buffer $loads]
        }
    }
    return $found
}

# The internal loads of each such port move to the source net of its buffer chain. Only
# connections change, so the logic is kept and the port buffer drives the port alone.
proc move_readback_loads {} {
    set moved {}
    foreach entry [readback_ports] {
        lassign $entry bterm buffer loads
        set target [source_net $buffer]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $target
            lappend moved [list [$bterm getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$target getName]]
        }
    }
    return $moved
}

# A chain of delay cells ahead of an output port's buffer, placed at the buffer. Names start
# with eco1_ so that the frozen check can list them.
proc add_delay_cells {port masters} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
        error "port $port has no buffer"
    }
    set input [$buffer findITerm A]
    set net [$input getNet]
    set tag [string map {[ _ ] ""} $port]
    set index 0
    lassign [$buffer getLocation] x y
    $input disconnect
    foreach name $masters {
        incr index
        set cell [odb::dbInst_create $block [eco_master $name] eco1_hold_${tag}_$index]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block eco1_net_${tag}_$index]
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    $input connect $net
    return $index
}

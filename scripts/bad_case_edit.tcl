# broken copy (BAD_DB) of the routed database for one bad case (BAD_CASE), run by scripts/bad_cases.sh

source scripts/own_corner.tcl

set case $::env(BAD_CASE)
set target $::env(BAD_DB)

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

proc swap {inst replacement} {
    if {![$inst swapMaster $replacement]} {
        error "[$inst getName] can't take [$replacement getName]"
    }
}

# clock
# Every clock buffer of a register fed by a core_clk input port goes to the weakest hold buffer,
# so those registers clock late against the neighbours, and every register that drives a
# core_clk output port moves onto the root net of its clock tree, ahead of every buffer, so that
# it clocks early.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp {^(query|refill|grad)_} [$bterm getName]]} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[regexp {^(BUF|HB)} $name]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $found]
}

proc weaken_port_clocks {} {
    set weak [master HB1xp67_ASAP7_75t_R]
    set swapped {}
    foreach register [port_registers] {
        set driver [[[$register findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && ![dict exists $swapped [$buffer getName]]} {
            swap $buffer $weak
            dict set swapped [$buffer getName] 1
        }
    }
    return [dict keys $swapped]
}

proc output_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(query|refill|grad)_} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            set inst [$driver getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $name]} {
                set net [[$inst findITerm A] getNet]
            } else {
                if {[regexp {^(SDF|DFF)} $name]} {
                    dict set found [$inst getName] $inst
                }
                break
            }
        }
    }
    return [dict values $found]
}

proc early_output_clocks {} {
    set moved 0
    foreach register [output_registers] {
        set clock_pin [$register findITerm CLK]
        set net [$clock_pin getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper [[$driver getInst] findITerm A]
            if {[$upper getNet] eq "NULL"} {
                break
            }
            set net [$upper getNet]
        }
        if {$net ne [$clock_pin getNet]} {
            $clock_pin disconnect
            $clock_pin connect $net
            incr moved
        }
    }
    if {$moved == 0} {
        error "no output register moved up its clock tree"
    }
    return $moved
}

# SLVT, every second RVT cell
proc raise_slvt {} {
    set count 0
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*)_R$} $name -> stem]} {
            continue
        }
        if {[incr index] % 2} {
            continue
        }
        set twin [[ord::get_db] findMaster ${stem}_SL]
        if {$twin ne "NULL"} {
            swap $inst $twin
            incr count
        }
    }
    return $count
}

# merge loop, worst path on the smallest RVT cells until setup fails
proc slowest_twin {name} {
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> function]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_R\$" [$candidate getName]] &&
                    ($best eq "" || [$candidate getWidth] < [$best getWidth])} {
                set best $candidate
            }
        }
    }
    return $best
}

proc slow_merge_loop {} {
    set registers [concat [get_cells u_lse.state_sum*] [get_cells u_lse.running_exponent*]]
    set starts [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]
    set ends [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    set swapped {}
    for {set round 0} {$round < 10} {incr round} {
        set worst [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
        set slack [get_property $worst slack]
        puts [format "round %d: loop setup slack %.1f ps" $round $slack]
        if {$slack < 0} {
            return [dict keys $swapped]
        }
        # The pins run from the end back through the launching clock tree, so the walk stops at
        # the start register.
        set start [get_full_name [get_property $worst startpoint]]
        foreach pin [[$worst path] pins] {
            if {[get_full_name $pin] eq $start} {
                break
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [[$inst getMaster] getName]
            if {[dict exists $swapped [$inst getName]] || [string match SDF* $name]} {
                continue
            }
            set twin [slowest_twin $name]
            if {$twin ne "" && $twin ne [$inst getMaster]} {
                swap $inst $twin
                dict set swapped [$inst getName] [$twin getName]
            }
        }
    }
    error "the merge loop still meets setup after ten rounds"
}

# port
# The buffer of ahb_haddr[0] goes, so that the port meets the address decoder directly.
proc remove_port_buffer {} {
    set block [ord::get_db_block]
    set buffer ""
    foreach inst [$block getInsts] {
        if {[string match port_buffer_ahb_haddr_0* [$inst getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        error "no port buffer on ahb_haddr\[0\]"
    }
    set port_net [[$buffer findITerm A] getNet]
    set load_net [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$load_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $load_net
    return [llength $loads]
}

# shared
# The internal loads of grad_tvalid move from the net ahead of its port buffer onto the port's
# own net, as insert_buffer leaves them when nothing moves them back.
proc share_port_buffer {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm grad_tvalid] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    if {![string match port_buffer_* [$buffer getName]]} {
        error "grad_tvalid is driven by [$buffer getName], not a port buffer"
    }
    set inside [[$buffer findITerm A] getNet]
    set loads [lmap iterm [$inside getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $buffer ? $iterm : [continue]}}]
    if {![llength $loads]} {
        error "grad_tvalid has no internal load"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    return [llength $loads]
}

switch $case {
    clock {
        read_database
        set buffers [weaken_port_clocks]
        puts "[llength $buffers] clock buffers on HB1xp67: $buffers"
        puts "[early_output_clocks] output registers moved onto the root net of their clock tree"
    }
    slvt {
        read_database
        puts "[raise_slvt] RVT cells on SLVT"
    }
    loop {
        load_design
        puts "slowed: [slow_merge_loop]"
    }
    port {
        read_database
        puts "ahb_haddr\[0\] meets [remove_port_buffer] pins directly"
    }
    shared {
        read_database
        puts "grad_tvalid's port net takes [share_port_buffer] internal loads"
    }
    default {
        error "BAD_CASE must be clock, slvt, loop, port or shared"
    }
}
file mkdir [file dirname $target]
write_db $target

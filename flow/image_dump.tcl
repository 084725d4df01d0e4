# boxes and connectivity of a stage database for flow/image.py

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# instances
# Synthesis flattens the netlist, so only registers keep their unit in the name. Logic and
# repair buffers are written with unit "?" and their signal nets, and image.py takes their
# unit from the cells they connect to. Clock tree, hold, port and tie cells get unit "-".
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out "macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue

    if {[regexp {^(clkbuf|delaybuf|clkload)} $name] || [string match ICG* [$master getName]]} {
        set kind clock
    } elseif {[string match hold* $name]} {
        set kind hold
    } elseif {[string match SDFH* [$master getName]]} {
        set kind scan
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match *SL [$master getName]]} {
        set kind slvt
    } else {
        set kind cell
    }

    if {$kind in {clock hold tap} || [string match port_buffer* $name]
            || [string match TIE* [$master getName]]} {
        set unit -
    } elseif {[regexp {^([^./]+)[./]} $name -> unit]} {
        set unit [string map {\\ {}} $unit]
    } else {
        set unit ?
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$unit eq "-" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend nets [expr {[$iterm isOutputSignal] ? "o" : "i"}][$net getId]
    }
    puts $out "inst $kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $nets ,]"
}

# signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# upper power straps, on request
foreach net [$block getNets] {
    if {![$net isSpecial] || ![info exists ::env(IMAGE_POWER)]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M7 M8 M9}} continue
            puts $out "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out

# instance, pin and grid boxes of a stage database for flow/image.py

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]] || [string match ICG* [$master getName]]} {
        set kind clock
    } elseif {[string match hold* [$inst getName]]} {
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
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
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

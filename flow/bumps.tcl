# bump array over the block, shared by the power grid and the IR-drop sources

# Bumps stand on a 50 um pitch from the die's corner, with 16 um pads, VDD and VSS in a
# checkerboard (VDD where column plus row is even).
set bump_pitch 50.0
set bump_pad 16.0

# {rail x y} in um for every bump whose centre lies on the die
proc bump_sites {} {
    global bump_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set sites {}
    for {set column 0} {($column + 0.5) * $bump_pitch <= $width} {incr column} {
        for {set row 0} {($row + 0.5) * $bump_pitch <= $height} {incr row} {
            set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $rail [expr {($column + 0.5) * $bump_pitch}] [expr {($row + 0.5) * $bump_pitch}]]
        }
    }
    return $sites
}

# M9 boxes of a rail, in um
proc top_straps {rail} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
            }
        }
    }
    return $boxes
}

# the parts of the rail's M9 straps that lie under the pad at x, y
proc straps_under_pad {boxes x y} {
    global bump_pad
    set x0 [expr {$x - $bump_pad / 2}]
    set y0 [expr {$y - $bump_pad / 2}]
    set x1 [expr {$x + $bump_pad / 2}]
    set y1 [expr {$y + $bump_pad / 2}]
    set found {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($bx0, $x0)}]
        set cy0 [expr {max($by0, $y0)}]
        set cx1 [expr {min($bx1, $x1)}]
        set cy1 [expr {min($by1, $y1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
            lappend found [list $cx0 $cy0 $cx1 $cy1]
        }
    }
    return $found
}

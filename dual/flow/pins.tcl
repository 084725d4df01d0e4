# pins of the derivative: 1.1's sides and order, spread over the longer edges

# Each signal pin keeps its side and its place in 1.1's order, with its position along the
# edge scaled by the ratio of the core sizes and moved to the nearest track of its layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin 1.08
set old_width 182.412
set old_height 236.52
set x_scale [expr {($die_width - 2 * $margin) / ($old_width - 2 * $margin)}]
set y_scale [expr {($die_height - 2 * $margin) / ($old_height - 2 * $margin)}]

proc nearest_track {layer coordinate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($coordinate * $dbu)}]
    set index [lsearch -sorted -integer -bisect $tracks $target]
    set below [lindex $tracks [expr {max($index, 0)}]]
    set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    set best [expr {abs($target - $below) <= abs($above - $target) ? $below : $above}]
    return [expr {$best / double($dbu)}]
}

set pin_table [open runs/lef_pins_1_1.txt]
set placed {}
array unset side
foreach line [split [read $pin_table] "\n"] {
    if {![regexp {^pin (\S+) \S+ SIGNAL (M\d) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
        continue
    }
    set size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    if {$x1 == 0} {
        set edge west
        set x [expr {($x2 - $x1) / 2.0}]
        set along [expr {($y1 + $y2) / 2.0}]
        set y [nearest_track $layer [expr {$margin + ($along - $margin) * $y_scale}]]
        set position $y
    } elseif {$x2 == $old_width} {
        set edge east
        set x [expr {$die_width - ($x2 - $x1) / 2.0}]
        set along [expr {($y1 + $y2) / 2.0}]
        set y [nearest_track $layer [expr {$margin + ($along - $margin) * $y_scale}]]
        set position $y
    } elseif {$y2 == $old_height} {
        set edge north
        set y [expr {$die_height - ($y2 - $y1) / 2.0}]
        set along [expr {($x1 + $x2) / 2.0}]
        set x [nearest_track $layer [expr {$margin + ($along - $margin) * $x_scale}]]
        set position $x
    } else {
        error "pin $name of 1.1 is on no west, east or north edge"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend side($edge) [list $name $along $position]
    lappend placed $name
}
close $pin_table

# same order on every side, and no two pins on one track
foreach edge [array names side] {
    set old_order [lmap entry [lsort -real -index 1 $side($edge)] {lindex $entry 0}]
    set new_order [lmap entry [lsort -real -index 2 $side($edge)] {lindex $entry 0}]
    if {$old_order ne $new_order} {
        error "pins on the $edge edge changed their order"
    }
    set positions [lsort -real [lmap entry $side($edge) {lindex $entry 2}]]
    if {[llength [lsort -unique -real $positions]] != [llength $positions]} {
        error "two pins on the $edge edge share a track"
    }
}

set signal_ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[lsort $placed] ne [lsort $signal_ports]} {
    error "the pin table of 1.1 has [llength $placed] signal pins, the netlist [llength $signal_ports]"
}
puts "pins: [llength $placed] placed on 1.1's sides in 1.1's order"

# pins of the grade: every signal pin where 1.1 has it, from the pin table of 1.1's abstract

set pin_table [open runs/lef_pins_1_1.txt]
set placed {}
foreach line [split [read $pin_table] "\n"] {
    if {![regexp {^pin (\S+) \S+ SIGNAL (M\d) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
        continue
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend placed $name
}
close $pin_table

set signal_ports [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[lsort $placed] ne [lsort $signal_ports]} {
    error "the pin table of 1.1 has [llength $placed] signal pins, the netlist [llength $signal_ports]"
}
puts "pins: [llength $placed] placed as in 1.1"

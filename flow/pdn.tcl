# power grid: M1/M2 rails, M5/M6 straps, M7 joins M6 to M8, M8/M9 top straps with the pins

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/2_3_tapcell.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top straps from the bump array
# Two VDD-VSS pairs stand under every pad, at a pair pitch that divides the bump pitch, so each
# bump lands on straps of its own rail in both rows and columns of the checkerboard.
source flow/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width 1.6
set pair_pitch [expr {$bump_pitch / 5}]
set pad_span [expr {$pair_pitch + 3 * $strap_width}]
if {$pad_span > $bump_pad} {
    error "two strap pairs ($pad_span um) do not fit under a $bump_pad um pad"
}
set first [expr {$bump_pitch / 2 - $pad_span / 2}]
proc grid_offset {first origin pitch} {
    set offset [expr {fmod($first - $origin, $pitch)}]
    return [expr {round(($offset < 0 ? $offset + $pitch : $offset) * 1000) / 1000.0}]
}
set x_offset [grid_offset $first [expr {[$core xMin] / double($dbu)}] $pair_pitch]
set y_offset [grid_offset $first [expr {[$core yMin] / double($dbu)}] $pair_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_width -pitch $pair_pitch -offset $y_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch $pair_pitch -offset $x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6, V7 and V8 spacing rules, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# The fakeram supply pins are M4 rails across the macro. Each macro gets its own M5 straps
# over them, joined to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 2.16 2.0 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every bump on a strap of its rail
# The pads of the east column reach past the core, where only one pair fits.
set short {}
foreach rail {VDD VSS} {
    set boxes($rail) [top_straps $rail]
}
foreach site [bump_sites] {
    lassign $site rail x y
    set count [llength [straps_under_pad $boxes($rail) $x $y]]
    puts "$rail bump at $x, $y um: $count straps"
    if {$count < 1} {
        lappend short "$rail bump at $x, $y um"
    }
}
if {[llength $short]} {
    error "bumps without a strap of their rail: [join $short {, }]"
}

write_db $::env(RESULTS_DIR)/2_4_pdn.odb

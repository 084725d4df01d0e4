# floorplan of the dual-stream derivative: outline, macro bands, halos and pins

source flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design sse_engine_dual

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area count
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The outline is 54% utilization of the two-stream synthesis, (standard cells + macros) over
# the core, with a height of 1.303 widths. The row count is kept at 4 modulo 8, which puts
# the M4 pins of the north band (R0, MY, flush with the top edge) and of the south band
# (R180, MX, flush with the bottom) on track.
set site_width 0.054
set row_height 0.270
set core_width 189.756
set rows 916
set core_height [expr {$rows * $row_height}]
set margin 1.08
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
source flow/settings.tcl

# macros by master and name
set slot_table ""
set logit_buffer ""
array unset bank
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        set logit_buffer $inst
    } elseif {$master eq "fakeram_256x128" && [regexp -nocase {slot} $name]} {
        set slot_table $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {(\d+)} $name -> index]} {
        set bank($index) $inst
    }
}
if {$slot_table eq "" || $logit_buffer eq "" || [lsort -integer [array names bank]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected a slot table, banks 0 to 7 and a logit buffer"
}

# macro bands
# Pin edges face each other across a channel and backs abut. A channel carries the vertical
# wiring of two macros (256 read and 278 other nets, about 9 um of M3, M5 and M7 at full use)
# and about five hold buffers on each SRAM input, so it is 12 um wide. The bands stand 20 um
# off the west edge, for the input registers and the 700 input wires.
set west_setback 20.0
set channel 12.0
set macro_width 16.72
set north [list $slot_table R0 0 $bank(4) MY $channel $bank(5) R0 0 $bank(6) MY $channel $bank(7) R0 0]
set south [list $bank(0) R180 $channel $bank(1) MX 0 $bank(2) R180 $channel $bank(3) MX 0 $logit_buffer R180 0]

set x [expr {$core_lx + $west_setback}]
foreach {inst orient gap} $north {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $height}]] -orientation $orient -exact
    set x [expr {$x + $macro_width + $gap}]
}
set x [expr {$core_lx + $west_setback}]
foreach {inst orient gap} $south {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient -exact
    set x [expr {$x + $macro_width + $gap}]
}

# halos
# The keep-out is 2 um beside each macro and 8 rows above and below it, made by cutting the
# rows. Halo boxes on the instances would stop the global placer, whose overflow then sticks
# where halos of abutting macros overlap.
cut_rows -halo_width_x 2.0 -halo_width_y 2.16 -row_min_width 4

# pins
source flow/pins.tcl

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb

# floorplan and scan targets on a placed database (CHECK_DB), run from the repository root

source flow/libraries.tcl
read_db $::env(CHECK_DB)
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc verdict {ok text} {
    global misses
    puts "[expr {$ok ? "pass" : "MISS"}]  $text"
    if {!$ok} {
        incr misses
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline and utilization
# Utilization is judged on the floorplan database beside the placed one, before scan and repair.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
verdict [expr {abs($core_height / $core_width - 1.3) < 0.01}] \
    [format "core %.3f x %.3f um, height %.3f widths (1.3)" $core_width $core_height [expr {$core_height / $core_width}]]

# An ECO's database has no floorplan stage of its own, so it names that of the build it
# started from.
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
    set floorplan_db $::env(CHECK_FLOORPLAN_DB)
} else {
    set floorplan_db [file join [file dirname $::env(CHECK_DB)] 2_1_floorplan.odb]
}
if {[file exists $floorplan_db]} {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    set area 0.0
    foreach inst [[[$floorplan getChip] getBlock] getInsts] {
        set area [expr {$area + [area_of [$inst getMaster]]}]
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    verdict [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization at floorplan %.1f%% (54 +/- 1)" $utilization]
} else {
    verdict 0 "utilization at floorplan: $floorplan_db not found"
}

# macros
set expected {
    slot R0 north 0
    4 MY north 1
    5 R0 north 2
    6 MY north 3
    7 R0 north 4
    0 R180 south 0
    1 MX south 1
    2 R180 south 2
    3 MX south 3
    logit R180 south 4
}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        dict set macros logit $inst
    } elseif {$master eq "fakeram_256x128" && [regexp -nocase {slot} [$inst getName]]} {
        dict set macros slot $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {(\d+)} [$inst getName] -> index]} {
        dict set macros $index $inst
    }
}
verdict [expr {[dict size $macros] == 10}] "[dict size $macros] macros found by master and name (10)"

foreach band {north south} {
    set order {}
    foreach {key orient side rank} $expected {
        if {$side ne $band || ![dict exists $macros $key]} continue
        set inst [dict get $macros $key]
        set box [$inst getBBox]
        verdict [expr {[$inst getOrient] eq $orient}] "macro $key is [$inst getOrient] ($orient)"
        if {$band eq "north"} {
            set flush [expr {[$box yMax] == [$core yMax]}]
        } else {
            set flush [expr {[$box yMin] == [$core yMin]}]
        }
        verdict $flush "macro $key flush with the $band core edge"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $key is fixed"
        lappend order [list [$box xMin] $key]
    }
    set west [um [expr {[lindex [lsort -integer -index 0 $order] 0 0] - [$core xMin]}]]
    verdict [expr {$west >= 18.0 && $west <= 22.0}] [format "$band band set back %.2f um from the west edge (about 20)" $west]
    set keys [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
    set wanted [lmap {key orient side rank} $expected {expr {$side eq $band ? $key : [continue]}}]
    verdict [expr {$keys eq $wanted}] "$band band runs $keys from west to east ($wanted)"
}

# keep-outs
# No row and no standard cell may come within 2 um beside a macro or 2.16 um above or below it.
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(2.16 * $dbu)}]
set keepouts [lmap inst [dict values $macros] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
proc overlaps {box keepouts} {
    foreach area $keepouts {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            return 1
        }
    }
    return 0
}
set rows_inside 0
foreach row [$block getRows] {
    incr rows_inside [overlaps [$row getBBox] $keepouts]
}
set cells_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr cells_inside [overlaps [$inst getBBox] $keepouts]
}
verdict [expr {$rows_inside == 0}] "rows inside the macro keep-outs: $rows_inside"
verdict [expr {$cells_inside == 0}] "cells inside the macro keep-outs: $cells_inside"

# pin sides
set die [$block getDieArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set sides {
    query_* west refill_* west core_clk west core_rst_n west
    grad_* east
    ahb_* north fabric_clk north fabric_rst_n north scan_* north
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set box [$bterm getBBox]
    set side unplaced
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    }
    if {$side ne $want} {
        lappend wrong "$name on $side"
    }
    if {$name in {core_clk core_rst_n} && abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 5 * $dbu} {
        lappend wrong "$name outside the central band"
    }
}
verdict [expr {[llength $wrong] == 0}] "pins on their sides ([llength [$block getBTerms]] pins) [lrange $wrong 0 5]"

# scan chains
# Each chain is traced from scan_in through SI and QN to scan_out, across any buffers and
# inverters that repair put on the way.
proc next_in_chain {net port} {
    set nets [list $net]
    set found ""
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                set found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# A flop whose D comes from another clock's register or port, or from core_rst_n, which has no
# clock at all, is a synchronizer's first stage.
proc port_clock {name} {
    if {$name eq "core_rst_n"} {
        return none
    }
    if {[string match ahb_* $name] || $name in {fabric_rst_n scan_in[7]}} {
        return fabric_clk
    }
    return core_clk
}

proc first_sync_stage {inst clock} {
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
        if {[get_property $start is_port]} {
            if {[port_clock [get_name $start]] ne $clock} {
                return 1
            }
            continue
        }
        foreach other [get_property $start clocks] {
            if {[get_name $other] ne $clock} {
                return 1
            }
        }
    }
    return 0
}
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set seen 0
set chains 0
for {set index 0} {$index < 8} {incr index} {
    set want [expr {$index < 7 ? "core_clk" : "fabric_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set last ""
    set length 0
    set ends_at_port 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next [next_in_chain $net "scan_out\[$index\]"]
        if {$next eq "port"} {
            set ends_at_port 1
            break
        }
        if {$next eq ""} break
        foreach clock [get_property [get_pins [$next getName]/CLK] clocks] {
            dict set clocks [get_name $clock] 1
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    incr seen $length
    set pure [expr {[dict keys $clocks] eq $want}]
    set first_stage [expr {$last ne "" && [first_sync_stage $last $want]}]
    verdict [expr {$ends_at_port && $length > 0 && $pure && !$first_stage}] \
        "chain $index: $length flops, clocks [dict keys $clocks] ($want), reaches scan_out: $ends_at_port, ends on a first synchronizer stage: $first_stage"
    incr chains [expr {$ends_at_port && $length > 0}]
}
verdict [expr {$chains == 8}] "$chains complete chains (8)"
verdict [expr {$seen == [llength $scan_flops]}] "$seen of [llength $scan_flops] scan flops on a chain"

# routing layers
set config [read [open flow/config.mk]]
# A grade's settings include the 800 MHz ones, which then count as well.
foreach {line included} [regexp -all -inline -line {^include \$\(PROJECT_ROOT\)/(\S+)$} $config] {
    append config [read [open $included]]
}
set settings [read [open flow/settings.tcl]]
verdict [expr {[regexp {MIN_ROUTING_LAYER\s*=\s*M2\s} $config] && [regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $config]}] \
    "ORFS routing layers M2 to M7"
verdict [regexp {set_routing_layers -signal M2-M7 } $settings] "flow routing layers M2 to M7"

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all targets met"

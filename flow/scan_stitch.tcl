# scan stitching by location: seven chains on core_clk, one on fabric_clk

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source flow/settings.tcl
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock
array unset flops
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "scan stitch: [$inst getName] is clocked by '$clocks'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clocks) [list $inst $x $y]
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

# Flops are sorted into horizontal strips, one chain's worth each, and run as a snake in
# rows of 10 um inside a strip, so that QN to SI wires stay short.
proc order_chains {entries count} {
    upvar dbu dbu
    set entries [lsort -integer -index 2 $entries]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    set chains {}
    for {set start 0} {$start < [llength $entries]} {incr start $size} {
        set strip [lrange $entries $start [expr {$start + $size - 1}]]
        set rows {}
        foreach entry $strip {
            dict lappend rows [expr {[lindex $entry 2] / (10 * $dbu)}] $entry
        }
        set chain {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set members [lsort -integer -index 1 [dict get $rows $row]]
            if {!$forward} {
                set members [lreverse $members]
            }
            lappend chain {*}[lmap entry $members {lindex $entry 0}]
            set forward [expr {!$forward}]
        }
        lappend chains $chain
    }
    return $chains
}

proc port_net {name} {
    upvar block block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    upvar block block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set core_chains [order_chains $flops(core_clk) 7]
set chains [list {*}$core_chains {*}[order_chains $flops(fabric_clk) 1]]
set clocks [list {*}[lrepeat [llength $core_chains] core_clk] fabric_clk]

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chains clock $clocks index {0 1 2 3 4 5 6 7} {
    # move a synchronizer's first stage off the end of the chain
    set position [expr {[llength $chain] - 1}]
    while {[first_sync_stage [lindex $chain $position] $clock]} {
        incr position -1
    }
    if {$position != [llength $chain] - 1} {
        set last [lindex $chain $position]
        set chain [lreplace $chain $position $position]
        lappend chain $last
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # scan_out is tied low in the RTL; its tie cell goes once the port is taken over
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }

    puts $report "chain $index clock $clock length [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts "scan chain $index: $clock, [llength $chain] flops"
}
close $report

# a buffer beside each scan_out pin
source flow/port_buffers.tcl
puts "scan output buffers: [buffer_scan_outputs]"

# supply pins of new cells
global_connect

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb

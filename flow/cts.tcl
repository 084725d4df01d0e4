# clock tree, timing repair at SS and FF, detailed placement

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/3_4_detail_place.odb
source flow/settings.tcl
source flow/stage_report.tcl
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks off the tree
# The builder puts every clock gate on its macro tree. With the SRAM pins off, the SRAM gates
# have nothing below them, and it left them 420 ps apart. So each SRAM's gate comes off the
# tree as well, and is hung on the register tree once that is built. ICGx1 took 150 ps to
# drive an SRAM clock pin, so these gates go up to x4.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate [$block findInst [string map {u_macro u_clock_gate.u_icg} [$inst getName]]]
    set sram_clock [$inst findITerm clk]
    set gate_clock [$gate findITerm CLK]
    lappend srams $gate $sram_clock [$sram_clock getNet]
    $sram_clock disconnect
    $gate_clock disconnect
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}
set tree_net [[[$block findBTerm core_clk] getNet] getName]

# SLVT buffers: an LVT tree put the registers at 315 to 381 ps at SS, past the 350 ps cap.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets

foreach {gate sram_clock net} $srams {
    $sram_clock connect $net
}

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# SRAM gates on the register tree
# A gate goes on a buffer of the ungated tree whose output runs about 80 ps ahead of the
# registers' mean, less the gate's own delay, so that the SRAM clocks before the registers
# that write it, which eases its 50 ps hold on every input. The read path has time to spare.
# The buffer's wire comes on top, and the SRAMs end up 45 to 70 ps ahead at SS.
proc late_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

proc register_mean {} {
    set sum 0.0
    set n 0
    foreach pin [sta::all_registers -clock_pins] {
        if {![is_macro_pin $pin]} {
            set sum [expr {$sum + [late_arrival [sta::get_full_name $pin]]}]
            incr n
        }
    }
    return [expr {$sum / $n}]
}

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_.*core_clk} [$inst getName]]} {
        lappend taps $inst
    }
}

proc place_distance {a b} {
    set xa [lindex [$a getLocation] 0]
    set ya [lindex [$a getLocation] 1]
    set xb [lindex [$b getLocation] 0]
    set yb [lindex [$b getLocation] 1]
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc hang_gate {gate tap} {
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [[$tap findITerm Y] getNet]
}

# first on the nearest tap, to measure the gate's delay to the SRAM
foreach {gate sram_clock net} $srams {
    set best ""
    foreach tap $taps {
        set distance [place_distance $gate $tap]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    hang_gate $gate $best
}
estimate_parasitics -placement
set mean [register_mean]
set lead 80.0
foreach {gate sram_clock net} $srams {
    set sram_pin [[$sram_clock getInst] getName]/clk
    set gate_delay [expr {[late_arrival $sram_pin] - [late_arrival [$gate getName]/CLK]}]
    set target [expr {$mean - $lead - $gate_delay}]
    set best ""
    foreach tap $taps {
        set cost [expr {abs([late_arrival [$tap getName]/Y] - $target) + 0.3 * [place_distance $gate $tap] / $dbu}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    hang_gate $gate $best
    puts [format "%s on %s: gate %.1f ps, target %.1f ps at the gate" [$gate getName] [$best getName] $gate_delay $target]
}
estimate_parasitics -placement

# late port registers
# The leaves under one branch at the west edge clocked the refill registers 69 ps after the
# mean, past the plan's 62 ps window. Where a leaf clocks port registers more than 40 ps after
# the mean, its parent moves up one level, onto the grandparent's input net. Moving the 13
# leaves themselves there loaded that net so much that the port registers came 80 ps late.
set arrivals [dict get [clock_arrivals core_clk] ss]
set mean [lindex [spread [dict values $arrivals]] 1]
set port_pins {}
foreach name [port_register_pins] {
    dict set port_pins $name 1
}
set late_leaves {}
foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    if {[dict exists $port_pins $name] && [dict exists $arrivals $name] && [dict get $arrivals $name] > $mean + 40.0} {
        set register [sta::sta_to_db_inst [$pin instance]]
        set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
        dict set late_leaves [$leaf getName] $leaf
    }
}
set late_branches {}
dict for {name leaf} $late_leaves {
    set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    dict set late_branches [$branch getName] $branch
}
dict for {name branch} $late_branches {
    set branch_input [$branch findITerm A]
    set parent [[[$branch_input getNet] getFirstOutput] getInst]
    if {![regexp {^clkbuf} $name] || ![regexp {^clkbuf} [$parent getName]]} {
        continue
    }
    set upper_net [[$parent findITerm A] getNet]
    $branch_input disconnect
    $branch_input connect $upper_net
    puts "$name moved onto [$upper_net getName]"
}
estimate_parasitics -placement

detailed_placement

source flow/scan_order.tcl
order_scan_chains $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_cts.txt
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# repair at both corners
# We keep a 10 ps hold margin, since a block's hold reads a few ps worse inside a top than
# alone.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10
repair_hold 10
report_worst_slack -max
report_worst_slack -min

detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of new cells
global_connect

estimate_parasitics -placement
report_stage cts
write_db $::env(RESULTS_DIR)/4_1_cts.odb

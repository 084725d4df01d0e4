# sse_engine 900 MHz grade, functional mode for sign-off, in ps and fF
# Written by scripts/grade_files.py: the grade's func.sdc with fabric_clk at 2220 ps. The locked
# testbench runs fabric_clk at 2.0037 core periods, 2.226 ns at 1.111 ns, and sign-off's bench and
# power checks apply this file's periods, a clock other than core_clk no faster. Every other line
# is func.sdc's, which stays at the required 2500 ps for the flow, the own checks and the views.

if {[info commands at_mean_arrival] eq ""} {
    source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
}

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 2220 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held low in function. The flow's copy sets sse_scan_free and leaves it open,
# so that the shift paths into SI get hold repair too.
if {!([info exists ::sse_scan_free] && $::sse_scan_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs get twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# neighbour offset
# The fetch unit and the gradient writer clock their port registers at 350 ps at SS, later than
# our own mean arrival, which the port budgets count from. The difference is added where it
# tightens a budget (input setup, output hold) and left out where it would loosen one. At TT
# and FF the neighbours' latency is 350 ps scaled by our own tree's TT and FF to SS ratios of
# run signoff-1 (0.767 and 0.641). The flow's two-corner session takes the larger offset.
# The own neighbour-clock check sets sse_locked_budgets and adds the neighbours' clocks itself.
proc neighbour_offset {} {
    set latency {slow 350.0 typical 268.0 fast 224.0}
    if {([info exists ::sse_locked_budgets] && $::sse_locked_budgets)
        || !([info exists ::clock_tree_built] && $::clock_tree_built)} {
        return 0.0
    }
    lassign [::clock_arrival::measure core_clk] name pins means
    set offset 0.0
    dict for {corner seconds} $means {
        set role [corner_role $corner]
        set mean [sta::time_sta_ui $seconds]
        set offset [expr {max($offset, [dict get $latency $role] - $mean)}]
    }
    return $offset
}

proc corner_role {corner} {
    foreach name [list $corner [array get ::env SIGNOFF_ROLE] [array get ::env VIEW_CORNER] [array get ::env STA_CORNER]] {
        set name [string tolower [lindex $name end]]
        switch -regexp -- $name {
            {^(ss|slow)$} { return slow }
            {^(tt|typical)$} { return typical }
            {^(ff|fast)$} { return fast }
        }
    }
    error "no process corner known for the timing corner $corner"
}

set neighbour_ps [neighbour_offset]

# query stream, west
set_input_delay {*}$core_ref -min 0 [get_ports {query_tdata[*] query_tuser[*] query_tlast query_tvalid}]
set_input_delay {*}$core_ref -max [expr {500 + $neighbour_ps}] [get_ports {query_tdata[*] query_tuser[*] query_tlast query_tvalid}]
set_output_delay {*}$core_ref -min [expr {-$neighbour_ps}] [get_ports query_tready]
set_output_delay {*}$core_ref -max 500 [get_ports query_tready]

# refill stream, west
set_input_delay {*}$core_ref -min 0 [get_ports {refill_tdata[*] refill_tuser[*] refill_tlast refill_tvalid}]
set_input_delay {*}$core_ref -max [expr {450 + $neighbour_ps}] [get_ports {refill_tdata[*] refill_tuser[*] refill_tlast refill_tvalid}]
set_output_delay {*}$core_ref -min [expr {-$neighbour_ps}] [get_ports refill_tready]
set_output_delay {*}$core_ref -max 450 [get_ports refill_tready]

# gradient stream, east
set_output_delay {*}$core_ref -min [expr {-$neighbour_ps}] [get_ports {grad_tdata[*] grad_tuser[*] grad_tlast grad_tvalid}]
set_output_delay {*}$core_ref -max 625 [get_ports {grad_tdata[*] grad_tuser[*] grad_tlast grad_tvalid}]
set_input_delay {*}$core_ref -min 0 [get_ports grad_tready]
set_input_delay {*}$core_ref -max [expr {625 + $neighbour_ps}] [get_ports grad_tready]

# AHB-Lite, north; HRESETn is released in step with fabric_clk
set_input_delay {*}$fabric_ref -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] fabric_rst_n}]
set_input_delay {*}$fabric_ref -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] fabric_rst_n}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_ref -max 1100 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# scan ports, north; chain 7 is on fabric_clk
# The chains carry data only in shift, where the scan ports have their budgets. In function
# they keep a zero delay and a bound of one core period, so their paths stay timed.
set_input_delay {*}$core_ref 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_ref 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_ref 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_ref 0 [get_ports {scan_out[7]}]
set_max_delay 1111 -from [get_ports {scan_in[*]}]
set_max_delay 1111 -to [get_ports {scan_out[*]}]

# core reset
# core_rst_n is asynchronous and reaches only the reset synchronizers.
# We bound its wire to one core period and drop the hold check, since the synchronizers absorb the release.
set_input_delay {*}$core_ref 0 [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# The clocks are asynchronous. Every crossing is a handshake with held data or a synchronizer, so
# the data path is bounded to one core period and carries no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

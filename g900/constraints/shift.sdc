# sse_engine 900 MHz grade, scan shift mode, in ps and fF
# Written by scripts/grade_sdc.py from constraints/shift.sdc: the core period and the
# one-period bounds are 1111 ps, and every other line is the 800 MHz one.

if {[info commands at_mean_arrival] eq ""} {
    source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
}

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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

# functional ports
# The functional ports only toggle in shift and have no budget there. They keep a zero delay
# and a bound of one core period, so their paths stay timed.
set functional_inputs [get_ports {query_tdata[*] query_tuser[*] query_tlast query_tvalid refill_tdata[*] refill_tuser[*] refill_tlast refill_tvalid grad_tready}]
set functional_outputs [get_ports {query_tready refill_tready grad_tdata[*] grad_tuser[*] grad_tlast grad_tvalid}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$core_ref 0 $functional_inputs
set_output_delay {*}$core_ref 0 $functional_outputs
set_input_delay {*}$fabric_ref 0 $ahb_inputs
set_output_delay {*}$fabric_ref 0 $ahb_outputs
set_max_delay 1111 -from [concat $functional_inputs $ahb_inputs]
set_max_delay 1111 -to [concat $functional_outputs $ahb_outputs]

# scan ports, north; chain 7 is on fabric_clk
set_input_delay {*}$core_ref -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_ref -max 3000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_ref -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_ref -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_ref -max 3000 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_ref -max 3000 [get_ports {scan_out[7]}]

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

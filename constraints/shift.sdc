# Scan shift mode of ldpc_decoder, in ps and fF

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# test_mode holds the macros' chip enables low. scan_en is left free and timed as a tester input below, so the
# setup and hold of its tree to every scan flop and clock gate are checked in this mode.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Synthesis has no clock tree and would charge its whole depth to the ports, so there the budgets count from a
# virtual clock at the registers' edge instead.
if {[info exists synthesis_port_clock]} {
    create_clock -name $synthesis_port_clock -period $period
    set outside [list -clock $synthesis_port_clock]
}

# Tester ports
# The tester drives and samples every data port, scan and functional, and scan_en, a fifth of the period from the
# edge.
set tester_budget [expr {0.2 * $period}]
set tester_in [get_ports {scan_en scan_in[*] ch_axis_tvalid ch_axis_tdata[*] ch_axis_tuser[*] ch_axis_tlast bm_axis_tready}]
set tester_out [get_ports {scan_out[*] ch_axis_tready bm_axis_tvalid bm_axis_tdata[*] bm_axis_tuser bm_axis_tlast}]
set_input_delay {*}$outside -max $tester_budget $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max $tester_budget $tester_out
set_output_delay {*}$outside -min 0 $tester_out

# Reset
# rst_n is asynchronous to clk and reaches only the unselected data pin of the synchronizer's first stage in shift.
# Its wire keeps the functional bound, and its hold check is dropped as in function.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

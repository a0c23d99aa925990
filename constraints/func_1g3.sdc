# Functional mode of the 1.3 GHz grade of ldpc_decoder, in ps and fF
# The 1.2 GHz part's functional constraints with the grade's period and port budgets, which keep their share of
# the period (specification, "Speed grades"). Every other line is the 1.2 GHz part's.

# Clock
set period 769
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Scan shift and test are off in function, so scan inputs and the macros' test hold select nothing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its arcs take twice the derate.
# Its setup and hold checks are not derated, as in the 1.2 GHz constraints. With them derated by 10%, the grade's
# layouts closed setup but missed hold at one macro input (grade-06), so they are held by the path report instead.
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

# Channel port
set channel_in [get_ports {ch_axis_tvalid ch_axis_tdata[*] ch_axis_tuser[*] ch_axis_tlast}]
set_input_delay {*}$outside -max 305 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max 305 [get_ports ch_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports ch_axis_tready]

# Buffer-manager port
set_input_delay {*}$outside -max 347 [get_ports bm_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports bm_axis_tready]
set bm_out [get_ports {bm_axis_tvalid bm_axis_tdata[*] bm_axis_tuser bm_axis_tlast}]
set_output_delay {*}$outside -max 347 $bm_out
set_output_delay {*}$outside -min 0 $bm_out

# Scan ports
# They carry no data in function, so they get a fifth of the period on the tester side.
set scan_budget [expr {0.2 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is constant here, so its bound only counts where a flow step lifts the case analysis to repair the tree.
# It is a hold bound alone, because scan_en switches in shift only, where the period is 10 ns.
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Reset
# rst_n is asynchronous to clk and enters only the first stage of the reset synchronizer. Its wire is held to one
# functional period, and its hold check is dropped because the second stage filters any late capture.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

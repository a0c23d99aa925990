# Synthesis of ldpc_decoder at the slow corner

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Libraries, SRAM macro last
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)

# Sources
set includes [concat {*}[lmap folder $env(SYNTH_INC) { list -include $folder }]]
read_rtl -top $top {*}$includes {*}$env(SYNTH_RTL)

# Registers
# Every register keeps its name and stores its own value, never the complement, so that the placed netlist can be
# proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode, with the port budgets on a virtual clock
set synthesis_port_clock clk_ports
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Margin for layout
# Synthesis builds for a late derate 5% above sign-off's, so that placement and the clock tree find some time left.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates
# A gate whose enable is constant would be dropped as a wire, so every instantiated gate is held.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat $out/$top.v

# ECO: the last sign-off misses mended on the routed database, ahead of fill
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/route/routed.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Under the functional case analysis the scan enable and test mode trees carry constants, so the repairs leave
# their slew alone, and sign-off still holds those nets to the limit. This round times them as signals.
unset_case_analysis [get_ports {scan_en test_mode}]
source $SET_RC_TCL
set_wire_rc -clock -layer M5
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

set out $RESULTS_DIR/eco
file mkdir $out

# repairs on extracted wires
# Sign-off's extraction read 6 ps less hold on a channel input than the router's own (signoff-03), so this round
# repairs with a hold margin of that size and a slew margin, and routes only the nets that it changes.
source $::env(ECO_REPAIR_TCL)

write_db $out/routed.odb

# reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_loop_stages $out/loop_stages.rpt

# Routing: global route, repair on its wires, detailed route
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] families.tcl]
set_thread_count $NUM_CORES

source [file join [file dirname [info script]] corners.tcl]
read_db $RESULTS_DIR/cts/$DESIGN_NAME.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
source $SET_RC_TCL
set_wire_rc -clock -layer M5
# A grade's settings may let this stage's repairs take cells that the other stages leave out (ROUTE_DONT_USE_CELLS).
set_dont_use [expr {[info exists ROUTE_DONT_USE_CELLS] ? $ROUTE_DONT_USE_CELLS : $DONT_USE_CELLS}]

set out $RESULTS_DIR/route
file mkdir $out

# layers
# Signals use M2 to M7, and M1 only inside the cells' pins. The upper clock nets keep to M4 and above, as the
# tree's wire estimate assumed.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

# global route
# The route stops on overflow, so that detailed routing never starts on a congested placement.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
set repair_design_args [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]
repair_design {*}$repair_design_args
repair_timing -setup -skip_pin_swap
repair_timing -hold
detailed_placement
check_placement
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/global_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/global_hold.rpt
close [open $out/families.rpt w]
report_clock_families $out/families.rpt "global route"

# Detailed routing starts only when timing is nearly met: a miss of more than 2% of the period on the global
# routes is not closed by the repairs after it.
set period [get_property [get_clocks clk] period]
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -0.02 * $period} {
  error [format "setup misses by %.1f ps on the global routes, so detailed routing is not started" [expr {-$setup_slack}]]
}
check_antennas -report_file $out/antenna_global.rpt

# detailed route
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args

# Repair on the extracted wires, where the router has its own step for it.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

write_db $out/routed.odb

# The spares' tie nets of a placed layout routed alone, with every other cell in place as an obstruction
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $::env(ROUTE_THREADS)
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Only the tie nets stay, so the routed copy holds their wires alone.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [string match ${SPARE_PREFIX}_*_tie0 [$net getName]]} continue
  odb::dbNet_destroy $net
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route
detailed_route -output_drc $::env(ROUTE_OUT)/route_drc.rpt -verbose 0
write_def $::env(ROUTE_OUT)/ties.def

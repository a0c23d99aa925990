# laypnr repair of the ECO stage (ECO_REPAIR_TCL): the routed-timing repair of the route hook, with margins
repair_routed_timing -extract_args [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -design_args {-case_ports -slew_margin 15} -hold_margin 8 -skip_antennas

# Markers that the round left are mended in place; the finish stage fails if any remain.
set markers [finish_route]
puts "Router markers after the ECO: $markers"

# laypnr repair of the ECO stage (ECO_REPAIR_TCL): the routed-timing repair of the route hook, with margins
# With the unit gates at their registers, sign-off read 3.9 ps less hold at FF than this stage on the scan hops
# between check-array rows, so the hold margin is 12 ps.
repair_routed_timing -extract_args [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -design_args {-case_ports -slew_margin 15} -hold_margin 14 -skip_antennas

# Markers that the round left are mended in place; the finish stage fails if any remain.
set markers [finish_route]
puts "Router markers after the ECO: $markers"

# laypnr hook after detailed routing (POST_DETAIL_ROUTE_TCL): repair on extracted wires, reroute, mend markers
# repair_routed_timing extracts with the platform's rules, repairs setup, hold and limits, routes the changes and
# takes back any round that made things worse. The hold margin covers the difference to sign-off's extraction.
repair_routed_timing -extract_args [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -design_args {-case_ports} -hold_margin 3 -skip_antennas

# Markers that the last round left are mended in place; the finish stage fails if any remain.
set markers [finish_route]
puts "Router markers after repair: $markers"

# Setup and hold at both corners on extracted wires, each round routed and
# extracted again, and a round that ends worse taken back. Slew and load
# repair takes the options of the earlier stages, so that the scan enable,
# held constant in both modes, is buffered too.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) -design_args $::env(REPAIR_DESIGN_ARGS) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)]

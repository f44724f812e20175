# Hook of the top's routing stage (flow/top/route.tcl), which sets
# route_layers and extraction_rules: repair on the extracted routes what
# detailed routing cost, and route the changes again, with the layout
# tool's own command. Setup repair keeps each cell's threshold flavour,
# and slew keeps a tenth of its limit in hand.
repair_routed_timing -rounds 1 -setup_margin 20 -hold_margin 5 \
  -repair_args {-skip_vt_swap} \
  -extract_args [list -ext_model_file $extraction_rules] \
  -design_args {-slew_margin 10} \
  -route_args $route_layers

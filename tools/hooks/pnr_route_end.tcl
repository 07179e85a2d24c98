# The router's own repair on extracted wires mends what detailed routing cost. It aims past zero by
# routed_setup_margin, because sign-off's extraction reads long late paths worse than this one.
# Pins are not swapped, as in the other repairs, so that the logic stays as synthesis proved it.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
  -repair_args {-skip_pin_swap} -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

# Repair of the routed top by laypnr on extracted wires

# Extract with the platform's rules, repair setup and hold at both corners,
# and slew and capacitance with the flow's slew margin, route the changes
# and keep only rounds that gain
repair_routed_timing \
  -setup_margin $::routed_setup_margin \
  -hold_margin $::routed_hold_margin \
  -design_args [list -slew_margin $::slew_margin] \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

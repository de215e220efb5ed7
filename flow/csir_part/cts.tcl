# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

read_corners
load_stage $build_dir/3_place.odb $sdc_file
apply_timing_settings
keep_eco_slack
apply_routing_layers $min_routing_layer $max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# Build the registers' tree, gated branches balanced with the rest
set macro_clocks [detach_macro_clocks core_clk]
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_macro_clocks $macro_clocks core_clk $macro_clock_reach $macro_clock_buffer
hold_spare_masters

# Take the port budgets from the registers' mean arrival behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
keep_eco_slack
set_propagated_clock [all_clocks]
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement
report_macro_clocks $macro_clocks
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Repair at both corners
flow_step "design repair"
repair_design
detailed_placement
estimate_parasitics -placement
flow_step "setup repair"
repair_timing -setup -setup_margin $setup_margin
flow_step "hold repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement

global_connect
estimate_parasitics -placement
report_macro_clocks $macro_clocks
report_clock_skew
report_worst_slack -min
report_tns -min
report_stage $build_dir 4_cts
write_stage $build_dir 4_cts

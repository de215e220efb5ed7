# Top routing

source [file join [file dirname [info script]] setup.tcl]

read_corners
load_clocked_stage $build_dir/4_cts.odb $sdc_file
apply_timing_settings
apply_routing_layers $min_routing_layer $max_routing_layer

# Route globally and stop on overflow
flow_step "global route"
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Route in detail, up to the top layer of the limits alone
flow_step "detailed route"
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/5_route_drc.rpt \
  -verbose 1

# Route again from what is left, which clears the odd open that the first
# pass gives up on in the crowded corner beside u_part0
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/5_route_drc.rpt

# Repair antennas and route the repairs
flow_step "antenna repair"
set repaired [repair_antennas]
if {$repaired ne "" && $repaired ne "0"} {
  detailed_placement
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/5_route_drc.rpt
}
check_antennas

# Repair the last setup and hold misses on extracted wires. The hold misses
# left lie on the same input paths as in the tree's stage, so buffers take
# SLVT cells alone here too.
apply_cut_resistance
set barred [get_lib_cells $slow_corner_buffers]
set_dont_use $barred
flow_hook csir_top_route_repair
unset_dont_use $barred
swap_input_paths_to_slvt $routed_setup_margin $routed_hold_margin
check_antennas

global_connect
report_stage $build_dir 5_route
write_stage $build_dir 5_route

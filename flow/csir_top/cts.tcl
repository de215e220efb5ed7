# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_corners
load_stage $build_dir/3_place.odb $sdc_file
apply_timing_settings
apply_routing_layers $min_routing_layer $max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set insertion [partition_insertion_delay ss]
flow_step "partition insertion delay $insertion ps at ss, [partition_insertion_delay ff] ps at ff"

# Lay the trunk along the middle of the north band and keep repair off it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_top [expr {[[[lindex [instances_of_master $partition] 0] getBBox] yMax] / double($dbu)}]
set die_top [expr {[[[block] getDieArea] yMax] / double($dbu)}]
set tree_nets [build_clock_trunk core_clk [expr {($part_top + $die_top) / 2}] $trunk_levels \
  $trunk_buffer $trunk_span $clock_delay_buffer $gate_lead $partition_lead 1 1]

detailed_placement
foreach cell $::trunk_cells {
  $cell setPlacementStatus FIRM
}
set_dont_touch [get_nets [lmap net $::trunk_nets {
  expr {[$net getName] in $tree_nets ? [continue] : [$net getName]}}]]
set_dont_touch [get_cells [lmap cell $::trunk_cells {$cell getName}]]

# Build the trees below the leaves, behind the clock gates and of the APB clock
upsize_clock_gates $clock_gate_cell
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis \
  -clk_nets [concat $tree_nets [gated_clock_nets] apb_clk] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels
set_propagated_clock [all_clocks]
detailed_placement

# Price the wires by global routes rather than by distance, so that the
# balance sees the layers that the long clock wires take
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_balance core_clk

# Even out the leaves
set target ""
for {set pass 0} {$pass < 3} {incr pass} {
  global_route -start_incremental
  set target [balance_clock_tree core_clk $clock_delay_buffer $insertion $clock_tolerance \
    $clock_delay_step $target]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Take the port budgets from the registers' mean arrival behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_balance core_clk
report_worst_slack -max
report_worst_slack -min

# Order the chains by clock net now that the tree stands, then repair at
# both corners
global_route -start_incremental
restitch_by_clock_net $scan_first $scan_chains

# Keep the spares' masters from here on. The restitch above moves their scan
# inputs too, which a held cell refuses.
hold_spare_masters
flow_step "design repair"
repair_design -slew_margin $slew_margin
flow_step "setup repair"
repair_timing -setup -setup_margin $setup_margin
flow_step "hold repair"
repair_timing -hold -hold_margin $hold_margin

# Pad the inputs that still miss hold with SLVT cells alone. Their
# registers lie at the strip's ends, where the tree is mostly trunk wire and
# comes late at FF against the mean, so their padding must grow the least
# from FF to SS. Of the platform's buffers, SLVT ones do (1.65 against 1.9
# for RVT). Every cell of their cones takes its SLVT twin, the first
# repair's buffers, the logic and the capturing registers, spares aside.
# A second repair, with the other flavours barred since the router takes
# no library list, pads what that leaves short.
set late_inputs [inputs_missing_hold]
set swapped 0
foreach port $late_inputs {
  foreach name [input_cone $port] {
    if {![string match spare_* $name] && [swap_to_slvt [[block] findInst $name]] ne ""} {
      incr swapped
    }
  }
}
flow_step "swapped $swapped cells to SLVT in the cones of [llength $late_inputs] inputs: $late_inputs"
set barred [get_lib_cells $slow_corner_buffers]
set_dont_use $barred
repair_timing -hold -hold_margin $late_hold_margin -setup_margin $late_setup_margin
unset_dont_use $barred
foreach port $late_inputs {
  report_checks -path_delay min -from [get_ports $port] -corner ff -format end
  report_checks -path_delay max -from [get_ports $port] -corner ss -format end
}
detailed_placement
improve_placement
check_placement
global_route -end_incremental

global_connect
estimate_parasitics -global_routing
report_clock_balance core_clk
report_worst_slack -min
report_tns -min
report_stage $build_dir 4_cts
write_stage $build_dir 4_cts

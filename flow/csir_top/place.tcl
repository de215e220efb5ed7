# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repeaters.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_timing ss
load_stage $build_dir/2_floorplan.odb $sdc_file
apply_timing_settings
apply_routing_layers $min_routing_layer $max_routing_layer

# Run the core reset to the east synchronizer along the south band, and keep
# repair off the chain
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_box [[block] getDieArea]
set part_bottom [expr {[[[lindex [instances_of_master $partition] 0] getBBox] yMin] / double($dbu)}]
set reset_end [expr {[$die_box xMax] / double($dbu) - $part_bottom}]
set reset_y [expr {$part_bottom / 2}]
set reset_cells [lay_branch core_rst_n $east_units $reset_end $reset_y $reset_buffer $reset_span]
set_dont_touch [get_cells [lmap cell $reset_cells {$cell getName}]]
set_dont_touch [get_nets [lmap cell $reset_cells {[[$cell findITerm Y] getNet] getName}]]

# Place globally
set density [flow_setting PLACE_DENSITY 0.6]
flow_step "global placement at density $density"
global_placement -timing_driven -density $density

# Add the spare groups over both ends and in both bands
set core [[block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
lassign $core_box core_left core_bottom core_right core_top
set parts [lsort -command compare_by_index [instances_of_master $partition]]
set first_box [[lindex $parts 0] getBBox]
set last_box [[lindex $parts end] getBBox]
set west_box [list $core_left $core_bottom [expr {[$first_box xMin] / double($dbu) - 2 * $spare_group_side}] $core_top]
set east_box [list [expr {[$last_box xMax] / double($dbu) + 2 * $spare_group_side}] $core_bottom $core_right $core_top]
set points [concat [points_on_rows $west_box {*}$spare_west_grid] [points_on_rows $east_box {*}$spare_east_grid]]
foreach part $parts {
  set box [$part getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend points [list $x [expr {([$box yMax] / double($dbu) + $core_top) / 2}]]
  lappend points [list $x [expr {($core_bottom + [$box yMin] / double($dbu)) / 2}]]
}
add_spare_groups_at $points $spare_group_kinds $spare_group_side $spare_fill $spare_cluster

# Place the logic again around the spares, which then legalize with the rest
hold_spares FIRM
global_placement -incremental -timing_driven -density $density
hold_spares PLACED

# Stitch the top's own flops by clock leaf, as the partitions' chains are
# wired to their ports in the netlist
set chain_lengths [stitch_top_chains $scan_first $scan_chains $chain_limit $chain_strip $lockup_latch]
build_fanout_tree scan_en BUFx4_ASAP7_75t_R 24 $chain_strip

# Buffer every port, so that no port meets logic straight
buffer_ports -inputs -outputs

# Repair and legalize without fences
line_up $reset_cells $reset_end $reset_y
drop_fences
global_connect
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1
detailed_placement
estimate_parasitics -placement
flow_step "setup repair"
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_stage $build_dir 3_place
write_stage $build_dir 3_place

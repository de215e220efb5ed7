# Top final database

source [file join [file dirname [info script]] setup.tcl]

read_corners
load_clocked_stage $build_dir/5_route.odb $sdc_file
apply_timing_settings
apply_routing_layers $min_routing_layer $max_routing_layer

# Fill every row, with cells of every threshold flavour, since a gap takes
# the implant of the cells beside it
set fill_cells {}
foreach vt $cell_vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Check the wiring
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Extract and time at both corners
apply_cut_resistance
write_netlist_and_parasitics $build_dir/6_final.v [list $build_dir/6_final.spef] $platform_dir/rcx_patterns.rules

# Time on the extracted wires at each corner, since extraction alone leaves
# the timer without them
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef
report_clock_balance core_clk
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_stage $build_dir 6_final
report_checks -path_delay min -group_path_count 5 -format full_clock >> $build_dir/6_final.rpt
flow_step "wrote $build_dir/6_final.odb, .def, .v and .spef"

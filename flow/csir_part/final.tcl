# Partition final database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]

read_corners
load_clocked_stage $build_dir/5_route.odb $sdc_file
apply_timing_settings
apply_routing_layers $min_routing_layer $max_routing_layer

# Fill the rows after routing with plain fill cells, since decap cells could
# break spacing to the wires already there. Every flavour is needed, because
# a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the database and DEF before extraction, which drops the router's
# patches
write_stage $build_dir 6_final

# Write the netlist, and extract with the platform's rules, one file for
# each corner of the views
write_netlist_and_parasitics $build_dir/6_final.v \
  [lmap corner {ss tt ff} {string cat $build_dir/6_final_$corner.spef}] $platform_dir/rcx_patterns.rules
read_spef -corner ss $build_dir/6_final_ss.spef
read_spef -corner ff $build_dir/6_final_ff.spef

# Report timing and limits at both corners
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage $build_dir 6_final
report_eco_slack

# Partition placement

source [file join [file dirname [info script]] setup.tcl]

read_timing ss
load_stage $build_dir/2_floorplan.odb $sdc_file
apply_timing_settings
keep_eco_slack
apply_routing_layers $min_routing_layer $max_routing_layer

# Place globally
set density [flow_setting PLACE_DENSITY 0.62]
flow_step "global placement at density $density"
global_placement -timing_driven -density $density

# Add the spare pool among the quantizer's registers. Where the registers lie
# in groups apart, each group gets its share of the pool, and at least a few
# of each kind.
set anchors {}
foreach pattern $pool_anchor {
  lappend anchors {*}[instances_named $pattern]
}
set parts [split_along_x $anchors $pool_gap]
set index 0
foreach part $parts {
  set share [expr {double([llength $part]) / [llength $anchors]}]
  set kinds [scale_kinds $spare_pool_kinds $share 5]
  lassign [centre_of $part] pool_x pool_y
  set pool_side [expr {sqrt([spare_area $kinds] / $spare_fill)}]
  add_spare_group pool$index $kinds [list [expr {$pool_x - $pool_side / 2}] [expr {$pool_y - $pool_side / 2}] \
    [expr {$pool_x + $pool_side / 2}] [expr {$pool_y + $pool_side / 2}]] $spare_fill $spare_cluster
  incr index
}

# Add the spare groups on a grid over the core
set core [[block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
add_spare_groups_at [points_on_rows $core_box {*}$spare_array] $spare_group_kinds $spare_group_side \
  $spare_fill $spare_cluster

# Place the logic again around the spares, which then legalize with the rest
hold_spares FIRM
global_placement -incremental -timing_driven -density $density
hold_spares PLACED

# Stitch scan chains
set chain_lengths [stitch_chains [scan_flops] 0 $scan_chains $chain_limit $chain_strip]
build_fanout_tree scan_en BUFx4_ASAP7_75t_R 24 $chain_strip

# Buffer each input that meets logic rather than registers or buffers, since
# a switching port needs a buffer in front of logic. Repair would take the
# buffer out again, so it is kept by dont_touch.
foreach port [get_ports -filter "direction == input"] {
  set net [[[block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [get_full_name $port] eq "core_clk"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name [get_full_name $port]_input]
    set_dont_touch $buffer
    flow_step "buffered input [get_full_name $port] by [get_full_name $buffer]"
  }
}

# Buffer each output whose net also feeds logic inside, as a chain's last
# flop can, so that the port has a buffer of its own
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [get_ports -filter "direction == output"] {
  set bterm [[block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  # Keep the port's net at the pin and move its driver and inner loads to a
  # new net, named without brackets, which netlist readers take apart
  set stem [string map {[ _ ] {}} [get_full_name $port]]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create [block] $output_master ${stem}_output]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create [block] ${stem}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  flow_step "buffered output [get_full_name $port] by [$buffer getName]"
}

# Repair and legalize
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

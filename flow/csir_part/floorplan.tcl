# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

flow_step "reading $netlist"
read_physical
read_timing ss
load_netlist $netlist $design $sdc_file
apply_timing_settings

# Find the macros
set beam_table [one_instance_of_master fakeram_256x128]
set banks [instances_of_master fakeram_256x64]
set working_copy [one_instance_of_master fakeregfile_128x64]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
lassign [master_size fakeram_256x128] table_width table_height
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeregfile_128x64] copy_width copy_height
set macro_area [expr {$table_width * $table_height + 4 * $bank_width * $bank_height
                      + $copy_width * $copy_height}]

# Size the die from the netlist's own cell area
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getArea] / 1e6}]
  }
}

# Placement (scan flops, repair) and the clock tree with the hold repair of
# both later stages grow the cells by the factors measured on the last run.
# The ECO room counts as cells.
set placement_growth 1.13
set tree_growth 1.05
set final_cell_area [expr {$cell_area * $placement_growth * $tree_growth + $eco_area}]

# The outline is fixed: it was sized at 53% utilization from the netlist of
# the first release, and the top's floorplan, the pins and the hand-off
# views follow it. Stop when the cells would fill more of the core than the
# placement can take.
set die_width 171.504
set die_height 114.480
set utilization_limit 0.60

# Widths on 0.432 um put sites and the M4 and M5 tracks in step wherever the
# top places a copy, and a margin of 2.16 um puts the macros on rows and M4
# tracks.
set width_pitch 0.432
set height_pitch 0.54
set margin 2.16
set site_width 0.054
if {abs($die_width / $width_pitch - round($die_width / $width_pitch)) > 1e-6
    || abs($die_height / $height_pitch - round($die_height / $height_pitch)) > 1e-6} {
  error "the outline $die_width x $die_height is off the 0.432 by 0.54 um grid"
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
flow_step [format "cells %.0f um2, %.0f um2 with growth and ECO room, macros %.0f um2" \
  $cell_area $final_cell_area $macro_area]
set planned [expr {($final_cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
flow_step [format "die %.3f x %.3f um, core %.0f um2, planned utilization %.1f%%" $die_width $die_height \
  [expr {($core_right - $core_left) * ($core_top - $core_bottom)}] [expr {100.0 * $planned}]]
if {$planned > $utilization_limit} {
  error [format "planned utilization %.1f%% is over %.0f%%" [expr {100.0 * $planned}] [expr {100.0 * $utilization_limit}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers $min_routing_layer $max_routing_layer

# Place macro columns west to east
set bank_reach 54.0

# Mirror the beam table on the west edge so that its pins face east
place_block_at $beam_table $core_left $core_bottom MY

# Stack banks 2 and 3 on the east edge, pins facing west. The upper bank
# starts on the next 2.16 um step above the lower one, because the lowest
# read pin of an abutting bank sits 48 nm from the lower bank's obstruction
# on M4, too close for its wire to keep the spacing.
set bank_pitch [expr {ceil($bank_height / $margin) * $margin}]
set east_column [snap_down [expr {$core_right - $bank_width}] $site_width]
place_block_at [lindex $banks 2] $east_column $core_bottom R0
place_block_at [lindex $banks 3] $east_column [expr {$core_bottom + $bank_pitch}] R0

# Banks 0 and 1 face east across region B. The gap between the two columns'
# pin edges is the read path from a bank to the first multiply register, so
# it is set by timing rather than by area.
set middle_column [snap_down [expr {$east_column - $bank_reach - $bank_width}] $site_width]
place_block_at [lindex $banks 0] $middle_column $core_bottom MY
place_block_at [lindex $banks 1] $middle_column [expr {$core_bottom + $bank_pitch}] MY

# Put the working copy at the north of region B, pins facing west
set region_a_left [expr {$core_left + $table_width + $keepout}]
set region_a_right [expr {$middle_column - $keepout}]
set region_b_left [expr {$middle_column + $bank_width + $keepout}]
set region_b_right [expr {$east_column - $keepout}]
# Its pin edge goes in the middle of a gap between M5 strap pairs, within a
# strap pitch of the region's middle
set copy_x [snap [expr {($region_b_left + $region_b_right - $copy_width) / 2}] $site_width]
set copy_x [clear_of_m5_straps $copy_x $core_left $site_width]
set copy_y [expr {$core_top - $copy_height}]
place_block_at $working_copy $copy_x $copy_y R0

# Cut rows around keep-outs and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout \
  -halo_width_y $keepout

# Place pins
flow_step [format "region A %.2f to %.2f, region B %.2f to %.2f" \
  $region_a_left $region_a_right $region_b_left $region_b_right]
set pin_layer M5

# Put the spine north over region A, the clock mid-edge, the chain over region B
spread_pins [port_names spine_valid spine_op* spine_addr* spine_data*] \
  top $region_a_left $region_a_right $pin_layer
spread_pins [port_names core_clk] top [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}] $pin_layer
spread_pins [port_names chain_* copy_done] top $region_b_left $region_b_right $pin_layer

# Put the readout on the south edge over region B. Reset, part index, test
# and scan pins go south over region A, away from the readout pins, because
# the top's north band is full with the spine, the chain and the clock trunk,
# and its south band leads straight to the reset register and the scan ports
# at the west end.
spread_pins [port_names rdreq_* rdrsp_*] bottom $region_b_left $region_b_right $pin_layer
spread_pins [port_names core_rst_n part_index* test_mode scan_en scan_in* scan_out*] \
  bottom $region_a_left $region_a_right $pin_layer

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Swap in scan flops
swap_scan_flops scan_en

report_design_area
write_stage $build_dir 2_floorplan

# Partition setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

set design csir_part
set build_dir [flow_setting BUILD_DIR build]/$design
set netlist [flow_setting NETLIST $build_dir/1_synth.v]
set sdc_file [flow_setting SDC_FILE constraints/$design/flow.sdc]
set platform_dir [flow_setting PLATFORM_DIR [flow_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $build_dir

# Name libraries
set cell_vts {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters {string cat $platform_dir/lef/$name.lef}]
set macro_libs [lmap name $macro_masters {string cat $platform_dir/lib/NLDM/$name.lib}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# Keep cells this far from the macros
set keepout 2.0

# M5 straps of the core grid: each pair (VSS, then VDD) starts its first
# strap's centre this far from the core's left edge. The macro grid drops
# M4-M5 vias wherever a strap crosses a macro's M4 supply rails.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 0.3

# A macro's pin edge keeps this far from any M5 strap over the macro, so that
# the strap's vias onto the rails' ends stand clear of the M4 wires that end
# on the pins (M4.S.2 failed at 37 nm with a strap on the edge itself)
set pin_edge_clearance 0.5

# Limit routing layers
set min_routing_layer M2
set max_routing_layer M6

# Bar cells from repair, as the SDC brings variation and uncertainty
proc apply_timing_settings {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# Size scan chains
set scan_chains 14
set chain_limit 450
set chain_strip 6.0

# Spare cells for later metal-only changes: an even array of mixed groups,
# and a pool beside the quantizer with half as much again of each kind that
# the rounding change maps to. The planned room of 50 um2 counts as cells in
# the die's size.
set eco_pattern {*quantizer*}
set eco_area 50.0
set spare_group_kinds {INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 XOR2x1 1 XNOR2x1 1
                       AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 SDFHx1 1}
set spare_pool_kinds {INVx1 104 AO32x1 80 OR2x2 51 OR3x1 42 NOR2x1 18 AO221x1 17 AO21x1 14
                      AOI22x1 12 OAI21x1 11 AND2x2 11 AOI21x1 11 NAND2x1 9 AO22x1 5 XOR2x1 5
                      XNOR2x1 5 OAI22x1 5 BUFx2 8 SDFHx1 16}
set pool_anchor {*u_quantizer.held_* *u_quantizer.word*}
set pool_gap 20.0
set spare_array {5 4}
set spare_group_side 4.0
set spare_fill 0.35
set spare_cluster 16

# Time every path through the quantizer 250 ps short of the clock, so that
# repair keeps the setup slack that its rounding ECO needs (about 200 ps of
# spare cells on the held values' inputs). Only the flow sees this bound:
# the views and sign-off read the constraints as they are.
set eco_slack 250.0

# Time the expander's sums into their registers 90 ps short of the clock as
# well. The rounding rebuilds bit 7 of each sum from the adder's low carries,
# which lie on the sum's longest paths, and its drive-1 spares load them.
set eco_sum_pattern {*u_expander.x3_weight_*}
set eco_sum_slack 90.0

proc keep_eco_slack {} {
  global eco_pattern eco_slack eco_sum_pattern eco_sum_slack
  set pins [get_pins -of_objects [get_cells $eco_pattern] -filter "direction != internal"]
  set period [get_property [get_clocks core_clk] period]
  set_max_delay [expr {$period - $eco_slack}] -through $pins
  flow_step "paths through [llength $pins] quantizer pins timed to [expr {$period - $eco_slack}] ps"
  set sums [get_pins -of_objects [get_cells $eco_sum_pattern] -filter "direction == input && is_clock == 0"]
  set_max_delay [expr {$period - $eco_sum_slack}] -to $sums
  flow_step "paths to [llength $sums] sum register inputs timed to [expr {$period - $eco_sum_slack}] ps"
}

# Report the quantizer's own setup slack, on the constraints as they are
proc report_eco_slack {} {
  global eco_pattern eco_slack eco_sum_pattern eco_sum_slack
  set pins [get_pins -of_objects [get_cells $eco_pattern] -filter "direction != internal"]
  set path [lindex [find_timing_paths -path_delay max -through $pins] 0]
  set slack [get_property $path slack]
  flow_step [format "quantizer setup slack %.1f ps, target %.0f" $slack $eco_slack]
  report_checks -path_delay max -through $pins -format end -group_path_count 10
  set sums [get_pins -of_objects [get_cells $eco_sum_pattern] -filter "direction == input && is_clock == 0"]
  set path [lindex [find_timing_paths -path_delay max -to $sums] 0]
  flow_step [format "sum registers' setup slack %.1f ps, target %.0f" [get_property $path slack] $eco_sum_slack]
}

# Build the clock tree from SLVT buffers, priced on M5 rather than the
# platform's average clock layer
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_slew 60
set clock_wire_layer M5

# Drive each macro clock pin from a leaf's parent within this reach
set macro_clock_reach 30.0
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# Repair hold at both corners, with room for flat timing at the top
set setup_margin 10
set hold_margin 10

# Read the slow and fast corners side by side, so that repair sees setup and
# hold at once
proc read_corners {} {
  global platform_dir cell_vts macro_libs
  define_corners ss ff
  foreach corner {ss ff} {
    set lib_corner [dict get {ss SS ff FF} $corner]
    foreach vt $cell_vts {
      foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz
                     SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
        set name [string map [list @ ${vt}VT_${lib_corner}_nldm] $group]
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a stage behind the tree, with the port budgets taken from the
# registers' mean clock arrival
proc load_clocked_stage {odb sdc} {
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Move a macro's pin edge x to the nearest place, on the site grid, in the
# middle of a gap between two M5 strap pairs
proc clear_of_m5_straps {x core_left site_width} {
  global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set pair_left [expr {$m5_strap_offset - $m5_strap_width / 2.0}]
  set pair_right [expr {$m5_strap_offset + 1.5 * $m5_strap_width + $m5_strap_spacing}]
  set gap_middle [expr {($pair_right + $pair_left + $m5_strap_pitch) / 2.0}]
  set phase [expr {fmod($x - $core_left, $m5_strap_pitch)}]
  set best {}
  foreach k {-1 0 1} {
    set candidate [snap [expr {$x + $gap_middle - $phase + $k * $m5_strap_pitch}] $site_width]
    if {$best eq {} || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

# Fail unless every M5 supply strap over a macro stands the given distance
# (um) clear of the macro's pin edge, the side where its signal pins lie
proc check_pin_edge_clearance {clearance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set checked 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins_left 1e12
    set pins_right -1e12
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_left [expr {min($pins_left, [$pin_box xMin])}]
      set pins_right [expr {max($pins_right, [$pin_box xMax])}]
    }
    if {$pins_left > $pins_right} {
      error "[$inst getName] has no signal pins to find its pin edge by"
    }
    if {$pins_left - [$box xMin] < [$box xMax] - $pins_right} {
      set edge [$box xMin]
    } else {
      set edge [$box xMax]
    }
    set nearest 1e12
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$y1 < [$box yMin] || $y0 > [$box yMax]} {
        continue
      }
      if {$x0 <= $edge && $edge <= $x1} {
        set distance 0
      } else {
        set distance [expr {min(abs($x0 - $edge), abs($x1 - $edge))}]
      }
      set nearest [expr {min($nearest, $distance)}]
    }
    set nearest [expr {$nearest / double($dbu)}]
    if {$nearest < $clearance} {
      error [format "%s: an M5 strap stands %.3f um from its pin edge at x %.3f, under %.3f" \
        [$inst getName] $nearest [expr {$edge / double($dbu)}] $clearance]
    }
    flow_step [format "%s: nearest M5 strap %.3f um from its pin edge at x %.3f" \
      [$inst getName] $nearest [expr {$edge / double($dbu)}]]
    incr checked
  }
  if {$checked == 0} {
    error "no macro found to check the pin edge clearance of"
  }
}

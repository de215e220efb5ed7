# Top setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

set design csir_top
set build_root [flow_setting BUILD_DIR build]
set build_dir $build_root/$design
set netlist [flow_setting NETLIST $build_dir/1_synth.v]
set sdc_file [flow_setting SDC_FILE constraints/$design/flow.sdc]
set platform_dir [flow_setting PLATFORM_DIR [flow_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $build_dir

# Name libraries, with the partition's views as the partition's layout wrote them
set partition csir_part
set cell_vts {R L SL}
set macro_lefs [list $build_root/$partition/$partition.lef]
set macro_libs [list $build_root/$partition/${partition}_@.lib]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# Limit routing layers
set min_routing_layer M2
set max_routing_layer M7

# Bar cells from repair, as the SDC brings variation and uncertainty
proc apply_timing_settings {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  flow_hook csir_top_settings
}

# Group the top's units by where they sit
set west_units {u_report_slice.* u_decoder.* u_scheduler.* u_config_crossing.* u_apb_registers.*
                u_core_reset_sync.* u_core_reset_hold.* u_apb_reset_sync.* u_apb_core_reset_sync.* u_apb_core_reset_hold.*}
set east_units {u_reducer.* u_metric_slice.* u_east_reset_sync.* u_east_reset_hold.*}
set readout_units {u_readout.*}
set readout_port_units {u_request_slice.* u_precoder_slice.*}

# Spare cells for later metal-only changes: mixed groups on a grid over each
# end and one above and one below each partition in the bands
set spare_group_kinds {INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 XOR2x1 1 XNOR2x1 1
                       AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 SDFHx1 1}
set spare_west_grid {3 3}
set spare_east_grid {2 2}
set spare_group_side 4.0
set spare_fill 0.35
set spare_cluster 16

# Put the top's own flops on scan_in[133:112]
set scan_first 112
set scan_chains 22
# The stream slices added about 560 flops to the top's 22 chains, whose scan
# pins are fixed, so they hold about 475. The top's ECO room lies in its
# spare flops, which are stitched already, so 480 keeps the requirement's 500.
set chain_limit 480
set chain_strip 12.0
set lockup_latch DLLx1_ASAP7_75t_R

# Repeat the core reset's long wire to the east end
set reset_buffer BUFx12f_ASAP7_75t_SL
set reset_span 120.0

# Build the clock tree from SLVT buffers behind a trunk of 16 leaves. The
# trunk's 1.5 mm take 13 buffers, and at SS an SLVT buffer saves a sixth of
# the latency, which the 5% derates charge to paths across the strip.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_slew 75
set clock_wire_layer M5
set clock_cluster_size 16
set clock_cluster_diameter 30
set trunk_levels 4
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_span 120.0
set clock_gate_cell ICGx3_ASAP7_75t_SL
set gate_lead 3
set partition_lead 3

# Even out the leaves to 10 ps with delay buffers of about 20 ps, of the
# tree's own threshold so that they follow it from corner to corner
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_tolerance 10
set clock_delay_step 20

# Repair hold at both corners with a small margin for extraction
set setup_margin 10
set hold_margin 8

# Inputs that miss hold after the first repair are padded again in SLVT.
# That repair leaves other endpoints at its margin, so the second one, with
# a margin no larger, pads only what the first missed.
set late_hold_margin 4
set late_setup_margin 4
set slow_corner_buffers {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}

# Give the inputs whose paths miss hold at the fast corner
proc inputs_missing_hold {} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -from $port -path_delay min -corner ff] 0]
    if {$path ne "" && [get_property $path slack] < 0} {
      lappend ports [get_full_name $port]
    }
  }
  return $ports
}

# Swap the logic cells and capturing registers of input paths that keep
# less setup slack at SS than the margin to their SLVT twins, so the wires
# stay. A swap that would leave its path under the hold margin at FF is
# taken back. Hold buffers and spares keep theirs.
proc swap_input_paths_to_slvt {margin hold_margin} {
  set swapped 0
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -corner ss -group_path_count 8 \
                    -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] == 0} {
          continue
        }
        set inst [[block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [string match hold* [$inst getName]] || [string match spare_* [$inst getName]]} {
          continue
        }
        set old [swap_to_slvt $inst]
        if {$old eq ""} {
          continue
        }
        set hold [lindex [find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]]] \
                            -path_delay min -corner ff] 0]
        if {$hold ne "" && [get_property $hold slack] < $hold_margin} {
          $inst swapMaster $old
        } else {
          incr swapped
        }
      }
    }
  }
  flow_step "swapped $swapped cells on input paths under $margin ps of setup slack to SLVT"
}

# Give the cells of an input's cone, from the port up to and with the
# registers that it reaches
proc input_cone {port_name} {
  set names {}
  set nets [list [[[block] findBTerm $port_name] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $name 1
      lappend names $name
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $names
}

# Swap a cell to its SLVT twin, which has the same footprint and pins, and
# give the old master, or an empty string where there is none
proc swap_to_slvt {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  set old [$inst getMaster]
  $inst swapMaster $twin
  return $old
}

# Keep these margins in the last repair on extracted wires, for what
# sign-off's extraction reads differently
set routed_setup_margin 10
set routed_hold_margin 4

# Keep 10% of each slew limit in hand in the design repairs after the tree
# and on extracted wires. On a net of 133 um that a setup repair had
# rebuffered, sign-off's extraction read 343 ps of slew at SS against the
# limit of 320 ps, where the flow's own read under the limit (release 1.1,
# the top laid out at commit 1b73e3d).
set slew_margin 10

# Give the cuts the resistance that the technology LEF leaves out, before
# extraction
proc apply_cut_resistance {} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
}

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
      read_liberty -corner $corner [string map [list @ $corner] $lib]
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

# Give the partitions' clock insertion delay of a corner from their view, for
# a 40 ps edge at the pin where the view holds a table
proc partition_insertion_delay {corner} {
  global build_root partition
  set handle [open $build_root/$partition/${partition}_$corner.lib r]
  set text [read $handle]
  close $handle
  set delays {}
  foreach {match values} [regexp -all -inline \
      {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text] {
    set values [split $values ,]
    lappend delays [lindex $values [expr {min(4, [llength $values] - 1)}]]
  }
  if {[llength $delays] == 0} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Report the late clock arrival at the top's registers against that at the
# partitions' pins plus their insertion delay at the slow corner
proc report_clock_balance {clock} {
  global partition
  set insertion [partition_insertion_delay ss]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $partition} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts [format "clock %s: %d top registers from %.1f to %.1f ps, mean %.1f ps; partition insertion %.1f ps" \
    $clock $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $insertion]
  foreach inst [get_cells -filter "ref_name == $partition"] {
    set arrival [get_property [get_pins [get_full_name $inst]/core_clk] arrival_max_rise]
    puts [format "  %s pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
      [get_full_name $inst] $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
  }
}

# Layout procedures

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_step {text} {
  puts "\[flow\] [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Source the layout program's own settings for a level or step, which the
# tools' folder keeps apart from the flow; without FLOW_HOOKS there are none
proc flow_hook {name} {
  set folder [flow_setting FLOW_HOOKS ""]
  if {$folder eq ""} {
    return
  }
  set path [file join $folder $name.tcl]
  if {[file exists $path]} {
    flow_step "settings of $path"
    uplevel #0 [list source $path]
  }
}

proc snap {value pitch} {
  return [expr {round(double($value) / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor(double($value) / $pitch + 1e-6) * $pitch}]
}

# Read libraries and stages

proc read_physical {} {
  global platform_dir cell_vts macro_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_timing {corner} {
  global platform_dir cell_vts macro_libs
  set lib_corner [dict get {ss SS tt TT ff FF} $corner]
  foreach vt $cell_vts {
    foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz
                   SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
      set name [string map [list @ ${vt}VT_${lib_corner}_nldm] $group]
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $macro_libs {
    read_liberty [string map [list @ $corner] $lib]
  }
}

proc load_netlist {netlist design sdc} {
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
}

proc load_stage {odb sdc} {
  read_db $odb
  read_sdc $sdc
}

# Copy an SDC without the commands named, joining continued lines first
proc filter_sdc {source target commands} {
  set in [open $source r]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set out [open $target w]
  set dropped 0
  foreach line [split $text "\n"] {
    if {[lsearch -exact $commands [lindex [regexp -inline {^\s*(\S+)} $line] 1]] >= 0} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $out
  flow_step "wrote $target without $dropped lines of $commands"
}

proc apply_routing_layers {min_layer max_layer} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}

# Write and report stages

proc write_stage {build_dir name} {
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  flow_step "wrote $build_dir/$name.odb and .def"
}

# Write the netlist without tap, fill and decap cells, then extract and
# write the parasitics to each file given
proc write_netlist_and_parasitics {netlist spef_files rules} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist
  flow_step "wrote $netlist"
  extract_parasitics -ext_model_file $rules
  foreach file $spef_files {
    write_spef $file
    flow_step "wrote $file"
  }
}

proc report_stage {build_dir name} {
  set report $build_dir/$name.rpt
  report_design_area
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout slew} > $report
  report_checks -path_delay max -group_path_count 40 -format end >> $report
  report_design_area >> $report
  report_worst_slack -max >> $report
  report_tns -max >> $report
  flow_step "timing report in $report"
}

# Find instances

proc block {} {
  return [ord::get_db_block]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_index $found]
}

proc instances_named {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Order bank copies by the index in their name (gen_bank[2].u_bank before gen_bank[10].u_bank)
proc compare_by_index {a b} {
  set ia [regexp -all -inline {[0-9]+} [$a getName]]
  set ib [regexp -all -inline {[0-9]+} [$b getName]]
  foreach x $ia y $ib {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare [$a getName] [$b getName]]
}

proc one_instance_of_master {pattern} {
  set found [instances_of_master $pattern]
  if {[llength $found] != 1} {
    error "expected one instance of $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF master $master_name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place macros and pins

proc place_block_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  flow_step [format "placed %s (%s) at %.3f %.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# Keep the instances that match any of the patterns inside a box, which
# other cells may share
proc fence_instances {name patterns box} {
  set block [block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  flow_step [format "fenced %d cells of %s in %.1f %.1f %.1f %.1f" $count $patterns {*}$box]
  if {$count == 0} {
    puts "WARNING: fence $name holds no cells"
  }
}

# Give each listed pin a slot on one edge, spread evenly between two coordinates
proc spread_pins {pins edge begin end layer} {
  global die_width die_height
  suppress_message PPL 70
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $begin) / $count}]
  set position [expr {$begin + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      top    { set location [list $position $die_height] }
      bottom { set location [list $position 0] }
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set found [lmap port [get_ports $pattern] {get_full_name $port}]
    foreach port [lsort -dictionary $found] {
      if {[lsearch -exact $names $port] < 0} {
        lappend names $port
      }
    }
  }
  return $names
}

# Insert scan

proc synchronizer_prefixes {} {
  set prefixes {}
  foreach inst [[block] getInsts] {
    if {[regexp {^(.*)[./]first_stage} [$inst getName] -> prefix]} {
      if {[lsearch -exact $prefixes $prefix] < 0} {
        lappend prefixes $prefix
      }
    }
  }
  return $prefixes
}

proc in_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# Swap each plain flop for the scan flop of the same size and threshold, and
# tie its shift enable to the scan_en port. swapMaster refuses masters with
# other pins, so the flop is made anew under its own name. The scan inputs
# are wired when the chains are stitched after placement.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [block]
  set prefixes [synchronizer_prefixes]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[in_synchronizer $name $prefixes]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  flow_step "swapped $swapped flops to scan flops, kept [llength $kept] synchronizer flops"
  foreach name $kept {
    puts "  kept $name"
  }
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm ""
    foreach name {CLK A} {
      set pin [$cell findITerm $name]
      if {$pin ne "NULL"} {
        set iterm $pin
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells along strips that run up and down in turn, west to east
proc serpentine_order {insts strip_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {int($strip_um * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [instance_center $inst] x y
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc connect_or_create_net {iterm_or_bterm name} {
  set block [block]
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Cut the flops into chains of equal length along the serpentine and wire
# scan_in[first + k] -> SI ... QN -> SI ... QN -> scan_out[first + k]
proc stitch_chains {flops first count limit strip_um} {
  set block [block]
  set total [llength $flops]
  if {$count <= 0 || $total == 0} {
    return {}
  }
  set ordered [serpentine_order $flops $strip_um]
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($total * ($chain + 1)) / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    if {[llength $members] > $limit} {
      puts "WARNING: chain [expr {$first + $chain}] holds [llength $members] flops, over $limit"
    }
    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no port scan_in\[$index\] or scan_out\[$index\]"
    }

    # Detach the scan output from its tie
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      prune_dangling $old
    }

    set previous [connect_or_create_net $scan_in "scan_in_$index"]
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [connect_or_create_net [$flop findITerm QN] "[$flop getName]_scan"]
    }
    $scan_out connect $previous
    lappend lengths [llength $members]
  }
  flow_step "stitched [llength $lengths] chains from scan_in\[$first\]: $lengths flops"
  return $lengths
}

# Split each clock's flops into chains in proportion to their number
proc stitch_by_clock {first count limit strip_um} {
  set domains [dict create]
  foreach flop [scan_flops] {
    dict lappend domains [clock_source_of $flop] $flop
  }
  set total [llength [scan_flops]]
  set names [lsort [dict keys $domains]]
  set shares {}
  set given 0
  foreach name $names {
    set size [llength [dict get $domains $name]]
    set share [expr {max(1, int(ceil(double($size) * $count / $total)))}]
    lappend shares $share
    incr given $share
  }

  # Take back chains from the largest domains until the count fits
  while {$given > $count} {
    set widest 0
    for {set i 1} {$i < [llength $shares]} {incr i} {
      if {[lindex $shares $i] > [lindex $shares $widest]} {
        set widest $i
      }
    }
    lset shares $widest [expr {[lindex $shares $widest] - 1}]
    incr given -1
  }

  set next $first
  set lengths {}
  foreach name $names share $shares {
    flow_step "clock $name: [llength [dict get $domains $name]] flops in $share chains"
    lappend lengths {*}[stitch_chains [dict get $domains $name] $next $share $limit $strip_um]
    incr next $share
  }
  return $lengths
}

# Buffer a high-fanout net by location, a level at a time, until its driver
# sees at most fanout loads. Buffers that placement put on the net go first,
# so that the tree follows the sinks' final places.
proc build_fanout_tree {net_name buffer_name fanout strip_um} {
  set block [block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set removed [strip_repeaters $net]
  set master [[ord::get_db] findMaster $buffer_name]
  set added 0
  set level 0
  while {[llength [$net getITerms]] > $fanout} {
    set by_inst [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend by_inst [$iterm getInst] $iterm
      }
    }
    set ordered [serpentine_order [dict keys $by_inst] $strip_um]
    set groups [expr {int(ceil(double([llength $ordered]) / $fanout))}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $ordered [expr {$g * $fanout}] [expr {($g + 1) * $fanout - 1}]]
      set sx 0
      set sy 0
      foreach inst $members {
        lassign [instance_center $inst] x y
        incr sx $x
        incr sy $y
      }
      # Name the buffer and its output net apart, since netlist readers
      # refuse an instance and a net of one name
      set name "${net_name}_tree_${level}_$g"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach inst $members {
        foreach iterm [dict get $by_inst $inst] {
          $iterm disconnect
          $iterm connect $branch
        }
      }
      incr added
    }
    incr level
  }
  flow_step "buffered $net_name with $added $buffer_name in $level levels, after removing $removed"
  report_buffer_tree $net 0
}

# Hang every sink behind the buffers and inverters of a net on the net
# itself and delete those cells, unless some sink sees the net inverted.
# Placement's repair also uses the clock inverters (CKINVDC) there.
proc strip_repeaters {net} {
  set sinks {}
  set cells {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item branch parity
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master -> kind] && [$cell findITerm Y] ne "NULL"} {
        lappend cells $cell
        lappend todo [list [[$cell findITerm Y] getNet] [expr {$kind eq "BUF" ? $parity : 1 - $parity}]]
      } elseif {$branch ne $net} {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  foreach item $sinks {
    if {[lindex $item 1]} {
      puts "WARNING: [$net getName] reaches an inverted sink, its buffers stay"
      return 0
    }
  }
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach cell [lreverse $cells] {
    set branch [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$branch ne "NULL" && [llength [$branch getITerms]] == 0 && [llength [$branch getBTerms]] == 0} {
      odb::dbNet_destroy $branch
    }
  }
  return [llength $cells]
}

proc report_buffer_tree {net depth} {
  set loads 0
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set sinks [expr {$loads - [llength $buffers]}]
  puts [format "  %s%s: %d loads, %d of them buffers" [string repeat "  " $depth] [$net getName] $loads [llength $buffers]]
  if {$depth < 1} {
    foreach buffer [lrange $buffers 0 3] {
      report_buffer_tree [[$buffer getFirstOutput] getNet] [expr {$depth + 1}]
    }
  }
}

# Remove buffers and ties left driving nothing
proc prune_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    # Only buffers, inverters and ties go: a register whose output is
    # only its chain's, a spare flop, keeps its place
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input eq "NULL" && ![string match TIE* [[$driver getMaster] getName]]} {
        return
      }
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Reserve placement headroom

# Block a square in the middle of a group of cells, large enough for the
# planned extra area at the given fill, and return the blockage
proc reserve_eco_room {cells extra_area fill keepout} {
  if {[llength $cells] == 0} {
    puts "WARNING: no cells for the ECO area, nothing reserved"
    return ""
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach inst $cells {
    lassign [instance_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $cells] / $dbu}]
  set cy [expr {$sy / [llength $cells] / $dbu}]
  set side [expr {sqrt($extra_area / $fill)}]

  # Keep the square inside the core and beside, not over, the macros
  set core [[block] getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set left [expr {min(max($cx - $side / 2, $x0), $x1 - $side)}]
  set bottom [expr {min(max($cy - $side / 2, $y0), $y1 - $side)}]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set mx0 [expr {[$box xMin] / double($dbu) - $keepout}]
    set my0 [expr {[$box yMin] / double($dbu) - $keepout}]
    set mx1 [expr {[$box xMax] / double($dbu) + $keepout}]
    set my1 [expr {[$box yMax] / double($dbu) + $keepout}]
    if {$left < $mx1 && $left + $side > $mx0 && $bottom < $my1 && $bottom + $side > $my0} {
      if {$cx < ($mx0 + $mx1) / 2} {
        set left [expr {$mx0 - $side}]
      } else {
        set left $mx1
      }
    }
  }
  set blockage [create_blockage -region [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]]
  flow_step [format "ECO room: %.1f um square at %.1f %.1f among %d cells" $side $cx $cy [llength $cells]]
  return $blockage
}

# Spare cells

# Lay cells into the rows that cross a box, nearest the box's middle first,
# each followed by free sites so that they take about the given share of
# the rows. Rows end at the macros' halos, so the keep-outs stay free, and
# a cell never lands on a tap or a blockage. Returns the cells that found
# no place.
proc lay_in_rows {cells box fill} {
  set block [block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  set middle [expr {($by0 + $by1) / 2}]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      set b [$inst getBBox]
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  lappend boxes {*}[dict values $::spare_taken]
  set obstacles {}
  foreach item $boxes {
    lassign $item ox0 oy0 ox1 oy1
    if {$ox0 < $bx1 && $ox1 > $bx0 && $oy0 < $by1 && $oy1 > $by0} {
      lappend obstacles $item
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] >= $by0 && [$b yMax] <= $by1 && [$b xMax] > $bx0 && [$b xMin] < $bx1} {
      lappend rows [list [expr {abs(([$b yMin] + [$b yMax]) / 2 - $middle)}] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]

  set waiting $cells
  foreach row $rows {
    if {![llength $waiting]} {
      break
    }
    set b [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$b yMin]
    set top [$b yMax]
    set x [expr {max([$b xMin], $bx0)}]
    set x [expr {[$b xMin] + (($x - [$b xMin] + $site - 1) / $site) * $site}]
    set right [expr {min([$b xMax], $bx1)}]
    while {[llength $waiting] && $x < $right} {
      set inst [lindex $waiting 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $right} {
        break
      }
      set clash 0
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x < $ox1 && $x + $width > $ox0 && $y < $oy1 && $top > $oy0} {
          set clash $ox1
          break
        }
      }
      if {$clash} {
        set x [expr {[$b xMin] + (($clash - [$b xMin] + $site - 1) / $site) * $site}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set ::spare_taken [$inst getName] [list $x $y [expr {$x + $width}] $top]
      set waiting [lrange $waiting 1 end]
      set gap [expr {int(ceil($width * (1.0 / $fill - 1.0) / $site)) * $site}]
      set x [expr {$x + $width + $gap}]
    }
  }
  return $waiting
}
set spare_taken [dict create]

# Tell whether a clock net reaches its port through buffers and inverters
# alone, with no clock gate on the way
proc free_running {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The clock net of the register nearest a point whose clock runs free,
# spare flops left out
proc nearest_clock_net {x y} {
  set best ""
  set distance 1e18
  set free [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $free $net]} {
      dict set free $net [free_running $net]
    }
    if {![dict get $free $net]} {
      continue
    }
    lassign [instance_center $inst] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    error "no register with a free-running clock near $x $y"
  }
  return $best
}

# Add a group of spare cells named spare_NAME_KIND_N, with their inputs on
# tie cells (one for each cluster of cells), outputs open, and lay them into
# the rows of a box. Gates and ties keep dont_touch. Flops stay free for the
# tree builder: they take the scan enable and the clock of the nearest
# register whose clock runs free, and join the chains when these are
# stitched. A spare flop behind a clock gate would hold its own state, which
# no equivalence proof can decide, since no register of the RTL matches it.
proc add_spare_group {name kinds box fill cluster} {
  set block [block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set clock_net [nearest_clock_net [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]]
  set enable [[$block findBTerm scan_en] getNet]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

  set spares {}
  foreach {kind count} $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "no spare master ${kind}_ASAP7_75t_R"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend spares [odb::dbInst_create $block $master "spare_${name}_[string tolower $kind]_$n"]
    }
  }

  # Interleave the kinds, so that every part of the box holds each kind
  set mixed {}
  set by_kind [dict create]
  foreach inst $spares {
    dict lappend by_kind [[$inst getMaster] getName] $inst
  }
  while {[dict size $by_kind]} {
    foreach kind [dict keys $by_kind] {
      set list [dict get $by_kind $kind]
      lappend mixed [lindex $list 0]
      if {[llength $list] > 1} {
        dict set by_kind $kind [lrange $list 1 end]
      } else {
        dict unset by_kind $kind
      }
    }
  }

  # Give each cluster a tie at its head
  set ordered {}
  set ties 0
  for {set i 0} {$i < [llength $mixed]} {incr i $cluster} {
    set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$ties"]
    set net [odb::dbNet_create $block "spare_${name}_low_$ties"]
    [$tie findITerm L] connect $net
    lappend ordered $tie
    foreach inst [lrange $mixed $i [expr {$i + $cluster - 1}]] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable }
          SI { }
          default { $iterm connect $net }
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend ordered $inst
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }

  # Widen the box until every cell has a place
  set waiting $ordered
  for {set attempt 0} {[llength $waiting]} {incr attempt} {
    if {$attempt > 8} {
      error "spare group $name: [llength $waiting] cells found no row in $box"
    }
    set grow [expr {$attempt * 2.0}]
    set waiting [lay_in_rows $waiting [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
      [expr {$x1 + $grow}] [expr {$y1 + $grow}]] $fill]
  }
  flow_step [format "spare group %s: %d cells and %d ties in %.1f %.1f %.1f %.1f, clock %s" \
    $name [llength $spares] $ties {*}$box [$clock_net getName]]
  return $spares
}

# Centres of a regular grid over a box whose points fall on rows
proc points_on_rows {box columns rows} {
  set block [block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      foreach row [$block getRows] {
        set b [$row getBBox]
        if {$px >= [$b xMin] && $px < [$b xMax] && $py >= [$b yMin] && $py < [$b yMax]} {
          lappend points [list $x $y]
          break
        }
      }
    }
  }
  return $points
}

# Add a spare group of the given kinds centred on each point
proc add_spare_groups_at {points kinds side fill cluster} {
  set half [expr {$side / 2.0}]
  set index 0
  foreach point $points {
    lassign $point x y
    add_spare_group [format g%02d $index] $kinds \
      [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] $fill $cluster
    incr index
  }
}

# Keep every spare's master once the tree stands. Flops stay free until
# then, because a dont_touch flop stops the tree builder, so the placement's
# repair may have resized some: each spare first gets back the master of its
# kind, which its name carries, and then keeps it.
proc hold_spare_masters {} {
  set kinds [dict create]
  foreach list {spare_group_kinds spare_pool_kinds} {
    if {[info exists ::$list]} {
      foreach {kind count} [set ::$list] {
        dict set kinds [string tolower $kind] $kind
      }
    }
  }
  set count 0
  set restored 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[regexp {^spare_[a-z0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind] && [dict exists $kinds $kind]} {
      set master [[ord::get_db] findMaster [dict get $kinds $kind]_ASAP7_75t_R]
      if {$master ne "NULL" && [$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
      }
    }
    $inst setDoNotTouch 1
    incr count
  }
  flow_step "$count spare cells keep their masters, $restored given theirs back"
}

# Hold the spares in place while the rest is placed again around them
proc hold_spares {status} {
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}

proc spare_area {kinds} {
  set area 0.0
  foreach {kind count} $kinds {
    lassign [master_size ${kind}_ASAP7_75t_R] width height
    set area [expr {$area + $count * $width * $height}]
  }
  return $area
}

proc centre_of {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [instance_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $insts]
  if {$count == 0} {
    error "no cells to find the centre of"
  }
  return [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
}

# Find a cell by its netlist name, whose brackets the database may hold escaped
proc instance_by_name {name} {
  foreach candidate [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
    set inst [[block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no cell $name"
}

# Find a cell by its netlist name, whose brackets the database may hold escaped
proc instance_by_name {name} {
  foreach candidate [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
    set inst [[block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no cell $name"
}

# Part cells into groups wherever two neighbours along x stand further apart
# than the gap (um)
proc split_along_x {insts gap} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed [lsort -integer -index 0 [lmap inst $insts {list [lindex [instance_center $inst] 0] $inst}]]
  set groups {}
  set group {}
  set last ""
  foreach item $keyed {
    lassign $item x inst
    if {$last ne "" && ($x - $last) > $gap * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
    set last $x
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Scale a list of kinds and counts by a share, keeping at least a least count
proc scale_kinds {kinds share least} {
  set scaled {}
  foreach {kind count} $kinds {
    lappend scaled $kind [expr {max($least, int(ceil($count * $share)))}]
  }
  return $scaled
}

# Partition ECO, rounding quantizer, on spare cells

source [file join [file dirname [info script]] setup.tcl]

set base_odb [flow_setting BASE_ODB [file dirname [file dirname $build_dir]]/csir_part/6_final.odb]
set cones [flow_setting ECO_CONES $build_dir/eco_cones.tcl]
set assignment_file [flow_setting ECO_ASSIGNMENT $build_dir/spare_assignment.txt]
if {[file normalize [file dirname $base_odb]] eq [file normalize $build_dir]} {
  error "the ECO would write over the base in $build_dir"
}
# The rounding reads bit 2 of the held values, which the base drops, and
# through the shift bit 7 of the expander's registered sums
set expected_flops {u_builder.u_quantizer.held_[iq]\[[0-3]\]\[2\]\$_DFF_P_|u_builder.u_expander.x3_weight_[iq]\[7\]\$_DFF_P_}

read_corners
load_clocked_stage $base_odb $sdc_file
apply_timing_settings
apply_routing_layers $min_routing_layer $max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_slew -clock_path [all_clocks]
flow_step "read $base_odb"

set block [block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $cones

# Nets whose pins change, by name, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Record where every cell stands, to count what moves
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Stop on any new register but those that the rounding reads
foreach flop $eco_flops {
  lassign $flop name master
  if {![regexp "^($expected_flops)\$" $name]} {
    error "the ECO netlist adds register $name, and only bit 2 of the held values and bit 7 of the sums may be new"
  }
}
flow_step "[llength $eco_flops] registers, [llength $eco_cells] cells and [llength $eco_endpoints] D pins to take in"

# List the pool's unused spares by kind: gates with an open output, flops
# whose D input is still on a spare tie. The array stays for later fixes.
set spare_pattern spare_pool*
proc spare_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
}
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name] || [string match spare_*_tie_* $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set unused [spare_tie_net [[$inst findITerm D] getNet]]
  } else {
    set unused [expr {[[$inst getFirstOutput] getNet] eq "NULL"}]
  }
  if {$unused} {
    dict lappend free [$master getName] $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  flow_step "[llength [dict get $free $kind]] unused spares of $kind"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Take the pool's spare flop nearest each new register's neighbour, the
# register of the next bit. Spare flops run on a free clock, so each taken
# flop moves to its neighbour's clock net, behind the same clock gate.
proc neighbour_of {name} {
  if {![regexp {^(.*)\[([0-9]+)\]\$(_DFF_P_)$} $name -> stem bit suffix]} {
    error "no bit index in $name"
  }
  return "$stem\[[expr {$bit + 1}]\]\$$suffix"
}

set flop_of [dict create]
set clock_of [dict create]
foreach flop $eco_flops {
  lassign $flop name master
  set neighbour [instance_by_name [neighbour_of $name]]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> size vt]} {
    error "no scan twin for $master of $name"
  }
  set best ""
  foreach kind [dict keys $free] {
    if {![string match SDFH* $kind]} {
      continue
    }
    foreach spare [dict get $free $kind] {
      set d [distance [centre $spare] [centre $neighbour]]
      if {$best eq "" || $d < $best_distance} {
        set best $spare
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no unused spare flop for $name"
  }
  set kind [[$best getMaster] getName]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set flop_of $name $best
  dict set clock_of $name [[$neighbour findITerm CLK] getNet]
  flow_step [format "%s takes %s, %.1f um from its neighbour, clock net %s" $name [$best getName] \
    [expr {$best_distance / double($dbu)}] [[dict get $clock_of $name] getName]]
}

# Take a spare gate for each new cell. Cells go in order of their distance
# from placed pins, each to the unused spare of its kind nearest the middle
# of the pins that it joins, and then trade places with spares of their
# kind while that shortens their wires.
set cell_of [dict create]
set pins_of [dict create]
foreach cell $eco_cells {
  lassign $cell source master connections
  if {![dict exists $free $master]} {
    error "$source needs $master, which no spare offers"
  }
  dict set pins_of $source [concat {*}$connections]
}

# The places that a reference joins, as far as they are known
set users [dict create]
foreach cell $eco_cells {
  lassign $cell source master connections
  foreach {pin reference} [dict get $pins_of $source] {
    if {[lindex $reference 0] eq "new"} {
      dict lappend users [lindex $reference 1] $source
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend users [lindex $reference 1] "endpoint:$name"
  }
}

proc places_of_reference {reference skip} {
  global block cell_of flop_of users
  lassign $reference kind first second
  set places {}
  switch $kind {
    base {
      set net [[[instance_by_name $first] findITerm $second] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          lappend places [centre [$iterm getInst]]
        }
      }
    }
    flop {
      lappend places [centre [dict get $flop_of $first]]
    }
  }
  if {$kind eq "new" && [dict exists $users $first]} {
    foreach user [dict get $users $first] {
      if {$user eq $skip} {
        continue
      }
      if {[string match endpoint:* $user]} {
        set name [string range $user 9 end]
        if {[dict exists $flop_of $name]} {
          lappend places [centre [dict get $flop_of $name]]
        } else {
          lappend places [centre [instance_by_name $name]]
        }
      } elseif {[dict exists $cell_of $user]} {
        lappend places [centre [dict get $cell_of $user]]
      }
    }
  }
  return $places
}

# Wire length, by half perimeters, of the nets of one cell at a place
proc cell_cost {source place} {
  global pins_of
  set cost 0
  foreach {pin reference} [dict get $pins_of $source] {
    set places [places_of_reference $reference $source]
    lappend places $place
    set xs [lmap p $places {lindex $p 0}]
    set ys [lmap p $places {lindex $p 1}]
    set cost [expr {$cost + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $cost
}

proc known_middle {source} {
  global pins_of
  set sx 0
  set sy 0
  set count 0
  foreach {pin reference} [dict get $pins_of $source] {
    foreach place [places_of_reference $reference $source] {
      incr sx [lindex $place 0]
      incr sy [lindex $place 1]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set waiting [lmap cell $eco_cells {lindex $cell 0}]
set master_of [dict create]
foreach cell $eco_cells {
  dict set master_of [lindex $cell 0] [lindex $cell 1]
}

# Keep each cell in the part of the pool nearest the registers that it
# feeds, so that a cone crosses between parts at most once. A cell that
# feeds a new held register stays by it, since the held values' input
# paths carry the least slack.
set driver_of [dict create]
foreach source [dict keys $pins_of] {
  foreach {pin reference} [dict get $pins_of $source] {
    if {$pin in {Y CON SN} && [lindex $reference 0] eq "new"} {
      dict set driver_of [lindex $reference 1] $source
    }
  }
}
set sinks_of [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[lindex $reference 0] ne "new"} {
    continue
  }
  set held [dict exists $flop_of $name]
  set place [centre [expr {$held ? [dict get $flop_of $name] : [instance_by_name $name]}]]
  set todo [list [lindex $reference 1]]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {![dict exists $driver_of $net] || [dict exists $seen [dict get $driver_of $net]]} {
      continue
    }
    set source [dict get $driver_of $net]
    dict set seen $source 1
    dict lappend sinks_of $source [list $held $place]
    foreach {pin input} [dict get $pins_of $source] {
      if {$pin ni {Y CON SN} && [lindex $input 0] eq "new"} {
        lappend todo [lindex $input 1]
      }
    }
  }
}
set part_places [dict create]
foreach kind [dict keys $free] {
  foreach spare [dict get $free $kind] {
    regexp {^(spare_pool[0-9]*)_} [$spare getName] -> prefix
    dict lappend part_places $prefix [centre $spare]
  }
}
set part_centres [dict create]
dict for {prefix places} $part_places {
  set sx 0
  set sy 0
  foreach place $places {
    incr sx [lindex $place 0]
    incr sy [lindex $place 1]
  }
  dict set part_centres $prefix [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
}
set part_of [dict create]
foreach source [dict keys $sinks_of] {
  set sinks [dict get $sinks_of $source]
  set held_sinks [lsearch -all -inline -index 0 $sinks 1]
  if {[llength $held_sinks]} {
    set sinks $held_sinks
  }
  set sx 0
  set sy 0
  foreach sink $sinks {
    incr sx [lindex $sink 1 0]
    incr sy [lindex $sink 1 1]
  }
  set count [llength $sinks]
  set anchor [list [expr {$sx / $count}] [expr {$sy / $count}]]
  set best ""
  dict for {prefix place} $part_centres {
    set d [distance $place $anchor]
    if {$best eq "" || $d < $best_distance} {
      set best $prefix
      set best_distance $d
    }
  }
  dict set part_of $source $best
}
foreach prefix [dict keys $part_centres] {
  set count 0
  dict for {source part} $part_of {
    if {$part eq $prefix} {
      incr count
    }
  }
  flow_step "$count cells to $prefix"
}

# Spares that a cell may take: those of its part, while any is left
proc candidates {source} {
  global free master_of part_of
  set all [dict get $free [dict get $master_of $source]]
  if {![dict exists $part_of $source]} {
    return $all
  }
  set own {}
  foreach spare $all {
    if {[string match "[dict get $part_of $source]_*" [$spare getName]]} {
      lappend own $spare
    }
  }
  return [expr {[llength $own] ? $own : $all}]
}

proc allowed {source spare} {
  global part_of
  return [expr {![dict exists $part_of $source] || [string match "[dict get $part_of $source]_*" [$spare getName]]}]
}
while {[llength $waiting]} {
  set next {}
  set progress 0
  foreach source $waiting {
    set middle [known_middle $source]
    if {$middle eq ""} {
      lappend next $source
      continue
    }
    set kind [dict get $master_of $source]
    set best ""
    foreach spare [candidates $source] {
      set d [distance [centre $spare] $middle]
      if {$best eq "" || $d < $best_distance} {
        set best $spare
        set best_distance $d
      }
    }
    if {$best eq ""} {
      error "no unused spare of $kind left for $source"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set cell_of $source $best
    set progress 1
  }
  if {!$progress} {
    error "[llength $next] ECO cells join no placed pin: [lrange $next 0 4]"
  }
  set waiting $next
}

for {set pass 0} {$pass < 6} {incr pass} {
  set gained 0
  foreach source [dict keys $cell_of] {
    set kind [dict get $master_of $source]
    set here [dict get $cell_of $source]
    set cost [cell_cost $source [centre $here]]
    foreach spare [dict get $free $kind] {
      if {![allowed $source $spare]} {
        continue
      }
      set trial [cell_cost $source [centre $spare]]
      if {$trial < $cost} {
        dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $spare] [list $here]]
        dict set cell_of $source $spare
        set gained [expr {$gained + $cost - $trial}]
        set here $spare
        set cost $trial
      }
    }
  }
  set by_kind [dict create]
  foreach source [dict keys $cell_of] {
    dict lappend by_kind [dict get $master_of $source] $source
  }
  foreach kind [dict keys $by_kind] {
    set sources [dict get $by_kind $kind]
    for {set i 0} {$i < [llength $sources]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $sources]} {incr j} {
        set a [lindex $sources $i]
        set b [lindex $sources $j]
        if {![allowed $a [dict get $cell_of $b]] || ![allowed $b [dict get $cell_of $a]]} {
          continue
        }
        set place_a [centre [dict get $cell_of $a]]
        set place_b [centre [dict get $cell_of $b]]
        set before [expr {[cell_cost $a $place_a] + [cell_cost $b $place_b]}]
        set after [expr {[cell_cost $a $place_b] + [cell_cost $b $place_a]}]
        if {$after < $before} {
          set spare_a [dict get $cell_of $a]
          dict set cell_of $a [dict get $cell_of $b]
          dict set cell_of $b $spare_a
          set gained [expr {$gained + $before - $after}]
        }
      }
    }
  }
  flow_step [format "assignment pass %d shortened the wires by %.1f um" $pass [expr {$gained / double($dbu)}]]
  if {$gained == 0} {
    break
  }
}

# Free a spare's pins from its tie and from dont_touch
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [spare_tie_net $net]} {
      $net setDoNotTouch 0
      $iterm disconnect
      touch $net
    }
  }
}

# Rewire: the registers' outputs keep their chain nets and gain the cones
set flop_nets [dict create]
foreach name [dict keys $flop_of] {
  set spare [dict get $flop_of $name]
  set net [[$spare findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "spare flop [$spare getName] is in no scan chain"
  }
  dict set flop_nets $name $net
}

set new_nets [dict create]
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block "eco_net_[dict size $new_nets]"]
  }
  return [dict get $new_nets $name]
}

proc reference_net {reference} {
  global block flop_nets
  lassign $reference kind first second
  switch $kind {
    new {
      return [new_net $first]
    }
    flop {
      return [dict get $flop_nets $first]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "no port $first"
      }
      return [$bterm getNet]
    }
    base {
      set iterm [[instance_by_name $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_tap_[[$iterm getInst] getId]_$second"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

foreach source [dict keys $cell_of] {
  set spare [dict get $cell_of $source]
  release_spare $spare
  foreach {pin reference} [dict get $pins_of $source] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$spare getName] has no pin $pin"
    }
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
  }
}

# Move each taken flop onto its neighbour's clock net
foreach name [dict keys $flop_of] {
  [dict get $flop_of $name] setDoNotTouch 0
  set clock [[dict get $flop_of $name] findITerm CLK]
  touch [$clock getNet]
  $clock disconnect
  $clock connect [dict get $clock_of $name]
  touch [dict get $clock_of $name]
}

# Move each D pin to its new cone. A base register's old cone stays in
# place, unloaded, since the change keeps every cell.
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[dict exists $flop_of $name]} {
    set spare [dict get $flop_of $name]
    release_spare $spare
    set iterm [$spare findITerm $pin]
  } else {
    set iterm [[instance_by_name $name] findITerm $pin]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
}
foreach spare [dict values $flop_of] {
  foreach pin {D SI SE CLK} {
    if {[[$spare findITerm $pin] getNet] eq "NULL"} {
      error "[$spare getName] has no net on $pin"
    }
  }
}
flow_step "rewired [dict size $cell_of] spare gates and [dict size $flop_of] spare flops"

# Follow a scan chain from a net to the next scan input or scan_out port,
# through buffers, and give the pins on the way
proc chain_path {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm]
    }
  }
  if {$depth >= 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    set rest [chain_path $next [expr {$depth + 1}]]
    if {[llength $rest]} {
      return [concat [list $iterm] $rest]
    }
  }
  return {}
}

proc chain_flops {index} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set step [lindex [chain_path $net] end]
    if {$step eq ""} {
      error "chain $index ends without scan_out after [llength $flops] flops"
    }
    if {[string match scan_out* [$step getName]]} {
      return $flops
    }
    set inst [$step getInst]
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
}

# Record where each new register sits in its chain
set chain_places [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set members [chain_flops $index]
  foreach name [dict keys $flop_of] {
    set position [lsearch -exact $members [[dict get $flop_of $name] getName]]
    if {$position >= 0} {
      dict set chain_places $name [list $index $position [llength $members]]
    }
  }
}

# Write the assignment
set out [open $assignment_file w]
puts $out "# Spare cells taken by the rounding ECO: new cell, spare, kind, place (um)"
foreach name [lsort [dict keys $flop_of]] {
  set spare [dict get $flop_of $name]
  lassign [$spare getLocation] x y
  if {![dict exists $chain_places $name]} {
    error "$name is in no chain"
  }
  lassign [dict get $chain_places $name] chain position length
  puts $out [format "register %s %s %s %.3f %.3f chain %d position %d of %d" $name [$spare getName] \
    [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $chain $position $length]
}
foreach source [lsort [dict keys $cell_of]] {
  set spare [dict get $cell_of $source]
  lassign [$spare getLocation] x y
  puts $out [format "gate %s %s %s %.3f %.3f" $source [$spare getName] [[$spare getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out
flow_step "wrote $assignment_file"

# Report the quantizer's timing before routing
estimate_parasitics -placement
report_eco_slack

# Route the changed nets again, every cell where it stands
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
flow_step "[dict size $touched] nets changed, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
flow_step "detailed route"
detailed_route -output_drc $build_dir/6_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Check antennas, which stop the flow as in the routing stage
set antennas [check_antennas -report_file $build_dir/6_eco_antenna.rpt]
flow_step "$antennas antenna violations"
if {$antennas > 0} {
  error "$antennas antenna violations, see $build_dir/6_eco_antenna.rpt"
}
global_connect
check_placement

# Count added, removed, moved and changed cells, which must all be none
set added 0
set moved 0
set changed 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    incr added
    continue
  }
  dict set seen $name 1
  lassign [dict get $base_places $name] x y orient master
  lassign [$inst getLocation] nx ny
  if {$x != $nx || $y != $ny || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr changed
  }
}
set removed [expr {[dict size $base_places] - [dict size $seen]}]
flow_step "cells added $added, removed $removed, moved $moved, changed $changed"
if {$added || $removed || $moved || $changed} {
  error "the ECO changed the cells: added $added, removed $removed, moved $moved, changed $changed"
}

# Write the database and DEF before extraction, which drops the router's patches
write_stage $build_dir 6_final

# Write the netlist and extract each corner of the views
write_netlist_and_parasitics $build_dir/6_final.v \
  [lmap corner {ss tt ff} {string cat $build_dir/6_final_$corner.spef}] $platform_dir/rcx_patterns.rules
read_spef -corner ss $build_dir/6_final_ss.spef
read_spef -corner ff $build_dir/6_final_ff.spef

# Report timing at both corners, then the quantizer's paths
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage $build_dir 6_final
report_eco_slack

set held [get_cells {u_builder.u_quantizer.held_*}]
set words [get_cells {u_builder.u_quantizer.word*}]
set held_to_word [lindex [find_timing_paths -path_delay max -from $held -to $words] 0]
flow_step [format "held to word setup slack %.1f ps" [get_property $held_to_word slack]]
report_checks -path_delay max -from $held -to $words -format full_clock -fields {fanout slew}
set new_flops [get_cells [lmap spare [dict values $flop_of] {$spare getName}]]
flow_step [format "new registers: setup slack %.1f ps, hold slack %.1f ps" \
  [get_property [lindex [find_timing_paths -path_delay max -to $new_flops] 0] slack] \
  [get_property [lindex [find_timing_paths -path_delay min -to $new_flops] 0] slack]]
set from_new [lindex [find_timing_paths -path_delay max -from $new_flops] 0]
flow_step [format "from the new registers: setup slack %.1f ps" [get_property $from_new slack]]
report_checks -path_delay max -to $new_flops -format full_clock -fields {fanout slew}
report_checks -path_delay min -to $new_flops -format full_clock
report_checks -path_delay max -from $new_flops -format full_clock -fields {fanout slew}
report_checks -path_delay min -from $held -to $words -format full_clock

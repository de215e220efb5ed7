# Long wires and fences

# Move the loads of a net that belong to the named instances onto a chain of
# repeaters from the net's port to a point along one row of the die. Repair
# buffers a net that spans the strip as one tree, and so strings its near
# loads behind its far ones. Lay the chain before global placement, and put
# its repeaters back in line after it.
proc lay_branch {net_name patterns to_x y buffer_name span} {
  set block [block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $buffer_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend loads $iterm
        break
      }
    }
  }
  if {[llength $loads] == 0} {
    error "$net_name has no loads in $patterns"
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # Start at the port
  set start 0.0
  foreach bterm [$net getBTerms] {
    set start [expr {[[$bterm getBBox] xMin] / double($dbu)}]
  }
  set steps [expr {max(1, int(ceil(($to_x - $start) / $span)))}]
  set tail $net
  set cells {}
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$start + ($to_x - $start) * ($step - 0.5) / $steps}]
    set buffer [odb::dbInst_create $block $master ${net_name}_branch_${step}_buffer]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail
    set tail [odb::dbNet_create $block ${net_name}_branch_$step]
    [$buffer findITerm Y] connect $tail
    lappend cells $buffer
  }
  foreach iterm $loads {
    $iterm connect $tail
  }
  flow_step [format "laid %s to %d loads of %s over %d %s at y %.2f um" \
    $net_name [llength $loads] $patterns $steps $buffer_name $y]
  return $cells
}

# Spread cells evenly along one row, from the port of the first one's input
proc line_up {cells to_x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set start 0.0
  foreach bterm [[[[lindex $cells 0] findITerm A] getNet] getBTerms] {
    set start [expr {[[$bterm getBBox] xMin] / double($dbu)}]
  }
  set steps [llength $cells]
  set step 1
  foreach cell $cells {
    set x [expr {$start + ($to_x - $start) * ($step - 0.5) / $steps}]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr step
  }
}

# Take down every fence. Buffers that repair and the tree builder add join no
# fence, and the legalizer keeps them out of one, so past global placement a
# fence only drives its own buffers to its edge.
proc drop_fences {} {
  set block [block]
  set count 0
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr count
  }
  flow_step "dropped $count fences"
}

# Flat timing across the hierarchy

source flow/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(CHECKS)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set parasitics [flow_setting PARASITICS extracted]
set clocks [flow_setting CLOCKS propagated]
set report $::env(REPORT)
set paths [flow_setting PATHS [file rootname $report]-paths.txt]
set platform_dir [flow_setting PLATFORM_DIR [flow_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set cell_vts {R L SL}
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {string cat $platform_dir/lib/NLDM/$name.lib}]
set sdc constraints/csir_top/$mode.sdc

proc step {text} {
  puts "\[flat\] [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

set missing {}
foreach file [list $top_netlist $part_netlist $top_spef $part_spef $sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing inputs [join $missing {, }]"
}
step "corner $corner, mode $mode, checks $checks, $parasitics parasitics, $clocks clocks"
step "top $top_netlist with $top_spef, partition $part_netlist with $part_spef"
if {$parasitics ne "extracted"} {
  puts "NOTE: parasitics are $parasitics, not extracted from routing, so these slacks are estimates"
}

# Link both netlists, the partition under every instance
read_timing $corner
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes csir_top]} {
  stop "csir_top does not link from $top_netlist and $part_netlist"
}
set instances [get_cells -filter "ref_name == csir_part" *]
step "linked [llength [get_cells -hierarchical *]] cells, partitions: [lmap cell $instances {get_full_name $cell}]"
if {[llength $instances] != 8} {
  stop "expected 8 partition instances, found [llength $instances]"
}

# Apply the layout program's own timing settings
flow_hook flat_timing_settings

# Read the parasitics of the top and of each partition instance
proc read_parasitics {} {
  global top_spef part_spef instances
  read_spef $top_spef
  foreach cell $instances {
    read_spef -path [get_full_name $cell] $part_spef
  }
  step "read $top_spef, and $part_spef for [llength $instances] instances"
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find when they are read. Read the wires first, as the
# sign-off does, so that the mean and the register taken as reference are
# those of the routed tree; without them the reference was a register whose
# wired arrival lay up to 12 ps from the mean (release 1.1, SS). Read them again after the
# constraints, whose loads are timed only with a new read.
read_parasitics

# Take the port reference as the sign-off does at the top, which sees the
# partitions as views: the register nearest the mean clock arrival of the
# top's own registers. Over every register of the block the reference was a
# partition register (release 1.1). The constraints are read from a copy
# without the sign-off's helper, whose at_mean_arrival this one stands for.
proc at_mean_arrival {clock} {
  global clocks
  if {$clocks eq "propagated"} {
    set_propagated_clock [get_clocks $clock]
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_part* [get_full_name $pin]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    lappend arrivals [list [expr {($late + $early) / 2.0}] $pin]
  }
  if {[llength $arrivals] == 0} {
    stop "no top register is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap item $arrivals {
    list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1] [lindex $item 0]}]] 0]
  step [format "%s: mean arrival %.1f ps over %d top registers, reference %s at %.1f ps" $clock \
    $mean [llength $arrivals] [get_full_name [lindex $best 1]] [lindex $best 2]]
  return [list -clock $clock -reference_pin [lindex $best 1]]
}
set own_sdc [file join [file dirname $report] [file rootname [file tail $report]].sdc]
set in [open $sdc r]
set text [read $in]
close $in
set helper {source /opt/signoff/sdc.tcl}
if {[string first $helper $text] < 0} {
  stop "$sdc does not source the sign-off's helper, so its port reference is unknown here"
}
set out [open $own_sdc w]
puts -nonewline $out [string map [list $helper "# $helper (left out by the flat run)"] $text]
close $out

# Constrain the mode, with the tree's latency where there is a tree
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $own_sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE: clocks are ideal, as the stage has no clock tree"
}
read_parasitics
foreach name {core apb} {
  if {[info exists ::$name]} {
    set words [lmap word [set ::$name] {
      if {[string match -* $word] || [catch {get_full_name $word} full]} {
        if {[string match -* $word] || [catch {get_name $word} full]} {
          set full $word
        }
      }
      set full
    }]
    step "port reference of $name: $words"
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $annotation] "\n"]
step "parasitics: [string trim [lindex $lines 0]]"

# Accept a driver without parasitics only where it drives nothing, since a
# loaded net without its wire would be timed too fast
set kinds [dict create]
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend loaded "$name (not found)"
    continue
  }

  # An output with no net at all, a spare cell's, drives nothing
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] > 0 || ($net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0)} {
    lappend loaded "$name ([llength $loads] loads)"
    continue
  }
  set level [expr {[string match u_part* $name] ? "partition" : "top"}]
  set output [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
  dict incr kinds "$level [get_property [get_property $pin instance] ref_name]/$output"
}
dict for {kind count} $kinds {
  step "unannotated, drives nothing: $count x $kind"
}
if {[llength $loaded]} {
  stop "[llength $loaded] loaded drivers have no parasitics, first [lrange $loaded 0 4]"
}

# Report the worst slack and the worst boundary paths
set boundary [get_pins -of_objects $instances]
set out [open $report w]
puts $out "Flat timing of csir_top, corner $corner, mode $mode, $parasitics parasitics, $clocks clocks"
puts $out "Top: $top_netlist, $top_spef"
puts $out "Partition: $part_netlist, $part_spef"
close $out
set out [open $paths w]
puts $out "Worst paths of csir_top, corner $corner, mode $mode, $parasitics parasitics, $clocks clocks, times in ps"
close $out

set failed {}
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $delay]
  set worst_ns [sta::time_sta_ui $worst]
  set text [format "%s: worst slack %.1f ps" $check $worst_ns]
  step $text
  if {$worst < 0} {
    lappend failed $text
  }
  set out [open $report a]
  puts $out "\n$text"
  close $out
  report_tns -[dict get {setup max hold min} $check] >> $report
  report_checks -path_delay $delay -group_path_count 3 -sort_by_slack -format full_clock -fields {fanout slew} \
    -digits 1 >> $report

  # Find the worst paths that enter or leave a partition
  with_output_to_variable ends {
    report_checks -path_delay $delay -through $boundary -group_path_count 20 -sort_by_slack -format end -digits 1
  }
  set worst_line ""
  foreach line [split $ends "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]
        && ($worst_line eq "" || $slack < $worst_boundary)} {
      set worst_boundary $slack
      set worst_line [regsub -all {\s+} [string trim $line] { }]
    }
  }
  if {$worst_line eq ""} {
    stop "no $check path crosses a partition boundary"
  }
  step "$check across a partition boundary, worst endpoint: $worst_line"
  set out [open $report a]
  puts $out "\nWorst $check paths across a partition boundary\n$ends"
  close $out
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -sort_by_slack -format full_clock \
    -digits 1 >> $report

  # Write the five worst of each group for the run reports
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format full -digits 1 >> $paths
}
step "report in $report, worst paths in $paths"

if {[llength $failed]} {
  foreach text $failed {
    puts "FAIL: $text"
  }
  exit 1
}
puts "PASS: corner $corner, mode $mode"

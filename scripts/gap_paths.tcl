# Setup paths by class: every endpoint under a slack bound, sorted into the
# classes of a class file, with the worst path of each class in full.
#
# LEVEL=csir_part times the partition alone on its netlist, SPEF and its
# functional constraints; LEVEL=csir_top times the top on the partition's
# slow timing view (PART_LIB), as sign-off does; LEVEL=flat times the top with every partition
# instance, as scripts/flat_timing.tcl does. CLASSES names a file of lines
# "class start-pattern end-pattern" (glob patterns on pin or port names, the
# first class that matches wins, '*' at the end catches the rest). SDC, when
# set, replaces the committed constraints, so that a layout can be timed at
# another period. OUT is the folder for ends.tsv, classes.tsv and paths.txt.

source flow/common.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT)
set classes_file $::env(CLASSES)
set slack_max [flow_setting SLACK_MAX 0.0]
set platform_dir [flow_setting PLATFORM_DIR [flow_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set cell_vts {R L SL}
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {string cat $platform_dir/lib/NLDM/$name.lib}]
file mkdir $out_dir

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

# Read the class file
set classes {}
set in [open $classes_file r]
foreach line [split [read $in] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 3} {
    stop "class line is not 'class start end': $line"
  }
  lappend classes $line
}
close $in
if {[llength $classes] == 0} {
  stop "no classes in $classes_file"
}

read_timing ss
if {$level eq "flat"} {
  set sdc [flow_setting SDC constraints/csir_top/func.sdc]
  set part_spef $::env(PART_SPEF)
  set top_spef $::env(TOP_SPEF)
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design -hier -no_black_boxes csir_top]} {
    stop "csir_top does not link"
  }
  set instances [get_cells -filter "ref_name == csir_part" *]
  if {[llength $instances] != 8} {
    stop "expected 8 partition instances, found [llength $instances]"
  }
  proc read_parasitics {} {
    global top_spef part_spef instances
    read_spef $top_spef
    foreach cell $instances {
      read_spef -path [get_full_name $cell] $part_spef
    }
  }
} elseif {$level eq "csir_top"} {
  set sdc [flow_setting SDC constraints/csir_top/func.sdc]
  set top_spef $::env(TOP_SPEF)
  read_liberty $::env(PART_LIB)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design csir_top]} {
    stop "csir_top does not link"
  }
  proc read_parasitics {} {
    global top_spef
    read_spef $top_spef
  }
} elseif {$level eq "csir_part"} {
  set sdc [flow_setting SDC constraints/csir_part/func.sdc]
  set part_spef $::env(PART_SPEF)
  read_verilog $::env(PART_NETLIST)
  if {![link_design csir_part]} {
    stop "csir_part does not link"
  }
  proc read_parasitics {} {
    global part_spef
    read_spef $part_spef
  }
} else {
  stop "LEVEL is csir_part, csir_top or flat, not $level"
}

# Wires first, so that the port reference is the routed tree's, then the
# constraints, then the wires again for the loads that they set
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics
puts "timed $level at [get_property [get_clocks core_clk] period] ps, constraints $sdc"

# Every endpoint under the bound, its worst path
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
puts "[llength $ends] endpoints with setup slack under $slack_max ps"

proc pin_name {path_end which} {
  set point [get_property $path_end $which]
  if {[catch {get_full_name $point} name]} {
    set name [get_name $point]
  }
  return $name
}

set worst [dict create]
set count [dict create]
set tsv [open $out_dir/ends.tsv w]
puts $tsv "class\tslack_ps\tstart\tend"
foreach path_end $ends {
  set start [pin_name $path_end startpoint]
  set end [pin_name $path_end endpoint]
  set slack [get_property $path_end slack]
  set class ""
  foreach entry $classes {
    lassign $entry name start_pattern end_pattern
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    stop "no class for $start to $end"
  }
  puts $tsv [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
  dict incr count $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $start $end]
  }
}
close $tsv

# The classes and the worst path of each in full
set summary [open $out_dir/classes.tsv w]
puts $summary "class\tendpoints\tworst_ps\tstart\tend"
set paths [open $out_dir/paths.txt w]
puts $paths "Worst setup path of each class, $level at [get_property [get_clocks core_clk] period] ps"
close $paths
set names {}
foreach entry $classes {
  set name [lindex $entry 0]
  if {$name in $names} {
    continue
  }
  lappend names $name
  if {![dict exists $worst $name]} {
    puts $summary "$name\t0\t\t\t"
    continue
  }
  lassign [dict get $worst $name] slack start end
  puts $summary [format "%s\t%d\t%.1f\t%s\t%s" $name [dict get $count $name] $slack $start $end]
  set paths [open $out_dir/paths.txt a]
  puts $paths "\n=== class $name"
  close $paths
  set end_object [get_pins -quiet $end]
  if {$end_object eq ""} {
    set end_object [get_ports $end]
  }
  report_checks -path_delay max -to $end_object -format full_clock_expanded -fields {fanout cap slew input_pins} \
    -digits 1 >> $out_dir/paths.txt
}
close $summary
puts "classes in $out_dir/classes.tsv, paths in $out_dir/paths.txt"

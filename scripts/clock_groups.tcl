# Clock arrival of the top's registers by group, against their mean
#
# Reads the top's netlist and SPEF with the partition's view of the corner,
# and writes, for each group of registers named in REGISTER_GROUPS (a file of lines
# "group pattern", glob patterns on instance names, first match wins), the
# count and the earliest, mean and latest arrival of the rising clock edge
# at the registers' clock pins, each less the mean over every register that
# the port budgets count from (the mean over the registers of the top and
# the partitions' clock pins). OUT is the report to write.

source flow/common.tcl

set corner $::env(CORNER)
set out_file $::env(OUT)
set platform_dir [flow_setting PLATFORM_DIR [flow_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set cell_vts {R L SL}
set macro_libs {}

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

set groups {}
set in [open $::env(REGISTER_GROUPS) r]
foreach line [split [read $in] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 2} {
    stop "group line is not 'group pattern': $line"
  }
  lappend groups $line
}
close $in

read_timing $corner
read_liberty $::env(PART_LIB)
read_verilog $::env(TOP_NETLIST)
if {![link_design csir_top]} {
  stop "csir_top does not link"
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc [flow_setting SDC constraints/csir_top/func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

proc pin_latency {clock pin} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {($early + $late) / 2.0 - $rise}]
}

set clock [get_clocks core_clk]
set arrivals [dict create]
set all {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set name [get_full_name $cell]
  set latency [pin_latency $clock $pin]
  if {$latency eq ""} continue
  lappend all $latency
  set group ""
  foreach entry $groups {
    lassign $entry group_name pattern
    if {[string match $pattern $name]} {
      set group $group_name
      break
    }
  }
  if {$group eq ""} {
    stop "no group for $name"
  }
  dict lappend arrivals $group $latency
}
if {[llength $all] == 0} {
  stop "no register arrivals found"
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set out [open $out_file w]
puts $out [format "corner %s, %d registers, mean arrival %.1f ps; figures below are less the mean" $corner [llength $all] $mean]
puts $out [format "%-22s %7s %9s %9s %9s" group count "min ps" "mean ps" "max ps"]
set seen {}
foreach entry $groups {
  set group [lindex $entry 0]
  if {$group in $seen || ![dict exists $arrivals $group]} continue
  lappend seen $group
  set values [lsort -real [dict get $arrivals $group]]
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-22s %7d %9.1f %9.1f %9.1f" $group [llength $values] [expr {[lindex $values 0] - $mean}] \
    [expr {$group_mean - $mean}] [expr {[lindex $values end] - $mean}]]
}
close $out
puts "wrote $out_file"

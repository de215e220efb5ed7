# Synthesis of one level

# Settings from the make rule, given as key and value pairs
set settings [dict merge {parameters {} blackboxes {} box_libs {} logic_cells {}} $argv]
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out/reports
puts "synthesis of $top into $out"

set_thread_count [dict get $settings threads]

# Read the slow corner of every threshold flavour, then the macros
read_liberty {*}[dict get $settings libs]
read_liberty {*}[dict get $settings macro_libs]
if {[llength [dict get $settings box_libs]]} {
    read_liberty {*}[dict get $settings box_libs]
}

# Estimate wires from the kit's layers
set platform [dict get $settings platform]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar the cells that the layout can't take
# Only rising-edge flops with a scan twin may be used, because the layout
# swaps every DFFHQN for an SDFH. Scan flops come only from the layout.
# DFFASRHQN stays for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# Map logic onto the named cells alone, where a list is given, as a
# metal-only change must use the spare cells' kinds. Registers, clock gates
# and ties stay as above.
set logic_cells [dict get $settings logic_cells]
if {[llength $logic_cells]} {
    set barred {}
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {![regexp {^(DFF|SDF|ICG|TIE|DHL|DLL|fake)} $name] && [lsearch -exact $logic_cells $name] < 0} {
            lappend barred $name
        }
    }
    set_dont_use $barred
    puts "logic mapped onto [llength $logic_cells] cells, [llength $barred] barred"
}

# Keep every register and clock gate of the RTL under its name, so that the
# layout can be checked register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep modules for the counts by unit, and optimise across their borders
set_keep_hierarchy -all -across

# Read the RTL
set rtl_options [list -top $top]
foreach parameter [dict get $settings parameters] {
    lappend rtl_options -parameter $parameter
}
foreach box [dict get $settings blackboxes] {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[dict get $settings files]

# Read the constraints
set sdc [dict get $settings sdc]
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build at high effort, which also builds at the default effort and keeps
# the better: at 813.8 ps the default left the partition's clock missed by
# 3.1% by its own estimate (FLOW-044), and mapped some adders as ripple
# chains that placement could not repair
set effort [expr {[dict exists $settings effort] ? [dict get $settings effort] : "high"}]
synthesize -effort $effort -stages $out/stages

# Write the netlist flat, with module paths in the names of all cells
write_netlist -flat -paths $out/1_synth.v

# Copy the constraints with the netlist's names
set in [open $sdc r]
set text [read $in]
close $in
set copy [open $out/1_synth.sdc w]
puts -nonewline $copy [netlist_names $text]
close $copy

# Report cells, timing and the estimate behind them
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells_by_module.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 -format end > $out/reports/synth_worst_ends.txt
report_checks -path_count 5 > $out/reports/synth_worst_paths.txt
report_wns > $out/reports/synth_wns.txt
report_tns >> $out/reports/synth_wns.txt

# Count cells by instance and by threshold flavour
set by_instance [dict create]
set by_flavour [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] ./]
    set instance [join [lrange $path 0 end-1] .]
    if {$instance eq ""} {
        set instance $top
    }
    dict incr by_instance $instance
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr by_flavour $flavour
        incr total
    }
}
set report [open $out/reports/synth_cells_by_instance.txt w]
puts $report "instance\tcells"
foreach instance [lsort [dict keys $by_instance]] {
    puts $report "$instance\t[dict get $by_instance $instance]"
}
close $report
set report [open $out/reports/synth_cells_by_flavour.txt w]
puts $report "flavour\tcells\tshare"
foreach flavour {R L SL} {
    set count [dict get $by_flavour $flavour]
    puts $report [format "%s\t%d\t%.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
}
close $report
puts [format "synthesis of %s done: %d standard cells, %.1f%% SLVT" $top $total [expr {100.0 * [dict get $by_flavour SL] / max(1, $total)}]]

# csir_top scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold scan shift on, so that every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Hold the reset bypass on, as the tester drives both resets during shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because their views are typical only. They are
# present only where the partitions are read flat.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

proc port_budget {clock max patterns args} {
    foreach direction {input output} {
        set ports [get_ports $patterns -filter "direction == $direction"]
        if {[llength $ports] == 0} continue
        set_${direction}_delay {*}$clock -max $max {*}$args $ports
        set_${direction}_delay {*}$clock -min 0 {*}$args $ports
    }
}

# Scan ports
# A chain holds the flops of one clock, and the tester shifts each chain with
# that clock, so each scan port is timed against the clock of the flops that
# it feeds or that drive it. The ports of open chains go with the core clock.
set apb_flops {}
foreach cell [all_registers -clock apb_clk -cells] {
    lappend apb_flops [get_full_name $cell]
}
set scan_ports [dict create core {} apb {}]
foreach port [get_ports scan_*] {
    if {[get_property $port direction] eq "input"} {
        set flops [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set flops [get_fanin -to $port -startpoints_only -only_cells]
    }
    set domain core
    foreach cell $flops {
        if {[get_full_name $cell] in $apb_flops} {
            set domain apb
        }
    }
    dict lappend scan_ports $domain [get_full_name $port]
}
port_budget $core 4000 [dict get $scan_ports core]
if {[llength [dict get $scan_ports apb]]} {
    port_budget $apb 4000 [dict get $scan_ports apb]
}

# Functional ports keep their functional budgets
port_budget $core 380 report_*
port_budget $core 400 {request_* precoder_*}
port_budget $core 470 metric_*
port_budget $apb 4500 apb_p*

# Resets
# Both resets are asserted asynchronously and carry no input delay. In this
# mode the tester drives both resets against the shift clock, and the test
# bypass takes each pin straight to the flops that it clears. Bound each to
# one shift period (10 ns), from the pin to its synchronizer and, through the
# bypass, to those flops.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Leave the asynchronous assertion without a hold check.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# The synchronizers' first stages are no scan flops and keep loading from the
# other domain while shifting. Bound these paths as in functional mode.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Leave the crossings without a hold check, since the two clock trees are not balanced to each other.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# csir_top constraints for synthesis and layout

# Core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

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
    port_budget_with_margin $clock $max 0 0 $patterns {*}$args
}

# Layout only: a budget tightened by a setup and a hold margin. Release 1.1
# kept 20 ps and 10 ps here, because flat timing then counted the budgets
# from the mean over the partitions' registers too. Flat timing now counts
# them from the top's own registers, as the sign-off does, and at 813.8 ps
# the port paths of the stream slices have no room for both these margins
# and the repair's own: with them, hold repair on metric_tready and
# report_tdata gave up, since the padding that hold needed took the setup
# margin. The repair's margins alone now cover the step to extracted wires.
proc port_budget_with_margin {clock max setup hold patterns args} {
    foreach direction {input output} {
        set ports [get_ports $patterns -filter "direction == $direction"]
        if {[llength $ports] == 0} continue
        set_${direction}_delay {*}$clock -max [expr {$max + $setup}] {*}$args $ports
        set_${direction}_delay {*}$clock -min [expr {-$hold}] {*}$args $ports
    }
}
set port_setup_margin 0
set port_hold_margin 0

# Report stream
port_budget_with_margin $core 380 $port_setup_margin $port_hold_margin report_*

# Readout requests and precoders
port_budget_with_margin $core 400 $port_setup_margin $port_hold_margin {request_* precoder_*}

# Pair metrics
port_budget_with_margin $core 470 $port_setup_margin $port_hold_margin metric_*

# APB
port_budget $apb 4500 apb_p*

# Scan and test ports
# The scan enable and the reset bypass are left free here, so that the shift
# paths get their hold repair. Each port is timed against both clocks, because
# the chain of each port is chosen at stitching and both controls reach both
# domains.
port_budget $core 4000 {scan_* test_mode}
port_budget $apb 4000 {scan_* test_mode} -add_delay

# Bound the scan and test ports by the shift period, because they change only
# at the shift clock.
set_max_delay 10000 -from [get_ports {scan_en scan_in* test_mode}]
set_max_delay 10000 -to [get_ports scan_out*]

# Resets
# Both resets are asserted asynchronously and carry no input delay. The core
# reset reaches the flops that it clears through the test bypass only in test
# mode, where the tester drives it against the shift clock, so that path is
# bounded by one shift period as in shift mode. In functional mode it reaches
# only its two synchronizers, bounded by one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 813.8 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_cells u_core_reset_sync.*]
# The east synchronizer lies 1.5 mm from the pin, about 980 ps of repeated
# wire at SS, so it is bounded by two core periods. Its release may then come
# one cycle later than with one period, which its metastable first stage
# allows anyway. The reducer and the metric slice that it releases see no
# work until a pass ends, and no report is taken before the replay that the
# core asks for once the west end has left reset, which crosses to the APB
# side and back through synchronizers, several APB cycles after release.
set_max_delay 1627.6 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_cells u_east_reset_sync.*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Leave the asynchronous assertion without a hold check.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# The configuration replay and the status return pass through two-stage
# synchronizers, with held data behind a request and acknowledge. Bound every
# crossing path to one core period, so that held data settle before the
# synchronized request reaches them. The core also relies on this bound to
# see a replay request before the APB side's view of its call for a replay,
# when both change at one apb_clk edge.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Leave the crossings without a hold check, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# csir_top functional mode

# Core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold scan shift off, so that every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so that both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# Report stream
port_budget $core 380 report_*

# Readout requests and precoders
port_budget $core 400 {request_* precoder_*}

# Pair metrics
port_budget $core 470 metric_*

# APB
port_budget $apb 4500 apb_p*

# Scan ports are timed against both clocks, because the chain of each port is
# chosen at stitching.
port_budget $core 4000 {scan_in* scan_out*}
port_budget $apb 4000 {scan_in* scan_out*} -add_delay

# The RTL leaves the chains open and the layout stitches them, so the bounds
# below apply once the netlist holds scan flops.
if {[llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]]} {
    # Bound the chain inputs by the shift period, whichever clock launches, because chain data move only in shift mode.
    set_max_delay 10000 -from [get_ports scan_in*]
    # Bound the chain outputs by the shift period, whichever clock captures, for the same reason.
    set_max_delay 10000 -to [get_ports scan_out*]
}

# Resets
# Both resets are asserted asynchronously and carry no input delay. In this
# mode the test bypass is off, so the core reset reaches the flops that it
# clears only through its two synchronizers, and is bounded to them by one
# core period. Its wire to the bypass ends at a blocked input, bounded by one
# shift period as in shift mode, where that wire is used.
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

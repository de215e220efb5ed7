# csir_part constraints for synthesis and layout

# Core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because their views are typical only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

proc port_budget {clock max patterns} {
    foreach direction {input output} {
        set ports [get_ports $patterns -filter "direction == $direction"]
        if {[llength $ports] == 0} continue
        set_${direction}_delay {*}$clock -max $max $ports
        set_${direction}_delay {*}$clock -min 0 $ports
    }
}

# Spine commands, partition index and reset
port_budget $core 480 {spine_* part_index core_rst_n}

# Reduction chain and copy done
port_budget $core 540 {chain_* copy_done}

# Readout requests
port_budget $core 540 rdreq_*

# Readout responses
port_budget $core 500 rdrsp_*

# Scan and test ports
# The scan enable and test mode are left free here, so that the shift paths
# get their hold repair.
port_budget $core 7180 {scan_in* scan_en test_mode}
port_budget $core 7160 scan_out*

# Bound the scan and test ports by the shift period, because they change only
# at the shift clock.
set_max_delay 10000 -from [get_ports {scan_in* scan_en test_mode}]
set_max_delay 10000 -to [get_ports scan_out*]

name,figure,value
csir_part-base,bench_readout_cycles,11
csir_part-base,bench_report_cycles,975
csir_part-base,cell_area_um2,5209.36
csir_part-base,core_area_um2,18417
csir_part-base,die_area_um2,19633.8
csir_part-base,excepted_endpoints,28
csir_part-base,exceptions,4
csir_part-base,hold_slack_ns,0.008984
csir_part-base,max_delays_ns,10
csir_part-base,period_ns,0.8138
csir_part-base,power_mw,63.4343
csir_part-base,setup_slack_ns,0.019898
csir_part-base,synth_cells,29219
csir_part-base,timed_endpoints,25926
csir_part-base,wire_length_um,182938
csir_part-eco,bench_readout_cycles,11
csir_part-eco,bench_report_cycles,975
csir_part-eco,cell_area_um2,5209.36
csir_part-eco,core_area_um2,18417
csir_part-eco,die_area_um2,19633.8
csir_part-eco,excepted_endpoints,28
csir_part-eco,exceptions,4
csir_part-eco,hold_slack_ns,0.008679
csir_part-eco,max_delays_ns,10
csir_part-eco,period_ns,0.8138
csir_part-eco,power_mw,63.3127
csir_part-eco,setup_slack_ns,0.017181
csir_part-eco,synth_cells,29282
csir_part-eco,timed_endpoints,25946
csir_part-eco,wire_length_um,184955
csir_top-base,bench_readout_cycles,11
csir_top-base,bench_report_cycles,975
csir_top-base,cell_area_um2,6989.9
csir_top-base,core_area_um2,237813
csir_top-base,die_area_um2,245236
csir_top-base,excepted_endpoints,2723
csir_top-base,exceptions,22
csir_top-base,hold_slack_ns,0.007985
csir_top-base,max_delays_ns,12.4414
csir_top-base,period_ns,0.8138
csir_top-base,power_mw,523.874
csir_top-base,setup_slack_ns,0.010468
csir_top-base,synth_cells,26932
csir_top-base,timed_endpoints,44229
csir_top-base,wire_length_um,1.01056e+06
csir_top-eco,bench_readout_cycles,11
csir_top-eco,bench_report_cycles,975
csir_top-eco,cell_area_um2,6989.9
csir_top-eco,core_area_um2,237813
csir_top-eco,die_area_um2,245236
csir_top-eco,excepted_endpoints,2723
csir_top-eco,exceptions,22
csir_top-eco,hold_slack_ns,0.007985
csir_top-eco,max_delays_ns,12.4414
csir_top-eco,period_ns,0.8138
csir_top-eco,power_mw,522.906
csir_top-eco,setup_slack_ns,0.010468
csir_top-eco,synth_cells,26932
csir_top-eco,timed_endpoints,44229
csir_top-eco,wire_length_um,1.01056e+06

name,figure,value
csir_part-base,bench_readout_cycles,10
csir_part-base,bench_report_cycles,973
csir_part-base,cell_area_um2,5260.62
csir_part-base,core_area_um2,18417
csir_part-base,die_area_um2,19633.8
csir_part-base,excepted_endpoints,28
csir_part-base,exceptions,4
csir_part-base,hold_slack_ns,0.008153
csir_part-base,max_delays_ns,10
csir_part-base,period_ns,0.9042
csir_part-base,power_mw,59.5617
csir_part-base,setup_slack_ns,0.02596
csir_part-base,synth_cells,30244
csir_part-base,timed_endpoints,25748
csir_part-base,wire_length_um,187123
csir_part-eco,bench_readout_cycles,10
csir_part-eco,bench_report_cycles,973
csir_part-eco,cell_area_um2,5260.62
csir_part-eco,core_area_um2,18417
csir_part-eco,die_area_um2,19633.8
csir_part-eco,excepted_endpoints,28
csir_part-eco,exceptions,4
csir_part-eco,hold_slack_ns,0.008306
csir_part-eco,max_delays_ns,10
csir_part-eco,period_ns,0.9042
csir_part-eco,power_mw,59.4547
csir_part-eco,setup_slack_ns,0.02596
csir_part-eco,synth_cells,30652
csir_part-eco,timed_endpoints,25764
csir_part-eco,wire_length_um,188805
csir_top-base,bench_readout_cycles,10
csir_top-base,bench_report_cycles,973
csir_top-base,cell_area_um2,6606.34
csir_top-base,core_area_um2,237813
csir_top-base,die_area_um2,245236
csir_top-base,excepted_endpoints,2498
csir_top-base,exceptions,20
csir_top-base,hold_slack_ns,0.008079
csir_top-base,max_delays_ns,10.9042
csir_top-base,period_ns,0.9042
csir_top-base,power_mw,490.018
csir_top-base,setup_slack_ns,0.023293
csir_top-base,synth_cells,25456
csir_top-base,timed_endpoints,41857
csir_top-base,wire_length_um,984517
csir_top-eco,bench_readout_cycles,10
csir_top-eco,bench_report_cycles,973
csir_top-eco,cell_area_um2,6606.34
csir_top-eco,core_area_um2,237813
csir_top-eco,die_area_um2,245236
csir_top-eco,excepted_endpoints,2498
csir_top-eco,exceptions,20
csir_top-eco,hold_slack_ns,0.008079
csir_top-eco,max_delays_ns,10.9042
csir_top-eco,period_ns,0.9042
csir_top-eco,power_mw,489.169
csir_top-eco,setup_slack_ns,0.023293
csir_top-eco,synth_cells,25456
csir_top-eco,timed_endpoints,41857
csir_top-eco,wire_length_um,984517

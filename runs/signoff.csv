name,figure,value
scw_slice,bench_flush_cycles,536
scw_slice,bench_flush_cycles_stalled,1648
scw_slice,bench_sustained_rate,1.581
scw_slice,bench_write_latency_cycles,9
scw_slice,cell_area_um2,5868.83
scw_slice,core_area_um2,25686.9
scw_slice,die_area_um2,25686.9
scw_slice,excepted_endpoints,0
scw_slice,exceptions,4
scw_slice,hold_slack_ns,0.004475
scw_slice,period_ns,0.937
scw_slice,power_mw,56.4347
scw_slice,setup_slack_ns,0.009865
scw_slice,synth_cells,24900
scw_slice,timed_endpoints,45934
scw_slice,wire_length_um,579626
scw_slice_9600,bench_flush_cycles,536
scw_slice_9600,bench_flush_cycles_stalled,1626
scw_slice_9600,bench_sustained_rate,1.778
scw_slice_9600,bench_write_latency_cycles,10
scw_slice_9600,cell_area_um2,6316.16
scw_slice_9600,core_area_um2,25686.9
scw_slice_9600,die_area_um2,25686.9
scw_slice_9600,excepted_endpoints,0
scw_slice_9600,exceptions,4
scw_slice_9600,hold_slack_ns,0.003821
scw_slice_9600,period_ns,0.833
scw_slice_9600,power_mw,64.8186
scw_slice_9600,setup_slack_ns,0.009157
scw_slice_9600,synth_cells,26788
scw_slice_9600,timed_endpoints,49522
scw_slice_9600,wire_length_um,588531
scw_top,bench_flush_cycles,536
scw_top,bench_flush_cycles_stalled,1648
scw_top,bench_sustained_rate,1.581
scw_top,bench_write_latency_cycles,9
scw_top,cell_area_um2,5019.3
scw_top,core_area_um2,139006
scw_top,die_area_um2,139006
scw_top,excepted_endpoints,1654
scw_top,exceptions,26
scw_top,hold_slack_ns,0.001662
scw_top,max_delays_ns,13.437
scw_top,period_ns,0.937
scw_top,power_mw,255.94
scw_top,setup_slack_ns,0.07103
scw_top,synth_cells,23723
scw_top,timed_endpoints,44318
scw_top,wire_length_um,371344
scw_top_9600,bench_flush_cycles,536
scw_top_9600,bench_flush_cycles_stalled,1626
scw_top_9600,bench_sustained_rate,1.778
scw_top_9600,bench_write_latency_cycles,10
scw_top_9600,cell_area_um2,5008.49
scw_top_9600,core_area_um2,139006
scw_top_9600,die_area_um2,139006
scw_top_9600,excepted_endpoints,1770
scw_top_9600,exceptions,26
scw_top_9600,hold_slack_ns,0.002005
scw_top_9600,max_delays_ns,13.333
scw_top_9600,period_ns,0.833
scw_top_9600,power_mw,293.217
scw_top_9600,setup_slack_ns,0.02108
scw_top_9600,synth_cells,23378
scw_top_9600,timed_endpoints,44638
scw_top_9600,wire_length_um,375569
scw_top_eco1,bench_flush_cycles,536
scw_top_eco1,bench_flush_cycles_stalled,1648
scw_top_eco1,bench_sustained_rate,1.778
scw_top_eco1,bench_write_latency_cycles,9
scw_top_eco1,cell_area_um2,5019.3
scw_top_eco1,core_area_um2,139006
scw_top_eco1,die_area_um2,139006
scw_top_eco1,excepted_endpoints,1662
scw_top_eco1,exceptions,26
scw_top_eco1,hold_slack_ns,0.001662
scw_top_eco1,max_delays_ns,13.437
scw_top_eco1,period_ns,0.937
scw_top_eco1,power_mw,256.179
scw_top_eco1,setup_slack_ns,0.07103
scw_top_eco1,synth_cells,23575
scw_top_eco1,timed_endpoints,44334
scw_top_eco1,wire_length_um,371629
scw_top_eco2,bench_flush_cycles,536
scw_top_eco2,bench_flush_cycles_stalled,1648
scw_top_eco2,bench_sustained_rate,1.778
scw_top_eco2,bench_write_latency_cycles,9
scw_top_eco2,cell_area_um2,5019.3
scw_top_eco2,core_area_um2,139006
scw_top_eco2,die_area_um2,139006
scw_top_eco2,excepted_endpoints,1662
scw_top_eco2,exceptions,26
scw_top_eco2,hold_slack_ns,0.001662
scw_top_eco2,max_delays_ns,13.437
scw_top_eco2,period_ns,0.937
scw_top_eco2,power_mw,256.213
scw_top_eco2,setup_slack_ns,0.059752
scw_top_eco2,synth_cells,23713
scw_top_eco2,timed_endpoints,44334
scw_top_eco2,wire_length_um,372180

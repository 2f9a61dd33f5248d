name,figure,value
levuka_tue,bench_cycles,12084
levuka_tue,bench_drain_end_ns,10694
levuka_tue,bench_drain_entries_per_kcycle,1666
levuka_tue,bench_drain_start_ns,1282
levuka_tue,bench_groups,5
levuka_tue,cell_area_um2,13700.4
levuka_tue,core_area_um2,44738.4
levuka_tue,die_area_um2,47239.2
levuka_tue,die_aspect,5
levuka_tue,drain_per_group,333.2
levuka_tue,excepted_endpoints,316
levuka_tue,exceptions,11
levuka_tue,hold_slack_ns,0.008316
levuka_tue,max_delays_ns,1.1765
levuka_tue,period_ns,1.1765
levuka_tue,power_mw,112.808
levuka_tue,setup_slack_ns,0.049858
levuka_tue,synth_cells,86753
levuka_tue,timed_endpoints,67178
levuka_tue,wire_length_um,607654

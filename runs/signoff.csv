name,figure,value
levuka_tue,bench_cycles,12212
levuka_tue,bench_drain_end_ns,10824
levuka_tue,bench_drain_entries_per_kcycle,1666
levuka_tue,bench_drain_start_ns,1412
levuka_tue,bench_groups,5
levuka_tue,cell_area_um2,13448.7
levuka_tue,core_area_um2,44738.4
levuka_tue,die_area_um2,47239.2
levuka_tue,die_aspect,5
levuka_tue,drain_per_group,333.2
levuka_tue,excepted_endpoints,316
levuka_tue,exceptions,11
levuka_tue,hold_slack_ns,0.008639
levuka_tue,max_delays_ns,1.1765
levuka_tue,period_ns,1.1765
levuka_tue,power_mw,111.569
levuka_tue,setup_slack_ns,0.027909
levuka_tue,synth_cells,86923
levuka_tue,timed_endpoints,67181
levuka_tue,wire_length_um,595634
levuka_tue_eco,bench_cycles,12084
levuka_tue_eco,bench_drain_end_ns,10694
levuka_tue_eco,bench_drain_entries_per_kcycle,1666
levuka_tue_eco,bench_drain_start_ns,1282
levuka_tue_eco,bench_groups,5
levuka_tue_eco,cell_area_um2,13984.3
levuka_tue_eco,core_area_um2,44738.4
levuka_tue_eco,die_area_um2,47239.2
levuka_tue_eco,die_aspect,5
levuka_tue_eco,drain_per_group,333.2
levuka_tue_eco,excepted_endpoints,316
levuka_tue_eco,exceptions,11
levuka_tue_eco,hold_slack_ns,0.00906
levuka_tue_eco,max_delays_ns,1.1765
levuka_tue_eco,period_ns,1.1765
levuka_tue_eco,power_mw,113.864
levuka_tue_eco,setup_slack_ns,0.029216
levuka_tue_eco,synth_cells,86753
levuka_tue_eco,timed_endpoints,67178
levuka_tue_eco,wire_length_um,629612
levuka_tue_lp,bench_cycles,12084
levuka_tue_lp,bench_drain_end_ns,10694
levuka_tue_lp,bench_drain_entries_per_kcycle,1666
levuka_tue_lp,bench_drain_start_ns,1282
levuka_tue_lp,bench_groups,5
levuka_tue_lp,cell_area_um2,14242
levuka_tue_lp,cell_power_mw,31.7871
levuka_tue_lp,core_area_um2,44738.4
levuka_tue_lp,die_area_um2,47239.2
levuka_tue_lp,die_aspect,5
levuka_tue_lp,drain_per_group,333.2
levuka_tue_lp,excepted_endpoints,316
levuka_tue_lp,exceptions,11
levuka_tue_lp,hold_slack_ns,0.008738
levuka_tue_lp,max_delays_ns,1.1765
levuka_tue_lp,period_ns,1.1765
levuka_tue_lp,power_mw,91.3778
levuka_tue_lp,setup_slack_ns,0.025215
levuka_tue_lp,synth_cells,87285
levuka_tue_lp,timed_endpoints,67360
levuka_tue_lp,wire_length_um,617618

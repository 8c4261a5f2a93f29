name,figure,value
ftnd_cluster,bench_llrs_per_kcycle,2844
ftnd_cluster,bench_mbist_cycles,2670
ftnd_cluster,cell_area_um2,2890.62
ftnd_cluster,core_area_um2,128642
ftnd_cluster,die_area_um2,129193
ftnd_cluster,excepted_endpoints,280
ftnd_cluster,exceptions,18
ftnd_cluster,hold_slack_ns,0.014325
ftnd_cluster,max_delays_ns,21
ftnd_cluster,period_ns,1
ftnd_cluster,power_mw,256.837
ftnd_cluster,setup_slack_ns,0.045973
ftnd_cluster,synth_cells,9382
ftnd_cluster,timed_endpoints,36084
ftnd_cluster,wire_length_um,231678
ftnd_cluster_1100,bench_llrs_per_kcycle,2844
ftnd_cluster_1100,bench_mbist_cycles,2941
ftnd_cluster_1100,cell_area_um2,2892.86
ftnd_cluster_1100,core_area_um2,128642
ftnd_cluster_1100,die_area_um2,129193
ftnd_cluster_1100,excepted_endpoints,280
ftnd_cluster_1100,exceptions,18
ftnd_cluster_1100,hold_slack_ns,0.014325
ftnd_cluster_1100,max_delays_ns,21.908
ftnd_cluster_1100,period_ns,0.908
ftnd_cluster_1100,power_mw,282.584
ftnd_cluster_1100,setup_slack_ns,0.015196
ftnd_cluster_1100,synth_cells,9382
ftnd_cluster_1100,timed_endpoints,36084
ftnd_cluster_1100,wire_length_um,231692
ftnd_cluster_1100_bistfix,bench_llrs_per_kcycle,2844
ftnd_cluster_1100_bistfix,bench_mbist_cycles,2941
ftnd_cluster_1100_bistfix,cell_area_um2,2954.37
ftnd_cluster_1100_bistfix,core_area_um2,128642
ftnd_cluster_1100_bistfix,die_area_um2,129193
ftnd_cluster_1100_bistfix,excepted_endpoints,312
ftnd_cluster_1100_bistfix,exceptions,21
ftnd_cluster_1100_bistfix,hold_slack_ns,0.014325
ftnd_cluster_1100_bistfix,max_delays_ns,24.624
ftnd_cluster_1100_bistfix,period_ns,0.908
ftnd_cluster_1100_bistfix,power_mw,282.591
ftnd_cluster_1100_bistfix,setup_slack_ns,0.014224
ftnd_cluster_1100_bistfix,synth_cells,9459
ftnd_cluster_1100_bistfix,timed_endpoints,36172
ftnd_cluster_1100_bistfix,wire_length_um,233086
ftnd_cluster_1100_portfix,bench_llrs_per_kcycle,2844
ftnd_cluster_1100_portfix,bench_mbist_cycles,2941
ftnd_cluster_1100_portfix,cell_area_um2,2947.45
ftnd_cluster_1100_portfix,core_area_um2,128642
ftnd_cluster_1100_portfix,die_area_um2,129193
ftnd_cluster_1100_portfix,excepted_endpoints,312
ftnd_cluster_1100_portfix,exceptions,21
ftnd_cluster_1100_portfix,hold_slack_ns,0.014325
ftnd_cluster_1100_portfix,max_delays_ns,24.624
ftnd_cluster_1100_portfix,period_ns,0.908
ftnd_cluster_1100_portfix,power_mw,282.589
ftnd_cluster_1100_portfix,setup_slack_ns,0.014416
ftnd_cluster_1100_portfix,synth_cells,9366
ftnd_cluster_1100_portfix,timed_endpoints,36084
ftnd_cluster_1100_portfix,wire_length_um,232595
ftnd_cluster_1100_spare,bench_llrs_per_kcycle,2844
ftnd_cluster_1100_spare,bench_mbist_cycles,2941
ftnd_cluster_1100_spare,cell_area_um2,2947.45
ftnd_cluster_1100_spare,core_area_um2,128642
ftnd_cluster_1100_spare,die_area_um2,129193
ftnd_cluster_1100_spare,excepted_endpoints,280
ftnd_cluster_1100_spare,exceptions,18
ftnd_cluster_1100_spare,hold_slack_ns,0.014325
ftnd_cluster_1100_spare,max_delays_ns,21.908
ftnd_cluster_1100_spare,period_ns,0.908
ftnd_cluster_1100_spare,power_mw,282.588
ftnd_cluster_1100_spare,setup_slack_ns,0.015193
ftnd_cluster_1100_spare,synth_cells,9382
ftnd_cluster_1100_spare,timed_endpoints,36084
ftnd_cluster_1100_spare,wire_length_um,231940
ftnd_cluster_bistfix,bench_llrs_per_kcycle,2844
ftnd_cluster_bistfix,bench_mbist_cycles,2670
ftnd_cluster_bistfix,cell_area_um2,2952.13
ftnd_cluster_bistfix,core_area_um2,128642
ftnd_cluster_bistfix,die_area_um2,129193
ftnd_cluster_bistfix,excepted_endpoints,312
ftnd_cluster_bistfix,exceptions,21
ftnd_cluster_bistfix,hold_slack_ns,0.014325
ftnd_cluster_bistfix,max_delays_ns,23.9
ftnd_cluster_bistfix,period_ns,1
ftnd_cluster_bistfix,power_mw,256.997
ftnd_cluster_bistfix,setup_slack_ns,0.046589
ftnd_cluster_bistfix,synth_cells,9459
ftnd_cluster_bistfix,timed_endpoints,36172
ftnd_cluster_bistfix,wire_length_um,233072
ftnd_cluster_eco1,bench_llrs_per_kcycle,2844
ftnd_cluster_eco1,bench_mbist_cycles,2670
ftnd_cluster_eco1,cell_area_um2,2890.62
ftnd_cluster_eco1,core_area_um2,128642
ftnd_cluster_eco1,die_area_um2,129193
ftnd_cluster_eco1,excepted_endpoints,280
ftnd_cluster_eco1,exceptions,18
ftnd_cluster_eco1,hold_slack_ns,0.014325
ftnd_cluster_eco1,max_delays_ns,21
ftnd_cluster_eco1,period_ns,1
ftnd_cluster_eco1,power_mw,256.99
ftnd_cluster_eco1,setup_slack_ns,0.045973
ftnd_cluster_eco1,synth_cells,9382
ftnd_cluster_eco1,timed_endpoints,36084
ftnd_cluster_eco1,wire_length_um,231678
ftnd_cluster_portfix,bench_llrs_per_kcycle,2844
ftnd_cluster_portfix,bench_mbist_cycles,2670
ftnd_cluster_portfix,cell_area_um2,2945.2
ftnd_cluster_portfix,core_area_um2,128642
ftnd_cluster_portfix,die_area_um2,129193
ftnd_cluster_portfix,excepted_endpoints,312
ftnd_cluster_portfix,exceptions,21
ftnd_cluster_portfix,hold_slack_ns,0.014325
ftnd_cluster_portfix,max_delays_ns,23.9
ftnd_cluster_portfix,period_ns,1
ftnd_cluster_portfix,power_mw,256.994
ftnd_cluster_portfix,setup_slack_ns,0.046359
ftnd_cluster_portfix,synth_cells,9366
ftnd_cluster_portfix,timed_endpoints,36084
ftnd_cluster_portfix,wire_length_um,232581
ftnd_cluster_spare,bench_llrs_per_kcycle,2844
ftnd_cluster_spare,bench_mbist_cycles,2670
ftnd_cluster_spare,cell_area_um2,2945.2
ftnd_cluster_spare,core_area_um2,128642
ftnd_cluster_spare,die_area_um2,129193
ftnd_cluster_spare,excepted_endpoints,280
ftnd_cluster_spare,exceptions,18
ftnd_cluster_spare,hold_slack_ns,0.014325
ftnd_cluster_spare,max_delays_ns,21
ftnd_cluster_spare,period_ns,1
ftnd_cluster_spare,power_mw,256.993
ftnd_cluster_spare,setup_slack_ns,0.04597
ftnd_cluster_spare,synth_cells,9382
ftnd_cluster_spare,timed_endpoints,36084
ftnd_cluster_spare,wire_length_um,231925
ftnd_part,bench_cycles_per_256_llrs,664
ftnd_part,bench_mbist_cycles,2566
ftnd_part,cell_area_um2,4125.28
ftnd_part,core_area_um2,10619.8
ftnd_part,die_area_um2,10778.9
ftnd_part,excepted_endpoints,0
ftnd_part,exceptions,10
ftnd_part,hold_slack_ns,0.015519
ftnd_part,period_ns,1
ftnd_part,power_mw,31.4514
ftnd_part,setup_slack_ns,0.046395
ftnd_part,synth_cells,23509
ftnd_part,timed_endpoints,44698
ftnd_part,wire_length_um,131501
ftnd_part_1100,bench_cycles_per_256_llrs,664
ftnd_part_1100,bench_mbist_cycles,2566
ftnd_part_1100,cell_area_um2,4130.5
ftnd_part_1100,core_area_um2,10619.8
ftnd_part_1100,die_area_um2,10778.9
ftnd_part_1100,excepted_endpoints,0
ftnd_part_1100,exceptions,10
ftnd_part_1100,hold_slack_ns,0.014521
ftnd_part_1100,period_ns,0.908
ftnd_part_1100,power_mw,34.5928
ftnd_part_1100,setup_slack_ns,0.026079
ftnd_part_1100,synth_cells,23790
ftnd_part_1100,timed_endpoints,44722
ftnd_part_1100,wire_length_um,132459
ftnd_part_1100_spare,bench_cycles_per_256_llrs,664
ftnd_part_1100_spare,bench_mbist_cycles,2566
ftnd_part_1100_spare,cell_area_um2,4150.97
ftnd_part_1100_spare,core_area_um2,10619.8
ftnd_part_1100_spare,die_area_um2,10778.9
ftnd_part_1100_spare,excepted_endpoints,0
ftnd_part_1100_spare,exceptions,10
ftnd_part_1100_spare,hold_slack_ns,0.014521
ftnd_part_1100_spare,period_ns,0.908
ftnd_part_1100_spare,power_mw,34.5932
ftnd_part_1100_spare,setup_slack_ns,0.026079
ftnd_part_1100_spare,synth_cells,23790
ftnd_part_1100_spare,timed_endpoints,44722
ftnd_part_1100_spare,wire_length_um,132584
ftnd_part_eco1,bench_cycles_per_256_llrs,664
ftnd_part_eco1,bench_mbist_cycles,2566
ftnd_part_eco1,cell_area_um2,4129.3
ftnd_part_eco1,core_area_um2,10619.8
ftnd_part_eco1,die_area_um2,10778.9
ftnd_part_eco1,excepted_endpoints,0
ftnd_part_eco1,exceptions,10
ftnd_part_eco1,hold_slack_ns,0.015523
ftnd_part_eco1,period_ns,1
ftnd_part_eco1,power_mw,31.4607
ftnd_part_eco1,setup_slack_ns,0.046396
ftnd_part_eco1,synth_cells,23790
ftnd_part_eco1,timed_endpoints,44722
ftnd_part_eco1,wire_length_um,132436
ftnd_part_spare,bench_cycles_per_256_llrs,664
ftnd_part_spare,bench_mbist_cycles,2566
ftnd_part_spare,cell_area_um2,4149.77
ftnd_part_spare,core_area_um2,10619.8
ftnd_part_spare,die_area_um2,10778.9
ftnd_part_spare,excepted_endpoints,0
ftnd_part_spare,exceptions,10
ftnd_part_spare,hold_slack_ns,0.015523
ftnd_part_spare,period_ns,1
ftnd_part_spare,power_mw,31.461
ftnd_part_spare,setup_slack_ns,0.046396
ftnd_part_spare,synth_cells,23790
ftnd_part_spare,timed_endpoints,44722
ftnd_part_spare,wire_length_um,132561

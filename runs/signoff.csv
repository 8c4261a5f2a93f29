name,figure,value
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

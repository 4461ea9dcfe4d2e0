name,figure,value
appledore_nto,bench_capsule_cycles,2400
appledore_nto,bench_capsules,542
appledore_nto,bench_completion_cycles,2400
appledore_nto,bench_completion_wr_latency,6
appledore_nto,bench_completions,529
appledore_nto,bench_read_entry_latency,5
appledore_nto,capsule_interval,4.42804
appledore_nto,cell_area_um2,6428.95
appledore_nto,completion_interval,4.53686
appledore_nto,core_area_um2,41589
appledore_nto,die_area_um2,42499.1
appledore_nto,excepted_endpoints,656
appledore_nto,exceptions,8
appledore_nto,hold_slack_ns,0.003426
appledore_nto,max_delays_ns,18.125
appledore_nto,period_ns,1.25
appledore_nto,power_mw,127.837
appledore_nto,setup_slack_ns,0.113447
appledore_nto,synth_cells,35146
appledore_nto,timed_endpoints,51456
appledore_nto,wire_length_um,547244

name,figure,value
appledore_nto,bench_capsule_cycles,2400
appledore_nto,bench_capsules,542
appledore_nto,bench_completion_cycles,2400
appledore_nto,bench_completion_wr_latency,6
appledore_nto,bench_completions,529
appledore_nto,bench_read_entry_latency,5
appledore_nto,capsule_interval,4.42804
appledore_nto,cell_area_um2,6247.94
appledore_nto,completion_interval,4.53686
appledore_nto,core_area_um2,43588.7
appledore_nto,die_area_um2,44520.4
appledore_nto,excepted_endpoints,656
appledore_nto,exceptions,8
appledore_nto,hold_slack_ns,0.005845
appledore_nto,max_delays_ns,18.125
appledore_nto,period_ns,1.25
appledore_nto,power_mw,127.078
appledore_nto,setup_slack_ns,0.10002
appledore_nto,synth_cells,35146
appledore_nto,timed_endpoints,51456
appledore_nto,wire_length_um,524678

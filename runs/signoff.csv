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
appledore_nto,excepted_endpoints,657
appledore_nto,exceptions,9
appledore_nto,hold_slack_ns,0.005845
appledore_nto,max_delays_ns,18.125
appledore_nto,period_ns,1.25
appledore_nto,power_mw,125.951
appledore_nto,setup_slack_ns,0.10002
appledore_nto,synth_cells,35146
appledore_nto,timed_endpoints,51456
appledore_nto,wire_length_um,524678
appledore_nto_900,bench_capsule_cycles,2400
appledore_nto_900,bench_capsules,623
appledore_nto_900,bench_completion_cycles,2400
appledore_nto_900,bench_completion_wr_latency,6
appledore_nto_900,bench_completions,625
appledore_nto_900,bench_mixed_capsules,500
appledore_nto_900,bench_mixed_completions,409
appledore_nto_900,bench_mixed_cycles,3000
appledore_nto_900,bench_mixed_refusals,87
appledore_nto_900,bench_read_entry_latency,5
appledore_nto_900,bench_read_request_latency,3
appledore_nto_900,bench_refusal_latency,3
appledore_nto_900,capsule_interval,3.85233
appledore_nto_900,cell_area_um2,6780.88
appledore_nto_900,completion_interval,3.84
appledore_nto_900,core_area_um2,43588.7
appledore_nto_900,die_area_um2,44520.4
appledore_nto_900,excepted_endpoints,663
appledore_nto_900,exceptions,9
appledore_nto_900,hold_slack_ns,0.009165
appledore_nto_900,max_delays_ns,19.0275
appledore_nto_900,period_ns,1.111
appledore_nto_900,power_mw,130.717
appledore_nto_900,setup_slack_ns,0.048478
appledore_nto_900,synth_cells,36755
appledore_nto_900,timed_endpoints,53089
appledore_nto_900,wire_length_um,545007
appledore_nto_eco,bench_capsule_cycles,2400
appledore_nto_eco,bench_capsules,536
appledore_nto_eco,bench_completion_cycles,2400
appledore_nto_eco,bench_completion_wr_latency,6
appledore_nto_eco,bench_completions,528
appledore_nto_eco,bench_mixed_capsules,500
appledore_nto_eco,bench_mixed_completions,415
appledore_nto_eco,bench_mixed_cycles,3000
appledore_nto_eco,bench_mixed_refusals,86
appledore_nto_eco,bench_read_entry_latency,5
appledore_nto_eco,bench_read_request_latency,3
appledore_nto_eco,bench_refusal_latency,3
appledore_nto_eco,capsule_interval,4.47761
appledore_nto_eco,cell_area_um2,6254.31
appledore_nto_eco,completion_interval,4.54545
appledore_nto_eco,core_area_um2,43588.7
appledore_nto_eco,die_area_um2,44520.4
appledore_nto_eco,excepted_endpoints,657
appledore_nto_eco,exceptions,9
appledore_nto_eco,hold_slack_ns,0.005844
appledore_nto_eco,max_delays_ns,18.125
appledore_nto_eco,moved_share_pct,0
appledore_nto_eco,period_ns,1.25
appledore_nto_eco,power_mw,124.579
appledore_nto_eco,setup_slack_ns,0.062186
appledore_nto_eco,synth_cells,35387
appledore_nto_eco,timed_endpoints,51461
appledore_nto_eco,wire_length_um,527258
appledore_nto_grid,bench_capsule_cycles,2400
appledore_nto_grid,bench_capsules,588
appledore_nto_grid,bench_completion_cycles,2400
appledore_nto_grid,bench_completion_wr_latency,6
appledore_nto_grid,bench_completions,586
appledore_nto_grid,bench_mixed_capsules,500
appledore_nto_grid,bench_mixed_completions,407
appledore_nto_grid,bench_mixed_cycles,3000
appledore_nto_grid,bench_mixed_refusals,89
appledore_nto_grid,bench_read_entry_latency,5
appledore_nto_grid,bench_read_request_latency,3
appledore_nto_grid,bench_refusal_latency,3
appledore_nto_grid,capsule_interval,4.08163
appledore_nto_grid,cell_area_um2,6535.31
appledore_nto_grid,completion_interval,4.09556
appledore_nto_grid,core_area_um2,43588.7
appledore_nto_grid,die_area_um2,44520.4
appledore_nto_grid,excepted_endpoints,663
appledore_nto_grid,exceptions,9
appledore_nto_grid,hold_slack_ns,0.008297
appledore_nto_grid,max_delays_ns,18.125
appledore_nto_grid,period_ns,1.25
appledore_nto_grid,power_mw,124.809
appledore_nto_grid,setup_slack_ns,0.042752
appledore_nto_grid,synth_cells,36128
appledore_nto_grid,timed_endpoints,53089
appledore_nto_grid,wire_length_um,625782
appledore_nto_revb,bench_capsule_cycles,2400
appledore_nto_revb,bench_capsules,588
appledore_nto_revb,bench_completion_cycles,2400
appledore_nto_revb,bench_completion_wr_latency,6
appledore_nto_revb,bench_completions,586
appledore_nto_revb,bench_mixed_capsules,500
appledore_nto_revb,bench_mixed_completions,407
appledore_nto_revb,bench_mixed_cycles,3000
appledore_nto_revb,bench_mixed_refusals,89
appledore_nto_revb,bench_read_entry_latency,5
appledore_nto_revb,bench_read_request_latency,3
appledore_nto_revb,bench_refusal_latency,3
appledore_nto_revb,capsule_interval,4.08163
appledore_nto_revb,cell_area_um2,6535.31
appledore_nto_revb,completion_interval,4.09556
appledore_nto_revb,core_area_um2,43588.7
appledore_nto_revb,die_area_um2,44520.4
appledore_nto_revb,excepted_endpoints,663
appledore_nto_revb,exceptions,9
appledore_nto_revb,hold_slack_ns,0.008297
appledore_nto_revb,max_delays_ns,18.125
appledore_nto_revb,moved_share_pct,0
appledore_nto_revb,period_ns,1.25
appledore_nto_revb,power_mw,124.809
appledore_nto_revb,setup_slack_ns,0.042535
appledore_nto_revb,synth_cells,36128
appledore_nto_revb,timed_endpoints,53089
appledore_nto_revb,wire_length_um,625563

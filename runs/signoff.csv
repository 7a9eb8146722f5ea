name,figure,value
dragontail,bench_idle_from_ns,166
dragontail,bench_idle_to_ns,3916
dragontail,bench_ingress_per_kcycle,1000
dragontail,bench_instrument_per_kcycle,500
dragontail,bench_latency_cycles,8
dragontail,bench_load_from_ns,666
dragontail,bench_load_to_ns,4416
dragontail,bench_rotation_mixed_per_kcycle,1000
dragontail,bench_rotation_per_kcycle,1000
dragontail,bench_shard_per_kcycle,500
dragontail,cell_area_um2,13526.5
dragontail,core_area_um2,247221
dragontail,die_area_um2,248321
dragontail,excepted_endpoints,206
dragontail,exceptions,12
dragontail,hold_slack_ns,0.009208
dragontail,max_delays_ns,1.25
dragontail,multicycles,15
dragontail,period_ns,1.25
dragontail,power_mw,193.309
dragontail,setup_slack_ns,0.000361
dragontail,synth_cells,57451
dragontail,timed_endpoints,82452
dragontail,wire_length_um,1.51315e+06
shard,bench_idle_from_ns,166
shard,bench_idle_to_ns,3916
shard,bench_ingress_per_kcycle,1000
shard,bench_instrument_per_kcycle,500
shard,bench_latency_cycles,8
shard,bench_load_from_ns,666
shard,bench_load_to_ns,4416
shard,bench_rotation_mixed_per_kcycle,1000
shard,bench_rotation_per_kcycle,1000
shard,bench_shard_per_kcycle,500
shard,cell_area_um2,5843.3
shard,core_area_um2,19254.2
shard,die_area_um2,19627
shard,excepted_endpoints,0
shard,exceptions,4
shard,hold_slack_ns,0.012315
shard,period_ns,1.25
shard,power_mw,22.531
shard,setup_slack_ns,0.003223
shard,synth_cells,36795
shard,timed_endpoints,29842
shard,wire_length_um,310305

name,figure,value
coniston_lfu,bench_bypass_gbps,512
coniston_lfu,bench_freeze_cycles,4
coniston_lfu,bench_replay_gbps,512
coniston_lfu,bench_resume_cycles,6
coniston_lfu,cell_area_um2,9285.91
coniston_lfu,core_area_um2,37922.6
coniston_lfu,die_area_um2,39424.3
coniston_lfu,excepted_endpoints,16
coniston_lfu,exceptions,6
coniston_lfu,hold_slack_ns,0.002806
coniston_lfu,max_delays_ns,0.25
coniston_lfu,period_ns,1
coniston_lfu,power_mw,75.4928
coniston_lfu,setup_slack_ns,0.013215
coniston_lfu,synth_cells,53436
coniston_lfu,timed_endpoints,52252
coniston_lfu,wire_length_um,530960
coniston_lfu_eco1,bench_bypass_gbps,512
coniston_lfu_eco1,bench_freeze_cycles,4
coniston_lfu_eco1,bench_replay_gbps,512
coniston_lfu_eco1,bench_resume_cycles,6
coniston_lfu_eco1,cell_area_um2,9149.05
coniston_lfu_eco1,core_area_um2,37922.6
coniston_lfu_eco1,die_area_um2,39424.3
coniston_lfu_eco1,excepted_endpoints,16
coniston_lfu_eco1,exceptions,6
coniston_lfu_eco1,hold_slack_ns,0.001342
coniston_lfu_eco1,max_delays_ns,0.25
coniston_lfu_eco1,period_ns,1
coniston_lfu_eco1,power_mw,75.1098
coniston_lfu_eco1,setup_slack_ns,0.014606
coniston_lfu_eco1,synth_cells,51936
coniston_lfu_eco1,timed_endpoints,51622
coniston_lfu_eco1,wire_length_um,526732

name,figure,value
coniston_lfu,bench_bypass_gbps,512
coniston_lfu,bench_freeze_cycles,4
coniston_lfu,bench_replay_gbps,512
coniston_lfu,bench_resume_cycles,6
coniston_lfu,cell_area_um2,9043.04
coniston_lfu,core_area_um2,37922.6
coniston_lfu,die_area_um2,39424.3
coniston_lfu,excepted_endpoints,16
coniston_lfu,exceptions,6
coniston_lfu,hold_slack_ns,0.001499
coniston_lfu,max_delays_ns,0.25
coniston_lfu,period_ns,1
coniston_lfu,power_mw,74.9168
coniston_lfu,setup_slack_ns,0.014636
coniston_lfu,synth_cells,51795
coniston_lfu,timed_endpoints,51254
coniston_lfu,wire_length_um,519516

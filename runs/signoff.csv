name,figure,value
iex,bench_idle_end_ns,5202.62
iex,bench_idle_miss_end_ns,4153.63
iex,bench_idle_miss_start_ns,3448.03
iex,bench_idle_start_ns,4497.02
iex,bench_ipc,2.507
iex,bench_load_end_ns,3314.56
iex,bench_load_start_ns,1203.64
iex,bench_load_to_use_cycles,4
iex,bench_slots_lost_fetch,0
iex,bench_slots_lost_miss,0
iex,bench_slots_lost_queue_full,282
iex,bench_slots_lost_redirect,324
iex,bench_slots_lost_tlb,0
iex,bench_slots_lost_wrong_path,279
iex,cell_area_um2,8756.14
iex,core_area_um2,26481.9
iex,die_area_um2,27919
iex,excepted_endpoints,23080
iex,exceptions,13
iex,hold_slack_ns,0.008412
iex,max_delays_ns,11.176
iex,period_ns,1.176
iex,power_mw,45.3553
iex,setup_slack_ns,0.012945
iex,synth_cells,63763
iex,timed_endpoints,39797
iex,wire_length_um,560033

name,figure,value
okabena_flr,bench_cpl_write_latency_cycles,4
okabena_flr,bench_iso_kill_latency_cycles,0
okabena_flr,bench_iso_lost_slots,0
okabena_flr,bench_rx_beats_per_kcycle,1000
okabena_flr,bench_scrub_cycles,86
okabena_flr,bench_tx_beats_per_kcycle,1000
okabena_flr,cell_area_um2,18311.3
okabena_flr,core_area_um2,55631.7
okabena_flr,die_area_um2,57730.3
okabena_flr,excepted_endpoints,11060
okabena_flr,exceptions,22
okabena_flr,hold_slack_ns,0.005711
okabena_flr,max_delays_ns,8
okabena_flr,period_ns,10
okabena_flr,power_mw,183.603
okabena_flr,setup_slack_ns,0.009001
okabena_flr,synth_cells,101299
okabena_flr,timed_endpoints,93539
okabena_flr,wire_length_um,1.33947e+06

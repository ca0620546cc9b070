name,figure,value
kunzum_stm,bench_atb_latency_cycles,15
kunzum_stm,bench_atb_writes_per_kcycle,1476
kunzum_stm,bench_trigger_latency_cycles,4
kunzum_stm,cell_area_um2,3796.73
kunzum_stm,core_area_um2,42596.2
kunzum_stm,die_area_um2,42687.4
kunzum_stm,die_aspect,0.668376
kunzum_stm,excepted_endpoints,5789
kunzum_stm,exceptions,27
kunzum_stm,hold_slack_ns,0.009382
kunzum_stm,max_delays_ns,6.9375
kunzum_stm,multicycles,3
kunzum_stm,period_ns,0.9375
kunzum_stm,power_mw,168.991
kunzum_stm,setup_slack_ns,0.007903
kunzum_stm,synth_cells,22295
kunzum_stm,timed_endpoints,23451
kunzum_stm,wire_length_um,347399
stm_port,bench_atb_latency_cycles,15
stm_port,bench_atb_writes_per_kcycle,1476
stm_port,bench_trigger_latency_cycles,4
stm_port,cell_area_um2,3468.04
stm_port,core_area_um2,6111.94
stm_port,die_area_um2,6477.72
stm_port,excepted_endpoints,4211
stm_port,exceptions,23
stm_port,hold_slack_ns,0.01141
stm_port,max_delays_ns,1.40625
stm_port,period_ns,0.9375
stm_port,power_mw,7.40426
stm_port,setup_slack_ns,0.002082
stm_port,synth_cells,18872
stm_port,timed_endpoints,17747
stm_port,wire_length_um,149006

name,figure,value
ris,bench_copyback_slot_share_pct,25
ris,bench_cycles,7329
ris,bench_egress_burst_rate_pct,100
ris,bench_idle_write_latency_cycles,5
ris,bench_ingress_burst_rate_pct,100
ris,bench_workload_window_end_ns,93886
ris,bench_workload_window_start_ns,67218
ris,cell_area_um2,647581
ris,core_area_um2,5.05785e+06
ris,die_area_um2,5.15625e+06
ris,excepted_endpoints,6584
ris,exceptions,24
ris,hold_slack_ns,0.053909
ris,max_delays_ns,10
ris,period_ns,13.333
ris,power_mw,151.781
ris,setup_slack_ns,0.022771
ris,synth_cells,33965
ris,timed_endpoints,49247
ris,wire_length_um,4.08804e+06

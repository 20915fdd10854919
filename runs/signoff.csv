name,figure,value
oban_rcd,bench_beat_accept_pct,100
oban_rcd,bench_cycles,4686
oban_rcd,bench_hit_accept_pct,100
oban_rcd,bench_latency_hits,128
oban_rcd,bench_latency_max_cycles,11
oban_rcd,bench_ring_reads_bank0_per_hit,0.239
oban_rcd,bench_ring_reads_bank1_per_hit,0.238
oban_rcd,bench_ring_reads_per_hit,0.477
oban_rcd,bench_ring_time_per_hit,0.711
oban_rcd,bench_spans_widened,377
oban_rcd,cell_area_um2,12088.1
oban_rcd,core_area_um2,34436.8
oban_rcd,die_area_um2,35292.9
oban_rcd,excepted_endpoints,6290
oban_rcd,exceptions,16
oban_rcd,hold_slack_ns,0.00802
oban_rcd,max_delays_ns,1
oban_rcd,period_ns,1.111
oban_rcd,power_mw,77.9571
oban_rcd,setup_slack_ns,0.026522
oban_rcd,synth_cells,75978
oban_rcd,timed_endpoints,52373
oban_rcd,wire_length_um,607917

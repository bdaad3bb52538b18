name,figure,value
pna,bench_residual_latency_cycles,22
pna,bench_samples_per_cycle,1
pna,bench_spectrum_cycles,5225
pna,cell_area_um2,965687
pna,core_area_um2,2.32753e+06
pna,die_area_um2,2.42705e+06
pna,excepted_endpoints,16198
pna,exceptions,10
pna,hold_slack_ns,0.08571
pna,max_delays_ns,7.5
pna,period_ns,7.518
pna,power_mw,57.4247
pna,setup_slack_ns,0.450455
pna,synth_cells,48200
pna,timed_endpoints,47988
pna,wire_length_um,2.93402e+06

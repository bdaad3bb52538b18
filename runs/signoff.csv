name,figure,value
pna,bench_residual_latency_cycles,22
pna,bench_samples_per_cycle,1
pna,bench_spectrum_cycles,5225
pna,cell_area_um2,1.00146e+06
pna,core_area_um2,2.32753e+06
pna,die_area_um2,2.42705e+06
pna,excepted_endpoints,16468
pna,exceptions,10
pna,hold_slack_ns,0.066769
pna,max_delays_ns,7.5
pna,period_ns,7.518
pna,power_mw,62.0445
pna,setup_slack_ns,0.56682
pna,synth_cells,49837
pna,timed_endpoints,48820
pna,wire_length_um,2.99496e+06
pna2,bench_residual_latency_cycles,22
pna2,bench_samples_per_cycle,1
pna2,bench_spectrum_cycles,5225
pna2,cell_area_um2,860521
pna2,core_area_um2,2.05093e+06
pna2,die_area_um2,2.14254e+06
pna2,excepted_endpoints,13924
pna2,exceptions,10
pna2,hold_slack_ns,0.063813
pna2,max_delays_ns,7.5
pna2,period_ns,7.518
pna2,power_mw,43.1406
pna2,setup_slack_ns,0.245647
pna2,synth_cells,38139
pna2,timed_endpoints,41396
pna2,wire_length_um,2.42297e+06
pna2_metal,bench_residual_latency_cycles,22
pna2_metal,bench_samples_per_cycle,1
pna2_metal,bench_spectrum_cycles,5225
pna2_metal,cell_area_um2,860521
pna2_metal,core_area_um2,2.05093e+06
pna2_metal,die_area_um2,2.14254e+06
pna2_metal,excepted_endpoints,13924
pna2_metal,exceptions,10
pna2_metal,hold_slack_ns,0.063812
pna2_metal,max_delays_ns,7.5
pna2_metal,period_ns,7.518
pna2_metal,power_mw,43.1456
pna2_metal,setup_slack_ns,0.245647
pna2_metal,synth_cells,38085
pna2_metal,timed_endpoints,41396
pna2_metal,wire_length_um,2.42466e+06
pna3,bench_residual_latency_cycles,22
pna3,bench_samples_per_cycle,1
pna3,bench_spectrum_cycles,5226
pna3,cell_area_um2,868426
pna3,core_area_um2,2.05093e+06
pna3,die_area_um2,2.14254e+06
pna3,excepted_endpoints,13924
pna3,exceptions,10
pna3,hold_slack_ns,0.058926
pna3,max_delays_ns,6.5
pna3,period_ns,6.666
pna3,power_mw,47.8153
pna3,setup_slack_ns,0.254213
pna3,synth_cells,38594
pna3,timed_endpoints,41396
pna3,wire_length_um,2.4415e+06
pna3_metal,bench_residual_latency_cycles,22
pna3_metal,bench_samples_per_cycle,1
pna3_metal,bench_spectrum_cycles,5226
pna3_metal,cell_area_um2,868426
pna3_metal,core_area_um2,2.05093e+06
pna3_metal,die_area_um2,2.14254e+06
pna3_metal,excepted_endpoints,13924
pna3_metal,exceptions,10
pna3_metal,hold_slack_ns,0.058917
pna3_metal,max_delays_ns,6.5
pna3_metal,period_ns,6.666
pna3_metal,power_mw,47.8196
pna3_metal,setup_slack_ns,0.254214
pna3_metal,synth_cells,38710
pna3_metal,timed_endpoints,41396
pna3_metal,wire_length_um,2.44283e+06
pna4,bench_residual_latency_cycles,22
pna4,bench_samples_per_cycle,1
pna4,bench_spectrum_cycles,5226
pna4,cell_area_um2,873871
pna4,core_area_um2,1.77107e+06
pna4,die_area_um2,1.85749e+06
pna4,excepted_endpoints,13924
pna4,exceptions,10
pna4,hold_slack_ns,0.049479
pna4,max_delays_ns,6.5
pna4,period_ns,6.666
pna4,power_mw,45.1851
pna4,setup_slack_ns,0.529073
pna4,synth_cells,38667
pna4,timed_endpoints,41396
pna4,wire_length_um,2.29862e+06
pna4_metal,bench_residual_latency_cycles,22
pna4_metal,bench_samples_per_cycle,1
pna4_metal,bench_spectrum_cycles,5226
pna4_metal,cell_area_um2,873871
pna4_metal,core_area_um2,1.77107e+06
pna4_metal,die_area_um2,1.85749e+06
pna4_metal,excepted_endpoints,13924
pna4_metal,exceptions,10
pna4_metal,hold_slack_ns,0.049478
pna4_metal,max_delays_ns,6.5
pna4_metal,period_ns,6.666
pna4_metal,power_mw,45.1885
pna4_metal,setup_slack_ns,0.529073
pna4_metal,synth_cells,38716
pna4_metal,timed_endpoints,41396
pna4_metal,wire_length_um,2.3e+06
pna5,bench_residual_latency_cycles,22
pna5,bench_samples_per_cycle,1
pna5,bench_spectrum_cycles,5226
pna5,cell_area_um2,904328
pna5,core_area_um2,1.77107e+06
pna5,die_area_um2,1.85749e+06
pna5,excepted_endpoints,14180
pna5,exceptions,10
pna5,hold_slack_ns,0.056894
pna5,max_delays_ns,6.5
pna5,period_ns,6.666
pna5,power_mw,37.2284
pna5,setup_slack_ns,0.390767
pna5,synth_cells,38376
pna5,timed_endpoints,42702
pna5,wire_length_um,2.38343e+06
pna5_metal,bench_residual_latency_cycles,22
pna5_metal,bench_samples_per_cycle,1
pna5_metal,bench_spectrum_cycles,5226
pna5_metal,cell_area_um2,904328
pna5_metal,core_area_um2,1.77107e+06
pna5_metal,die_area_um2,1.85749e+06
pna5_metal,excepted_endpoints,14180
pna5_metal,exceptions,10
pna5_metal,hold_slack_ns,0.056899
pna5_metal,max_delays_ns,6.5
pna5_metal,period_ns,6.666
pna5_metal,power_mw,37.2298
pna5_metal,setup_slack_ns,0.390767
pna5_metal,synth_cells,37886
pna5_metal,timed_endpoints,42702
pna5_metal,wire_length_um,2.38491e+06
pna_eco,bench_residual_latency_cycles,22
pna_eco,bench_samples_per_cycle,1
pna_eco,bench_spectrum_cycles,5225
pna_eco,cell_area_um2,1.00146e+06
pna_eco,core_area_um2,2.32753e+06
pna_eco,die_area_um2,2.42705e+06
pna_eco,excepted_endpoints,16468
pna_eco,exceptions,10
pna_eco,hold_slack_ns,0.078092
pna_eco,max_delays_ns,7.5
pna_eco,period_ns,7.518
pna_eco,power_mw,62.5578
pna_eco,setup_slack_ns,0.361468
pna_eco,synth_cells,49837
pna_eco,timed_endpoints,48820
pna_eco,wire_length_um,2.99496e+06

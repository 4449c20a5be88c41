name,figure,value
derbylite_ra,bench_assignments_per_kcycle,1000
derbylite_ra,bench_cycles,35555
derbylite_ra,bench_fail_words_per_kcycle,106.5
derbylite_ra,bench_fail_words_per_kcycle_103,500
derbylite_ra,bench_fail_words_per_kcycle_19,106.5
derbylite_ra,bench_fail_words_per_kcycle_250,500
derbylite_ra,bench_fail_words_per_kcycle_40,206.5
derbylite_ra,bench_mrf_latency_clean_cycles,5
derbylite_ra,bench_mrf_latency_cycles,5
derbylite_ra,bench_traffic_end_ns,41682
derbylite_ra,bench_traffic_start_ns,333
derbylite_ra,cell_area_um2,8363.1
derbylite_ra,core_area_um2,24811.1
derbylite_ra,die_area_um2,26655.2
derbylite_ra,excepted_endpoints,8
derbylite_ra,exceptions,9
derbylite_ra,hold_slack_ns,0.006816
derbylite_ra,max_delays_ns,13.528
derbylite_ra,period_ns,1.176
derbylite_ra,power_mw,97.0537
derbylite_ra,setup_slack_ns,0.01969
derbylite_ra,synth_cells,48359
derbylite_ra,timed_endpoints,48742
derbylite_ra,wire_length_um,515525
derbylite_ra_ecc,bench_assignments_per_kcycle,1000
derbylite_ra_ecc,bench_cycles,31643
derbylite_ra_ecc,bench_fail_words_per_kcycle,262.4
derbylite_ra_ecc,bench_fail_words_per_kcycle_103,500
derbylite_ra_ecc,bench_fail_words_per_kcycle_17,262.4
derbylite_ra_ecc,bench_fail_words_per_kcycle_247,500
derbylite_ra_ecc,bench_fail_words_per_kcycle_38,416
derbylite_ra_ecc,bench_mrf_latency_clean_cycles,5
derbylite_ra_ecc,bench_mrf_latency_cycles,75
derbylite_ra_ecc,bench_traffic_end_ns,37141
derbylite_ra_ecc,bench_traffic_start_ns,344
derbylite_ra_ecc,cell_area_um2,8473.62
derbylite_ra_ecc,core_area_um2,24811.1
derbylite_ra_ecc,die_area_um2,26655.2
derbylite_ra_ecc,excepted_endpoints,8
derbylite_ra_ecc,exceptions,9
derbylite_ra_ecc,hold_slack_ns,0.004807
derbylite_ra_ecc,max_delays_ns,13.528
derbylite_ra_ecc,period_ns,1.176
derbylite_ra_ecc,power_mw,97.2476
derbylite_ra_ecc,setup_slack_ns,0.017815
derbylite_ra_ecc,synth_cells,49854
derbylite_ra_ecc,timed_endpoints,49269
derbylite_ra_ecc,wire_length_um,515453
derbylite_ra_ecc_metal1,bench_assignments_per_kcycle,1000
derbylite_ra_ecc_metal1,bench_cycles,3141
derbylite_ra_ecc_metal1,bench_fail_words_per_kcycle,500
derbylite_ra_ecc_metal1,bench_mrf_latency_cycles,5
derbylite_ra_ecc_metal1,bench_traffic_end_ns,2697
derbylite_ra_ecc_metal1,bench_traffic_start_ns,344
derbylite_ra_ecc_metal1,cell_area_um2,8244.54
derbylite_ra_ecc_metal1,core_area_um2,24811.1
derbylite_ra_ecc_metal1,die_area_um2,26655.2
derbylite_ra_ecc_metal1,excepted_endpoints,8
derbylite_ra_ecc_metal1,exceptions,9
derbylite_ra_ecc_metal1,hold_slack_ns,0.006413
derbylite_ra_ecc_metal1,max_delays_ns,13.528
derbylite_ra_ecc_metal1,period_ns,1.176
derbylite_ra_ecc_metal1,power_mw,97.0194
derbylite_ra_ecc_metal1,setup_slack_ns,0.013164
derbylite_ra_ecc_metal1,synth_cells,46930
derbylite_ra_ecc_metal1,timed_endpoints,49292
derbylite_ra_ecc_metal1,wire_length_um,498852

name,figure,value
evansite_cfr,bench_latency_cycles,80
evansite_cfr,bench_regen_cycles,2973
evansite_cfr,bench_samples_per_cycle,2
evansite_cfr,cell_area_um2,7788.55
evansite_cfr,core_area_um2,29919.5
evansite_cfr,die_area_um2,32070.3
evansite_cfr,excepted_endpoints,416
evansite_cfr,exceptions,9
evansite_cfr,hold_slack_ns,0.012491
evansite_cfr,latency_spread_cycles,0
evansite_cfr,max_delays_ns,18.9412
evansite_cfr,period_ns,0.941176
evansite_cfr,power_mw,24.579
evansite_cfr,setup_slack_ns,0.039823
evansite_cfr,synth_cells,43420
evansite_cfr,timed_endpoints,33760
evansite_cfr,wire_length_um,399387
evansite_cfr_ir,bench_latency_cycles,80
evansite_cfr_ir,bench_regen_cycles,2973
evansite_cfr_ir,bench_samples_per_cycle,2
evansite_cfr_ir,cell_area_um2,7788.55
evansite_cfr_ir,core_area_um2,29919.5
evansite_cfr_ir,die_area_um2,32070.3
evansite_cfr_ir,excepted_endpoints,416
evansite_cfr_ir,exceptions,9
evansite_cfr_ir,hold_slack_ns,0.012491
evansite_cfr_ir,latency_spread_cycles,0
evansite_cfr_ir,max_delays_ns,18.9412
evansite_cfr_ir,period_ns,0.941176
evansite_cfr_ir,power_mw,78.579
evansite_cfr_ir,setup_slack_ns,0.039823
evansite_cfr_ir,synth_cells,43420
evansite_cfr_ir,timed_endpoints,33760
evansite_cfr_ir,wire_length_um,399387

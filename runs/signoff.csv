name,figure,value
evansite_cfr,bench_latency_cycles,80
evansite_cfr,bench_regen_cycles,2973
evansite_cfr,bench_samples_per_cycle,2
evansite_cfr,cell_area_um2,7719.98
evansite_cfr,core_area_um2,29919.5
evansite_cfr,die_area_um2,32070.3
evansite_cfr,excepted_endpoints,416
evansite_cfr,exceptions,9
evansite_cfr,hold_slack_ns,0.011055
evansite_cfr,latency_spread_cycles,0
evansite_cfr,max_delays_ns,18.9412
evansite_cfr,period_ns,0.941176
evansite_cfr,power_mw,77.9557
evansite_cfr,setup_slack_ns,0.042342
evansite_cfr,synth_cells,43269
evansite_cfr,timed_endpoints,33714
evansite_cfr,wire_length_um,404711
evansite_cfr_eco,bench_latency_cycles,80
evansite_cfr_eco,bench_regen_cycles,2973
evansite_cfr_eco,bench_samples_per_cycle,2
evansite_cfr_eco,cell_area_um2,7719.98
evansite_cfr_eco,core_area_um2,29919.5
evansite_cfr_eco,die_area_um2,32070.3
evansite_cfr_eco,excepted_endpoints,416
evansite_cfr_eco,exceptions,9
evansite_cfr_eco,hold_slack_ns,0.011055
evansite_cfr_eco,latency_spread_cycles,0
evansite_cfr_eco,max_delays_ns,18.9412
evansite_cfr_eco,period_ns,0.941176
evansite_cfr_eco,power_mw,77.9556
evansite_cfr_eco,setup_slack_ns,0.042342
evansite_cfr_eco,synth_cells,43399
evansite_cfr_eco,timed_endpoints,33718
evansite_cfr_eco,wire_length_um,404792

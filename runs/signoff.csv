name,figure,value
evansite_cfr,bench_latency_cycles,80
evansite_cfr,bench_regen_cycles,2973
evansite_cfr,bench_samples_per_cycle,2
evansite_cfr,cell_area_um2,7907.04
evansite_cfr,core_area_um2,29919.5
evansite_cfr,die_area_um2,32070.3
evansite_cfr,excepted_endpoints,416
evansite_cfr,exceptions,9
evansite_cfr,hold_slack_ns,0.011182
evansite_cfr,latency_spread_cycles,0
evansite_cfr,max_delays_ns,18.9412
evansite_cfr,period_ns,0.941176
evansite_cfr,power_mw,24.8901
evansite_cfr,setup_slack_ns,0.098824
evansite_cfr,synth_cells,44720
evansite_cfr,timed_endpoints,33758
evansite_cfr,wire_length_um,408127
evansite_cfr_1200,bench_latency_cycles,80
evansite_cfr_1200,bench_regen_cycles,3012
evansite_cfr_1200,bench_samples_per_cycle,2
evansite_cfr_1200,cell_area_um2,7907.04
evansite_cfr_1200,core_area_um2,29919.5
evansite_cfr_1200,die_area_um2,32070.3
evansite_cfr_1200,excepted_endpoints,416
evansite_cfr_1200,exceptions,9
evansite_cfr_1200,hold_slack_ns,0.011182
evansite_cfr_1200,latency_spread_cycles,0
evansite_cfr_1200,max_delays_ns,18.8333
evansite_cfr_1200,period_ns,0.833333
evansite_cfr_1200,power_mw,27.3015
evansite_cfr_1200,setup_slack_ns,0.027705
evansite_cfr_1200,synth_cells,44720
evansite_cfr_1200,timed_endpoints,33758
evansite_cfr_1200,wire_length_um,408127
evansite_cfr_1200_ir,bench_latency_cycles,80
evansite_cfr_1200_ir,bench_regen_cycles,3012
evansite_cfr_1200_ir,bench_samples_per_cycle,2
evansite_cfr_1200_ir,cell_area_um2,7907.04
evansite_cfr_1200_ir,core_area_um2,29919.5
evansite_cfr_1200_ir,die_area_um2,32070.3
evansite_cfr_1200_ir,excepted_endpoints,416
evansite_cfr_1200_ir,exceptions,9
evansite_cfr_1200_ir,hold_slack_ns,0.011182
evansite_cfr_1200_ir,latency_spread_cycles,0
evansite_cfr_1200_ir,max_delays_ns,18.8333
evansite_cfr_1200_ir,period_ns,0.833333
evansite_cfr_1200_ir,power_mw,81.3015
evansite_cfr_1200_ir,setup_slack_ns,0.027705
evansite_cfr_1200_ir,synth_cells,44720
evansite_cfr_1200_ir,timed_endpoints,33758
evansite_cfr_1200_ir,wire_length_um,408127
evansite_cfr_compact,bench_latency_cycles,80
evansite_cfr_compact,bench_regen_cycles,2973
evansite_cfr_compact,bench_samples_per_cycle,2
evansite_cfr_compact,cell_area_um2,7968.25
evansite_cfr_compact,core_area_um2,25964.6
evansite_cfr_compact,die_area_um2,27970.9
evansite_cfr_compact,excepted_endpoints,416
evansite_cfr_compact,exceptions,9
evansite_cfr_compact,hold_slack_ns,0.010946
evansite_cfr_compact,latency_spread_cycles,0
evansite_cfr_compact,max_delays_ns,18.9412
evansite_cfr_compact,period_ns,0.941176
evansite_cfr_compact,power_mw,24.6519
evansite_cfr_compact,setup_slack_ns,0.12961
evansite_cfr_compact,synth_cells,45094
evansite_cfr_compact,timed_endpoints,34392
evansite_cfr_compact,wire_length_um,386960
evansite_cfr_compact_1200,bench_latency_cycles,80
evansite_cfr_compact_1200,bench_regen_cycles,3012
evansite_cfr_compact_1200,bench_samples_per_cycle,2
evansite_cfr_compact_1200,cell_area_um2,7968.25
evansite_cfr_compact_1200,core_area_um2,25964.6
evansite_cfr_compact_1200,die_area_um2,27970.9
evansite_cfr_compact_1200,excepted_endpoints,416
evansite_cfr_compact_1200,exceptions,9
evansite_cfr_compact_1200,hold_slack_ns,0.010946
evansite_cfr_compact_1200,latency_spread_cycles,0
evansite_cfr_compact_1200,max_delays_ns,18.8333
evansite_cfr_compact_1200,period_ns,0.833333
evansite_cfr_compact_1200,power_mw,26.9973
evansite_cfr_compact_1200,setup_slack_ns,0.021767
evansite_cfr_compact_1200,synth_cells,45094
evansite_cfr_compact_1200,timed_endpoints,34392
evansite_cfr_compact_1200,wire_length_um,386960
evansite_cfr_compact_1200_ir,bench_latency_cycles,80
evansite_cfr_compact_1200_ir,bench_regen_cycles,3012
evansite_cfr_compact_1200_ir,bench_samples_per_cycle,2
evansite_cfr_compact_1200_ir,cell_area_um2,7968.25
evansite_cfr_compact_1200_ir,core_area_um2,25964.6
evansite_cfr_compact_1200_ir,die_area_um2,27970.9
evansite_cfr_compact_1200_ir,excepted_endpoints,416
evansite_cfr_compact_1200_ir,exceptions,9
evansite_cfr_compact_1200_ir,hold_slack_ns,0.010946
evansite_cfr_compact_1200_ir,latency_spread_cycles,0
evansite_cfr_compact_1200_ir,max_delays_ns,18.8333
evansite_cfr_compact_1200_ir,period_ns,0.833333
evansite_cfr_compact_1200_ir,power_mw,80.9973
evansite_cfr_compact_1200_ir,setup_slack_ns,0.021767
evansite_cfr_compact_1200_ir,synth_cells,45094
evansite_cfr_compact_1200_ir,timed_endpoints,34392
evansite_cfr_compact_1200_ir,wire_length_um,386960
evansite_cfr_eco,bench_latency_cycles,80
evansite_cfr_eco,bench_regen_cycles,2973
evansite_cfr_eco,bench_samples_per_cycle,2
evansite_cfr_eco,cell_area_um2,7907.04
evansite_cfr_eco,core_area_um2,29919.5
evansite_cfr_eco,die_area_um2,32070.3
evansite_cfr_eco,excepted_endpoints,416
evansite_cfr_eco,exceptions,9
evansite_cfr_eco,hold_slack_ns,0.011182
evansite_cfr_eco,latency_spread_cycles,0
evansite_cfr_eco,max_delays_ns,18.9412
evansite_cfr_eco,period_ns,0.941176
evansite_cfr_eco,power_mw,24.8903
evansite_cfr_eco,setup_slack_ns,0.098772
evansite_cfr_eco,synth_cells,44637
evansite_cfr_eco,timed_endpoints,33762
evansite_cfr_eco,wire_length_um,408355
evansite_cfr_eco_1200,bench_latency_cycles,80
evansite_cfr_eco_1200,bench_regen_cycles,3012
evansite_cfr_eco_1200,bench_samples_per_cycle,2
evansite_cfr_eco_1200,cell_area_um2,7907.04
evansite_cfr_eco_1200,core_area_um2,29919.5
evansite_cfr_eco_1200,die_area_um2,32070.3
evansite_cfr_eco_1200,excepted_endpoints,416
evansite_cfr_eco_1200,exceptions,9
evansite_cfr_eco_1200,hold_slack_ns,0.011182
evansite_cfr_eco_1200,latency_spread_cycles,0
evansite_cfr_eco_1200,max_delays_ns,18.8333
evansite_cfr_eco_1200,period_ns,0.833333
evansite_cfr_eco_1200,power_mw,27.3017
evansite_cfr_eco_1200,setup_slack_ns,0.027705
evansite_cfr_eco_1200,synth_cells,44637
evansite_cfr_eco_1200,timed_endpoints,33762
evansite_cfr_eco_1200,wire_length_um,408355
evansite_cfr_eco_1200_ir,bench_latency_cycles,80
evansite_cfr_eco_1200_ir,bench_regen_cycles,3012
evansite_cfr_eco_1200_ir,bench_samples_per_cycle,2
evansite_cfr_eco_1200_ir,cell_area_um2,7907.04
evansite_cfr_eco_1200_ir,core_area_um2,29919.5
evansite_cfr_eco_1200_ir,die_area_um2,32070.3
evansite_cfr_eco_1200_ir,excepted_endpoints,416
evansite_cfr_eco_1200_ir,exceptions,9
evansite_cfr_eco_1200_ir,hold_slack_ns,0.011182
evansite_cfr_eco_1200_ir,latency_spread_cycles,0
evansite_cfr_eco_1200_ir,max_delays_ns,18.8333
evansite_cfr_eco_1200_ir,period_ns,0.833333
evansite_cfr_eco_1200_ir,power_mw,81.3017
evansite_cfr_eco_1200_ir,setup_slack_ns,0.027705
evansite_cfr_eco_1200_ir,synth_cells,44637
evansite_cfr_eco_1200_ir,timed_endpoints,33762
evansite_cfr_eco_1200_ir,wire_length_um,408355
evansite_cfr_parity,bench_latency_cycles,80
evansite_cfr_parity,bench_regen_cycles,2973
evansite_cfr_parity,bench_samples_per_cycle,2
evansite_cfr_parity,cell_area_um2,7960.59
evansite_cfr_parity,core_area_um2,30717.3
evansite_cfr_parity,die_area_um2,32896.1
evansite_cfr_parity,excepted_endpoints,416
evansite_cfr_parity,exceptions,9
evansite_cfr_parity,hold_slack_ns,0.011667
evansite_cfr_parity,latency_spread_cycles,0
evansite_cfr_parity,max_delays_ns,18.9412
evansite_cfr_parity,period_ns,0.941176
evansite_cfr_parity,power_mw,24.6748
evansite_cfr_parity,setup_slack_ns,0.128117
evansite_cfr_parity,synth_cells,45094
evansite_cfr_parity,timed_endpoints,34392
evansite_cfr_parity,wire_length_um,400262
evansite_cfr_parity_1200,bench_latency_cycles,80
evansite_cfr_parity_1200,bench_regen_cycles,3012
evansite_cfr_parity_1200,bench_samples_per_cycle,2
evansite_cfr_parity_1200,cell_area_um2,7960.59
evansite_cfr_parity_1200,core_area_um2,30717.3
evansite_cfr_parity_1200,die_area_um2,32896.1
evansite_cfr_parity_1200,excepted_endpoints,416
evansite_cfr_parity_1200,exceptions,9
evansite_cfr_parity_1200,hold_slack_ns,0.011667
evansite_cfr_parity_1200,latency_spread_cycles,0
evansite_cfr_parity_1200,max_delays_ns,18.8333
evansite_cfr_parity_1200,period_ns,0.833333
evansite_cfr_parity_1200,power_mw,27.0265
evansite_cfr_parity_1200,setup_slack_ns,0.022136
evansite_cfr_parity_1200,synth_cells,45094
evansite_cfr_parity_1200,timed_endpoints,34392
evansite_cfr_parity_1200,wire_length_um,400262
evansite_cfr_parity_1200_ir,bench_latency_cycles,80
evansite_cfr_parity_1200_ir,bench_regen_cycles,3012
evansite_cfr_parity_1200_ir,bench_samples_per_cycle,2
evansite_cfr_parity_1200_ir,cell_area_um2,7960.59
evansite_cfr_parity_1200_ir,core_area_um2,30717.3
evansite_cfr_parity_1200_ir,die_area_um2,32896.1
evansite_cfr_parity_1200_ir,excepted_endpoints,416
evansite_cfr_parity_1200_ir,exceptions,9
evansite_cfr_parity_1200_ir,hold_slack_ns,0.011667
evansite_cfr_parity_1200_ir,latency_spread_cycles,0
evansite_cfr_parity_1200_ir,max_delays_ns,18.8333
evansite_cfr_parity_1200_ir,period_ns,0.833333
evansite_cfr_parity_1200_ir,power_mw,81.0265
evansite_cfr_parity_1200_ir,setup_slack_ns,0.022136
evansite_cfr_parity_1200_ir,synth_cells,45094
evansite_cfr_parity_1200_ir,timed_endpoints,34392
evansite_cfr_parity_1200_ir,wire_length_um,400262
evansite_cfr_wide,bench_latency_cycles,80
evansite_cfr_wide,bench_regen_cycles,2973
evansite_cfr_wide,bench_samples_per_cycle,2
evansite_cfr_wide,cell_area_um2,7802.15
evansite_cfr_wide,core_area_um2,30862.6
evansite_cfr_wide,die_area_um2,33093.9
evansite_cfr_wide,excepted_endpoints,416
evansite_cfr_wide,exceptions,9
evansite_cfr_wide,hold_slack_ns,0.005886
evansite_cfr_wide,latency_spread_cycles,0
evansite_cfr_wide,max_delays_ns,18.9412
evansite_cfr_wide,period_ns,0.941176
evansite_cfr_wide,power_mw,24.873
evansite_cfr_wide,setup_slack_ns,0.119017
evansite_cfr_wide,synth_cells,44720
evansite_cfr_wide,timed_endpoints,33758
evansite_cfr_wide,wire_length_um,383219
evansite_cfr_wide_1200,bench_latency_cycles,80
evansite_cfr_wide_1200,bench_regen_cycles,3012
evansite_cfr_wide_1200,bench_samples_per_cycle,2
evansite_cfr_wide_1200,cell_area_um2,7802.15
evansite_cfr_wide_1200,core_area_um2,30862.6
evansite_cfr_wide_1200,die_area_um2,33093.9
evansite_cfr_wide_1200,excepted_endpoints,416
evansite_cfr_wide_1200,exceptions,9
evansite_cfr_wide_1200,hold_slack_ns,0.005886
evansite_cfr_wide_1200,latency_spread_cycles,0
evansite_cfr_wide_1200,max_delays_ns,18.8333
evansite_cfr_wide_1200,period_ns,0.833333
evansite_cfr_wide_1200,power_mw,27.2834
evansite_cfr_wide_1200,setup_slack_ns,0.029905
evansite_cfr_wide_1200,synth_cells,44720
evansite_cfr_wide_1200,timed_endpoints,33758
evansite_cfr_wide_1200,wire_length_um,383219
evansite_cfr_wide_1200_ir,bench_latency_cycles,80
evansite_cfr_wide_1200_ir,bench_regen_cycles,3012
evansite_cfr_wide_1200_ir,bench_samples_per_cycle,2
evansite_cfr_wide_1200_ir,cell_area_um2,7802.15
evansite_cfr_wide_1200_ir,core_area_um2,30862.6
evansite_cfr_wide_1200_ir,die_area_um2,33093.9
evansite_cfr_wide_1200_ir,excepted_endpoints,416
evansite_cfr_wide_1200_ir,exceptions,9
evansite_cfr_wide_1200_ir,hold_slack_ns,0.005886
evansite_cfr_wide_1200_ir,latency_spread_cycles,0
evansite_cfr_wide_1200_ir,max_delays_ns,18.8333
evansite_cfr_wide_1200_ir,period_ns,0.833333
evansite_cfr_wide_1200_ir,power_mw,81.2834
evansite_cfr_wide_1200_ir,setup_slack_ns,0.029905
evansite_cfr_wide_1200_ir,synth_cells,44720
evansite_cfr_wide_1200_ir,timed_endpoints,33758
evansite_cfr_wide_1200_ir,wire_length_um,383219
evansite_cfr_wide_eco,bench_latency_cycles,80
evansite_cfr_wide_eco,bench_regen_cycles,2973
evansite_cfr_wide_eco,bench_samples_per_cycle,2
evansite_cfr_wide_eco,cell_area_um2,7802.15
evansite_cfr_wide_eco,core_area_um2,30862.6
evansite_cfr_wide_eco,die_area_um2,33093.9
evansite_cfr_wide_eco,excepted_endpoints,416
evansite_cfr_wide_eco,exceptions,9
evansite_cfr_wide_eco,hold_slack_ns,0.004954
evansite_cfr_wide_eco,latency_spread_cycles,0
evansite_cfr_wide_eco,max_delays_ns,18.9412
evansite_cfr_wide_eco,period_ns,0.941176
evansite_cfr_wide_eco,power_mw,24.8734
evansite_cfr_wide_eco,setup_slack_ns,0.119003
evansite_cfr_wide_eco,synth_cells,44637
evansite_cfr_wide_eco,timed_endpoints,33762
evansite_cfr_wide_eco,wire_length_um,383611
evansite_cfr_wide_eco_1200,bench_latency_cycles,80
evansite_cfr_wide_eco_1200,bench_regen_cycles,3012
evansite_cfr_wide_eco_1200,bench_samples_per_cycle,2
evansite_cfr_wide_eco_1200,cell_area_um2,7802.15
evansite_cfr_wide_eco_1200,core_area_um2,30862.6
evansite_cfr_wide_eco_1200,die_area_um2,33093.9
evansite_cfr_wide_eco_1200,excepted_endpoints,416
evansite_cfr_wide_eco_1200,exceptions,9
evansite_cfr_wide_eco_1200,hold_slack_ns,0.004954
evansite_cfr_wide_eco_1200,latency_spread_cycles,0
evansite_cfr_wide_eco_1200,max_delays_ns,18.8333
evansite_cfr_wide_eco_1200,period_ns,0.833333
evansite_cfr_wide_eco_1200,power_mw,27.2838
evansite_cfr_wide_eco_1200,setup_slack_ns,0.029905
evansite_cfr_wide_eco_1200,synth_cells,44637
evansite_cfr_wide_eco_1200,timed_endpoints,33762
evansite_cfr_wide_eco_1200,wire_length_um,383611
evansite_cfr_wide_eco_1200_ir,bench_latency_cycles,80
evansite_cfr_wide_eco_1200_ir,bench_regen_cycles,3012
evansite_cfr_wide_eco_1200_ir,bench_samples_per_cycle,2
evansite_cfr_wide_eco_1200_ir,cell_area_um2,7802.15
evansite_cfr_wide_eco_1200_ir,core_area_um2,30862.6
evansite_cfr_wide_eco_1200_ir,die_area_um2,33093.9
evansite_cfr_wide_eco_1200_ir,excepted_endpoints,416
evansite_cfr_wide_eco_1200_ir,exceptions,9
evansite_cfr_wide_eco_1200_ir,hold_slack_ns,0.004954
evansite_cfr_wide_eco_1200_ir,latency_spread_cycles,0
evansite_cfr_wide_eco_1200_ir,max_delays_ns,18.8333
evansite_cfr_wide_eco_1200_ir,period_ns,0.833333
evansite_cfr_wide_eco_1200_ir,power_mw,81.2838
evansite_cfr_wide_eco_1200_ir,setup_slack_ns,0.029905
evansite_cfr_wide_eco_1200_ir,synth_cells,44637
evansite_cfr_wide_eco_1200_ir,timed_endpoints,33762
evansite_cfr_wide_eco_1200_ir,wire_length_um,383611

run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
keepout_after_global_placement,scan_stitch,,,,,,
first_placement,place,44.4,0,,,,14667
clock_tree_macro_branch,cts,28.0,0,0.3,,,14767
routing_macro_pins,detailed_route,,,,0,262,
routing_macro_pins,detailed_route,27.4,0,1.7,0,0,14865
signoff_timing_eco,final,36.4,0,2.4,0,0,14865
signoff_timing_eco,final,39.8,0,-0.3,0,0,14785
signoff_timing_eco,eco,39.8,0,3.5,0,0,14785
power_grid_layers,eco,39.8,0,3.5,0,142,14785
power_grid_layers,final,30.9,0,2.0,0,0,
power_grid_layers,eco,30.9,0,3.9,0,0,14823
clean_rebuild_signoff,signoff,30.9,0,3.9,0,0,14823
timing_correlation,global_route,20.4,0,15.0,0,,14984
timing_correlation,final,30.6,0,10.9,0,0,14984
closure_rebuild,signoff,30.6,0,10.9,0,0,14987
release_1_0,signoff,30.6,0,10.9,0,0,14987
gain_table_place,place,59.0,0,,2,,
release_1_1,signoff,42.3,0,11.1,0,0,15083
eco_peak_missed,metal_eco,42.3,0,11.1,,0,15083
release_1_2,signoff,42.3,0,11.1,0,0,15083
sram_clock_gating,signoff,39.8,0,12.5,0,0,15152
release_2_0,signoff,39.8,0,12.5,0,0,15152
speed_grade,place,46.3,0,,,,
speed_grade,global_route,10.5,0,30.0,5,,
speed_grade,signoff,27.7,0,11.2,0,0,15271
release_3_0,signoff,27.7,0,11.2,0,0,15271
wide_floorplan,global_place,-3.3,-3.3,,17,,
wide_floorplan,global_route,14.3,0,15.0,8,,
wide_floorplan,global_place,27.0,0,,2,,
wide_floorplan,global_route,18.2,0,15.0,2,,
wide_floorplan,detailed_route,29.9,0,6.2,0,0,
release_4_0,signoff,27.7,0,11.2,0,0,15271
release_4_0,signoff,29.9,0,5.9,0,0,15166
eco_output_saturated,metal_eco,27.7,0,11.2,,0,15271
eco_output_saturated,metal_eco,29.9,0,5.0,,0,15166
release_4_1,signoff,27.7,0,11.2,,0,15271
release_4_1,signoff,29.9,0,5.0,,0,15166
first_synthesis_parity,synth,-63.5,-9167.1,,,,13909
trial_placement_parity,place,24.4,0,,,,15193
first_full_pass_parity,signoff,22.1,0,11.7,11,0,15468
first_full_pass_parity,signoff,128.1,0,11.7,11,0,15468
closure_parity,signoff,22.1,0,11.7,11,0,15468
closure_parity,signoff,128.1,0,11.7,11,0,15468
release_5_0,signoff,22.1,0,11.7,11,0,15468
release_5_0,signoff,128.1,0,11.7,11,0,15468
compact_floorplan,global_route,9.1,0,15.0,3,,15150
first_full_pass_compact,signoff,128.2,0,12.5,3,64,15484
compact_density_065,global_route,9.5,0,15.0,31,,
compact_west_strip,global_route,9.2,0,15.0,323,,15212
first_full_pass_compact,signoff,21.8,0,10.9,71,0,15475
first_full_pass_compact,signoff,129.6,0,10.9,71,0,15475

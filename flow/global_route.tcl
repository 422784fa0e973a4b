# ============================================================================
# global_route.tcl : global routing with timing repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_corner_stage cts
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $flow_dir/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $flow_dir/global_route_paths_before.rpt
write_slacks stdout before_repair

# ----------------------------------------------------------------------------
# Repair on the routes' parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_sram_hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_cells

# Hold cells are weak: one drove 330 ps of slew against the limit of 320
# once extracted. Slew and load keep a tenth of their limits in hand here.
# Resized, a hold cell became a fast buffer and gave its delay back, so the
# hold cells are held and their loads buffered instead.
set hold_instances [get_cells -quiet hold*]
set_dont_touch $hold_instances
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $hold_instances

# The slew repair also resizes other cells on hold paths. It once made the
# buffer behind scan_in[4] SLVT, which left that port's hold at 4.6 ps at
# SS, so hold is repaired once more behind it.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_cells
report_check_types -max_slew -max_capacitance -violators
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion_final.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $flow_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $flow_dir/global_route_hold_paths.rpt
set figures [write_clock_report clk $flow_dir/global_route_clock.rpt]

set record [open $flow_dir/global_route.rpt w]
write_slacks $record global_route
close $record

write_stage global_route

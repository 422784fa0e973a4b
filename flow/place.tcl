# ============================================================================
# place.tcl : legal placement with design and setup repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage spares
read_constraints

# scan_en stays free here as in global placement, so it gets a buffer tree
# and the shift paths are timed.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer of its own, so that the block's
# pins see one known load and drive.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -max                                     > $flow_dir/place_wns.rpt
report_tns                                                  > $flow_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $flow_dir/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $flow_dir/place_paths.rpt
report_design_area
report_design_area                                          > $flow_dir/place_area.rpt

write_stage place

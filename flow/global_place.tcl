# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_swap
read_constraints

# Shift paths share this timing run: scan_en is left free so that they are
# timed and later repaired for hold. The modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# Legal sites already here, so that the chains are stitched by the cells'
# real places and the checks can hold this stage to the keep-out.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global_place

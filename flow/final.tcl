# ============================================================================
# final.tcl : fill, supply connections, final files and extraction
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_corner_stage detailed_route
set ::clock_tree_built 1
read_constraints

set final_dir $flow_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------
write_db      $final_dir/$top.odb
write_def     $final_dir/$top.def
write_verilog $final_dir/$top.v
write_db      $flow_dir/final.odb

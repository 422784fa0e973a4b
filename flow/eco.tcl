# ============================================================================
# eco.tcl : timing repair of the routed block on sign-off parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set final_dir   $flow_dir/final
set parasitics  $::env(ECO_PARASITICS)

# On sign-off's own parasitics the repair differs from sign-off only by the
# timers, 0.1 ps at most (run timing_correlation), and by the rerouting of
# the nets it touches. Ends under 1 ps are repaired.
set eco_hold_margin 1.0

read_corner_libraries
read_db $flow_dir/final.odb

# Sign-off's own extraction of this layout, one file a corner, read ahead of
# the constraints as at sign-off
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
write_slacks stdout before_eco
set record [open $flow_dir/eco.rpt w]
write_slacks $record before_eco
write_class_hold $record before_eco fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr count }
  }
  return $count
}
set cells_before [logic_cells]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing [$inst getName] }
}

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_cells

# Only new and resized cells move: the others are locked while the rows are
# legalized.
set locked {}
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/eco_drc.rpt -verbose 1
set opens [check_wiring]

# ----------------------------------------------------------------------------
# Fill, supplies and final files
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $final_dir/$top.odb
write_def     $final_dir/$top.def
write_verilog $final_dir/$top.v
write_db      $flow_dir/eco.odb

set violations 0
if {[file exists $flow_dir/eco_drc.rpt]} {
  set channel [open $flow_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts $record [format "cells_added     %d" [expr {[logic_cells] - $cells_before}]]
puts $record [format "drc_violations  %d" $violations]
puts $record [format "wiring_faults   %d" $opens]
close $record

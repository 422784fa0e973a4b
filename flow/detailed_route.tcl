# ============================================================================
# detailed_route.tcl : detailed routing on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_corner_stage global_route
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/detailed_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The kit has no antenna rules, so check_antennas has nothing to find; it is
# run so that the log says so.
check_antennas
set opens [check_wiring]

set record [open $flow_dir/detailed_route.rpt w]
set violations 0
if {[file exists $flow_dir/detailed_route_drc.rpt]} {
  set channel [open $flow_dir/detailed_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts $record [format "drc_violations  %d" $violations]
puts $record [format "wiring_faults   %d" $opens]
close $record

write_stage detailed_route

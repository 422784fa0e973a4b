# ============================================================================
# port_slacks.tcl : worst slack at every port, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(SLACK_CORNER)
set final_dir $flow_dir/final

foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $final_dir/$top.odb

# Parasitics ahead of the constraints, as at sign-off. The hand-off
# constraints take the corner's own reference registers.
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
set ::handoff_corner $corner
read_sdc $::env(SLACK_SDC)

# ----------------------------------------------------------------------------
# Slack of every port path
# ----------------------------------------------------------------------------
# A port's slack is the worst of the paths that start or end at it; INF
# stands for a port with no timed path.
# Pin slacks read right after the constraints were stale at the clock port
# where the SDC's helper had queried arrivals first; a full update of both
# checks goes ahead of them.
worst_slack -max
worst_slack -min
set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
set record [open $::env(SLACK_OUT) w]
puts $record "corner $corner"
puts $record "sdc $::env(SLACK_SDC)"
puts $record "ports [llength $ports]"
foreach name $ports {
  set port [get_ports $name]
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $record [format "port %-20s %s %s" $name [get_property $port direction] $values]
}
close $record

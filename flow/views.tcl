# ============================================================================
# views.tcl : hand-off timing view of one corner, and the abstract
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(VIEW_CORNER)
set final_dir $flow_dir/final
set views_dir $::env(VIEWS_DIR)

# One corner a session: with several loaded, the fast view took the slow
# clock-to-output and hid hold at the level above.
foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $final_dir/$top.odb

# The SDC is the committed one without set_driving_cell, which would count
# the clock port's driver into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $final_dir/$top.spef

write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}

# ============================================================================
# final_timing.tcl : extracted timing of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set mode      $::env(TIMING_MODE)
set corner    $::env(TIMING_CORNER)
set final_dir $flow_dir/final
set report    $final_dir/timing_$::env(TIMING_NAME)_$corner

# One corner a session, as sign-off times them
foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $final_dir/$top.odb
# Parasitics come before the constraints, whose port budgets count from the
# mean clock arrival, as at sign-off.
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set record [open $report.rpt w]
puts $record [format "%-16s %-3s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
  $::env(TIMING_NAME) $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
if {$corner eq "FF"} { write_class_hold $record $::env(TIMING_NAME) }
close $record

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
if {$mode eq "func" && $corner eq "SS"} {
  set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
  set cells      0
  set slvt       0
  set cell_area  0.0
  set hold_area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  }
  set record [open $final_dir/cells.rpt w]
  puts $record [format "standard_cells         %d" $cells]
  puts $record [format "standard_cell_um2      %.1f" $cell_area]
  puts $record [format "slvt_share_pct         %.2f" [expr {100.0 * $slvt / $cells}]]
  puts $record [format "hold_buffer_share_pct  %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  close $record
}

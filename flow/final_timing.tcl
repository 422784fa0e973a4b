# ============================================================================
# final_timing.tcl : extracted timing of one mode at both corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set mode      $::env(TIMING_MODE)
set final_dir $flow_dir/final
set report    $final_dir/timing_$mode

read_corner_libraries
read_db $final_dir/$top.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$top.spef
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set record [open $report.rpt w]
write_slacks $record $mode
close $record

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report.$corner.setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report.$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt

# ----------------------------------------------------------------------------
# Clocks and cells
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  write_clock_report clk      $final_dir/clock_clk.rpt
  write_clock_report ring_clk $final_dir/clock_ring_clk.rpt
  report_clock_skew > $final_dir/clock_skew.rpt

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

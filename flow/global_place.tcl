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

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------
# Each single-port SRAM's clock gate, found through its wrapper, is fixed at
# the legal site nearest the macro's clock pin before the cells are spread.
# Rows are cut in the blocked channels and the macro halos, so a site in a
# row that no fixed cell covers is legal.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc macro_gate {macro} {
  set pin [$macro findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return {} }
  set wrapper [regsub {\.u_macro$} [$macro getName] {}]
  foreach iterm [[$pin getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [string first $wrapper. [$gate getName]] == 0} {
      return [list $gate $pin]
    }
  }
  error "[$macro getName]: its clock is not driven by a clock gate of its wrapper"
}

# Occupied stretches of each row: fixed cells, the macros with their halo
# and the placement blockages
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set halo       [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied {}
foreach box $boxes {
  lassign $box low_x low_y high_x high_y
  set first [expr {int(floor(($low_y - $row_base) / double($row_height)))}]
  set last  [expr {int(ceil(($high_y - $row_base) / double($row_height))) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied [expr {$row_base + $index * $row_height}] [list $low_x $high_x]
  }
}

proc nearest_site {width target_x target_y} {
  global block occupied
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set step    [[$row getSite] getWidth]
    set y       [$row_box yMin]
    set center_y [expr {($y + [$row_box yMax]) / 2}]
    set cost_y  [expr {abs($center_y - $target_y)}]
    if {$best ne "" && $cost_y >= [lindex $best 0]} continue
    set taken {}
    if {[dict exists $occupied $y]} { set taken [lsort -integer -index 0 [dict get $occupied $y]] }
    set start [$row_box xMin]
    foreach span [concat $taken [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $span span_low span_high
      set last [expr {$span_low - $width}]
      if {$last >= $start} {
        set x [expr {max($start, min($last, $target_x - $width / 2))}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $step - 1) / $step) * $step}]
        if {$x > $last} { set x [expr {$x - $step}] }
        if {$x >= $start} {
          set cost [expr {$cost_y + abs($x + $width / 2 - $target_x)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient]] }
        }
      }
      set start [expr {max($start, $span_high)}]
    }
  }
  return $best
}

set gate_report [open $flow_dir/macro_gates.rpt w]
puts $gate_report [format "%-48s %-42s %9s %9s %9s" macro gate gate_x gate_y distance]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$macro getMaster] isBlock]} continue
  set found [macro_gate $macro]
  if {![llength $found]} continue
  lassign $found gate pin
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set site [nearest_site $width $pin_x $pin_y]
  if {![llength $site]} { error "no legal site for [$gate getName]" }
  lassign $site cost x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  lassign [box_center [[$gate findITerm GCLK] getBBox]] out_x out_y
  set distance [expr {(abs($out_x - $pin_x) + abs($out_y - $pin_y)) / double($dbu)}]
  puts $gate_report [format "%-48s %-42s %9.3f %9.3f %9.1f" [$macro getName] [$gate getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $gate_report

global_placement -timing_driven -density $place_density

# Legal sites already here, so that the chains are stitched by the cells'
# real places and the checks can hold this stage to the keep-out.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global_place

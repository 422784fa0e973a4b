# ============================================================================
# outline_size.tcl : rows and die from the starting utilization
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files { read_lef $file }
read_libraries
read_verilog $synth_dir/$top.v
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

proc master_area {master} { expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)} }
proc snap_down {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Area after scan insertion
# ----------------------------------------------------------------------------
# As the floorplan counts it: each DFFHQN as the SDFH that replaces it, and
# each macro by its LEF box.
set cell_area  0.0
set macro_area 0.0
set cells      0
array set macro_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count([$master getName])
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}
set used [expr {$cell_area + $macro_area}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Release 3.0's margins: 80 sites east and west, 8 rows north and south. A
# core of n rows is 2:1 at 10 n sites, and the die with these margins is
# 2:1 too. The keep-out is a quarter of the die's width by a third of its
# height at the north-east corner; only its part inside the core is taken
# off the free area.
set margin_x 4.320
set margin_y 2.160
set sites_per_row_height [expr {2.0 * $row_height / $site_width}]
if {abs($sites_per_row_height - round($sites_per_row_height)) > 1e-6} { error "a row of $row_height um has no 2:1 site count" }

proc outline_of {rows} {
  global row_height site_width sites_per_row_height margin_x margin_y used
  set core_w [expr {round($rows * $sites_per_row_height) * $site_width}]
  set core_h [expr {$rows * $row_height}]
  set die_w  [expr {$core_w + 2 * $margin_x}]
  set die_h  [expr {$core_h + 2 * $margin_y}]
  set keepout_x [expr {0.75 * $die_w}]
  set keepout_y [expr {2.0 * $die_h / 3.0}]
  set free [expr {$core_w * $core_h - ($margin_x + $core_w - $keepout_x) * ($margin_y + $core_h - $keepout_y)}]
  dict create rows $rows core_w $core_w core_h $core_h die_w $die_w die_h $die_h \
    keepout_x $keepout_x keepout_y $keepout_y free $free utilization [expr {$used / $free}]
}

set best {}
for {set rows 100} {$rows <= 2000} {incr rows} {
  set candidate [outline_of $rows]
  set miss [expr {abs([dict get $candidate utilization] - $target_utilization)}]
  if {$best eq "" || $miss < $best_miss} {
    set best      $candidate
    set best_miss $miss
  }
}
dict with best {}

# The drawn keep-out starts on the site and row grid, snapped down from the
# quarter by a third, and must still hold the PLL's 63.342 x 42.390 um of
# release 3.0.
set drawn_x [snap_down $keepout_x $margin_x $site_width]
set drawn_y [snap_down $keepout_y $margin_y $row_height]
if {$die_w - $drawn_x < 63.342 - 1e-6 || $die_h - $drawn_y < 42.390 - 1e-6} {
  error [format "keep-out of %.3f x %.3f um does not hold the PLL" [expr {$die_w - $drawn_x}] [expr {$die_h - $drawn_y}]]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "netlist               %s" $synth_dir/$top.v]
lappend lines [format "cells                 %d" $cells]
lappend lines [format "cell_area_um2         %.1f" $cell_area]
foreach name [lsort [array names macro_count]] {
  lappend lines [format "macros                %d x %s" $macro_count($name) $name]
}
lappend lines [format "macro_area_um2        %.1f" $macro_area]
foreach step {-1 0 1} {
  set near [outline_of [expr {$rows + $step}]]
  lappend lines [format "rows %-4d             die %.3f x %.3f  utilization %.4f" \
    [dict get $near rows] [dict get $near die_w] [dict get $near die_h] [dict get $near utilization]]
}
lappend lines [format "rows                  %d" $rows]
lappend lines [format "starting_utilization  %.4f" $utilization]
lappend lines [format "die_area_um2          %.1f" [expr {$die_w * $die_h}]]
lappend lines "set die_size    {[format %.3f $die_w] [format %.3f $die_h]}"
lappend lines "set core_size   {[format %.3f $core_w] [format %.3f $core_h]}"
lappend lines "set keepout_origin {[format %.3f $drawn_x] [format %.3f $drawn_y]}"
lappend lines "set utilization_keepout_origin {[format %.3f $keepout_x] [format %.3f $keepout_y]}"

set record [open $flow_dir/outline_size.rpt w]
puts $record [join $lines \n]
close $record
puts [join $lines \n]

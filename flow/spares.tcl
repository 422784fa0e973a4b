# ============================================================================
# spares.tcl : spare cell clusters among each unit's placed cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_stage scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# ----------------------------------------------------------------------------
# Units and their cells
# ----------------------------------------------------------------------------
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set unit [spare_unit_of [$inst getName]]
  if {$unit eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [um $x] [um $y]]
}
foreach unit [dict keys $spare_units] {
  if {![dict exists $units $unit]} { error "unit $unit has no placed cells" }
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
# Each tile of the core that holds enough of a unit's cells gets a cluster
# of that unit, at the cell nearest to the centroid of those cells, so that
# it lands among them and never on a macro or in an empty channel.
lassign [list [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] yMin]]] core_lx core_ly
set clusters {}
foreach unit [dict keys $spare_units] {
  set tiles {}
  foreach place [dict get $units $unit] {
    lassign $place x y
    set tile [list [expr {int(($x - $core_lx) / $spare_tile)}] [expr {int(($y - $core_ly) / $spare_tile)}]]
    dict lappend tiles $tile $place
  }
  set anchors {}
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    set places [dict get $tiles $tile]
    if {[llength $places] < $spare_tile_cells} continue
    set sx 0.0
    set sy 0.0
    foreach place $places {
      set sx [expr {$sx + [lindex $place 0]}]
      set sy [expr {$sy + [lindex $place 1]}]
    }
    set cx [expr {$sx / [llength $places]}]
    set cy [expr {$sy / [llength $places]}]
    set best ""
    set best_distance inf
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy)}]
      if {$distance < $best_distance} {
        set best $place
        set best_distance $distance
      }
    }
    lappend anchors $best
  }

  # A unit too spread out for any tile still gets one cluster at its centroid
  if {![llength $anchors]} {
    set places [dict get $units $unit]
    lappend anchors [lindex $places [expr {[llength $places] / 2}]]
  }

  # Cells left beyond reach get clusters of their own: each at the stray
  # cell that has the most strays within reach. The reach is shortened by
  # the width of a cluster's row and its legalization.
  set cover [expr {$spare_reach - 8.0}]
  while 1 {
    set strays {}
    foreach place [dict get $units $unit] {
      lassign $place x y
      set near 0
      foreach anchor $anchors {
        if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= $cover} { set near 1; break }
      }
      if {!$near} { lappend strays $place }
    }
    if {![llength $strays]} break
    set best ""
    set best_count 0
    foreach candidate $strays {
      lassign $candidate cx cy
      set count 0
      foreach place $strays {
        if {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) <= $cover} { incr count }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend anchors $best
    puts [format "spares: %s gets a cluster at (%.1f, %.1f) for %d cells beyond reach" \
      $unit {*}$best $best_count]
  }
  foreach anchor $anchors { lappend clusters [list $unit $anchor] }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every input but a flop's clock is tied low by the cluster's own tie cell.
# Spare flops are clocked by their unit's clock, so a fix that uses one needs
# no new clock wiring, and they stay off the scan chains.
set clock_nets {}
foreach port {clk ring_clk} { dict set clock_nets $port [[$block findBTerm $port] getNet] }

set index {}
set spare_insts {}
foreach cluster $clusters {
  lassign $cluster unit anchor
  lassign $anchor x y
  dict incr index $unit
  set prefix spare_${unit}_[dict get $index $unit]

  set tie_master [$db findMaster $spare_tie_cell]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  set cells [list $tie]

  foreach {master_name count} $spare_cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [dict get $clock_nets [dict get $spare_units $unit]]
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Laid out in a row from the anchor; legalization spreads them.
  set cursor [expr {round($x * $dbu)}]
  foreach inst $cells {
    $inst setOrient R0
    $inst setLocation $cursor [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  lappend spare_insts {*}$cells
}

add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
check_placement -verbose

# Held from here on: no later repair resizes or removes a spare, and no
# later legalization moves one. Flops are not held against resizing, since
# the tree builder refuses a held sink; nothing times through them.
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $flow_dir/spares.rpt w]
set per_unit {}
foreach cluster $clusters { dict incr per_unit [lindex $cluster 0] }
set kinds {}
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set all_cells 0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr all_cells
  set all_area [expr {$all_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $record [format "%-16s %8s" unit clusters]
foreach unit [dict keys $spare_units] {
  puts $record [format "%-16s %8d" $unit [dict get $per_unit $unit]]
}
puts $record [format "%-16s %8d" total [llength $clusters]]
puts $record ""
puts $record [format "%-24s %8s" cell count]
foreach kind [lsort [dict keys $kinds]] {
  puts $record [format "%-24s %8d" $kind [dict get $kinds $kind]]
}
puts $record ""
puts $record [format "spare_cells   %d of %d standard cells (%.2f%%)" [llength $spare_insts] $all_cells \
  [expr {100.0 * [llength $spare_insts] / $all_cells}]]
puts $record [format "spare_area    %.1f of %.1f um2 (%.2f%%)" $area $all_area [expr {100.0 * $area / $all_area}]]
close $record

write_stage spares

# ============================================================================
# check_spares.tcl : spare cell clusters, their ties, reach and places
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set database $::env(CHECK_DB)

read_libraries
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / double($::dbu)} }
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }

# ----------------------------------------------------------------------------
# Clusters, ties and places
# ----------------------------------------------------------------------------
# A cell named spare_UNIT_N_... belongs to cluster N of UNIT.
proc spare_cluster_of {name} {
  foreach unit [dict keys $::spare_units] {
    if {[regexp "^spare_${unit}_(\\d+)_" $name -> number]} { return [list $unit $number] }
  }
  return ""
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A clock pin's net leads back to its port through tree buffers and gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match port:* $driver]} { return [string range $driver 5 end] }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Spares that a metal-only change put to use, from its record: their inputs
# must be driven but need not be tied.
set used {}
if {[info exists ::env(CHECK_SPARES_USED)]} {
  set channel [open $::env(CHECK_SPARES_USED)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^spare \S+\s+\S+\s+(spare_\S+)} $line -> name]} { dict set used $name 1 }
  }
  close $channel
  if {![dict size $used]} { fail "no used spare listed in $::env(CHECK_SPARES_USED)" }
}

set clusters {}
set spare_count 0
foreach inst [$block getInsts] {
  set cluster [spare_cluster_of [$inst getName]]
  if {$cluster eq ""} {
    if {[string match spare_* [$inst getName]]} { fail "spare [$inst getName] names no unit" }
    continue
  }
  incr spare_count
  dict lappend clusters $cluster $inst
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ne $spare_tie_cell && ![dict exists $spare_cluster_cells $master]} {
    fail "spare $name is a $master, outside the cluster's mix"
  }
  if {![$inst isFixed]} { fail "spare $name is not held in place" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [net_driver $net] eq ""} {
      fail "spare $name has a floating input $pin"
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set want [dict get $spare_units [lindex $cluster 0]]
      set source [clock_source $net]
      if {$source ne $want} { fail "spare $name is clocked from '$source', not $want" }
    } elseif {![dict exists $used $name]} {
      set driver [net_driver $net]
      if {[string match port:* $driver] || [[$driver getMaster] getName] ne $spare_tie_cell} {
        fail "spare $name input $pin is not tied"
      }
    }
  }
  set area [box_of [$inst getBBox]]
  foreach blockage [$block getBlockages] {
    if {[overlaps $area [box_of [$blockage getBBox]]]} { fail "spare $name lies in a blocked area" }
  }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every cell of a unit lies within the reach of a cluster whose flops share
# its clock.
set centres {}
dict for {cluster insts} $clusters {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set clock [dict get $spare_units [lindex $cluster 0]]
  dict lappend centres $clock [list [um [expr {$sx / [llength $insts]}]] [um [expr {$sy / [llength $insts]}]]]
}
set farthest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set unit [spare_unit_of [$inst getName]]
  if {$unit eq ""} continue
  set clock [dict get $spare_units $unit]
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest inf
  if {[dict exists $centres $clock]} {
    foreach centre [dict get $centres $clock] {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
  }
  if {![dict exists $farthest $unit] || $nearest > [lindex [dict get $farthest $unit] 0]} {
    dict set farthest $unit [list $nearest [$inst getName]]
  }
}
foreach unit [dict keys $spare_units] {
  set count [llength [lsearch -all -index 0 [dict keys $clusters] $unit]]
  if {![dict exists $farthest $unit]} { fail "unit $unit has no placed cells"; continue }
  lassign [dict get $farthest $unit] distance name
  puts [format "spares: %-14s %3d clusters, farthest cell %5.1f um from one (%s)" $unit $count $distance $name]
  if {$distance > $spare_reach} {
    fail [format "unit %s has no cluster within %.0f um of %s (%.1f um)" $unit $spare_reach $name $distance]
  }
}
puts "spares: $spare_count cells in [dict size $clusters] clusters, [dict size $used] in use"
dict for {name -} $used {
  if {[$block findInst $name] eq "NULL" || [spare_cluster_of $name] eq ""} { fail "used spare $name is no spare of the block" }
}

# ----------------------------------------------------------------------------
# Kept since the spares stage
# ----------------------------------------------------------------------------
# Every spare keeps the cell, place and orientation of the spares stage's DEF.
if {[info exists ::env(CHECK_SPARES_REF)]} {
  set reference {}
  set channel [open $::env(CHECK_SPARES_REF)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      dict set reference $name [list $master $x $y $orient]
    }
  }
  close $channel
  if {![dict size $reference]} { fail "no spare cell in $::env(CHECK_SPARES_REF)" }
  dict for {name entry} $reference {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "spare $name was removed"; continue }
    if {[[$inst getMaster] getName] ne $master} { fail "spare $name was resized to [[$inst getMaster] getName]" }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} { fail "spare $name was moved" }
    set now [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
    if {$now ne $orient} { fail "spare $name was turned to [$inst getOrient]" }
  }
  if {$spare_count != [dict size $reference]} {
    fail "[expr {$spare_count - [dict size $reference]}] spare cells more than at the spares stage"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text [lrange $failures 0 49] { puts "FAIL $text" }
if {[llength $failures]} {
  puts "check_spares: [llength $failures] failures in $database"
  exit 1
}
puts "check_spares: $database holds its spares as placed, tied and within reach"

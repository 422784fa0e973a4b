# ============================================================================
# grade_classes.tcl : failing endpoints grouped by unit and path class
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner  $::env(CLASS_CORNER)
set side    $::env(CLASS_SIDE)
set out     $::env(CLASS_OUT)
file mkdir [file dirname $out]

# One corner a session, as sign-off times them
foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(CLASS_DB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# A unit is the instance path above the cell, at most two levels deep, with
# the generators' index folded. A register group is the register's name
# without its bit index and the synthesis suffix.
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set name [get_full_name [get_cells -of_objects $pin]]
  set levels [split $name .]
  if {[llength $levels] < 2} { return top }
  set unit [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

proc group_of {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub {\[[0-9]+\]$} $name {} name
    return $name
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_[A-Z_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  if {[string match ICG* [$master getName]]} { return gate }
  return flop
}

# ----------------------------------------------------------------------------
# Ends under the slack limit
# ----------------------------------------------------------------------------
# Failing ends by default; a limit in ps shows the ends near failing too.
set slack_limit 0.0
if {[info exists ::env(CLASS_SLACK_MAX)]} { set slack_limit $::env(CLASS_SLACK_MAX) }
set classes {}
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_limit]
puts "[llength $paths] ends under $slack_limit ps"

foreach path $paths {
  set start  [get_property $path startpoint]
  set end    [get_property $path endpoint]
  set slack  [get_property $path slack]

  # Cells and wires along the data path, from the launching output on
  set points [get_property $path points]
  set path_depth 0
  set path_wire 0.0
  set first {}
  set last_out {}
  set path_kinds {}
  set path_slvt 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      if {$first eq ""} { set first $arrival; set last_out $arrival }
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      if {$first eq ""} { set first $arrival }
      set last_out $arrival
      set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
      set name [$master getName]
      if {[string match *_SL $name]} { incr path_slvt }
      regsub {_ASAP7_75t_[A-Z]+$} $name {} name
      regsub {x[0-9p]+[a-z]*$} $name {} name
      dict incr path_kinds $name
      incr path_depth
    } elseif {$first ne "" && $last_out ne ""} {
      set path_wire [expr {$path_wire + $arrival - $last_out}]
    }
  }
  set path_data [expr {[get_property [lindex $points end] arrival] - $first}]

  set class "[unit_of $start] -> [unit_of $end] ([kind_of $start] to [kind_of $end])"
  set path_groups "[group_of $start] -> [group_of $end]"
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 wns 0.0 tns 0.0 depth 0 cells 0 slvt 0 \
      wire 0.0 data 0.0 kinds {} groups {} worst {}]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + min($slack, 0.0)}]
    if {$slack < $wns || $worst eq ""} {
      set wns $slack
      set worst [list [get_full_name $start] [get_full_name $end]]
    }
    set depth [expr {max($depth, $::path_depth)}]
    incr cells $::path_depth
    incr slvt $::path_slvt
    set wire [expr {$wire + $::path_wire}]
    set data [expr {$data + $::path_data}]
    dict for {kind number} $::path_kinds { dict incr kinds $kind $number }
    dict incr groups $::path_groups
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set ordered [lsort -real -index 1 [lmap class [dict keys $classes] {
  list $class [dict get $classes $class tns]
}]]
set record [open $out w]
puts $record [format "%-74s %6s %8s %10s %5s %6s %6s  %s" class ends wns_ps tns_ps depth slvt% wire% "cell kinds"]
foreach entry $ordered {
  set class [lindex $entry 0]
  dict with classes $class {
    set top_kinds [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 11]
    set kind_text [join [lmap {kind number} $top_kinds { format "%s:%d" $kind $number }] " "]
    puts $record [format "%-74s %6d %8.1f %10.1f %5d %6.1f %6.1f  %s" $class $count $wns $tns $depth \
      [expr {100.0 * $slvt / max(1, $cells)}] [expr {100.0 * $wire / max(1e-9, $data)}] $kind_text]
  }
}
puts $record ""
puts $record "register groups, worst classes first"
foreach entry $ordered {
  set class [lindex $entry 0]
  puts $record "  $class"
  set group_counts [dict get $classes $class groups]
  foreach {group number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $group_counts] 0 15] {
    puts $record [format "    %6d  %s" $number $group]
  }
}
close $record

# The worst path of each class in full
set detail [open [file rootname $out].paths w]
close $detail
foreach entry $ordered {
  set class [lindex $entry 0]
  lassign [dict get $classes $class worst] start end
  set channel [open [file rootname $out].paths a]
  puts $channel "=== $class"
  close $channel
  set from [get_ports -quiet $start]
  if {![llength $from]} { set from [get_pins $start] }
  set to [get_ports -quiet $end]
  if {![llength $to]} { set to [get_pins $end] }
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> [file rootname $out].paths
}

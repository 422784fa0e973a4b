# ============================================================================
# path_classes.tcl : worst timing path of each path class
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner  $::env(CLASS_CORNER)
set mode    $::env(CLASS_MODE)
set out_dir $::env(CLASS_DIR)
file mkdir $out_dir

# One corner a session, as sign-off times them
foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(CLASS_DB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)


# Sign-off's own slack of each end, where its facts file is given
set signoff_slack {}
if {[info exists ::env(CLASS_SIGNOFF)] && $::env(CLASS_SIGNOFF) ne ""} {
  set facts [open $::env(CLASS_SIGNOFF)]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    set key [lindex $fields 1],[lindex $fields 5]
    set value [expr {1000.0 * [lindex $fields 4]}]
    if {![dict exists $signoff_slack $key] || $value < [dict get $signoff_slack $key]} {
      dict set signoff_slack $key $value
    }
  }
  close $facts
  if {![dict size $signoff_slack]} { error "no slack in $::env(CLASS_SIGNOFF)" }
}

# ----------------------------------------------------------------------------
# Pin kinds
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc kind_of {pin} {
  if {[get_property $pin is_port]} { return port }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match ICGx8DC* $master]} { return macro_gate }
  if {[string match ICG* $master]} { return gate }
  if {[string match DLL* $master] || [string match DHL* $master]} { return latch }
  return flop
}

proc class_of {start end launch capture} {
  if {$launch ne $capture && $launch ne "" && $capture ne ""} { return crossing }
  set from [kind_of $start]
  set to   [kind_of $end]
  if {$to eq "gate"} { return clock_gate }
  if {$to eq "macro_gate"} { return macro_clock_gate }
  if {$from eq "port"} { set from input }
  if {$to eq "port"} { set to output }
  if {$from in {flop latch}} { set from flop }
  if {$to in {flop latch}} { set to flop }
  return ${from}_to_${to}
}

proc object_named {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { return $port }
  get_pins $name
}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------
set summary [open $out_dir/$mode.$corner.classes w]
puts $summary [format "%-4s %-16s %9s %9s %6s  %s" side class "slack" "sign-off" ends "worst path"]
foreach side {max min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start   [get_property $path startpoint]
    set end     [get_property $path endpoint]
    set launch  [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    set slack   [get_property $path slack]
    set class   [class_of $start $end $launch $capture]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
    }
    dict incr count $side,$class
  }
  set report $out_dir/$mode.$corner.$side.rpt
  close [open $report w]
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    set reference -
    if {[dict exists $signoff_slack $side,$end]} { set reference [format %.1f [dict get $signoff_slack $side,$end]] }
    puts $summary [format "%-4s %-16s %9.1f %9s %6d  %s -> %s" $side $class $slack $reference \
      [dict get $count $side,$class] $start $end]
    set channel [open $report a]
    puts $channel "=== $class"
    close $channel
    report_checks -path_delay $side -from [object_named $start] -to [object_named $end] \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
  }
}
close $summary

# ============================================================================
# hold_gap.tcl : global-route hold estimates against sign-off's hold slack
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

set window 40.0

# The repair session's view: both corners, routes estimated
read_corner_stage global_route
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Sign-off's hold slack of each end at FF
# ----------------------------------------------------------------------------
set signoff_slack {}
set facts [open $::env(GAP_SIGNOFF)]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
  set end [lindex $fields 5]
  set value [expr {1000.0 * [lindex $fields 4]}]
  if {![dict exists $signoff_slack $end] || $value < [dict get $signoff_slack $end]} {
    dict set signoff_slack $end $value
  }
}
close $facts
if {![dict size $signoff_slack]} { error "no hold slack in $::env(GAP_SIGNOFF)" }

# ----------------------------------------------------------------------------
# Gap of each end within the window
# ----------------------------------------------------------------------------

set gaps {}
set near {}
set stage_estimate {}
set stage_signoff {}
set worst_end {}
set missing 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  if {![dict exists $signoff_slack $end]} {
    incr missing
    continue
  }
  set reference [dict get $signoff_slack $end]
  set estimate [get_property $path slack]
  set class [end_class [get_property $path endpoint]]
  foreach {table value} [list stage_estimate $estimate stage_signoff $reference] {
    if {![dict exists [set $table] $class] || $value < [dict get [set $table] $class]} {
      dict set $table $class $value
    }
  }
  if {$reference > $window} continue
  set gap [expr {$reference - $estimate}]
  dict lappend gaps $class $gap
  set margin [expr {$class eq "sram" ? $sram_hold_margin : $hold_margin}]
  if {$estimate < $margin + 10.0} { dict lappend near $class $gap }
  if {![dict exists $worst_end $class] || $gap < [lindex [dict get $worst_end $class] 0]} {
    dict set worst_end $class [list $gap $end $estimate $reference]
  }
}
if {![dict size $gaps]} { error "no end within $window ps at sign-off" }

proc quantile {values share} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]
}

set record [open $::env(GAP_REPORT) w]
# The last two columns take the ends that repair left within 10 ps of its
# margin, where a gap can cost slack.
puts $record [format "%-8s %6s %10s %10s %10s %6s %10s" class ends worst_ps pct0.5_ps median_ps near near_worst]
foreach class {data scan sram output gate} {
  if {![dict exists $gaps $class]} continue
  set values [dict get $gaps $class]
  set near_count 0
  set near_worst -
  if {[dict exists $near $class]} {
    set near_count [llength [dict get $near $class]]
    set near_worst [format %+.1f [tcl::mathfunc::min {*}[dict get $near $class]]]
  }
  puts $record [format "%-8s %6d %+10.1f %+10.1f %+10.1f %6d %10s" $class [llength $values] \
    [tcl::mathfunc::min {*}$values] [quantile $values 0.005] [quantile $values 0.5] $near_count $near_worst]
}
puts $record "ends the estimate times that sign-off does not: $missing"
foreach class [dict keys $worst_end] {
  lassign [dict get $worst_end $class] gap end estimate reference
  puts $record [format "worst %-6s %s: estimate %.1f ps, sign-off %.1f ps" $class $end $estimate $reference]
}

# ----------------------------------------------------------------------------
# Worst hold of each class by stage
# ----------------------------------------------------------------------------
# The flow's own class lines: the routed block on sign-off's parasitics as
# the ECO reads it, and the final block on the flow's extraction after it
proc class_lines {path label} {
  if {![file exists $path]} { error "no file $path" }
  set channel [open $path]
  set lines {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $label && [lindex $fields 1] eq "class_hold"} {
      dict set lines [lindex $fields 2] [lindex $fields 3]
    }
  }
  close $channel
  if {![dict size $lines]} { error "no class_hold line of $label in $path" }
  return $lines
}
set before_eco [class_lines $flow_dir/eco.rpt before_eco]
set after_eco  [class_lines $flow_dir/final/timing_1200_func_FF.rpt 1200_func]

puts $record ""
# covered_all: the margin covers the worst gap of every end within the
# window; covered_near: of the ends that repair left within 10 ps of it
puts $record "worst hold at FF by stage, ps"
puts $record [format "%-8s %7s %10s %10s %10s %10s %9s %9s %12s %12s" \
  class margin global_rt routed_so after_eco signoff worst_gap near_gap covered_all covered_near]
foreach class {data scan sram gate output} {
  if {![dict exists $stage_estimate $class]} continue
  set margin [expr {$class eq "sram" ? $sram_hold_margin : $hold_margin}]
  set gap -
  set covered -
  if {[dict exists $gaps $class]} {
    set worst_gap [tcl::mathfunc::min {*}[dict get $gaps $class]]
    set gap [format %+.1f $worst_gap]
    set covered [expr {$margin + $worst_gap >= 0.0 ? "yes" : "no"}]
  }
  set near_gap -
  set covered_near -
  if {[dict exists $near $class]} {
    set worst_near [tcl::mathfunc::min {*}[dict get $near $class]]
    set near_gap [format %+.1f $worst_near]
    set covered_near [expr {$margin + $worst_near >= 0.0 ? "yes" : "no"}]
  }
  set routed [expr {[dict exists $before_eco $class] ? [dict get $before_eco $class] : "-"}]
  set final  [expr {[dict exists $after_eco $class] ? [dict get $after_eco $class] : "-"}]
  puts $record [format "%-8s %7.1f %+10.1f %10s %10s %+10.1f %9s %9s %12s %12s" $class $margin \
    [dict get $stage_estimate $class] $routed $final [dict get $stage_signoff $class] $gap $near_gap \
    $covered $covered_near]
}
close $record

# ============================================================================
# reports.tcl : slacks by corner and clock arrivals of a stage
# ============================================================================

# Each sink of clk is read at both corners: late arrival at the slow corner,
# early at the fast one. Skew is the spread over flops and macro clock pins
# together, insertion the latest arrival at the slow corner.
proc clock_sinks {clock} {
  set flops  {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  list $flops $macros
}

proc arrival_stats {pins property} {
  set values [lmap pin $pins { get_property $pin $property }]
  if {![llength $values]} { return {count 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  dict create count [llength $values] mean [expr {$sum / [llength $values]}] \
    min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values]
}

proc clock_figures {clock} {
  lassign [clock_sinks $clock] flops macros
  set figures {}
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set flop_stats  [arrival_stats $flops $property]
    set macro_stats [arrival_stats $macros $property]
    set all_stats   [arrival_stats [concat $flops $macros] $property]
    dict set figures $corner flops  $flop_stats
    dict set figures $corner macros $macro_stats
    dict set figures $corner skew   [expr {[dict get $all_stats max] - [dict get $all_stats min]}]
    dict set figures $corner insertion [dict get $all_stats max]
    if {[dict get $macro_stats count]} {
      dict set figures $corner macro_lead \
        [expr {[dict get $flop_stats mean] - [dict get $macro_stats mean]}]
    }
  }
  return $figures
}

proc write_clock_report {clock file} {
  set figures [clock_figures $clock]
  set channel [open $file w]
  puts $channel [format "%-6s %-7s %6s %8s %8s %8s" corner sinks count mean min max]
  foreach corner {slow fast} {
    foreach kind {flops macros} {
      set stats [dict get $figures $corner $kind]
      if {![dict get $stats count]} continue
      puts $channel [format "%-6s %-7s %6d %8.1f %8.1f %8.1f" $corner $kind \
        [dict get $stats count] [dict get $stats mean] [dict get $stats min] [dict get $stats max]]
    }
  }
  foreach corner {slow fast} {
    puts $channel [format "%-6s skew %.1f insertion %.1f" $corner \
      [dict get $figures $corner skew] [dict get $figures $corner insertion]]
    if {[dict exists $figures $corner macro_lead]} {
      puts $channel [format "%-6s macros ahead of the flop mean by %.1f" $corner \
        [dict get $figures $corner macro_lead]]
    }
  }
  # Each macro pin with its clock gate, if any, and the gate's own arrival
  lassign [clock_sinks $clock] flops macros
  foreach pin $macros {
    set line [format "macro %-50s slow %7.1f fast %7.1f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      if {![string match ICG* [get_property $gate ref_name]]} continue
      set gate_clock [get_pins [get_full_name $gate]/CLK]
      append line [format " gate %s slow %7.1f fast %7.1f" [get_full_name $gate] \
        [get_property $gate_clock arrival_max_rise] [get_property $gate_clock arrival_min_rise]]
    }
    puts $channel $line
  }
  close $channel
  return $figures
}

# Worst setup and hold slack and setup TNS of each corner, in ps
proc corner_slacks {} {
  set figures {}
  foreach scene [sta::scenes] {
    dict set figures [sta::Scene_name $scene] [dict create \
      setup_wns [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      hold_wns  [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      hold_tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $figures
}

proc write_slacks {channel {label ""}} {
  dict for {corner figures} [corner_slacks] {
    puts $channel [format "%-12s %-6s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
      $label $corner [dict get $figures setup_wns] [dict get $figures setup_tns] \
      [dict get $figures hold_wns] [dict get $figures hold_tns]]
  }
}

# ----------------------------------------------------------------------------
# Hold by end class
# ----------------------------------------------------------------------------
proc end_class {pin} {
  if {[get_property $pin is_port]} { return output }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match ICG* [[$inst getMaster] getName]]} { return gate }
  if {[get_property $pin lib_pin_name] in {SI SE}} { return scan }
  return data
}

# Worst hold slack of each end class, in ps, with its end. A session with
# one corner loaded passes no corner.
proc class_hold {{corner ""}} {
  set options {-path_delay min -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1}
  if {$corner ne ""} { lappend options -corner $corner }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set end   [get_property $path endpoint]
    set class [end_class $end]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $end]]
    }
  }
  return $worst
}

proc write_class_hold {channel label {corner ""}} {
  set worst [class_hold $corner]
  foreach class {data scan sram gate output} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack end
      puts $channel [format "%-12s class_hold %-6s %8.1f %s" $label $class $slack $end]
    } else {
      puts $channel [format "%-12s class_hold %-6s %8s -" $label $class none]
    }
  }
}

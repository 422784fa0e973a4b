# ============================================================================
# resolve_sdc.tcl : self-contained hand-off constraints of one mode
# ============================================================================

lassign $argv mode_sdc handoff_sdc no_driver_sdc
set arrival_files [lrange $argv 3 end]

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# The committed constraints pick the register nearest the mean clock arrival,
# and the pick differs between corners. The hand-off file names each corner's
# pick, and for a session that names no corner the register whose early and
# late arrivals come nearest those of the SS and FF picks, the corners that
# sign-off times.
proc read_arrivals {path} {
  set corner ""
  set picks {}
  set sinks {}
  foreach line [split [read_file $path] \n] {
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
      corner  { set corner [lindex $line 1] }
      pick    { dict set picks [lindex $line 1] [lindex $line 2] }
      sink    { dict set sinks [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
      default { error "$path: unreadable line: $line" }
    }
  }
  if {$corner eq "" || ![dict size $picks]} { error "$path: no corner or no pick" }
  list $corner $picks $sinks
}

set corners {}
set picks   {}
set sinks   {}
foreach path $arrival_files {
  lassign [read_arrivals $path] corner corner_picks corner_sinks
  lappend corners $corner
  dict set picks $corner $corner_picks
  dict set sinks $corner $corner_sinks
}
set clocks [dict keys [dict get $picks [lindex $corners 0]]]
set matched [expr {"SS" in $corners && "FF" in $corners ? {SS FF} : $corners}]

set common_pins {}
set notes {}
foreach clock $clocks {
  set ranked {}
  dict for {pin times} [dict get $sinks [lindex $corners 0] $clock] {
    set gap 0.0
    foreach corner $matched {
      if {![dict exists $sinks $corner $clock $pin]} { set gap Inf; break }
      set target [dict get $sinks $corner $clock [dict get $picks $corner $clock]]
      foreach time [dict get $sinks $corner $clock $pin] goal $target {
        set gap [expr {max($gap, abs($time - $goal))}]
      }
    }
    if {$gap ne "Inf"} { lappend ranked [list $gap $pin] }
  }
  if {![llength $ranked]} { error "no register of $clock is timed at every corner" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap pin
  dict set common_pins $clock $pin
  lappend notes [format "%-9s %.3f ps" $clock: $gap]
  puts [lindex $notes end]
}

# ----------------------------------------------------------------------------
# Committed constraints replayed with every value resolved
# ----------------------------------------------------------------------------
# A child interpreter runs the committed files with the mode's variables.
# Object queries come back as their own text, and every other SDC command is
# written out with its arguments as numbers, together with the comment blocks
# that stand above it in its file.
proc resolve_sdc {sdc_file skip} {
  set child [interp create]
  $child eval [list set ::reference_clocks $::clocks]
  $child eval {
    set ::clock_tree_built 1
    set ::statements {}
    set ::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

    rename source source_file
    proc source {file} {
      if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} return
      uplevel 1 [list source_file $file]
    }

    proc at_mean_arrival {clock} {
      if {$clock ni $::reference_clocks} { error "no reference pin recorded for $clock" }
      list -clock $clock -reference_pin "\[get_pins \$reference_pin($clock)\]"
    }

    proc word {text} {
      if {[regexp {^\[[a-z_]+( .*)?\]$} $text]} { return $text }
      return [list $text]
    }

    proc unknown {command args} {
      set text [join [concat [list $command] [lmap arg $args { word $arg }]]]
      if {$command in $::queries} { return "\[$text\]" }
      set place {}
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
        if {[regexp {^\s*(\S+)} [dict get $frame cmd] -> name] && $name eq $command} {
          set place [list [dict get $frame file] [dict get $frame line]]
          break
        }
      }
      lappend ::statements [list $place $text]
      return ""
    }
  }
  $child eval [list source $sdc_file]
  set statements [$child eval { set ::statements }]
  interp delete $child

  # Each statement takes the comment blocks that stand between it and the
  # statement before it in the same file, file banners aside.
  set lines {}
  set last  {}
  foreach statement $statements {
    lassign $statement place text
    if {[regexp {^(\S+)} $text -> name] && $name in $skip} continue
    if {[llength $place]} {
      lassign $place file line
      set previous [expr {[dict exists $last $file] ? [dict get $last $file] : 0}]
      dict set last $file $line
      set block {}
      foreach source_line [lrange [split [read_file $file] \n] $previous $line-2] {
        set source_line [string trim $source_line]
        if {[string match {#*} $source_line]} {
          lappend block $source_line
          continue
        }
        if {[llength $block] && ![string match "# ====*" [lindex $block 0]]} {
          lappend lines "" {*}$block
        }
        set block {}
      }
      if {[llength $block] && ![string match "# ====*" [lindex $block 0]]} {
        lappend lines "" {*}$block
      }
    }
    lappend lines $text
  }
  return $lines
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# The hand-off file keeps every command. The timing views take a copy
# without set_driving_cell, which would count the clock port's driver into
# every arc of the view.
proc write_sdc {path title lines} {
  set channel [open $path w]
  puts $channel "# [string repeat = 76]"
  puts $channel "# [file tail $path] : $title"
  puts $channel "# [string repeat = 76]"
  puts $channel "# Generated by make views (flow/resolve_sdc.tcl) from [file tail $::mode_sdc] on"
  puts $channel "# the final database, with periods and budgets as numbers. Do not edit."
  puts $channel ""
  puts $channel "# [string repeat - 76]"
  puts $channel "# Reference registers"
  puts $channel "# [string repeat - 76]"
  puts $channel "# Port budgets count from the mean clock arrival at the registers, taken at"
  puts $channel "# the register nearest that mean. That register differs by corner, so set"
  puts $channel "# handoff_corner to [join [lrange $::corners 0 end-1] {, }] or [lindex $::corners end] ahead of this file to take that"
  puts $channel "# corner's own. Without it, each clock takes the register whose early and late"
  puts $channel "# arrivals lie nearest those of the [join $::matched { and }] picks, within"
  foreach note $::notes { puts $channel "#   $note" }
  puts $channel "if {!\[info exists handoff_corner\]} { set handoff_corner \"\" }"
  puts $channel "switch -- \$handoff_corner {"
  set width [tcl::mathfunc::max {*}[lmap clock $::clocks { string length $clock }]]
  foreach corner [concat $::corners default] {
    puts $channel "  $corner {"
    foreach clock $::clocks {
      if {$corner eq "default"} {
        set pin [dict get $::common_pins $clock]
      } else {
        set pin [dict get $::picks $corner $clock]
      }
      puts $channel [format "    set %-*s %s" [expr {$width + 15}] "reference_pin($clock)" [list $pin]]
    }
    puts $channel "  }"
  }
  puts $channel "}"
  if {[lindex $lines 0] ne ""} { puts $channel "" }
  puts $channel [join $lines \n]
  close $channel
}

set mode  [lindex [split [file tail $mode_sdc] .] end-1]
set title [dict get {func "hand-off constraints, functional mode" scan_shift "hand-off constraints, scan shift mode"} $mode]
write_sdc $handoff_sdc   $title [resolve_sdc $mode_sdc {}]
write_sdc $no_driver_sdc "$title, no port driver" [resolve_sdc $mode_sdc {set_driving_cell}]

# ============================================================================
# clock_report.tcl : clock tree targets and the macro arrival report
# ============================================================================

lassign $argv data_dir report_file

set skew_limit       80.0
set insertion_limit  350.0
set hold_share_limit 10.0
set slvt_share_limit 35.0

# Window of each macro clock pin's lead over the flop mean, by corner
set lead_window {SS {25.0 70.0} FF {10.0 60.0}}

set corners {SS FF}
set modes   {func scan_shift}
set verdicts {}
set failed  0

proc verdict {result text} {
  lappend ::verdicts "$result $text"
  if {$result ne "PASS" && $result ne "N/A"} { set ::failed 1 }
}

# ----------------------------------------------------------------------------
# Session data
# ----------------------------------------------------------------------------
# A missing or unreadable file is a failure, never an empty pass.
proc read_session {corner mode} {
  set path $::data_dir/$corner.$mode.txt
  set data [dict create sinks {} macros {} slews {} slew_limit "" cells ""]
  if {![file readable $path]} { error "no data from the $corner $mode session ($path)" }
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      corner - mode {}
      parasitics { dict set data parasitics [join [lrange $fields 1 end]] }
      sink       { dict lappend data sinks [lrange $fields 1 3] }
      macro      { dict lappend data macros [lindex $fields 1] }
      slew       { dict lappend data slews [lrange $fields 1 3] }
      slew_limit { dict set data slew_limit [lrange $fields 1 end] }
      cells      { dict set data cells [lrange $fields 1 end] }
      default    { error "unreadable line in $path: $line" }
    }
  }
  close $file
  return $data
}

set session {}
if {[catch {
  foreach corner $corners {
    foreach mode $modes { dict set session $corner.$mode [read_session $corner $mode] }
  }
} message]} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

# ----------------------------------------------------------------------------
# Skew and insertion delay of the clk tree
# ----------------------------------------------------------------------------
set arrivals {}
foreach corner $corners {
  set data    [dict get $session $corner.func]
  set sinks   [dict get $data sinks]
  set flops   [lmap sink $sinks { if {[lindex $sink 0] ne "flop"} continue; lindex $sink 2 }]
  set all     [lmap sink $sinks { lindex $sink 2 }]
  set macro_pins [lmap sink $sinks { if {[lindex $sink 0] ne "macro"} continue; lindex $sink 1 }]
  dict set arrivals $corner parasitics [dict get $data parasitics]

  if {[llength $flops] == 0 || [llength $macro_pins] == 0} {
    verdict FAIL "clock_skew_$corner: no flop or macro clock pins traced from clk"
    continue
  }
  foreach macro [dict get $data macros] {
    if {[lsearch -glob $macro_pins "$macro/*"] < 0} {
      verdict FAIL "clock_skew_$corner: macro $macro has no clock pin on the clk tree"
    }
  }

  foreach sink $sinks {
    lassign $sink kind pin arrival
    if {$kind eq "macro"} { dict set arrivals $corner macro $pin $arrival }
  }
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  dict set arrivals $corner flops [list [mean $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [llength $flops]]
  dict set arrivals $corner span [list $low $high]

  set skew [expr {$high - $low}]
  set text [format "clock_skew_%s: %.1f ps over %d flops and %d macro clock pins (limit %.0f ps)" \
    $corner $skew [llength $flops] [llength $macro_pins] $skew_limit]
  verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] $text

  lassign [dict get $lead_window $corner] lead_low lead_high
  set flop_mean [mean $flops]
  set outside {}
  set leads {}
  foreach sink $sinks {
    lassign $sink kind pin arrival
    if {$kind ne "macro"} continue
    set lead [expr {$flop_mean - $arrival}]
    lappend leads $lead
    if {$lead < $lead_low || $lead > $lead_high} { lappend outside [format "%s %.1f" $pin $lead] }
  }
  set text [format "macro_lead_%s: %d macro clock pins lead the flop mean by %.1f to %.1f ps (window %.0f to %.0f ps)" \
    $corner [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead_low $lead_high]
  if {[llength $outside]} { append text ", outside: [join $outside {, }]" }
  verdict [expr {[llength $outside] == 0 ? "PASS" : "FAIL"}] $text

  if {$corner eq "SS"} {
    set text [format "clock_insertion_SS: %.1f ps from the clk port (limit %.0f ps)" $high $insertion_limit]
    verdict [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}] $text
  }
}

# ----------------------------------------------------------------------------
# Hold buffers and SLVT
# ----------------------------------------------------------------------------
set cells [dict get $session SS.func cells]
if {[llength $cells] != 9} {
  verdict FAIL "hold_buffer_share: no cell counts from the SS session"
} else {
  set counts [dict create cells {*}$cells]
  set total  [dict get $counts cells]
  set area   [dict get $counts area]
  if {$total == 0 || $area == 0} {
    verdict FAIL "hold_buffer_share: no standard cells in the layout"
  } else {
    set hold_share [expr {100.0 * [dict get $counts hold_area] / $area}]
    set text [format "hold_buffer_share: %.2f%% of standard-cell area, %d cells of %.1f um2 in %.1f um2 (limit %.0f%%)" \
      $hold_share [dict get $counts hold_cells] [dict get $counts hold_area] $area $hold_share_limit]
    verdict [expr {$hold_share < $hold_share_limit ? "PASS" : "FAIL"}] $text

    set slvt_share [expr {100.0 * [dict get $counts slvt] / $total}]
    set text [format "slvt_share: %.2f%% of cells, %d of %d (limit %.0f%%)" \
      $slvt_share [dict get $counts slvt] $total $slvt_share_limit]
    verdict [expr {$slvt_share <= $slvt_share_limit ? "PASS" : "FAIL"}] $text
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
foreach corner $corners {
  foreach mode $modes {
    set data  [dict get $session $corner.$mode]
    set limit [dict get $data slew_limit]
    if {$limit eq "none"} {
      verdict N/A "clock_slew_${corner}_$mode: the SDC sets no clock-path max transition"
      continue
    }
    set slews [dict get $data slews]
    if {[llength $slews] == 0} {
      verdict FAIL "clock_slew_${corner}_$mode: limit [lindex $limit 0] ps set, but no clock-tree pin read"
      continue
    }
    set worst {"" "" -1.0}
    set over 0
    foreach slew $slews {
      if {[lindex $slew 2] > [lindex $worst 2]} { set worst $slew }
      if {[lindex $slew 2] > [lindex $limit 0]} { incr over }
    }
    set text [format "clock_slew_%s_%s: worst %.1f ps at %s, %d of %d clock-tree pins over %s ps" \
      $corner $mode [lindex $worst 2] [lindex $worst 1] $over [llength $slews] [lindex $limit 0]]
    verdict [expr {$over == 0 ? "PASS" : "FAIL"}] $text
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_file w]
puts $report "Clock report of the clk tree"
puts $report ""
puts $report "Latencies are late rising arrivals at each clock pin, OCV derates"
puts $report "included, counted from the clk port."
foreach corner $corners {
  if {[dict exists $arrivals $corner parasitics]} {
    puts $report "$corner parasitics: [dict get $arrivals $corner parasitics]"
  }
}
puts $report ""
puts $report [format "%-52s %10s %10s %10s %10s" "Macro clock pin" "SS (ps)" "FF (ps)" "SS lead" "FF lead"]
puts $report [string repeat - 96]
set pins {}
foreach corner $corners {
  if {[dict exists $arrivals $corner macro]} { lappend pins {*}[dict keys [dict get $arrivals $corner macro]] }
}
foreach pin [lsort -unique $pins] {
  set row [list $pin]
  set lead_row {}
  foreach corner $corners {
    if {[dict exists $arrivals $corner macro $pin] && [dict exists $arrivals $corner flops]} {
      set arrival [dict get $arrivals $corner macro $pin]
      lappend row [format %.1f $arrival]
      lappend lead_row [format %.1f [expr {[lindex [dict get $arrivals $corner flops] 0] - $arrival}]]
    } else {
      lappend row -
      lappend lead_row -
    }
  }
  puts $report [format "%-52s %10s %10s %10s %10s" {*}$row {*}$lead_row]
}
puts $report ""
puts $report "Skew counts the macro clock pins with the flops."
puts $report [format "%-10s %8s %10s %10s %10s %10s" "Flops" "Count" "Mean (ps)" "Min (ps)" "Max (ps)" "Skew (ps)"]
puts $report [string repeat - 63]
foreach corner $corners {
  if {![dict exists $arrivals $corner flops]} continue
  lassign [dict get $arrivals $corner flops] flop_mean flop_min flop_max flop_count
  lassign [dict get $arrivals $corner span] low high
  puts $report [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $corner $flop_count $flop_mean $flop_min $flop_max [expr {$high - $low}]]
}
puts $report ""
foreach line $verdicts { puts $report $line }
close $report

foreach line $verdicts { puts $line }
if {$failed} {
  puts "FAIL clock_tree: see $report_file"
  exit 1
}
puts "PASS clock_tree: every clock tree target met, see $report_file"

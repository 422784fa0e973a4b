# ============================================================================
# clock_report.tcl : hand-off clock report from the corner sessions
# ============================================================================

lassign $argv report_file
set data_files [lrange $argv 1 end]

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

# ----------------------------------------------------------------------------
# Session data
# ----------------------------------------------------------------------------
set corners {}
foreach path $data_files {
  set channel [open $path]
  set corner ""
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      corner  { set corner [lindex $line 1]; lappend corners $corner }
      flop    {
        dict lappend flops $corner,[lindex $line 1] [lindex $line 4]
        dict lappend middles $corner,[lindex $line 1] [expr {([lindex $line 3] + [lindex $line 4]) / 2.0}]
      }
      macro   { dict set macros $corner [lindex $line 2] [lindex $line 4] }
      default { error "$path: unreadable line: $line" }
    }
  }
  close $channel
  if {$corner eq ""} { error "$path: no corner" }
}
foreach corner $corners {
  foreach clock {clk ring_clk} {
    if {![dict exists $flops $corner,$clock]} { error "no $clock flops at $corner" }
  }
  if {![dict exists $macros $corner]} { error "no macro clock pins at $corner" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report_file w]
puts $out "Clock report of evansite_cfr"
puts $out ""
puts $out "Written by make views (flow/clock_report.tcl) from the final database with"
puts $out "its extracted parasitics, one session a corner, under the functional-mode"
puts $out "constraints. Arrivals are late rising arrivals in ps from the clock port,"
puts $out "OCV derates included. The budget mean is the mean of the early and late"
puts $out "arrivals at the flops, from which the port budgets count. Macro figures rest"
puts $out "on the SRAMs' typical views and are estimates."
puts $out ""

foreach clock {clk ring_clk} {
  puts $out "Clock $clock"
  puts $out [format "%-7s %6s %10s %10s %10s %12s %11s %10s" \
    Corner Flops "Mean" "Earliest" "Latest" "Budget mean" "Insertion" "Skew"]
  puts $out [string repeat - 82]
  foreach corner $corners {
    set times [dict get $flops $corner,$clock]
    set sinks $times
    if {$clock eq "clk"} { lappend sinks {*}[dict values [dict get $macros $corner]] }
    set low  [tcl::mathfunc::min {*}$sinks]
    set high [tcl::mathfunc::max {*}$sinks]
    puts $out [format "%-7s %6d %10.1f %10.1f %10.1f %12.1f %11.1f %10.1f" $corner [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [mean [dict get $middles $corner,$clock]] $high [expr {$high - $low}]]
  }
  if {$clock eq "clk"} { puts $out "Insertion and skew of clk count the macro clock pins (estimate)." }
  puts $out ""
}

puts $out "Macro clock pins of clk (estimate), with each pin's lead over the flop mean"
set header [list "Macro clock pin"]
foreach corner $corners { lappend header "$corner (ps)" "Lead $corner" }
puts $out [format "%-52s[string repeat { %9s} [expr {2 * [llength $corners]}]]" {*}$header]
puts $out [string repeat - [expr {52 + 10 * 2 * [llength $corners]}]]
foreach pin [lsort [dict keys [dict get $macros [lindex $corners 0]]]] {
  set row [list $pin]
  foreach corner $corners {
    set flop_mean [mean [dict get $flops $corner,clk]]
    set arrival [dict get $macros $corner $pin]
    lappend row [format %.1f $arrival] [format %.1f [expr {$flop_mean - $arrival}]]
  }
  puts $out [format "%-52s[string repeat { %9s} [expr {2 * [llength $corners]}]]" {*}$row]
}
close $out
puts "clock report: [llength $corners] corners written to $report_file"

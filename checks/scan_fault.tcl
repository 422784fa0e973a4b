# ============================================================================
# scan_fault.tcl : netlist copy with a cut and a swapped chain link
# ============================================================================

lassign $argv netlist_file report_file faulty_file

set cut_at  {1 500}
set swap_at {5 200 700}

# ----------------------------------------------------------------------------
# Flops at the chosen places
# ----------------------------------------------------------------------------
set flop_at {}
set report [open $report_file]
while {[gets $report line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain position name
  dict set flop_at "$chain $position" [string map {\\ {}} $name]
}
close $report

proc flop {chain position} {
  if {![dict exists $::flop_at "$chain $position"]} { error "chain $chain has no flop at $position" }
  dict get $::flop_at "$chain $position"
}

# ----------------------------------------------------------------------------
# Scan input of an instance in the netlist text
# ----------------------------------------------------------------------------
set file [open $netlist_file]
set text [read $file]
close $file

# Returns the first and last index of the net name inside the instance's
# .SI( ) connection.
proc scan_input {name} {
  set start [string first " \\$name " $::text]
  if {$start < 0} { error "instance $name is not in the netlist" }
  set end [string first ";" $::text $start]
  set open [string first ".SI(" $::text $start]
  if {$open < 0 || $open > $end} { error "instance $name has no SI connection" }
  set first [expr {$open + 4}]
  set close [string first ")" $::text $first]
  list $first [expr {$close - 1}]
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The edits run from the end of the text backwards, so earlier indices stay
# valid.
lassign $swap_at swap_chain swap_a swap_b
set name_a [flop $swap_chain $swap_a]
set name_b [flop $swap_chain $swap_b]
lassign [scan_input $name_a] a_first a_last
lassign [scan_input $name_b] b_first b_last
set net_a [string range $text $a_first $a_last]
set net_b [string range $text $b_first $b_last]

set cut_name [flop {*}$cut_at]
lassign [scan_input $cut_name] cut_first cut_last

set edits [list [list $a_first $a_last $net_b] [list $b_first $b_last $net_a] [list $cut_first $cut_last ""]]
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit first last replacement
  set text [string replace $text $first $last $replacement]
}

set file [open $faulty_file w]
puts -nonewline $file $text
close $file

puts "scan_fault: chain [lindex $cut_at 0] cut before $cut_name"
puts "scan_fault: chain $swap_chain scan inputs of $name_a and $name_b swapped ($net_a, $net_b)"

# ============================================================================
# unit_cells.tcl : cell count of each top-level unit
# ============================================================================

# Usage: tclsh flow/unit_cells.tcl NETLIST
set netlist [open [lindex $argv 0]]
set cells {}
set flops {}
set macros {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} continue
  set path [split $name .]
  set unit [lindex $path 0]
  if {[string match gen_pulse* $unit]} { set unit [join [lrange $path 0 1] .] }
  if {[llength $path] == 1} { set unit (top) }
  if {[string match fake* $master]} {
    dict incr macros $unit
    continue
  }
  dict incr cells $unit
  if {[regexp {^(DFF|SDF)} $master]} { dict incr flops $unit }
}
close $netlist

set total 0
set generator 0
set count 0
puts [format "%-28s %8s %8s %7s" unit cells flops macros]
foreach unit [lsort [dict keys $cells]] {
  set number [dict get $cells $unit]
  puts [format "%-28s %8d %8d %7d" $unit $number \
    [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}] \
    [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]]
  incr total $number
  if {[string match gen_pulse* $unit]} {
    incr generator $number
    incr count
  }
}
puts [format "%-28s %8d" total $total]

# Cells for one to three generators, from the mean of those built
if {$count} {
  set each [expr {$generator / $count}]
  set rest [expr {$total - $generator}]
  for {set g 1} {$g <= 3} {incr g} {
    puts [format "%-28s %8d" "with $g generators" [expr {$rest + $g * $each}]]
  }
}

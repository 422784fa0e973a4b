# ============================================================================
# check_stage.tcl : constraints, endpoints, macros and supplies of a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set database $::env(CHECK_DB)
set sdc      $::env(CHECK_SDC)
set mode     [lindex [split [file rootname [file tail $sdc]] .] end]

read_libraries
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} { lappend ::failures $text }

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each query of the SDC is watched while it is read: one that finds nothing
# leaves its constraint without an object.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
namespace eval ::watched {}
foreach query $queries {
  rename ::$query ::watched::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched::QUERY {*}$args]
    if {"-quiet" ni $args && ![llength $found]} { fail "QUERY $args matches nothing" }
    return $found
  }]
}
read_sdc $sdc
foreach query $queries {
  rename ::$query {}
  rename ::watched::$query ::$query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------
set report $flow_dir/check_setup.$mode.rpt
check_setup -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} { fail "check_setup in $mode: [lindex [split $text \n] 0]" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is placed [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
        [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "supply $net: $message" }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text [lrange $failures 0 49] { puts "FAIL $text" }
if {[llength $failures]} {
  puts "check_stage: [llength $failures] failures in $database ($mode)"
  exit 1
}
puts "check_stage: $database is constrained, legal and supplied in $mode"

# ============================================================================
# eco_paths.tcl : slack of the paths through the nets a metal change touched
# ============================================================================
# One mode at one corner a session, on the extracted parasitics of the
# database given. Nets that the database lacks (new ones, on the release
# before the change) and nets that carry no timed path (tie nets) print '-'.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(PATHS_CORNER)

foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

proc slack_through {net kind} {
  if {[llength [get_nets -quiet $net]] == 0} { return - }
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} { return - }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || $slack > 1e29} { return - }
  return [format %.1f $slack]
}

set nets {}
set channel [open $::env(PATHS_NETS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^net (\S+)} $line -> name]} { lappend nets $name }
}
close $channel
if {[llength $nets] == 0} { error "no nets in $::env(PATHS_NETS)" }

set out [open $::env(PATHS_OUT) w]
puts $out "# [file tail $::env(PATHS_SDC)] $corner: worst setup and hold slack through each net, ps"
foreach net $nets {
  puts $out [format "%-40s %10s %10s" $net [slack_through $net max] [slack_through $net min]]
}
close $out

# ============================================================================
# eco_taps.tcl : routed timing at the pins a gate plan reads
# ============================================================================
# Worst arrival, slew and required time at SS of each pin the plan lists,
# on the layout's final database and extraction, for the plan's budget.

source [file join [file dirname [info script]] settings.tcl]

foreach file $lib_files { read_liberty $file }
read_db $::env(TAPS_DB)
read_spef $::env(TAPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TAPS_SDC)

proc worst {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_max_$edge]
    if {$value ne "" && abs($value) < 1e29} { lappend values $value }
  }
  if {![llength $values]} { error "eco taps: no $property at [get_full_name $pin]" }
  return [tcl::mathfunc::max {*}$values]
}

set out [open $::env(TAPS_OUT) w]
puts $out "# kind key pin arrival_ps slew_ps required_ps, SS, [file tail $::env(TAPS_SDC)]"
set channel [open $::env(TAPS_PINS)]
while {[gets $channel line] >= 0} {
  lassign $line kind key name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "eco taps: no pin $name" }
  # A clock pin's arrival is its rising edge's; the falling edge is half a
  # period later.
  if {$kind eq "clock"} {
    set arrival [get_property $pin arrival_max_rise]
  } else {
    set arrival [worst $pin arrival]
  }
  set slew [get_property $pin slew_max]
  set required -
  if {$kind ne "clock"} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e29} { error "eco taps: $name carries no timed path" }
    set required [format %.1f [expr {$arrival + $slack}]]
  }
  puts $out [format "%s %s %s %.1f %.1f %s" $kind $key $name $arrival $slew $required]
}
close $channel
close $out

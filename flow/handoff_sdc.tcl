# ============================================================================
# handoff_sdc.tcl : reference pins and clock arrivals, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(VIEW_CORNER)
set final_dir $flow_dir/final

foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $final_dir/$top.odb

# The parasitics go in ahead of the constraints, as at sign-off, so that the
# register nearest the mean clock arrival is picked on the extracted layout.
read_spef $final_dir/$top.spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Reference pins picked by the committed constraints
# ----------------------------------------------------------------------------
# The sign-off helper defines at_mean_arrival when the SDC sources it. Each
# call is recorded on its way back, so that the pin that the committed
# constraints used at this corner is known.
set reference_pins {}
rename source source_unwrapped
proc source {args} {
  set result [uplevel 1 [list source_unwrapped {*}$args]]
  if {[info commands at_mean_arrival] ne "" && [info commands at_mean_arrival_unwrapped] eq ""} {
    rename at_mean_arrival at_mean_arrival_unwrapped
    proc at_mean_arrival {clock} {
      set words [at_mean_arrival_unwrapped $clock]
      set index [lsearch -exact $words -reference_pin]
      if {$index < 0} { error "at_mean_arrival gave no reference pin for $clock on the final database" }
      dict set ::reference_pins $clock [get_full_name [lindex $words $index+1]]
      return $words
    }
  }
  return $result
}
read_sdc $::env(VIEW_SDC)
rename source {}
rename source_unwrapped source

if {![dict size $reference_pins]} { error "$::env(VIEW_SDC) picked no reference pin" }

# ----------------------------------------------------------------------------
# Early and late arrival at every rising-edge register
# ----------------------------------------------------------------------------
set record [open $::env(VIEW_OUT) w]
puts $record "corner $corner"
dict for {clock pin} $reference_pins {
  puts $record "pick $clock $pin"
  foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $sink]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    puts $record [format "sink %s %s %.6f %.6f" $clock [get_full_name $sink] \
      [get_property $sink arrival_min_rise] [get_property $sink arrival_max_rise]]
  }
}
close $record

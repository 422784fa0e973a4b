# ============================================================================
# clock_arrivals.tcl : clock arrival at every sink, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(CLOCK_CORNER)
set final_dir $flow_dir/final

foreach file $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------
# Flops are the rising-edge registers. Every clock pin of a macro counts as
# its sink, since the delay line's write clock has no check of its own.
set macro_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}

set record [open $::env(CLOCK_OUT) w]
puts $record "corner $corner"
foreach clock {clk ring_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    puts $record [format "flop %s %s %.3f %.3f" $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
foreach inst $macro_insts {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    puts $record [format "macro clk %s %.3f %.3f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      if {![string match ICG* [get_property $gate ref_name]]} continue
      set gate_clock [get_pins [get_full_name $gate]/CLK]
      puts $record [format "gate clk %s %s %.3f %.3f" [get_full_name $pin] [get_full_name $gate] \
        [get_property $gate_clock arrival_min_rise] [get_property $gate_clock arrival_max_rise]]
    }
  }
}
close $record

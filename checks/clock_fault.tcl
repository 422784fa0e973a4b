# ============================================================================
# clock_fault.tcl : layout and constraint copies that break the tree targets
# ============================================================================

lassign $argv def_file sdc_func sdc_shift fault_dir

# ----------------------------------------------------------------------------
# Layout copy
# ----------------------------------------------------------------------------
# Every standard cell takes the hold repair's name prefix and its SLVT
# master, so both cell shares are far over their limits.
set source [open $def_file]
set target [open $fault_dir/faulty.def w]
set section ""
set renamed 0
while {[gets $source line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) } $line -> section]} {
  } elseif {[regexp {^END } $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS" && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> lead name gap master rest]} {
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
      set master [regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t_SL}]
    }
    set line "${lead}hold_$name$gap$master$rest"
    incr renamed
  } elseif {$section eq "NETS"} {
    set line [regsub -all {\( (?!PIN )(?![-0-9*])(\S+) } $line {( hold_\1 }]
  }
  puts $target $line
}
close $source
close $target
if {$renamed == 0} { error "no components found in $def_file" }

# ----------------------------------------------------------------------------
# Constraint copies
# ----------------------------------------------------------------------------
# The clock net of one macro carries 1 pF more, which breaks the skew and
# the insertion delay, and every clock pin gets a 1 ps slew limit.
set fault_lines {
set fault_pin [lindex [get_pins -of_objects [get_cells -filter "ref_name=~fake*" *] -filter "name==clk"] 0]
set_load 1000 [get_nets -of_objects $fault_pin]
set_max_transition 1 -clock_path [all_clocks]
}
foreach {sdc mode} [list $sdc_func func $sdc_shift scan_shift] {
  set file [open $fault_dir/faulty.$mode.sdc w]
  puts $file "source [file normalize $sdc]"
  puts -nonewline $file $fault_lines
  close $file
}

puts "clock_fault: $renamed components renamed in $fault_dir/faulty.def"

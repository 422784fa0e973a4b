# ============================================================================
# clock_tree.tcl : clock arrivals, slews and cell shares
# ============================================================================

set corner       $::env(CLOCK_CORNER)
set mode         $::env(CLOCK_MODE)
set def_file     $::env(CLOCK_DEF)
set spef_file    $::env(CLOCK_SPEF)
set sdc_file     $::env(CLOCK_SDC)
set out_file     $::env(CLOCK_OUT)
set platform_dir $::env(PLATFORM_DIR)

set_thread_count 1

# ----------------------------------------------------------------------------
# Clock-path slew limit of the SDC
# ----------------------------------------------------------------------------
# The SDC's set_max_transition is passed on unchanged, and a -clock_path
# limit is noted with its clocks, since OpenSTA has no query for it.
set clock_slew_limit  ""
set clock_slew_clocks {}

rename ::sta::set_max_transition ::sta::set_max_transition_kit
rename ::set_max_transition {}
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach arg $args {
      if {[string is double -strict $arg]} {
        if {$::clock_slew_limit eq "" || $arg < $::clock_slew_limit} { set ::clock_slew_limit $arg }
      } elseif {![string match -* $arg]} {
        foreach object $arg { lappend ::clock_slew_clocks [get_name $object] }
      }
    }
  }
  uplevel 1 [list ::sta::set_max_transition_kit {*}$args]
}
proc ::set_max_transition {args} { uplevel 1 [list ::sta::set_max_transition {*}$args] }

# ----------------------------------------------------------------------------
# Layout and views of the corner
# ----------------------------------------------------------------------------
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macro_cells {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_cells { read_lef $lef_dir/$macro.lef }

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] { read_liberty $file }
  }
}
foreach macro $macro_cells { read_liberty $lib_dir/$macro.lib }

read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock trees traced from the ports
# ----------------------------------------------------------------------------
# Every pin on the way from a clock port to a register or macro clock pin
# belongs to the tree. Clock gates pass the clock on, and every macro pin
# on a clock net is taken as a clock pin.
proc trace_tree {port_name} {
  set tree_pins {}
  set sinks {}
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set nets [get_nets [$port_net getName]]
  set seen_cells {}
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        lappend tree_pins $pin
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fake* $master] ||
            (![string match ICG* $master] && [get_property $pin is_register_clock])} {
          lappend sinks $pin
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $seen_cells $name]} continue
        dict set seen_cells $name 1
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend tree_pins $output
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} { lappend next $output_net }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets]} { error "the $port_name tree is deeper than 64 levels" }
  list $tree_pins $sinks
}

proc sink_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^fake} $master]}      { return macro }
  if {[regexp {^(DLL|DHL)} $master]} { return latch }
  return flop
}

set out [open $out_file w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "parasitics $parasitics"

# ----------------------------------------------------------------------------
# Arrivals at the clk sinks
# ----------------------------------------------------------------------------
# Latencies are late rising arrivals, OCV derates included, counted from
# the arrival at the clk port itself.
if {$mode eq "func"} {
  report_clock_latency -clock clk
  # The port's own arrival is read from its vertex, in seconds, since pin
  # properties are not defined on a port.
  set port_vertex  [lindex [[sta::get_port_pin [get_ports clk]] vertices] 0]
  set port_arrival [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $port_vertex rise max] arrival]}]
  lassign [trace_tree clk] clk_pins clk_sinks
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $out "macro [$inst getName]" }
  }
  foreach pin $clk_sinks {
    set kind [sink_kind $pin]
    if {$kind eq "latch"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    puts $out [format "sink %s %s %.2f" $kind [get_full_name $pin] [expr {$arrival - $port_arrival}]]
  }
}

# ----------------------------------------------------------------------------
# Slew on every clock-tree pin
# ----------------------------------------------------------------------------
if {$clock_slew_limit eq ""} {
  puts $out "slew_limit none"
} else {
  if {$clock_slew_clocks eq ""} { set clock_slew_clocks [lmap clock [all_clocks] { get_name $clock }] }
  puts $out "slew_limit $clock_slew_limit [lsort -unique $clock_slew_clocks]"
  foreach clock [lsort -unique $clock_slew_clocks] {
    set source [get_property [get_clocks $clock] sources]
    foreach port $source {
      lassign [trace_tree [get_name $port]] tree_pins sinks
      foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        puts $out [format "slew %s %s %.2f" $clock [get_full_name $pin] $slew]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Hold buffers and Vt mix
# ----------------------------------------------------------------------------
# Cells added by hold repair carry its name prefix or are HB delay cells,
# which no other repair may use.
if {$corner eq "SS" && $mode eq "func"} {
  set block [ord::get_db_block]
  set cell_count 0
  set slvt_count 0
  set cell_area  0.0
  set hold_area  0.0
  set hold_count 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_count }
    if {[string match hold* [$inst getName]] || [string match HB* $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $out [format "cells %d slvt %d area %.3f hold_cells %d hold_area %.3f" \
    $cell_count $slvt_count $cell_area $hold_count $hold_area]
}

close $out
puts "clock_tree: $corner $mode written to $out_file"

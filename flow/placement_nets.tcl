# ============================================================================
# placement_nets.tcl : gain table and input bus nets of a placed stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set database $::env(NETS_DB)
set record   [open $::env(NETS_REPORT) w]

read_libraries
read_db $database
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} { return {} }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc half_perimeter {box} {
  if {![llength $box]} { return 0.0 }
  lassign $box lx ly ux uy
  um [expr {$ux - $lx + $uy - $ly}]
}

proc net_group {name nets} {
  set total 0.0
  set longest 0.0
  foreach net $nets {
    set length [half_perimeter [net_box $net]]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  puts $::record [format "%-14s nets %4d  length_um %9.1f  longest_um %7.1f" $name [llength $nets] $total $longest]
}

proc worst_setup {name args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} { error "no timing path for $name" }
  puts $::record [format "%-14s setup_slack_ps %7.1f" $name [get_property [lindex $paths 0] slack]]
}

# ----------------------------------------------------------------------------
# Gain table
# ----------------------------------------------------------------------------
set gain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_detect.* [$inst getName]]} { lappend gain $inst }
}
if {[llength $gain] != 1} { error "found [llength $gain] gain tables" }
set gain [lindex $gain 0]
set gain_nets {}
foreach iterm [$gain getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[[$iterm getMTerm] getName] eq "clk"} continue
  if {$net ni $gain_nets} { lappend gain_nets $net }
}
set box [$gain getBBox]
puts $record [format "gain_table     at_um %.3f %.3f  orient %s" [um [$box xMin]] [um [$box yMin]] [$gain getOrient]]
net_group gain_table $gain_nets
set gain_name [$gain getName]
worst_setup gain_read  -from [get_cells $gain_name]
worst_setup gain_write -to [get_cells $gain_name]

# ----------------------------------------------------------------------------
# Input bus
# ----------------------------------------------------------------------------
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend input_nets [$bterm getNet] }
}
net_group input_bus $input_nets
worst_setup input_bus -from [get_ports in_*]

# The input registers' outputs carry the samples on to the detector. The
# ports reach them through buffers and the gate that zeroes idle pairs.
proc registers_behind {net depth} {
  lappend ::input_cone $net
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      lappend found $inst
    } elseif {$depth < 4 && [regexp {^(BUF|INV|AND2)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set input_cone {}
set register_nets {}
foreach net $input_nets {
  foreach inst [registers_behind $net 0] {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && $output ni $register_nets} { lappend register_nets $output }
  }
}
set input_cone [lsort -unique $input_cone]
net_group input_cone $input_cone
net_group input_stage $register_nets

proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $insts]
  format "%.1f %.1f" [um [expr {$sx / $count}]] [um [expr {$sy / $count}]]
}
set registers {}
foreach net $register_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend registers [$iterm getInst] }
  }
}
set pin_ys {}
foreach net $input_nets {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend pin_ys [um [[$bpin getBBox] yMin]] }
  }
}
set detector {}
foreach inst [$block getInsts] {
  if {[string match u_detect.* [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend detector $inst }
}
puts $record [format "input_pins     west_y_um %.1f to %.1f" [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys]]
puts $record "input_regs     centroid_um [centroid $registers]"
puts $record "detector       centroid_um [centroid $detector]"

# ----------------------------------------------------------------------------
# Detector-to-generator bus and the engine's shadow-write bus
# ----------------------------------------------------------------------------
# The detector and allocator's nets that reach a generator, and the nets from
# the engine's shadow-write registers on through buffers and inverters to
# the kernel macros and their wrappers. Registers drive through QN, so a
# bus net is followed on through buffers and inverters.
proc nets_ahead {net depth} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 4 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[nets_ahead [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
proc reaches_generator {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^gen_pulse} [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}
set detector_bus {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set from_detector 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^u_(detect|alloc)\.} [[$iterm getInst] getName]]} { set from_detector 1 }
  }
  if {!$from_detector} continue
  set cone [nets_ahead $net 0]
  set hit 0
  foreach member $cone { if {[reaches_generator $member]} { set hit 1 } }
  if {$hit} { lappend detector_bus {*}$cone }
}
set detector_bus [lsort -unique $detector_bus]
if {![llength $detector_bus]} { error "no net runs from the detector to a generator" }
net_group detector_bus $detector_bus
worst_setup detector_bus -from [get_cells {u_detect.* u_alloc.*}] -to [get_cells {gen_pulse*}]

set shadow_bus {}
foreach inst [$block getInsts] {
  if {![regexp {^u_engine\.u_window\.shadow_(we|addr|wdata)_q} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend shadow_bus {*}[nets_ahead [$iterm getNet] 0] }
  }
}
set shadow_bus [lsort -unique $shadow_bus]
if {![llength $shadow_bus]} { error "no shadow-write register found in the engine" }
net_group shadow_bus $shadow_bus
worst_setup shadow_bus -from [get_cells {u_engine.u_window.shadow_*}]

# ----------------------------------------------------------------------------
# Kernel read buses
# ----------------------------------------------------------------------------
# Each kernel macro's read data, from its output pins on through buffers and
# inverters to the generator's multipliers
set kernel_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { lappend kernel_macros [list [$inst getName] $inst] }
}
if {![llength $kernel_macros]} { error "no kernel macro found" }
foreach entry [lsort -dictionary -index 0 $kernel_macros] {
  lassign $entry name inst
  if {![regexp {gen_pulse\\?\[(\d)\\?\]\.u_pulse_gen\.u_kernel_(\d)} $name -> generator half]} { error "kernel macro $name" }
  set read_bus {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend read_bus {*}[nets_ahead [$iterm getNet] 0] }
  }
  net_group kernel_${generator}_$half [lsort -unique $read_bus]
}

# ----------------------------------------------------------------------------
# All signal nets
# ----------------------------------------------------------------------------
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { lappend signal_nets $net }
}
net_group all_signals $signal_nets

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The input bus crosses the engine's channels where one of its guides on a
# layer below M5 lies over a blocked channel.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(NETS_REPORT).congestion

# The router writes no congestion report when no gcell edge is left over.
set overflow 0
if {[file exists $::env(NETS_REPORT).congestion]} {
  set congestion [open $::env(NETS_REPORT).congestion]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
}
puts $record [format "global_route   overflowing_gcell_edges %d" $overflow]

set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box dx]] < 20.0} { lappend channels $box }
}
set crossing 0
foreach net [concat $input_cone $register_nets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set hit 0
    foreach channel $channels {
      if {[$box xMin] < [$channel xMax] && [$channel xMin] < [$box xMax] &&
          [$box yMin] < [$channel yMax] && [$channel yMin] < [$box yMax]} { set hit 1 }
    }
    if {$hit} { incr crossing; break }
  }
}
puts $record [format "input_bus      nets_over_channels %d of %d" $crossing [expr {[llength $input_cone] + [llength $register_nets]}]]

set guide_length 0.0
foreach net $signal_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guide_length [expr {$guide_length + [um [expr {max([$box dx], [$box dy])}]]}]
  }
}
puts $record [format "all_signals    guide_length_um %.0f" $guide_length]

estimate_parasitics -global_routing
worst_setup gain_read_grt  -from [get_cells $gain_name]
worst_setup gain_write_grt -to [get_cells $gain_name]
worst_setup input_bus_grt  -from [get_ports in_*]
puts $record [format "design         setup_wns_grt_ps %.1f" [sta::worst_slack -max]]
puts $record [format "design         setup_tns_grt_ps %.1f" [sta::total_negative_slack -max]]
close $record

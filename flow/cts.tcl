# ============================================================================
# cts.tcl : clock trees, SRAM clock branch and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_corner_stage place
read_constraints
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, near M2's; the trees are
# routed on M4 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The builder would put the SRAMs on a macro tree of their own, clocked well
# apart from the flops. Each single-port macro is clocked through its own
# gate, fixed beside it at placement; the gate's clock input is left out of
# the register tree, as are the delay line's two ungated pins. All of them
# join the SRAM branch once the register tree stands.
set branch_sinks {}
set delay_line_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      lappend delay_line_pins $iterm
      $iterm disconnect
    } else {
      set gate_clock [$gate findITerm CLK]
      lappend branch_sinks $gate_clock
      $gate_clock disconnect
    }
  }
}
puts "SRAM branch: [llength $branch_sinks] macro gates, [llength $delay_line_pins] ungated pins"
if {[llength $branch_sinks] != 20 || [llength $delay_line_pins] != 2} {
  error "expected 20 macro gates and the delay line's 2 clock pins off the tree"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# -max_skew keeps the builder from spending skew on data paths; the SRAMs'
# own lead comes on top of it.
set tree_skew    35
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer  BUFx12f_ASAP7_75t_L

clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -max_skew $tree_skew -apply_ndr half

# A clock of a few registers can be left without a tree; it gets one buffer.
foreach clock_port {clk ring_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $root_buffer -net [$net getName] \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
  }
}

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------
# The SRAMs hang on the register tree through a branch of their own. Its
# sinks are the 20 macro gates' clock inputs and a pair of buffers beside
# the delay line, which stand in for a gate's delay on its two ungated pins.
# The builder balances the branch at the macro pins, counting each gate and
# its leaf. The delay line's buffers take the sizes that put its pins
# nearest the gated pins' mean within the branch's slew; the root buffer,
# which stands by the tree's root, and the register tree's delay then take
# the trunk net and sizes that put the mean of the 22 macro clock pins
# macro_lead ahead of the flops' mean. The lead gives the SRAMs' 50 ps input
# hold room at the fast corner. It is aimed 20 ps above the window's floor
# of 25 ps, since the routed lead came out up to 8 ps below the placement
# estimate aimed here.
set macro_lead    45.0
set branch_skew   10
set branch_slew   45
set root_sizes    {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set match_delays  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set match_sizes   {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc macro_offset {} {
  estimate_parasitics -placement
  lassign [clock_sinks clk] flops macros
  expr {[dict get [arrival_stats $flops arrival_max_rise] mean] - \
        [dict get [arrival_stats $macros arrival_max_rise] mean]}
}

# The branch carries a gate and its leaf, 40 to 50 ps at SS, and even from
# the port its macro pins arrive less than 25 ps ahead of the flops' mean. A
# buffer between the port and the register tree's root delays the flops
# instead; its size is chosen below with the branch root's.
set port_net [[$block findBTerm clk] getNet]
set root_box [[[lindex [$port_net getITerms] 0] getInst] getBBox]
set root_x   [expr {[$root_box xMin] / double($dbu)}]
set root_y   [expr {[$root_box yMin] / double($dbu)}]
set register_delay [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$port_net getName] \
  -location [list $root_x $root_y] -buffer_name clock_register_delay -net_name clk_registers]
set register_delay [$block findInst [get_full_name $register_delay]]
set delay_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Trunk nets: the port's net and those of the next two levels of buffers
set trunk    [list $port_net]
set frontier [list $port_net]
foreach level {1 2} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [output_net $inst]
      }
    }
  }
  lappend trunk {*}$next
  set frontier $next
}

# Delay line buffers, beside its clock pins: a strong one drives the two
# pins, a small one ahead of it makes up the rest of a gate's delay.
set delay_line [[lindex $delay_line_pins 0] getInst]
set delay_line_box [[lindex $delay_line_pins 0] getBBox]
set match_net [odb::dbNet_create $block delay_line_clock]
$match_net setSigType CLOCK
foreach iterm $delay_line_pins { $iterm connect $match_net }
set match_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] delay_line_clock_buffer]
[$match_buffer findITerm Y] connect $match_net
set match_feed [odb::dbNet_create $block delay_line_clock_feed]
$match_feed setSigType CLOCK
[$match_buffer findITerm A] connect $match_feed
set match_delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] delay_line_clock_delay]
[$match_delay findITerm Y] connect $match_feed
foreach inst [list $match_buffer $match_delay] {
  $inst setLocation [$delay_line_box xMin] [$delay_line_box yMin]
  $inst setPlacementStatus PLACED
}
set match_input [$match_delay findITerm A]
lappend branch_sinks $match_input

set sink_pins {}
foreach iterm $branch_sinks {
  $iterm connect [lindex $trunk 0]
  lappend sink_pins [get_full_name [pin_of $iterm]]
}
set branch_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $sink_pins \
  -location [list $root_x $root_y] -buffer_name macro_clock_root -net_name macro_clock]
set branch_root [$block findInst [get_full_name $branch_root]]
set branch_net  [output_net $branch_root]
detailed_placement
clock_tree_synthesis -clk_nets [$branch_net getName] -root_buf $root_buffer -buf_list $tree_buffers \
  -max_skew $branch_skew -max_slew $branch_slew -apply_ndr none

# The leaves from each gate and from the delay line's buffer run up to 45 um
# to pins that face a blocked channel. They get double width and spacing,
# which about halves their resistance and the slew at the SRAM.
create_ndr -name macro_clock_wide -width *2 -spacing *2
set leaf_nets [list [$match_net getName]]
foreach iterm $branch_sinks {
  if {$iterm eq $match_input} continue
  lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
foreach net $leaf_nets { assign_ndr -ndr macro_clock_wide -net $net }

proc delay_line_offset {} {
  global delay_line_pins
  estimate_parasitics -placement
  lassign [clock_sinks clk] flops macros
  set gated {}
  set ungated {}
  foreach pin $macros {
    if {[lsearch -exact [lmap iterm $delay_line_pins { get_full_name [pin_of $iterm] }] [get_full_name $pin]] >= 0} {
      lappend ungated $pin
    } else {
      lappend gated $pin
    }
  }
  expr {[dict get [arrival_stats $ungated arrival_max_rise] mean] - \
        [dict get [arrival_stats $gated arrival_max_rise] mean]}
}

set best {}
foreach delay_name $match_delays {
  $match_delay swapMaster [[ord::get_db] findMaster $delay_name]
  foreach master_name $match_sizes {
    $match_buffer swapMaster [[ord::get_db] findMaster $master_name]
    set error [delay_line_offset]
    set slew [tcl::mathfunc::max {*}[lmap iterm $delay_line_pins { get_property [pin_of $iterm] slew_max }]]
    if {$slew > $branch_slew} continue
    if {$best eq "" || abs($error) < abs([lindex $best 2])} { set best [list $delay_name $master_name $error $slew] }
  }
}
if {$best eq ""} { error "no delay line buffer keeps its pins within $branch_slew ps" }
lassign $best delay_name master_name error slew
$match_delay swapMaster [[ord::get_db] findMaster $delay_name]
$match_buffer swapMaster [[ord::get_db] findMaster $master_name]
puts [format "delay line buffers %s and %s, pins off the gated pins' mean by %+.1f, slew %.1f" \
  $delay_name $master_name $error $slew]

set best {}
set root_input [$branch_root findITerm A]
foreach delay_size $delay_sizes {
  $register_delay swapMaster [[ord::get_db] findMaster $delay_size]
  foreach net $trunk {
    $root_input disconnect
    $root_input connect $net
    foreach master_name $root_sizes {
      $branch_root swapMaster [[ord::get_db] findMaster $master_name]
      set error [expr {[macro_offset] - $macro_lead}]
      if {$best eq "" || abs($error) < abs([lindex $best 3])} {
        set best [list $delay_size $net $master_name $error]
      }
    }
  }
}
lassign $best delay_size net master_name error
$register_delay swapMaster [[ord::get_db] findMaster $delay_size]
$root_input disconnect
$root_input connect $net
$branch_root swapMaster [[ord::get_db] findMaster $master_name]
puts [format "register tree delayed by %s, macro branch on %s with %s, lead off by %+.1f" \
  $delay_size [$net getName] $master_name $error]
detailed_placement
estimate_parasitics -placement
puts [format "delay line pins off the gated pins' mean by %+.1f after the root's choice" [delay_line_offset]]

# The branch sets the SRAMs' lead, so repair leaves its root, the delay
# line's buffers and the register tree's delay as they are.
set_dont_touch [get_cells [list [$branch_root getName] [$match_buffer getName] [$match_delay getName] \
  [$register_delay getName]]]
write_clock_report clk $flow_dir/cts_clock_before_repair.rpt

# ----------------------------------------------------------------------------
# Setup repair at both corners
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# Synthesis maps about a sixth of the cells to SLVT, and setup repair's
# resizing of the whole design, which moved most of them back to LVT, can
# be taken back by the repair itself. An SLVT cell whose worst path keeps
# the recovery slack goes back to LVT here, and setup repair then mends
# any path that the swaps took too far, so SLVT stays where a path needs it.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} continue
  if {[$inst isDoNotTouch]} continue
  set lvt [$db findMaster $lvt_name]
  if {$lvt eq "NULL"} continue
  set slack inf
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack < $power_recovery_slack} continue
  $inst swapMaster $lvt
  incr swapped
}
puts "SLVT cells back to LVT: $swapped"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The HB delay cells are freed for hold repair alone; every other step keeps
# them barred.
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / double($::dbu * $::dbu)}
}

set area_before_hold [standard_cell_area]
set_sram_hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set area_after_hold [standard_cell_area]
set hold_share [expr {100.0 * ($area_after_hold - $area_before_hold) / $area_after_hold}]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set figures [write_clock_report clk $flow_dir/cts_clock.rpt]
write_clock_report ring_clk $flow_dir/cts_ring_clock.rpt
report_clock_skew                                                 > $flow_dir/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $flow_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $flow_dir/cts_hold_paths.rpt

set record [open $flow_dir/cts.rpt w]
puts $record [format "setup_wns_ps          %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $record [format "setup_tns_ps          %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $record [format "hold_wns_ps           %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $record [format "standard_cell_um2     %.1f" $area_after_hold]
puts $record [format "hold_buffer_share_pct %.2f" $hold_share]
foreach corner {slow fast} {
  puts $record [format "%-6s skew_ps %.1f insertion_ps %.1f macro_lead_ps %.1f" $corner \
    [dict get $figures $corner skew] [dict get $figures $corner insertion] \
    [dict get $figures $corner macro_lead]]
}
close $record

write_stage cts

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
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The builder would put the SRAMs on a macro tree of their own, clocked well
# apart from the flops. They are left out and joined to the register tree
# once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [list $iterm [$net getName]]
    $iterm disconnect
  }
  if {[llength $pins]} { lappend macro_clock_pins [list $inst $pins] }
}
puts "macro clock pins off the tree: [llength $macro_clock_pins] macros"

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
# Macro clock branch
# ----------------------------------------------------------------------------
# The SRAMs hang on the register tree through a branch of their own, which
# the builder balances over them alone. Its root buffer stands by the tree's
# root and takes the trunk net and size that put the SRAMs macro_lead ahead
# of the flops' mean. That lead gives the SRAMs' 50 ps input hold room at the
# fast corner.
set macro_lead    35.0
set branch_skew   10
set branch_slew   45
set root_sizes    {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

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

# Trunk nets: the port's net and those of the next two levels of buffers
set port_net [[$block findBTerm clk] getNet]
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
set root_box [[[lindex [$port_net getITerms] 0] getInst] getBBox]
set root_x   [expr {[$root_box xMin] / double($dbu)}]
set root_y   [expr {[$root_box yMin] / double($dbu)}]

set macro_pins {}
foreach entry $macro_clock_pins {
  foreach pin [lindex $entry 1] {
    [lindex $pin 0] connect [lindex $trunk 0]
    lappend macro_pins [get_full_name [pin_of [lindex $pin 0]]]
  }
}
set branch_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $macro_pins \
  -location [list $root_x $root_y] -buffer_name macro_clock_root -net_name macro_clock]
set branch_root [$block findInst [get_full_name $branch_root]]
set branch_net  [output_net $branch_root]
clock_tree_synthesis -clk_nets [$branch_net getName] -root_buf $root_buffer -buf_list $tree_buffers \
  -max_skew $branch_skew -max_slew $branch_slew -apply_ndr none

set best {}
set root_input [$branch_root findITerm A]
foreach net $trunk {
  $root_input disconnect
  $root_input connect $net
  foreach master_name $root_sizes {
    $branch_root swapMaster [[ord::get_db] findMaster $master_name]
    set error [expr {[macro_offset] - $macro_lead}]
    if {$best eq "" || abs($error) < abs([lindex $best 2])} { set best [list $net $master_name $error] }
  }
}
lassign $best net master_name error
$root_input disconnect
$root_input connect $net
$branch_root swapMaster [[ord::get_db] findMaster $master_name]
puts [format "macro branch on %s with %s, lead off by %+.1f" [$net getName] $master_name $error]
detailed_placement

# Pins that face a blocked channel have their leaf buffer up to 45 um away.
# Those wires get double width and spacing, which about halves their
# resistance and the slew at the SRAM.
create_ndr -name macro_clock_wide -width *2 -spacing *2
foreach pin $macro_pins {
  assign_ndr -ndr macro_clock_wide -net [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
estimate_parasitics -placement

# The branch sets the SRAMs' lead, so repair leaves its root as it is.
set_dont_touch [get_cells [$branch_root getName]]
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

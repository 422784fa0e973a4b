# ============================================================================
# evansite_cfr.common.sdc : clocks, ports and exceptions of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# An SRAM's gate drives a leaf of up to 46 um into the macro's 25 fF pin,
# where even the largest gate cell gives about 62 ps at SS, and the tree's
# trunk runs at about 67 ps. Every clock pin is held to 75 ps.
set_max_transition 75.0 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is static within a mode: 0 for capture in functional mode, 1 in
# scan shift, where the chains replace the functional paths.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the derate
# of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Sample interface (clk)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

set sample_inputs  [get_ports {in_valid in_data[*]}]
set sample_outputs [get_ports {out_valid out_data[*]}]

set_input_delay  {*}$clk_outside -max $sample_in_budget  $sample_inputs
set_input_delay  {*}$clk_outside -min 0.0                $sample_inputs
set_output_delay {*}$clk_outside -max $sample_out_budget $sample_outputs
set_output_delay {*}$clk_outside -min 0.0                $sample_outputs

set_input_delay  {*}$clk_outside -max $frame_sync_budget [get_ports frame_sync]
set_input_delay  {*}$clk_outside -min 0.0                [get_ports frame_sync]

# ----------------------------------------------------------------------------
# Scan interface (clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Configuration ring (ring_clk)
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]

set_input_delay  {*}$ring_clk_outside -max $ring_in_budget  $ring_inputs
set_input_delay  {*}$ring_clk_outside -min 0.0              $ring_inputs
set_output_delay {*}$ring_clk_outside -max $ring_out_budget $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0.0              $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous. Each gets half of its clock's period
# outside, like the other ports, so that its path to the synchronizer is timed.
set_input_delay  {*}$clk_outside      -max [expr {0.5 * $clk_period}]      [get_ports rst_n]
set_input_delay  {*}$clk_outside      -min 0.0                             [get_ports rst_n]
set_input_delay  {*}$ring_clk_outside -max [expr {0.5 * $ring_clk_period}] [get_ports ring_rst_n]
set_input_delay  {*}$ring_clk_outside -min 0.0                             [get_ports ring_rst_n]

# rst_n enters a two-flop reset synchronizer on clk. One clk period, outside
# delay included, bounds its spread over the die; the synchronizer stands in
# for the clock relation.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# No hold check on the asynchronous rst_n: the synchronizer takes any phase.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters a two-flop reset synchronizer on ring_clk, bounded by one
# ring_clk period for the same reason.
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring_rst_n: the synchronizer takes any phase.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
set crossing_bound [expr {min($clk_period, $ring_clk_period)}]

# The clocks are asynchronous. Every crossing is a Gray-coded FIFO pointer, a
# FIFO word qualified by such a pointer, or a reset copy, each into a two-flop
# synchronizer. The shorter period bounds each path, so the bits of a pointer
# arrive within one cycle of the faster clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound in the other direction, for the same reason.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the synchronizers stand in.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

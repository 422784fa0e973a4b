# ============================================================================
# settings.tcl : kit files and settings common to the flow stages
# ============================================================================

set top          evansite_cfr
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set synth_dir    $::env(SYNTH_DIR)
set sdc_func     $::env(SDC_FUNC)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set macro_cells {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64}

set lef_files [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_cells { lappend lef_files $lef_dir/$macro.lef }

# Slow corner: LVT first, then SLVT, macros last
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_cells { lappend lib_files $lib_dir/$macro.lib }

# Fast corner: the same cells at FF. The SRAMs have one typical view, which
# serves both corners under their wider derate.
set fast_lib_files [lmap file $lib_files { string map {_SS_ _FF_} $file }]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site               asap7sc7p5t
# Starting utilization: cells after scan plus macros, over the core less the
# keep-out. The floorplan check holds each outline's to its own target.
set utilization_margin 0.005

# What belongs to one outline (die and core, keep-out, macro arrangement,
# pin stretches, the abstract that holds the pins, view names, starting
# utilization and placement density) stands in a file of its own, named by
# OUTLINE.
if {![info exists ::env(OUTLINE)] || $::env(OUTLINE) eq ""} { error "OUTLINE names no layout" }
set outline      $::env(OUTLINE)
set outline_file [file join [file dirname [info script]] outline_$outline.tcl]
if {![file exists $outline_file]} { error "outline $outline has no settings file $outline_file" }
source $outline_file

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set macro_halo         2.0
set pin_layer_h        M4
set pin_layer_v        M5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Units that get clusters of their own, with the clock of their spare flops
set spare_units {
  engine        clk
  generator_0   clk
  generator_1   clk
  generator_2   clk
  detector      clk
  output        clk
  delay_line    clk
  configuration clk
  ring          ring_clk
}

proc spare_unit_of {name} {
  switch -regexp -matchvar found -- $name {
    {^u_engine\.}                  { return engine }
    {^gen_pulse\\?\[(\d)\\?\]\.} { return generator_[lindex $found 1] }
    {^u_(detect|alloc)\.}          { return detector }
    {^u_output\.}                  { return output }
    {^u_delay\.}                   { return delay_line }
    {^u_(config|cmd_fifo|rsp_fifo)\.} { return configuration }
    {^u_ring_if\.}                 { return ring }
  }
  return ""
}

# One cluster, as the specification derives it
set spare_cluster_cells {
  SDFHx1_ASAP7_75t_L  2
  INVx1_ASAP7_75t_L   2
  INVx3_ASAP7_75t_L   1
  BUFx4f_ASAP7_75t_L  1
  AND2x2_ASAP7_75t_L  1
  OR2x2_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L  1
  XNOR2x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L  1
}
set spare_tie_cell   TIELOx1_ASAP7_75t_L
set spare_tile       35.0
set spare_tile_cells 100
set spare_reach      40.0

# ----------------------------------------------------------------------------
# Routing and repair
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set max_signal_layer   M7
# With no adjustment, global routing filled the gcells at the pins of the
# engine's west column to 121% of what detailed routing can use. A quarter
# off every layer spreads the routes to 99% at most.
set route_adjustments  {M2-M7 0.25}

# Every *xp* and *x1p* cell is barred to ease congestion, as the platform
# does. Only hold repair takes the HB delay cells back, so that no other
# repair uses them as buffers.
set layout_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* ICG* SDFL*}
set hold_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Each threshold voltage is filled with its own fillers, so implants stay whole.
set fill_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair margins over the global-route estimates. Against sign-off's
# extraction of the same layout, estimates read near-critical setup 7 ps or
# more pessimistic (run timing_correlation), so setup needs no margin. They
# read hold at FF optimistic by up to 11.3 ps at flop and scan inputs and
# 22.2 ps at SRAM inputs on the release 1.0 layout (run timing_correlation),
# where pin access wires are estimated long. On the 1.1 layout (make
# hold-gap, run release_1_1) the worst gaps are 20.2 and 23.9 ps, on ends
# estimated at 39.6 and 54.3 ps, and at most 7.3 and 7.8 ps on the ends that
# repair left within 10 ps of its margin. An end left at the margin so
# keeps at least 7.7 ps (SRAM 18.2), and one 10 ps above it at least 4.8 ps
# (SRAM 12.1).
set setup_margin     0.0
set hold_margin      15.0
set sram_hold_margin 26.0

# SLVT cells with this much setup slack go back to LVT after the tree
set power_recovery_slack 60.0

# The SDC's hold uncertainty, which a pin's own uncertainty replaces
set hold_uncertainty 8.0

# ----------------------------------------------------------------------------
# Steps common to the stages
# ----------------------------------------------------------------------------
proc read_libraries {} {
  foreach file $::lib_files { read_liberty $file }
}

proc read_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
}

# From the clock tree on, repair and reports see both corners.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach file $::lib_files      { read_liberty -corner slow $file }
  foreach file $::fast_lib_files { read_liberty -corner fast $file }
}

proc read_corner_stage {stage} {
  read_corner_libraries
  read_db $::flow_dir/$stage.odb
}

proc read_constraints {} {
  read_sdc $::sdc_func
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops any drop
  # analysis of the mesh; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::layout_dont_use
}

# SRAM inputs get their larger hold margin as extra hold uncertainty at the
# SRAM clock pins, in repair sessions only.
proc set_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $pins
}

# Signal pin rectangles of a LEF abstract: name to {layer lx ly ux uy} in um
proc abstract_pins {path} {
  set pins {}
  set channel [open $path]
  set pin_name ""
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      PIN   { set pin_name [lindex $fields 1] }
      USE   { if {[lindex $fields 1] in {POWER GROUND}} { set pin_name "" } }
      LAYER { set pin_layer [lindex $fields 1] }
      RECT  {
        if {$pin_name eq ""} continue
        if {[dict exists $pins $pin_name]} { error "pin $pin_name has more than one rectangle in $path" }
        dict set pins $pin_name [list $pin_layer {*}[lrange $fields 1 4]]
      }
      END   { if {[lindex $fields 1] eq $pin_name} { set pin_name "" } }
      OBS   { break }
    }
  }
  close $channel
  return $pins
}

proc write_stage {stage} {
  write_db      $::flow_dir/$stage.odb
  write_def     $::flow_dir/$stage.def
  write_verilog $::flow_dir/$stage.v
}

# ============================================================================
# outline_evansite_cfr_wide.tcl : what the 3:1 derivative layout has of its own
# ============================================================================
# Release 4.0's second layout of the same netlist, for a chip that stacks its
# slices in a column. Expressions in braces are read by the floorplan script
# and its check, with W and H the die's width and height, and core_lx,
# core_ly, keepout_lx, keepout_ly, engine_top, delay_top and clk_x as the
# floorplan derives them.

set view_name evansite_cfr_wide

# Outline from 52% starting utilization over the core less the keep-out on
# the frozen netlist: 373 rows give 51.89%, 372 rows 52.18%. Release 3.0's
# margins of 4.32 um east and west and 2.16 um north and south stay, so the
# die is 3:1 and the core 3.04:1.
set die_size    {315.090 105.030}
set core_size   {306.450 100.710}
set die_ratio   3.0
set core_ratio  3.043

# Keep-out: the union of the requirements' quarter of the width by a third
# of the height and release 3.0's 63.342 x 42.390 um PLL rectangle, that is
# a quarter of the width by 42.390 um, on the site and row grid.
set keepout_origin {236.304 62.640}

# Starting utilization is taken over the core less this drawn keep-out, as
# the derivative's outline was chosen.
set utilization_keepout_origin $keepout_origin

# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------
# Two were placed and globally routed on this outline (run wide_floorplan):
#   A  two_high_gain_west  engine two high from 0.1 W to 0.46 W, the gain
#                          table and the detector west of it
#   B  one_row             engine in one row along the south edge from the
#                          core's west edge to 0.56 W, blocked channels of
#                          at least 10 um, the gain table, the detector and
#                          the engine's logic north of it
# ARRANGEMENT in the environment selects the other one for that record.
set arrangement one_row
if {[info exists ::env(ARRANGEMENT)] && $::env(ARRANGEMENT) ne ""} { set arrangement $::env(ARRANGEMENT) }
set kernel_west 0.5

switch -- $arrangement {
  two_high_gain_west {
    set engine_extent {0.1 0.46}
    set engine_levels 2
    set pin_stretches {
      {^in_}                  left   {2.0}               {$H - 2.0}          group
      {^out_}                 right  {$delay_top}        {$keepout_ly - 2.0} group
      {^clk$}                 top    {$clk_x - 1.0}      {$clk_x + 1.0}      single
      {^scan_}                top    {0.55 * $W}         {$clk_x - 4.0}      group
      {^(rst_n|frame_sync)$}  bottom {0.5 * $W}          {0.6 * $W}          single
      {^ring_}                bottom {0.6 * $W}          {0.8 * $W}          group
    }
    set macro_regions {
      {^u_engine\.}  {$lx >= 0.1 * $W - 0.06 && $ux <= 0.46 * $W && $ly < $core_ly + 0.01}
      {^u_detect\.}  {$ux <= 0.1 * $W && $ly < $core_ly + 0.01}
      {^gen_pulse}   {$lx >= 0.5 * $W && $ux <= $keepout_lx + 0.01 && $ly >= $H / 2}
      {^u_delay\.}   {$lx >= 0.9 * $W && $uy <= $keepout_ly}
    }
  }
  one_row {
    set engine_extent {0.0 0.56}
    set engine_levels 1
    set pin_stretches {
      {^in_}                  left   {$engine_top + 2.0} {$H - 2.0}          group
      {^out_}                 right  {$delay_top}        {$keepout_ly - 2.0} group
      {^clk$}                 top    {$clk_x - 1.0}      {$clk_x + 1.0}      single
      {^scan_}                top    {0.55 * $W}         {$clk_x - 4.0}      group
      {^(rst_n|frame_sync)$}  bottom {0.58 * $W}         {0.62 * $W}         single
      {^ring_}                bottom {0.62 * $W}         {0.8 * $W}          group
    }
    set macro_regions {
      {^u_engine\.}  {$ux <= 0.56 * $W && $ly < $core_ly + 0.01}
      {^u_detect\.}  {$ux <= 0.3 * $W && $ly >= $engine_top}
      {^gen_pulse}   {$lx >= 0.5 * $W && $ux <= $keepout_lx + 0.01 && $ly >= $H / 2}
      {^u_delay\.}   {$lx >= 0.9 * $W && $uy <= $keepout_ly}
    }
  }
  default { error "arrangement $arrangement is not one of this outline's" }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Chosen once by the pin placer from the data flow within the stretches
# above, then held to this layout's committed abstract.
set pin_abstract views/evansite_cfr_wide.lef

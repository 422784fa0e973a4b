# ============================================================================
# outline_evansite_cfr.tcl : what the 2:1 layout has of its own
# ============================================================================
# The flow's stage scripts serve both outlines; settings.tcl sources the file
# of the outline that make's OUTLINE names. Expressions in braces are read by
# the floorplan script and its check, with W and H the die's width and
# height, and core_lx, core_ly, keepout_lx, keepout_ly, engine_top,
# delay_top and clk_x as the floorplan derives them.

# Names of the layout's hand-off views
set view_name evansite_cfr

# Outline frozen at RTL freeze (run rtl_freeze) from 52% starting
# utilization; the floorplan check holds the starting utilization to it.
set die_size    {253.260 126.630}
set core_size   {244.620 122.310}
set die_ratio   2.0
set core_ratio  2.0

# Keep-out for the sample-clock PLL: the requirements' quarter of the width
# by a third of the height, its lower left corner snapped down onto the
# site and row grid; it reaches the die's north-east corner.
set keepout_origin {189.918 84.240}

# Starting utilization is taken over the core less the requirements'
# quarter of the width by a third of the height (from 0.75 W and 2/3 H), as
# the outline was fixed at RTL freeze; the drawn keep-out above is that
# rectangle snapped down by part of a site and a row.
set utilization_keepout_origin {189.945 84.420}

# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------
# Engine macros two high in the south between the extents, as fractions of
# W, anchored at the west extent; the gain table stands back to back with
# the engine's east column. Kernel macros two high in the north from 0.5 W
# to the keep-out, anchored at the keep-out.
set arrangement    two_high_gain_east
set engine_extent  {0.15 0.5}
set engine_levels  2
set kernel_west    0.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Chosen once by the pin placer within these stretches (edge, from, to in um
# along the edge), then held to the committed abstract since release 1.1.
# Buses are kept in order as a group.
set pin_abstract views/evansite_cfr.lef
set pin_stretches {
  {^in_}                  left   {$engine_top + 2.0} {$H - 2.0}          group
  {^out_}                 right  {$delay_top}        {$keepout_ly - 2.0} group
  {^clk$}                 top    {$clk_x - 1.0}      {$clk_x + 1.0}      single
  {^scan_}                top    {0.55 * $W}         {$clk_x - 4.0}      group
  {^(rst_n|frame_sync)$}  bottom {0.5 * $W}          {0.6 * $W}          single
  {^ring_}                bottom {0.6 * $W}          {0.8 * $W}          group
}

# ----------------------------------------------------------------------------
# Regions the floorplan check holds the macros to
# ----------------------------------------------------------------------------
# Each is an expression of the macro's box lx, ly, ux, uy in um.
set macro_regions {
  {^u_engine\.}  {$lx >= 0.15 * $W - 0.06 && $ux <= 0.5 * $W}
  {^u_detect\.}  {$lx >= 0.45 * $W && $ux <= 0.6 * $W && $ly < $core_ly + 0.01}
  {^gen_pulse}   {$lx >= 0.5 * $W && $ux <= 0.75 * $W + 0.01 && $ly >= $H / 2}
  {^u_delay\.}   {$lx >= 0.92 * $W && $uy <= 2.0 * $H / 3}
}

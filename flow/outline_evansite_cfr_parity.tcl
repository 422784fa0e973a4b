# ============================================================================
# outline_evansite_cfr_parity.tcl : what the parity layout has of its own
# ============================================================================
# settings.tcl sources this file when make's OUTLINE names the parity
# part's layout. Expressions in braces are read by the floorplan script and
# its check, with W and H the die's width and height, and core_lx, core_ly,
# keepout_lx, keepout_ly, engine_top, delay_top and clk_x as the floorplan
# derives them.

# Names of the layout's hand-off views
set view_name evansite_cfr_parity

# Outline from 52% starting utilization over the core less the keep-out,
# with release 3.0's margins of 4.32 um east and west and 2.16 um north and
# south, as flow/outline_size.tcl derives it from the synthesized netlist
# (each macro by its LEF box): 459 rows give 52.09%, 458 rows 52.31%. The
# floorplan check holds the starting utilization to it.
set die_size    {256.500 128.250}
set core_size   {247.860 123.930}
set die_ratio   2.0
set core_ratio  2.0
set target_utilization 0.52

# Keep-out for the sample-clock PLL: the requirements' quarter of the width
# by a third of the height, its lower left corner snapped down onto the
# site and row grid; it reaches the die's north-east corner and holds the
# PLL's 63.342 x 42.390 um of release 3.0.
set keepout_origin {192.348 85.320}

# Starting utilization is taken over the core less the quarter of the width
# by a third of the height itself, before the snap.
set utilization_keepout_origin {192.375 85.500}

# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------
# Engine macros two high in the south between the extents, as fractions of
# W, anchored at the west extent. A stack holds one master, so the 256x34
# tables and the 256x32 buffers stand in stacks of their own. The gain table
# stands back to back with the engine's east column. Kernel macros two high
# in the north from 0.5 W to the keep-out, anchored at the keep-out.
set engine_extent  {0.15 0.5}
set engine_levels  2
set kernel_west    0.5

# Global placement density
set place_density  0.62

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Chosen once by the pin placer within these stretches (edge, from, to in um
# along the edge), then held to the part's committed abstract.
# Buses are kept in order as a group.
set pin_abstract views/evansite_cfr_parity.lef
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

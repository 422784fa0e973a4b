# ============================================================================
# outline_evansite_cfr_compact.tcl : what the compact layout has of its own
# ============================================================================
# settings.tcl sources this file when make's OUTLINE names the compact
# layout, the parity part's netlist on a smaller 2:1 outline. Expressions in
# braces are read as in the parity part's file.

# Names of the layout's hand-off views
set view_name evansite_cfr_compact

# 422 rows with release 3.0's margins of 4.32 um east and west and 2.16 um
# north and south. The outline is chosen for area, not from 52% starting
# utilization, and the floorplan check holds the layout to its own figure.
set die_size    {236.520 118.260}
set core_size   {227.880 113.940}
set die_ratio   2.0
set core_ratio  2.0
set target_utilization 0.6237

# Keep-out for the sample-clock PLL: its own 63.342 x 42.390 um at the die's
# north-east corner, which holds the requirements' quarter of the width by
# a third of the height and lies on the site and row grid. Starting
# utilization is taken over the core less this rectangle.
set keepout_origin {173.178 75.870}
set utilization_keepout_origin {173.178 75.870}

# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------
# The parity part's arrangement. Each blocked channel is made as wide as its
# pin nets need at the share of its capacity with which the parity part's
# fullest channel, the kernel channel (424 nets on 669 tracks), routed
# clean. The engine starts at 0.15 W and must end by 0.5 W; the kernel row
# stands at the keep-out and must start east of 0.45 W, clear of the
# engine's two-high columns.
set engine_extent  {0.15 0.5}
set engine_levels  2
set kernel_west    0.45
set channel_fill   0.634

# Global placement density
set place_density  0.70

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_abstract views/evansite_cfr_compact.lef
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
set macro_regions {
  {^u_engine\.}  {$lx >= 0.15 * $W - 0.06 && $ux <= 0.5 * $W}
  {^u_detect\.}  {$lx >= 0.45 * $W && $ux <= 0.6 * $W && $ly < $core_ly + 0.01}
  {^gen_pulse}   {$lx >= 0.45 * $W && $ux <= 0.75 * $W + 0.01 && $ly >= $H / 2}
  {^u_delay\.}   {$lx >= 0.92 * $W && $uy <= 2.0 * $H / 3}
}

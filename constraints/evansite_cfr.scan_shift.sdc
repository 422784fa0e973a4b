# ============================================================================
# evansite_cfr.scan_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode settings
# ----------------------------------------------------------------------------
set clk_period         10000.0
set ring_clk_period    10000.0
set scan_enable        1

# Port budgets in ps, half of each port's clock period
set sample_in_budget   [expr {0.5 * $clk_period}]
set sample_out_budget  [expr {0.5 * $clk_period}]
set frame_sync_budget  [expr {0.5 * $clk_period}]
set ring_in_budget     [expr {0.5 * $ring_clk_period}]
set ring_out_budget    [expr {0.5 * $ring_clk_period}]
set scan_budget        [expr {0.5 * $clk_period}]

source [file join [file dirname [info script]] evansite_cfr.common.sdc]

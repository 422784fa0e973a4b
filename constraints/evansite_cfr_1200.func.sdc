# ============================================================================
# evansite_cfr_1200.func.sdc : functional mode of the 1.2 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Mode settings
# ----------------------------------------------------------------------------
set clk_period         833.333
set ring_clk_period    8000.0
set scan_enable        0

# Port budgets in ps, counted from the mean clock arrival at the registers.
# The parts outside keep the base part's delays, so only the period moves.
set sample_in_budget   376.0
set sample_out_budget  423.0
set frame_sync_budget  518.0
set ring_in_budget     4000.0
set ring_out_budget    4000.0
set scan_budget        [expr {0.5 * $clk_period}]

source [file join [file dirname [info script]] evansite_cfr.common.sdc]

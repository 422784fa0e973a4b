# ============================================================================
# evansite_cfr_compact_1200.toml : sign-off of the compact layout at 1.2 GHz
# ============================================================================
# The grade's design file differs from design.json only in the period of
# clk, so that the bench and the power workload run at 833.333 ps.
include = ["signoff/evansite_cfr_compact_1200.limits.toml", "signoff/evansite_cfr.common.toml",
           "signoff/evansite_cfr_compact.layout.toml"]
design  = "design_1200.json"

[[mode]]
name = "func"
sdc  = ["constraints/evansite_cfr_1200.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/evansite_cfr_1200.scan_shift.sdc"]

# Power on the workload at TT and 1.2 GHz, the project's own target
[[goal]]
figure = "power_mw"
max    = 35.0

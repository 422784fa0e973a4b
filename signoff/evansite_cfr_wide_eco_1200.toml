# ============================================================================
# evansite_cfr_wide_eco_1200.toml : release 4.1 on the 3:1 derivative, 1.2 GHz grade
# ============================================================================
include = ["signoff/evansite_cfr_wide_1200.limits.toml", "signoff/evansite_cfr.common.toml",
           "signoff/evansite_cfr_wide_eco.layout.toml"]
design  = "eco/output_saturated/design_1200.json"

[[mode]]
name = "func"
sdc  = ["constraints/evansite_cfr_1200.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/evansite_cfr_1200.scan_shift.sdc"]

# Setup at SS no more than 1 ps below release 4.0's +29.9 ps at 833.333 ps (run release_4_0)
[[goal]]
figure = "setup_slack_ns"
min    = 0.0289

# Power on the workload at TT, the project's own target since release 2.0
[[goal]]
figure = "power_mw"
max    = 35.0

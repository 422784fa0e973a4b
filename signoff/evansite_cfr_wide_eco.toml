# ============================================================================
# evansite_cfr_wide_eco.toml : sign-off of release 4.1 on the 3:1 derivative, base part
# ============================================================================
include = ["signoff/evansite_cfr_wide.limits.toml", "signoff/evansite_cfr.common.toml",
           "signoff/evansite_cfr_wide_eco.layout.toml"]
design  = "eco/output_saturated/design.json"

[[mode]]
name = "func"
sdc  = ["constraints/evansite_cfr.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/evansite_cfr.scan_shift.sdc"]

# Setup at SS no more than 1 ps below release 4.0's +119.0 ps at 941.176 ps (run release_4_0)
[[goal]]
figure = "setup_slack_ns"
min    = 0.1180

# Power on the workload at TT, the project's own target since release 2.0
[[goal]]
figure = "power_mw"
max    = 35.0

# ============================================================================
# evansite_cfr_compact.toml : sign-off of the compact layout at 1.0625 GHz
# ============================================================================
include = ["signoff/evansite_cfr_compact.limits.toml", "signoff/evansite_cfr.common.toml",
           "signoff/evansite_cfr_compact.layout.toml"]
design  = "design.json"

[[mode]]
name = "func"
sdc  = ["constraints/evansite_cfr.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/evansite_cfr.scan_shift.sdc"]

# Power on the workload at TT, the project's own target since release 2.0
[[goal]]
figure = "power_mw"
max    = 35.0

# ============================================================================
# evansite_cfr_wide.toml : the 3:1 derivative of the 1.0625 GHz base part
# ============================================================================
include = ["signoff/evansite_cfr_wide.limits.toml", "signoff/evansite_cfr.common.toml",
           "signoff/evansite_cfr_wide.layout.toml"]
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

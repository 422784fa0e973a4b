# ============================================================================
# evansite_cfr_wide_eco_1200_ir.toml : release 4.1 on the 3:1 derivative, macros' IR figures
# ============================================================================
# The requirements' IR figures added to each macro's own power at the
# grade's clock, as release 4.0's configuration of that name. Sign-off adds
# these figures into power_mw, so no power goal stands here.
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

[power.macro_mw]
fakeram7_256x32    = 2.5
fakeram7_128x64    = 2.5
fakeregfile_128x64 = 4.0

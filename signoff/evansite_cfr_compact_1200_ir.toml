# ============================================================================
# evansite_cfr_compact_1200_ir.toml : the compact layout at 1.2 GHz, macro IR
# ============================================================================
# The grade's configurations judge the static drop at the workload's power,
# in which the gated macros draw little. This one adds the requirements' IR
# figures to each macro's own power, an upper bound on the stated case, at
# the grade's clock, which draws the larger current. The 256x34 tables take
# the single-port figure. Sign-off adds these figures into power_mw, so no
# power goal stands here.
include = ["signoff/evansite_cfr_compact_1200.limits.toml", "signoff/evansite_cfr.common.toml",
           "signoff/evansite_cfr_compact.layout.toml"]
design  = "design_1200.json"

[[mode]]
name = "func"
sdc  = ["constraints/evansite_cfr_1200.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/evansite_cfr_1200.scan_shift.sdc"]

[power.macro_mw]
fakeram7_256x32    = 2.5
fakeram7_256x34    = 2.5
fakeram7_128x64    = 2.5
fakeregfile_128x64 = 4.0

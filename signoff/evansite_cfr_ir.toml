# ============================================================================
# evansite_cfr_ir.toml : evansite_cfr signed off at the IR figures of macros
# ============================================================================
# The main configuration judges the static drop at the workload's power, in
# which the gated macros draw little. This one adds the requirements' IR
# figures to each macro's own power, an upper bound on the stated case, and
# is signed off whole.
include = "signoff/evansite_cfr.common.toml"

[power.macro_mw]
fakeram7_256x32    = 2.5
fakeram7_128x64    = 2.5
fakeregfile_128x64 = 4.0

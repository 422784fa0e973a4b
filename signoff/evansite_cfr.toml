# ============================================================================
# evansite_cfr.toml : sign-off configuration of the evansite_cfr block
# ============================================================================
include = "signoff/evansite_cfr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/evansite_cfr.v"
def   = "build/flow/final/evansite_cfr.def"
gds   = "build/flow/final/evansite_cfr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/evansite_cfr.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/evansite_cfr.scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched in the layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

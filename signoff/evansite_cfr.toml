# ============================================================================
# evansite_cfr.toml : sign-off configuration of the evansite_cfr block
# ============================================================================
include = "signoff/evansite_cfr.common.toml"

# Power on the workload at TT, the project's own target for release 2.0
[[goal]]
figure = "power_mw"
max    = 35.0

# ============================================================================
# evansite_cfr_parity.layout.toml : the parity part's build files and views
# ============================================================================
[files]
synth = "build/parity/flow/synth/evansite_cfr.v"
def   = "build/parity/flow/final/evansite_cfr.def"
gds   = "build/parity/flow/final/evansite_cfr.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr_parity.lef"
built     = "build/parity/flow/views/evansite_cfr_parity.lef"

[[rebuilt]]
committed = "views/evansite_cfr_parity_SS.lib"
built     = "build/parity/flow/views/evansite_cfr_parity_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_parity_TT.lib"
built     = "build/parity/flow/views/evansite_cfr_parity_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_parity_FF.lib"
built     = "build/parity/flow/views/evansite_cfr_parity_FF.lib"

[[rebuilt]]
committed = "views/evansite_cfr_parity_1200_SS.lib"
built     = "build/parity/flow/views/evansite_cfr_parity_1200_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_parity_1200_TT.lib"
built     = "build/parity/flow/views/evansite_cfr_parity_1200_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_parity_1200_FF.lib"
built     = "build/parity/flow/views/evansite_cfr_parity_1200_FF.lib"

# ============================================================================
# evansite_cfr.layout.toml : the 2:1 layout's build files and committed views
# ============================================================================
[files]
synth = "build/flow/synth/evansite_cfr.v"
def   = "build/flow/final/evansite_cfr.def"
gds   = "build/flow/final/evansite_cfr.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views: the abstract serves releases 1.1 to 4.0 alike
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr.lef"
built     = "build/flow/views/evansite_cfr.lef"

[[rebuilt]]
committed = "views/evansite_cfr_SS.lib"
built     = "build/flow/views/evansite_cfr_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_TT.lib"
built     = "build/flow/views/evansite_cfr_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_FF.lib"
built     = "build/flow/views/evansite_cfr_FF.lib"

[[rebuilt]]
committed = "views/evansite_cfr_1200_SS.lib"
built     = "build/flow/views/evansite_cfr_1200_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_1200_TT.lib"
built     = "build/flow/views/evansite_cfr_1200_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_1200_FF.lib"
built     = "build/flow/views/evansite_cfr_1200_FF.lib"

# ============================================================================
# evansite_cfr_wide.layout.toml : the 3:1 derivative's build files and views
# ============================================================================
[files]
synth = "build/flow/synth/evansite_cfr.v"
def   = "build/wide/flow/final/evansite_cfr.def"
gds   = "build/wide/flow/final/evansite_cfr.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views: the derivative's since release 4.0
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr_wide.lef"
built     = "build/wide/flow/views/evansite_cfr_wide.lef"

[[rebuilt]]
committed = "views/evansite_cfr_wide_SS.lib"
built     = "build/wide/flow/views/evansite_cfr_wide_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_TT.lib"
built     = "build/wide/flow/views/evansite_cfr_wide_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_FF.lib"
built     = "build/wide/flow/views/evansite_cfr_wide_FF.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_1200_SS.lib"
built     = "build/wide/flow/views/evansite_cfr_wide_1200_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_1200_TT.lib"
built     = "build/wide/flow/views/evansite_cfr_wide_1200_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_1200_FF.lib"
built     = "build/wide/flow/views/evansite_cfr_wide_1200_FF.lib"

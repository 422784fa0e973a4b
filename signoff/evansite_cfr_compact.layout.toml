# ============================================================================
# evansite_cfr_compact.layout.toml : the compact layout's build files and views
# ============================================================================
[files]
synth = "build/compact/flow/synth/evansite_cfr.v"
def   = "build/compact/flow/final/evansite_cfr.def"
gds   = "build/compact/flow/final/evansite_cfr.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr_compact.lef"
built     = "build/compact/flow/views/evansite_cfr_compact.lef"

[[rebuilt]]
committed = "views/evansite_cfr_compact_SS.lib"
built     = "build/compact/flow/views/evansite_cfr_compact_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_compact_TT.lib"
built     = "build/compact/flow/views/evansite_cfr_compact_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_compact_FF.lib"
built     = "build/compact/flow/views/evansite_cfr_compact_FF.lib"

[[rebuilt]]
committed = "views/evansite_cfr_compact_1200_SS.lib"
built     = "build/compact/flow/views/evansite_cfr_compact_1200_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_compact_1200_TT.lib"
built     = "build/compact/flow/views/evansite_cfr_compact_1200_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_compact_1200_FF.lib"
built     = "build/compact/flow/views/evansite_cfr_compact_1200_FF.lib"

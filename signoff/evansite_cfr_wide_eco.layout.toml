# ============================================================================
# evansite_cfr_wide_eco.layout.toml : release 4.1 on the 3:1 derivative, files and views
# ============================================================================
# The metal-only change of release 4.0's 3:1 derivative. Its configurations
# include this file in place of evansite_cfr_wide.layout.toml, whose files
# and views are release 4.0's and cannot be overridden.
[files]
synth = "build/eco/synth/evansite_cfr.v"
def   = "build/wide/eco/flow/final/evansite_cfr.def"
gds   = "build/wide/eco/flow/final/evansite_cfr.gds"

# Release 4.0's final DEF after its timing ECO: cells, places, fill, pins,
# pin order and outline stay, only wires and vias change.
[frozen]
start  = "build/wide/flow/final/evansite_cfr.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 4.1 is a metal-only change of release 4.0's 3:1 derivative, made with its spare cells"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The gate plan's count: new nets, tapped and rewired nets, scan links and
# the tie nets the used spares leave (eco/output_saturated/plan_evansite_cfr_wide.rpt)
[[goal]]
figure = "nets_rerouted"
max    = 37

# Hold at FF no more than 1 ps below release 4.0's +5.9 ps (run release_4_0)
[[goal]]
figure = "hold_slack_ns"
min    = 0.0049

# ----------------------------------------------------------------------------
# Committed hand-off views of release 4.1: the abstract equals release 4.0's
# byte for byte under the change's own name
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr_wide_eco.lef"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco.lef"

[[rebuilt]]
committed = "views/evansite_cfr_wide_eco_SS.lib"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_eco_TT.lib"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_eco_FF.lib"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco_FF.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_eco_1200_SS.lib"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco_1200_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_eco_1200_TT.lib"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco_1200_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_wide_eco_1200_FF.lib"
built     = "build/wide/eco/flow/views/evansite_cfr_wide_eco_1200_FF.lib"

# ============================================================================
# evansite_cfr_eco.layout.toml : release 4.1 on the 2:1 layout, files and views
# ============================================================================
# The metal-only change of release 4.0's 2:1 layout. Its configurations
# include this file in place of evansite_cfr.layout.toml, whose files
# and views are release 4.0's and cannot be overridden.
[files]
synth = "build/eco/synth/evansite_cfr.v"
def   = "build/eco/flow/final/evansite_cfr.def"
gds   = "build/eco/flow/final/evansite_cfr.gds"

# Release 4.0's final DEF after its timing ECO: cells, places, fill, pins,
# pin order and outline stay, only wires and vias change.
[frozen]
start  = "build/flow/final/evansite_cfr.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 4.1 is a metal-only change of release 4.0's 2:1 layout, made with its spare cells"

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
# the tie nets the used spares leave (eco/output_saturated/plan_evansite_cfr.rpt)
[[goal]]
figure = "nets_rerouted"
max    = 36

# Hold at FF no more than 1 ps below release 4.0's +11.2 ps (run release_4_0)
[[goal]]
figure = "hold_slack_ns"
min    = 0.0102

# ----------------------------------------------------------------------------
# Committed hand-off views of release 4.1: the abstract equals release 4.0's
# byte for byte under the change's own name
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr_eco.lef"
built     = "build/eco/flow/views/evansite_cfr_eco.lef"

[[rebuilt]]
committed = "views/evansite_cfr_eco_SS.lib"
built     = "build/eco/flow/views/evansite_cfr_eco_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_eco_TT.lib"
built     = "build/eco/flow/views/evansite_cfr_eco_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_eco_FF.lib"
built     = "build/eco/flow/views/evansite_cfr_eco_FF.lib"

[[rebuilt]]
committed = "views/evansite_cfr_eco_1200_SS.lib"
built     = "build/eco/flow/views/evansite_cfr_eco_1200_SS.lib"

[[rebuilt]]
committed = "views/evansite_cfr_eco_1200_TT.lib"
built     = "build/eco/flow/views/evansite_cfr_eco_1200_TT.lib"

[[rebuilt]]
committed = "views/evansite_cfr_eco_1200_FF.lib"
built     = "build/eco/flow/views/evansite_cfr_eco_1200_FF.lib"

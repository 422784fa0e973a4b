# ============================================================================
# evansite_cfr_eco.toml : sign-off of release 1.2, the metal-only change of
# release 1.1 that adds the peak-missed flag (STATUS bit 4)
# ============================================================================
include = "signoff/evansite_cfr.limits.toml"
design  = "eco/peak_missed/design.json"
patience = 3

[files]
synth = "build/eco/synth/evansite_cfr.v"
def   = "build/eco/flow/final/evansite_cfr.def"
gds   = "build/eco/flow/final/evansite_cfr.gds"

# The base layers of release 1.1 after its timing ECO: cells, places, fill,
# pins and outline stay; only wires and vias change.
[frozen]
start  = "build/flow/final/evansite_cfr.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change of release 1.1 made with its spare cells"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# Metal only: no cell added, removed, resized or moved, and no net rerouted
# beyond the 20 that the plan touches (9 new, 6 tapped signals, 2 tie nets,
# the read term's net, the scan link and the scan enable).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Worst slack no more than 1 ps below release 1.1's (+42.3 ps setup at SS,
# +11.1 ps hold at FF, run release_1_1)
[[goal]]
figure = "setup_slack_ns"
min = 0.0413

[[goal]]
figure = "hold_slack_ns"
min = 0.0101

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and ring_clk trees"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray", "u_rsp_fifo.rd_gray", "u_rsp_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a cycle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset.stage1"]
reason = "asynchronous core reset port into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1"]
reason = "asynchronous ring reset port into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clk_reset.distributed", "u_ring_reset.distributed"]
reason = "each domain's synchronized reset copied into the other domain through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.storage", "u_rsp_fifo.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.2
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/evansite_cfr.lef"
built     = "build/eco/flow/views/evansite_cfr.lef"

[[rebuilt]]
committed = "views/evansite_cfr_*.lib"
built     = "build/eco/flow/views/evansite_cfr_*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ============================================================================
# evansite_cfr.common.toml : sign-off settings shared by every configuration
# ============================================================================
# Nothing here follows an outline: each layout's build files and committed
# views stand in its own .layout.toml (evansite_cfr_parity and
# evansite_cfr_compact), since included files cannot override one another.
patience = 3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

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
# Register matching of the RTL check
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["gen_pulse*.u_pulse_gen.partial_high", "gen_pulse*.u_pulse_gen.partial_low"]
reason    = "the RTL check's reader names each generator's product registers partial_high[l][24p+bit], with lane and product index run together, where the netlist keeps partial_high[l][p][bit], so neither side finds its partner; the equivalence check proves them against the synthesized netlist and make equiv-place against the RTL"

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
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# Evansite-CFR compact layout limits, from the specification
# The parity part's netlist on a smaller 2:1 outline, for area

kind = "block"
kit  = "asap7"

# Planned about 50,000 cells; twice that is the ceiling
cells = 100000

# Core clock: 1.0625 GHz at SS
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941176
uncertainty_ns = [0.008, 0.028]

# Configuration ring: 125 MHz, asynchronous to clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

# Scan shift: 100 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Sample input: the channelizer abuts
[[timing.port]]
name     = ["in_valid", "in_data*"]
modes    = ["func"]
input_ns = [0.0, 0.376]

# Sample output: DAC interface
[[timing.port]]
name      = ["out_valid", "out_data*"]
modes     = ["func"]
output_ns = [0.0, 0.423]

# Frame sync
[[timing.port]]
name     = ["frame_sync"]
modes    = ["func"]
input_ns = [0.0, 0.518]

# Configuration ring, 4.0 ns each way
[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 4.0]

# Every other port and mode: half the period outside, and the common driver and load
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Two samples every cycle, on the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min    = 2.0

# Input port to output port, at most 86 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max    = 86

# The same latency in every run
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Kernel regeneration within 6,000 cycles of the plan-change command
[[goal]]
figure = "bench_max_regen_cycles"
max    = 6000

# Area recovery: at least 11.8% below the parity part's 32,896 um2 die (430 rows)
[[goal]]
figure = "die_area_um2"
max    = 29010

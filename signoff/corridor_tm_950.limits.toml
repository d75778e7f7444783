# ----------------------------------------------------------------------------
# corridor_tm_950.limits.toml : sign-off limits of the 950 MHz speed grade
# ----------------------------------------------------------------------------
#
# The 950 MHz revision is a new implementation of the block, with the
# low-power revision's function and clock structure, for a faster SKU. The
# file stands alone, since its macro power differs from the other revisions'
# and included files cannot override one another. Everything else is held as
# in corridor_tm.limits.toml: the port budgets keep their absolute values.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer        = "M7"         # signal on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# The 850 MHz figures scaled by 950/850 and rounded up
[power.macro_mw]
fakeram_256x64     = 3.92       # descriptor bank, at 950 MHz
fakeregfile_128x64 = 2.80       # bearer table, at 950 MHz

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0526         # 950 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.5            # 400 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ----------------------------------------------------------------------------
# Port budgets, both directions of each interface, as at 815 and 850 MHz
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["pdcp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["discard_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["rlc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["mac_*"]
modes     = ["func"]
input_ns  = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Throughput, latency and power
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_enqueue_rate"   # enqueues a cycle, sustained workload
min    = 1.0

[[goal]]
figure = "bench_dequeue_rate"   # dequeues a cycle, sustained workload
min    = 1.0

[[goal]]
figure = "bench_empty_bearer_latency"   # cycles, PDCP to RLC, no contention
max    = 10

# Workload power at TT. The low-power revision's 114.2 mW at 850 MHz, with
# its activity and the macros' figures scaled to 950 MHz, is about 130 mW.
[[goal]]
figure = "power_mw"
max    = 140

# ----------------------------------------------------------------------------
# Outline of the released revisions
# ----------------------------------------------------------------------------

# 1.4:1 at 56% of the frozen netlist's cell and macro area: 249.102 x 177.930 um
[[goal]]
figure = "die_area_um2"
min    = 44322.2
max    = 44323.2

# ----------------------------------------------------------------------------
# corridor_tm_compact.limits.toml : sign-off limits of the compact derivative
# ----------------------------------------------------------------------------
#
# The compact derivative is a new implementation of the block, with the
# low-power revision's function and clock structure at 850 MHz, on an outline
# of 90% of the released die area for a cost-reduced SoC. The file stands
# alone, since the released outline's area goal would otherwise bind too and
# included files cannot override one another. Everything else is held as in
# corridor_tm_lp.limits.toml and corridor_tm.limits.toml.

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer        = "M7"         # signal on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64     = 3.5        # descriptor bank, at 850 MHz
fakeregfile_128x64 = 2.5        # bearer table, at 850 MHz

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.1764         # 850 MHz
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
# Port budgets, both directions of each interface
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

# Workload power at TT, as for the low-power revision
[[goal]]
figure = "power_mw"
max    = 130

# ----------------------------------------------------------------------------
# Outline of the compact derivative
# ----------------------------------------------------------------------------

# 236.304 x 168.750 um (4,376 sites by 625 rows), 1.4:1 and 89.97% of the
# released 249.102 x 177.930 um, pins on the released edges
[[goal]]
figure = "die_area_um2"
min    = 39876.0
max    = 39876.6

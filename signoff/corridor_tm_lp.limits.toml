# ----------------------------------------------------------------------------
# corridor_tm_lp.limits.toml : sign-off limits of the low-power revision
# ----------------------------------------------------------------------------
#
# The low-power revision is a new implementation of the block, with the remap
# revision's function, at the second stepping's core clock. It is held to
# every limit of corridor_tm.limits.toml, which its configuration includes
# after this file, and to the two entries below. Included first, the core
# clock entry binds ahead of the base revision's.

kind = "block"
kit  = "asap7"

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.1764         # 850 MHz
uncertainty_ns = [0.008, 0.035]

# Workload power at TT, 24% below the remap revision's 171.2 mW at 850 MHz.
[[goal]]
figure = "power_mw"
max    = 130

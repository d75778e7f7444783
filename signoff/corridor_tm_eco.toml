# ----------------------------------------------------------------------------
# corridor_tm_eco.toml : sign-off configuration of the 850 MHz revision
# ----------------------------------------------------------------------------

include = "signoff/corridor_tm_common.toml"
name    = "corridor_tm-eco"
design  = "build/eco/design.json"

# make eco writes the revision's rounds and its design description.
[files]
synth = "build/flow/synth/corridor_tm.v"
def   = "build/eco/round1/corridor_tm.def"
gds   = "build/eco/round1/corridor_tm.gds"

# ----------------------------------------------------------------------------
# Modes and the revision's core clock
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/corridor_tm_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corridor_tm_shift.sdc"]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.1764         # 850 MHz
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Function and the clock tree are compared with the base revision's routed
# netlist. Its DEF cannot serve as the start while a round leaves the layout
# unchanged, because sign-off takes an equal start for the final layout
# itself. Cells may be resized, swapped in Vt, buffered and moved by up to
# 5 um: the project's ECO check bounds the count and the moves against the
# base DEF, and keeps the macros in place, and its floorplan check keeps the
# pins on their edges. The die is held by the goals.
[frozen]
start  = "build/flow/final/corridor_tm.v"
keep   = ["ports", "logic", "clock_tree"]
reason = "timing ECO of the routed base database at 850 MHz"

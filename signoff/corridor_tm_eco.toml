# ----------------------------------------------------------------------------
# corridor_tm_eco.toml : sign-off configuration of the 850 MHz revision
# ----------------------------------------------------------------------------

include = ["signoff/corridor_tm.limits.toml", "signoff/corridor_tm_common.toml"]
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

# The revision's layout is compared with the routed base. Cells may be
# resized, swapped in Vt and buffered, and the project's ECO check bounds
# their count and any move against the base DEF.
[frozen]
start  = "build/flow/final/corridor_tm.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "timing ECO of the routed base database at 850 MHz"

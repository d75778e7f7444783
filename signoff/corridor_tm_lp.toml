# ----------------------------------------------------------------------------
# corridor_tm_lp.toml : sign-off configuration of the low-power revision
# ----------------------------------------------------------------------------

# The revision's limits come first, so that its 850 MHz core clock binds
# ahead of the base revision's, then the base revision's limits, which hold
# for it too, and the shared settings.
include = [
    "signoff/corridor_tm_lp.limits.toml",
    "signoff/corridor_tm.limits.toml",
    "signoff/corridor_tm_common.toml",
]
name    = "corridor_tm-lp"
design  = "build/lp/design.json"

# make lp builds the revision from synthesis with the base revision's
# stages, in a folder of its own. A trial layout in another folder is judged
# with -D layout=FOLDER.
[vars]
layout = "build/lp/flow"

[files]
synth = "$layout/synth/corridor_tm.v"
def   = "$layout/final/corridor_tm.def"
gds   = "$layout/final/corridor_tm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/corridor_tm_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corridor_tm_shift.sdc"]

# ----------------------------------------------------------------------------
# Faults of the scheduler's remap lines
# ----------------------------------------------------------------------------

# The revision reads the remap revision's scheduler, so the faults and tests
# are the remap revision's.
[[fault]]
patch   = "tests/faults/remap_no_guard.patch"
command = "make remap-unit"
says    = "remap_unit: FAIL +case=front "

[[fault]]
patch   = "tests/faults/remap_no_regrant.patch"
command = "make remap-regrant"
says    = "remap_regrant: FAIL +busy=0, BOUND bearer 65 left list 21"

[[fault]]
patch   = "tests/faults/remap_map_blocks.patch"
command = "make remap-unit"
says    = "remap_unit: FAIL +case=starve +writes=300 +busy=1 +spacing=40"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The mutants' copy of the design is Yosys's netlist of it, in which the 32
# macro clocks come from the clock gates' latch and AND. Built from one such
# netlist, the simulator evaluated a gated clock after the registers had
# taken their new values, so the macros sampled the next cycle's addresses
# and every run failed with no mutant on; another netlist of the same RTL
# passed. The gates are therefore simulated as written, as in the bench.
[[mutants.keep]]
module = "clock_gate"
reason = "a gated clock built from Yosys's netlist of the gate's latch and AND raced the registers it gates in the simulator, so every run failed with no mutant on; the latch and AND are left unmutated, and make lp-gate-unit catches a gate held open, held in test mode or opened by the wrong enable"

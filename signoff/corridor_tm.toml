# ----------------------------------------------------------------------------
# corridor_tm.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = ["signoff/corridor_tm.limits.toml", "signoff/corridor_tm_common.toml"]
design  = "design.json"

# A trial layout in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/corridor_tm.v"
def   = "$layout/final/corridor_tm.def"
gds   = "$layout/final/corridor_tm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/corridor_tm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corridor_tm_shift.sdc"]


# ----------------------------------------------------------------------------
# corridor_tm.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/corridor_tm.limits.toml"
design  = "design.json"
patience = 2

[files]
synth = "build/flow/synth/corridor_tm.v"
def   = "build/flow/final/corridor_tm.def"
gds   = "build/flow/final/corridor_tm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/corridor_tm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corridor_tm_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the limits leave to the project
# ----------------------------------------------------------------------------

# Scan ports, against the clock of their chain (chain 7 on the fabric clock)
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Shift mode keeps the functional budgets of the ports
[[timing.port]]
name      = ["pdcp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["discard_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["rlc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["mac_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.640]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan enable of inferred clock gates are added after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "port resets enter three-flop synchronizers of their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers for the whole scan test"

[[crossing]]
scheme = "synchroniser"
from   = ["*.cross_request*", "*.cross_busy*", "*.cross_ack*", "*.cross_ready*"]
reason = "configuration request and its busy, acknowledge and ready levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*.cross_write*", "*.cross_addr*", "*.cross_wdata*", "*.cross_error*", "*.cross_rdata*"]
reason = "held access and response words, loaded before the synchronized request or acknowledge that qualifies them"

# ----------------------------------------------------------------------------
# corridor_tm_common.toml : sign-off settings shared by every revision
# ----------------------------------------------------------------------------

# Each configuration includes its own limits first and this file after them.
# It includes no limits file itself, since included files cannot override
# one another and the 950 MHz revision's limits stand alone.
# The timing audit of the sdc, exceptions, constrained and clocks checks took
# 98 minutes alone (Run 21) and ran past 120 minutes beside a second sign-off
# at patience 3 (Run 22), so it gets 240 minutes.
patience = 6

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, as are IDLE and BUSY, so only htrans[1] is decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field is wider than 16 bits, so the upper half of the write data is never stored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The resets are listed for the functional mode only. Test mode bypasses
# their synchronizers, but sign-off does not search the shift mode, where
# every flop takes its scan input, so an entry of its own for that mode
# would match nothing and fail.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the core reset enters the three-flop synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
modes  = ["func"]
reason = "the fabric reset enters the three-flop synchronizer of the fabric domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*.cross_request*", "*.cross_busy*", "*.cross_ack*", "*.cross_ready*"]
reason = "configuration request and its busy, acknowledge and ready levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*.cross_write*", "*.cross_addr*", "*.cross_wdata*", "*.cross_error*", "*.cross_rdata*"]
reason = "held access and response words, loaded before the synchronized request or acknowledge that qualifies them"

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL at 56% of the frozen netlist's cell and
# macro area and 1.4:1. The limits hold its area, and these goals its sides.
[[goal]]
figure = "die_width_um"
min    = 249.101
max    = 249.103

[[goal]]
figure = "die_height_um"
min    = 177.929
max    = 177.931

# ----------------------------------------------------------------------------
# Project bench
# ----------------------------------------------------------------------------

# Deficit shares, slice turns on every cell, the pick rate while a bearer is
# stale, bearers in debt, slices of two cells in debt, the pick rate of
# bearers in debt, and owed turns on lists of two and three. These runs count
# for coverage and mutants, but not at a release, where the top-level
# testbench stands alone.
[[extra_bench]]
top       = "shares_tb"
files     = ["tb/tm_bench_pkg.sv", "tests/bench/shares_tb.sv"]
plusargs  = ["+case=bearers", "+case=slices", "+case=stale", "+case=stale +third=1", "+case=cells",
             "+case=debt +part=front", "+case=debt +part=pair", "+case=debt +part=small", "+case=debt +part=joiner",
             "+case=cells +slice0=64 +slice1=2048 +cells=2 +length=16383", "+case=rate",
             "+case=owed +bearers=16 +cells=2", "+case=owed +bearers=24 +cells=2 +long=16383 +short=1000 +quantum=16383"]
timescale = "1ns/1ps"

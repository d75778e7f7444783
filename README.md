# Corridor-TM

Corridor-TM is the downlink hierarchical QoS traffic manager of a 5G
distributed-unit SoC, built as one flat ASAP7 block. PDCP hands in buffer
descriptors, which are kept in per-bearer linked lists in a store of sixteen
single-port SRAM banks, and RLC takes them out in the order chosen by a
three-level scheduler: cell by MAC byte credit, slice by deficit round-robin,
and bearer by deficit round-robin within the slice. A background sweep drops
descriptors whose bearer timer has expired and reports their handles.
Software configures the block over AHB-Lite on a 400 MHz fabric clock. The
block holds 512 bearers, 8 cells, 4 slices per cell and 4,096 descriptor
entries, in 67,310 standard cells after synthesis and 24 SRAM macros.

![Routed layout of Run 14, wires and fill hidden](runs/images/layout_14_small.png)

The picture shows the routed base revision of Run 14 with its wires, straps
and fill left out (`make layout-picture-small`, 32 colours; the full-colour
picture of the same layout, from Run 13, is `runs/images/layout_13.png`).
The sixteen descriptor banks stand in four quads along the
north edge, each quad of two bank columns that face a shared routing channel,
and the eight bearer-table macros stand at the two ends of that band, in
narrower columns. The placed standard cells fill the
south band. The PDCP and discard pins are on the west edge, the RLC and grant
pins on the east edge, and the AHB, clock, reset and scan pins on the south
edge.

Four revisions are released as Release 1.2 (section below): the base
revision (815 MHz), the ECO revision (850 MHz, one timing ECO round of 37
cells on the routed base), the remap revision (850 MHz, a functional ECO
of 2,108 cells on the routed ECO revision, in which a remapped or disabled
bearer leaves its old list within a stated bound), and the low-power
revision (850 MHz, the remap revision's function built anew from the RTL
with every macro clock pin gated by its port's enable, on the released
outline, pins, macro places and grid, at 114.2 mW against 171.2 mW). All
four passed the whole sign-off with its release bars in one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, with the
project's own checks (Run 16, records in `runs/`). Open items
and known weaknesses are listed at the end. `signoff/pending` is empty.

## Targets and results

The following table gives each target of the specification against the
measured result and the run that gave it (records in `runs/`). Timing,
power and drop figures are sign-off's.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, base | 815 MHz (1226.9 ps) at SS | setup +40.5 ps (func, SS) | Run 14 |
| Core clock, ECO | 850 MHz (1176.4 ps) at SS | setup +18.6 ps (func, SS) | Run 14 |
| Core clock, remap | 850 MHz (1176.4 ps) at SS | setup +49.3 ps (func, SS) | Run 15 |
| Core clock, low-power | 850 MHz (1176.4 ps) at SS | setup +68.9 ps (func, SS) | Run 16 |
| Fabric clock | 400 MHz | passes in the same slack check | Run 14 |
| Hold at FF | no violation | +12.5 ps base, +14.2 ps ECO (func and shift) | Run 14 |
| Hold, remap | no violation | +13.8 ps (func and shift) | Run 15 |
| Hold, low-power | no violation | +15.1 ps (func and shift) | Run 16 |
| Power, low-power | at most 130 mW, workload at TT | 114.2 mW: macros 96.1 (Liberty 20.1, added by sign-off 76.0), standard cells 18.1 | Run 16 |
| Frame, low-power | outline, macro places, pins and grid of the released revisions | die area, 24 macros, 278 pins, VDD and VSS wiring and the LEF's size and pin shapes equal to the base and remap revisions' | Run 16, frame check |
| ECO budget | at most 4% of cells touched, moves at most 5 um | 37 cells (0.05%), none moved | Run 14, ECO check |
| ECO budget, remap | at most 4% of the ECO revision's cells touched, moves at most 5 um | 2,108 cells (2.60%): 1,560 added, 548 removed, none resized or moved | Run 15, ECO check |
| Move of a remapped or disabled bearer, remap revision | within B = 66 x (n + 13 + M) + 2 x W cycles (specification 6.4.2) | first descriptor on the new cell within 26 cycles of the write's OKAY (`test=remap`); at most 0.686 of B in the scheduler unit bench | Run 15 |
| Enqueue rate | 1.0 a cycle | 1.000 | Run 14, bench `test=workload` |
| Dequeue rate | 1.0 a cycle | 1.000 | Run 14, bench `test=workload` |
| Latency, enqueue to empty bearer | at most 10 cycles | 8 cycles | Run 14, bench `test=latency` |
| Cells | about 50,000 (estimate) | 67,310 standard cells after synthesis (sign-off's `synth_cells`; the synthesis log's 67,334 counts the 24 macros too), 81,199 placed in the routed base, 81,214 in the ECO revision (`placed_cells`) | Run 14 |
| Cells, remap | about 50,000 (estimate) | 68,104 after synthesis, 82,226 placed | Run 15 |
| Cells, low-power | about 50,000 (estimate) | 67,663 after synthesis, 82,423 placed | Run 16 |
| Outline | 1.4:1 at 56% | 249.102 x 177.930 um, 56.0% | Run 14, outline check |
| Pin edges | as specified | passes | Run 14, floorplan check |
| SLVT share | at most 28% | 5.8% routed, base and ECO; 6.3% remap; 5.1% low-power | Runs 14 to 16, Vt-mix check |
| Port-register skew | 5% of the period | 26.9 ps core (limit 61.3 base, 58.8 ECO), 2.7 ps fabric; 26.3 ps core remap; 37.5 ps core low-power | Runs 14 to 16 |
| Scan | full scan, 8 chains | 7 x 2,224 core flops, 1 x 93 fabric; remap: chain 3 holds 2,258; low-power: 2,228 to 2,229 core flops a chain and 93 fabric | Runs 14 to 16, scan shift check |
| Coverage | 90% lines and branches | 99.5% lines, 97.3% branches; remap and low-power 99.5% and 97.4% | Runs 14 to 16 |
| Mutants | 85% all, 70% control | 96.7% all, 85% control, in the base, ECO and remap revisions; 90% and 85% low-power | Runs 14 to 16 |
| Static IR drop | at most 3% a rail | 0.97% VDD, 1.10% VSS base, 1.13% VSS ECO and remap, 0.74% worst rail low-power (estimate, typical-only macro views) | Runs 14 to 16 |
| Routing | no violation, M1 to M7 | 0 router violations, DRC and LVS pass, each revision | Runs 14 to 16 |
| Power | none, but for the low-power revision | 167.4 mW base, 171.1 mW ECO, 171.2 mW remap, 114.2 mW low-power, workload at TT; of each, the macros' Liberty power is 73.5, 76.5, 76.5 and 20.1 mW and sign-off adds 76.0 mW for the macros (specification 12.2) | Runs 15 and 16 |

The block is flat, so the sign-off timing above is already the flat timing of
the whole design.

## RTL freeze

The RTL is frozen from commit `c6f3de8` (the scheduler's state held as
packed arrays). From there on an RTL change needs a reason from a report, a
review or a failing test, and the reason is given in its commit message. One
such change has been made: commit `140455d` makes the core side of the
configuration crossing take no request while the tables initialize (review
row L2, specification section 15.3). It left the outline as frozen. The
outline was frozen with it (`flow/corridor_tm_outline.tcl`, written by
`make outline` from the frozen netlist):

| Figure | Value |
|---|---|
| Die | 249.102 x 177.930 um |
| `die_area_um2` | 44,322.7 |
| Core | 246.078 x 175.770 um (43,253.1 um2) |
| Cell and macro area of the frozen netlist | 10,760.1 + 13,483.0 um2 |
| Utilization of the core, aspect | 56.0%, 1.4:1 |

The sign-off configuration holds these die figures as goals. The remap
revision's RTL change is a patch in `eco/remap/` that make applies to a copy
under `build/`, so `rtl/` stays as frozen.

## Use

The test command, which CI runs, is:

    make test

It runs the lock, design and bench checks of the sign-off command for the
base, remap and low-power revisions, the remap revision's scheduler unit bench
and re-grant test with its bad input, the low-power revision's clock-gate unit
test with its bad inputs, the frame check's bad inputs, the flow
through placement with its checks (unconstrained endpoints, unmatched
constraints, illegal macros, open supplies), the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout, the floorplan
and scan check, and the project's own checks, each of which is also shown
failing on a bad input. From a clean checkout it took 23 minutes before
Run 16.
Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | layout stages to the merged GDS, each redone when its inputs' content changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, mode SDCs |
| `make signoff` | from a clean checkout, all four revisions: the base to GDS and its views, the ECO round and its views, the remap revision's functional ECO and its views, the low-power revision from synthesis and its views, then the whole sign-off and the own checks of each revision, the base and then the low-power revision beside the ECO and then the remap revision; prints the four verdicts and fails if any revision fails (outside CI, about 150 minutes) |
| `make base-signoff`, `eco-signoff`, `remap-signoff`, `lp-signoff` | the same for one revision (`SIGNOFF_FLAGS=--record` or `--release` passes on to the sign-off command) |
| `make lp`, `lp-views`, `lp-picture` | the low-power revision: the remap revision's sources with the two gated wrappers of `lp/rtl`, synthesized and laid out at 850 MHz by the base stages in `build/lp/flow`, with the base floorplan's pins; its views; its layout picture |
| `make lp-bench`, `lp-checks`, `lp-gate-unit`, `check-lp-frame`, `lp-macro-clocks` | the low-power revision's bench, coverage and mutants; its own RTL checks; the unit test of its macro clock gates (`lp-gate-unit-bad` shows it failing); the frame against the base and remap revisions (`check-lp-frame-bad`); the macro clock arrivals and the worst paths to the gates' enables against the remap revision's |
| `make remap-regrant` | the remap scheduler's re-grant test, which catches the fault that the unit bench misses (`remap-regrant-bad`) |
| `make eco`, `eco-views` | the 850 MHz ECO round on the routed base database, and the revision's views |
| `make remap`, `remap-views` | the remap revision: patched sources, synthesis, comparison with the released netlist, patch of the changed cones, and the functional ECO on the routed ECO revision; then its views |
| `make remap-bench`, `remap-checks`, `remap-unit` | the remap revision's bench, coverage and mutants, its own RTL checks (unknowns after reset, probe, seeds 1 to 3), and its scheduler unit bench (`remap-unit-bad` shows it failing) |
| `make remap-picture`, `remap-except` | pictures of the cells the patch added and removed; the `[frozen]` exceptions of its sign-off, rewritten from the ECO's record |
| `make model` | the three protocol models (outside CI; needs the Debian package `rumur`) |
| `make checks` | the project's own checks (Vt mix, outline, unknowns after reset, probe of the directed bench cases, every test over seeds 1 to 3, scan shift, ECO budget, macros and grid), each with its bad input |

## Own checks

The sign-off command measures timing, port-register skew, clock latency,
drop, the bench's rates and the latency goal. The project's own checks cover
the targets that it does not measure, and each is shown failing once on a bad
input in `tests/cases/`, or on a copy of the RTL edited at build time
(`make checks` runs both). They are listed in the
following table.

| Check | Target | Script |
|---|---|---|
| Scan shift through all eight chains in `shift` | full scan | `scripts/scan_shift.py`, `tests/scan_shift_tb.sv` |
| No control output unknown after reset, four-state | reset behaviour | `scripts/x_after_reset.py`, `tests/x_after_reset_tb.sv` |
| SLVT share of cells | at most 28% | `scripts/check_vt_mix.py` |
| Utilization of the frozen core | 56% | `scripts/check_outline.py` |
| Outline, aspect, macros and pin edges | 1.4:1, edges as specified | `scripts/check_floorplan.py` |
| Cells touched and moved by the ECO, macro places and the power and ground wiring against the base (ECO revision) or the ECO revision (remap revision) | at most 4%, at most 5 um, macros and grid unchanged | `scripts/check_eco.py` |
| Move bound of the remap revision on the scheduler alone, list invariants | specification 6.4.2 | `eco/remap/tests/`, `make remap-unit` |
| Internal events of the directed bench cases (review rows R11, R12, L2) | the cases occur, and the crossing takes no request while initializing | `tb/corridor_tm_probe.sv`, `make bench-probe` |
| Every test with seeds 1 to 3, the workload's stimulus different for two seeds | the review table's seed statement | `make bench-seeds` |
| Re-grant of a remap pop candidate that loses its slot | specification 6.4.2 | `tests/faults/remap_regrant_tb.sv`, `make remap-regrant` |
| Die area, macros, pins, power and ground wiring and the LEF's size and pin shapes of the low-power revision against the base and remap revisions | drop-in frame | `scripts/check_frame.py`, `make check-lp-frame` |
| Each macro clock pin of the low-power wrappers rises exactly in the cycles of its port's enable, and in every cycle in `test_mode` | specification 12.4 | `tests/unit/lp_macro_gate_tb.sv`, `make lp-gate-unit` |

Skew at the port registers and the clock insertion delay of both clocks are
judged by the sign-off clocks check and recorded as `port_skew_ns` and
`clock_latency_ns` (26.9 ps and 253.2 ps at SS for the core clock in Run 14).
The uncontended latency is the bench figure `empty_bearer_latency`, judged by
the sign-off goal `bench_empty_bearer_latency`. Neither has an own script, so
that no sign-off check is repeated.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off; this project writes no copy, wrapper or test of its checks.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs. Every
  file that names them is in `tools/`.
- OpenROAD for layout pictures, ImageMagick (`convert`) for the README's
  copy of the layout picture, Verilator (used by the sign-off command for
  the bench) and Python 3.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; the top is `corridor_tm` |
| `models/` | the project's own SRAM macro models |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for the modes `func` and `shift`, and the clocks of the timing views |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | the tool layer: synthesis script, make include, versions |
| `scripts/`, `tests/` | own checks, unit tests and bad inputs |
| `model/` | Murphi models of the handshake, the queue pipelines and the scheduler's list upkeep |
| `eco/` | the 850 MHz timing ECO round, and the remap revision: its RTL and bench patches, unit bench, and functional ECO flow |
| `lp/` | the low-power revision: its two macro wrappers, its make targets and checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs, their records and report excerpts, `signoff.csv` written by `signoff run --record` |

## Release 1.2

Release 1.2 is commit `e65cdb5`. It adds the low-power revision and keeps
the three released revisions as they were: the base, ECO and remap layouts
come out byte-equal to Run 15's. One `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of that commit, with an empty build folder and an empty
home folder, rebuilt the four revisions from the RTL and gave, in 150
minutes, SIGNOFF PASS with the release bars for each of them, and every
own check of each passed (Run 16, `runs/16_release_1_2.rst`).

The low-power revision, `corridor_tm-lp`, is the remap revision's function
for the next stepping, built anew from the RTL at 850 MHz. Each of the 32
macro clock pins (16 banks, and the read and write clocks of the 8 tables
apart) is driven by a clock gate of its own, enabled by that port's access,
so that a macro's clock pin is charged only in the cycles in which its port
is used (specification section 12.4). Its sources are the remap revision's
with the two macro wrappers of `lp/rtl` swapped in, and its layout keeps the
released outline, pin places, macro places and power grid, which the frame
check compares with the base and remap revisions. The workload power falls
from 171.2 mW to 114.2 mW, of which the macros' Liberty power falls from
76.5 to 20.1 mW; the 76.0 mW that sign-off adds for the macros does not
depend on activity (specification 12.2). For the SoC nothing changes at the
pins; only the clock structure inside differs (integration notes, section
8.5).

### Release 1.1

Release 1.1 is commit `b2a07de`. It adds the remap revision and keeps the
two released revisions as they were: the base and ECO layouts come out
byte-equal to Run 14's. One `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of that commit, with an empty build folder and an empty home
folder, rebuilt the three revisions from the RTL and gave, in 126 minutes,
SIGNOFF PASS with the release bars for the base (29 checks passed), the ECO
revision (30) and the remap revision (30), and every own check of each
passed: for the remap revision the ECO check (2.60% touched, none moved),
Vt mix, floorplan and pin edges, scan shift through all eight chains,
unknowns after reset, the probe and every test over seeds 1 to 3.

The remap revision changes the scheduler's list upkeep (specification
section 6.4.2). A list on which a `BEARER_CONFIG` write marks a bearer stale
is rotated in the background by the list pipeline's own pop, in every cell,
until its stale bearers have left, so a remapped or disabled bearer leaves its
old list within B = 66 x (n + 13 + M) + 2 x W core cycles, whatever the old
cell's credit. It was built as a block owner builds a functional ECO (Run 15,
`runs/15_release_1_1.rst`): the patched RTL was synthesized with the team's
script, the 84 registers and clock-gate enables whose next state changed were
found by a register-by-register comparison with the released netlist, their
fan-in cones (1,201 cells) and 34 new scan registers were copied into the
routed 850 MHz database, and the 548 cells they left without loads were
removed. Placement, clock tree, pins and outline are those of the ECO
revision; the change was routed as a whole, since incremental routing did
not converge. The review of the change and the new list model are rows M1 to
M8 of the design review.

Software can rely on each revision as follows:

| Revision | Remapped or disabled bearer behind others on a cell without credit |
|---|---|
| Base, 815 MHz (first stepping) and ECO, 850 MHz (second stepping) | waits on its old list until that cell gets credit (specification 6.4.1) |
| Remap, 850 MHz | leaves its old list within the bound of specification 6.4.2, and joins its new list if enabled and holding descriptors |

### Release 1.0.1

Release 1.0.1 was commit `dc8dd0a`, and the base and ECO revisions' figures
of this README come from its Run 14, whose record is
`runs/14_release_1_0_1.rst`, and equal those of Run 13. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of that
commit, with an empty build folder and an empty home folder, rebuilt both
revisions from the RTL and gave, in 62 minutes:

- base revision, 815 MHz: SIGNOFF PASS with the release bars, and the own
  checks passed;
- ECO revision, 850 MHz: SIGNOFF PASS with the release bars, and the own
  checks passed, the ECO check included.

The change since Release 1.0 is the sign-off environment: the Makefile runs
every sign-off command with `YOSYS_MAX_THREADS=1`, so that the Yosys runs
that read the RTL inside the sign-off command use one thread. In Release 1.0
the multi-threaded reader had crashed in runs under `make signoff`; with one
thread it crashed in none of the probe's 160 runs, against 12 of 160 at the
default thread count (open items). No check, bar,
input, constraint or layout changed. Later commits change only documents, the
run records, the README's picture target and the tool table.

What stays open is listed in the open items below; apart from the reader
item, the list is that of Release 1.0.

### Release 1.0

Release 1.0 was commit `d6cdb2e` (Run 13, `runs/13_release_1_0.rst`). Both
revisions passed the whole sign-off with its release bars from clean
checkouts of that commit, but the base revision's two runs under
`make signoff` were ended by the sign-off command's RTL reader crash, and it
passed only in `signoff run --release` on the release clone. Closed at that
release:

- The locked limits hold the frozen outline's area, and `signoff lock`
  passes.
- One `make signoff` builds and signs off both revisions, ECO round included,
  and prints both verdicts.
- Every stimulus stream of the testbench follows `+seed`, and every test
  passes with seeds 1 to 3 (`make bench-seeds`).
- Three of the seven surviving mutants are caught by better tests (the AHB
  slave on address phases that AHB-Lite does not allow, the sweep's read
  select, and a bearer listed twice), the slice and bearer shares of
  `test=sched` are held to their exact figures, and the four that survive are
  explained in specification section 16.2.
- The ECO check holds the power and ground wiring and every macro's place to
  the base, and specification section 13.2 lists the checks that prove each
  round equal to the frozen design.
- The integration notes cover both revisions' constraints, corners, views,
  clock insertion delay and IR drop.

### Hand-off views

The hand-off views are written by make, from a clean checkout, into the
following folders.

| Revision | GDS, DEF, netlist, SPEF | LEF, Liberty (SS, TT, FF), SDC (`func`, `shift`) |
|---|---|---|
| Base, 815 MHz | `build/flow/final/` | `build/flow/views/` |
| ECO, 850 MHz | `build/eco/round1/` | `build/eco/views/` |
| Remap, 850 MHz | `build/remap/eco/` | `build/remap/views/` |
| Low-power, 850 MHz | `build/lp/flow/final/` | `build/lp/flow/views/` |

## Open items

- Base and ECO revisions: a remapped bearer that sits behind other bearers on
  the list of a cell without credit moves to its new list only when it
  reaches the front (specification section 6.4.1). This stays the released
  revisions' behaviour; the remap revision removes it (section 6.4.2).
- Remap revision: a list stays flagged, and is rotated in the background,
  until no bearer anywhere is stale, and a second write to a bearer that is
  already stale flags the list of its previous mapping (review row M5).
  While a list is flagged its bearers' order no longer follows their turn
  ends, and a cell whose only backlogged list is flagged can lose up to one
  pick in three (specification 6.5, row M4).
- Remap revision: the change was routed as a whole, not incrementally, since
  incremental routing of about 3,000 changed nets left 316 to 405 router
  violations in trial runs (Run 15); 4,526 nets differ in their wires from
  the ECO revision. Placement, clock tree, pins and outline are held.
- Remap and low-power revisions: the sign-off mutants draw placed no mutant
  in the new scheduler lines. Three faults planted there by sign-off (the
  planning guard, the re-grant and the mapping plan's exception removed)
  pass every run of the top-level bench, which is locked; they are caught
  by the scheduler unit bench and by a re-grant test written for the one
  that the unit bench missed (`make remap-regrant`). The revision's bench
  has twelve runs, so `test=remap` took the place of the second seed of
  `test=resets` there.
- Low-power revision: the macro clock pins land from 69 ps before to 29 ps
  after the registers' mean clock arrival at SS, and within 29 ps of it at
  FF (remap revision: 2 ps before to 32 ps after at SS). The feed of each
  gated macro is a tree net chosen in coarse steps, so a few macros are
  clocked early; that gives the paths out of them more time and the paths
  into them less, and the slack of both is in the sign-off (Run 16).
- Low-power revision: the read and write clocks of a table macro are gated
  apart. They reach the macro within 0.3 ps of each other in the routed
  layout, but the macro views hold no check between the two clocks, so a
  read of a row written at the same edge returns the old word only as far as
  that skew allows (review row P5).
- Low-power revision: two mutants of its draw survive that hold a macro
  clock gate's enable or test enable at 1. They add clock edges, and so
  power, but change no port, so no bench of the block can catch them; the
  unit test of the gates (`make lp-gate-unit`) does, outside sign-off's
  count. The mutants check runs the clock gates as written
  (`[[mutants.keep]]`), since a netlist that Yosys wrote of the gated clocks
  raced the registers in the simulator and failed every run with no mutant
  on.
- Low-power revision: the gates' own faults cannot be tested by scan, since
  their test enable is high in every test pattern (specification 12.4.4).
- The list model covers three bearers and two lists, without core reset,
  turns, deficits or drops, and needs four threads to stay within five
  minutes (specification section 15).
- The rule that the core side of the configuration crossing takes no request
  while the tables initialize (review row L2) does not show at the ports. It
  is checked only by the RTL probe of `make bench-probe`, which the sign-off
  bench and its netlist runs do not include.
- Every random draw of the testbench comes from a stream of its own, seeded
  from `+seed` (specification section 10.3), and each run prints a digest of
  every stream. The sign-off bench takes at most twelve runs, so only
  `test=resets` and `test=backpressure` run there with a second seed, and
  `make bench-seeds` runs every test with seeds 1 to 3 on the RTL. Most of
  `test=latency`, `test=drops` and `test=config` is scripted, and a seed
  changes only their traffic phases and reset offsets. `test=turns` has no
  random stimulus.
- In `test=backpressure` the test switches the drivers off at the falling
  edge at which they draw, and Verilator and the four-state simulator order
  those processes differently. Their streams agree up to that edge and then
  differ by one draw, so the run's figures differ slightly between them
  (6,045 and 6,046 delivered with seed 1).
- `test=turns` catches two mutants (the sweep's read select and a repeated
  listing of an enabled bearer) only with its exact scripted timing, within a
  window of three grant cycles. A change of the bench's drivers that adds
  idle cycles to that run can make it miss them.
- Four mutants of the sign-off draw survive, 1 of 30 over all modules and 3
  of 20 in control logic. Each changes an order that the specification
  leaves free (bank choice, the sweep's first read turn after a reset, the
  order of two drop requests of one cycle) or moves one internal removal by a
  cycle that no rule fixes (the reset value of the list map of bearer 405).
  The reasoning for each, with its place, is in specification section 16.2.
- The sweep arbiters' arms for a pointer that has waited 32 cycles
  (`rtl/discard_sweep.sv`, lines 116 and 142) are reached by no run.
- tool: the sign-off command's RTL reader (Yosys 0.69 with its
  SystemVerilog front end) crashes at random when its passes run on several
  threads, on RTL that it reads without fault at other times. It ended the
  mutants or rtl check of a sign-off in Runs 11, 12 and 13 and in a clean
  `make signoff` of Release 1.0, each time beside another sign-off, with a
  segmentation fault or heap corruption in a clean-up pass (OPT_CLEAN) or
  the front end. The probe of Run 14 (`scripts/reader_probe.py`) repeated
  the two reader scripts that the sign-off command wrote, 40 runs a setting,
  8 and then 12 at a time: at the default thread count 12 of 160 runs
  crashed (signal 11, in OPT_CLEAN); with `YOSYS_MAX_THREADS=1` none of 160
  did. The Makefile therefore
  sets `YOSYS_MAX_THREADS=1` for every target that calls the sign-off
  command, and with it Run 14 passed both revisions in one `make signoff`.
  The fault itself is in the installed tool and is not fixed: the setting
  only avoids the multi-threaded passes, a run of the sign-off command
  outside make does not get it, and a crash, with or without the setting,
  still fails its check, as every crash does. No check has crashed with the
  setting, so `signoff/pending` holds no row for it.
- The sign-off DRC deck runs on 90 of the die's 450 windows, and the markers
  of 12 rules that stock blocks also break are not judged.
- Figures that depend on the SRAM macros (their paths, power and the drop)
  rest on typical-only views and are estimates.
- The remap revision's chain 3 holds the 34 new registers (2,258 flops
  against 2,224 in the other core chains), so a scan load takes 34 more
  cycles.

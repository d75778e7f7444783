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
entries, in about 69,000 cells and 24 SRAM macros.

![Routed layout of Run 09](runs/images/routed_09.png)

The block is **not signed off**. The base revision (815 MHz) is routed to
GDS, and its third whole sign-off run (Run 09) passed every check that judges
the design except the mutants' control draw (13 of 20 caught, bar 14). The
850 MHz ECO revision has not been started. Open items are listed in
`signoff/pending` and below.

## Targets and results

The following table gives each target of the specification against the
measured result and the run that gave it (records in `runs/`). Timing,
power and drop figures are sign-off's.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, base | 815 MHz (1226.9 ps) at SS | setup +142.6 ps (func, SS) | Run 09 |
| Core clock, ECO | 850 MHz (1176.4 ps) | not run | |
| Fabric clock | 400 MHz | passes in the same slack check | Run 09 |
| Hold at FF | no violation | +14.3 ps (func and shift) | Run 09 |
| Enqueue rate | 1.0 a cycle | 1.000 | Run 09, bench `test=workload` |
| Dequeue rate | 1.0 a cycle | 1.000 | Run 09, bench `test=workload` |
| Latency, enqueue to empty bearer | at most 10 cycles | 8 cycles | Run 09, bench `test=latency` |
| Cells | about 50,000 (estimate) | 67,509 after synthesis, 80,513 routed | Run 09 |
| Outline | 1.4:1 at 56% | 249.102 x 177.930 um, 56.05% | Run 09 |
| Pin edges | as specified | passes | Run 09, floorplan check |
| SLVT share | at most 28% | 6.7% routed | Run 09, Vt-mix check |
| Port-register skew | 5% of the period | 33.9 ps core (limit 61.3), 3.3 ps fabric | Run 09 |
| Scan | full scan, 8 chains | 7 x 2,224 core flops, 1 x 93 fabric | Run 09, scan shift check |
| Coverage | 90% lines and branches | 99.5% lines, 97.3% branches | Run 09 |
| Mutants | 85% all, 70% control | 93.3% all, 65% control (open) | Run 09 |
| Static IR drop | at most 3% a rail | 0.97% VDD, 1.10% VSS (estimate, typical-only macro views) | Run 09 |
| Routing | no violation, M1 to M7 | 0 router violations, DRC and LVS pass | Run 09 |
| Power | none | 166.9 mW, workload at TT | Run 09 |

The block is flat, so the sign-off timing above is already the flat timing of
the whole design.

## RTL freeze

The RTL is frozen from commit `c6f3de8` (the scheduler's state held as
packed arrays). From there on an RTL change needs a reason from a report, a
review or a failing test, and the reason is given in its commit message. The
outline was frozen with it (`flow/corridor_tm_outline.tcl`, written by
`make outline` from the frozen netlist):

| Figure | Value |
|---|---|
| Die | 249.102 x 177.930 um |
| `die_area_um2` | 44,322.7 |
| Core | 246.078 x 175.770 um (43,253.1 um2) |
| Cell and macro area of the frozen netlist | 10,760.1 + 13,483.0 um2 |
| Utilization of the core, aspect | 56.0%, 1.4:1 |

The sign-off configuration holds these die figures as goals.

## Use

The test command, which CI runs, is:

    make test

It runs the lock, design and bench checks of the sign-off command, the flow
through placement with its checks (unconstrained endpoints, unmatched
constraints, illegal macros, open supplies), the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout, the floorplan
and scan check, and the project's own checks, each of which is also shown
failing on a bad input. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | layout stages to the merged GDS, each redone when its inputs' content changes |
| `make views` | hand-off views: abstract LEF, Liberty at SS, TT and FF, mode SDCs |
| `make signoff` | from a clean checkout: the layout to GDS and the views, the whole sign-off, then the own checks on the routed design (outside CI, about an hour) |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make checks` | the project's own checks (Vt mix, outline, unknowns after reset, scan shift) |

## Own checks

The sign-off command measures timing, port-register skew, clock latency,
drop, the bench's rates and the latency goal. The project's own checks cover
the targets that it does not measure, and each is shown failing once on a bad
input in `tests/cases/` (`make checks` runs both). They are listed in the
following table.

| Check | Target | Script |
|---|---|---|
| Scan shift through all eight chains in `shift` | full scan | `scripts/scan_shift.py`, `tests/scan_shift_tb.sv` |
| No control output unknown after reset, four-state | reset behaviour | `scripts/x_after_reset.py`, `tests/x_after_reset_tb.sv` |
| SLVT share of cells | at most 28% | `scripts/check_vt_mix.py` |
| Utilization of the frozen core | 56% | `scripts/check_outline.py` |
| Outline, aspect, macros and pin edges | 1.4:1, edges as specified | `scripts/check_floorplan.py` |

Skew at the port registers and the clock insertion delay of both clocks are
judged by the sign-off clocks check and recorded as `port_skew_ns` and
`clock_latency_ns` (33.9 ps and 248.4 ps at SS for the core clock in Run 09).
The uncontended latency is the bench figure `empty_bearer_latency`, judged by
the sign-off goal `bench_empty_bearer_latency`. Neither has an own script, so
that no sign-off check is repeated.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off; this project writes no copy, wrapper or test of its checks.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs. Every
  file that names them is in `tools/`.
- OpenROAD for layout pictures, Verilator (used by the sign-off command for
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
| `model/` | Murphi models of the handshake and the queue pipelines |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs, their records and report excerpts, `signoff.csv` written by `signoff run --record` |

## Open items

- Mutants: 28 of 30 caught over all modules (bar 85%), but 13 of 20 in
  control logic (bar 70%); the surviving control mutants need directed tests
  (`signoff/pending`).
- A remapped bearer that sits behind other bearers on the list of a cell
  without credit moves to its new list only when it reaches the front
  (specification section 6.4).
- The protocol model's rule that the core side of the configuration crossing
  takes no request during table initialization is not followed by the RTL;
  the testbench has not shown the double acknowledge that the model found
  (review row L2).
- Review rows R11 and R12 lack a directed case (`doc/design_review.rst`).
- The sign-off DRC deck runs on 90 of the die's 450 windows, and the markers
  of 12 rules that stock blocks also break are not judged.
- `make signoff` has not yet been run end to end from a clean checkout.
- The ECO revision at 850 MHz has not been started.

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

![Placed layout of Run 06](runs/images/placed.png)

The block is **not signed off**. The base revision (815 MHz) has been taken
to a routed database and GDS and through a whole sign-off run (Run 08), in
which the rtl check could not be judged and several checks were still
running. RTL freeze has not been declared, and the 850 MHz ECO revision is
the next work. Open items are listed in `signoff/pending` and below.

## Targets and results

The following table gives each target of the specification against the
measured result and the run that gave it (records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, base | 815 MHz (1226.9 ps) at SS | routed, sign-off slack check passes (setup +37.2 ps by the flow's extraction) | Run 08 |
| Core clock, ECO | 850 MHz (1176.4 ps) | not run | |
| Fabric clock | 400 MHz | routed, sign-off slack check passes | Run 08 |
| Hold at FF | no violation | +12.7 ps in sign-off | Run 08 |
| Enqueue rate | 1.0 a cycle | 1.000 | bench `test=workload` |
| Dequeue rate | 1.0 a cycle | 1.000 | bench `test=workload` |
| Latency, enqueue to empty bearer | at most 10 cycles | 8 cycles | bench `test=latency` |
| Cells | about 50,000 (estimate) | 69,174 after synthesis | Run 05 |
| Outline | 1.4:1 at 56% | 249.858 x 178.470 um, 55.99% | Run 06 |
| SLVT share | at most 28% | 7.0% placed | Run 06, floorplan check |
| Scan | full scan, 8 chains | 7 x 2,224 core flops, 1 x 93 fabric | Run 06, scan shift check |
| Coverage | 90% lines and branches | passes | CI |
| Mutants | 85% all, 70% control | 90% all, 55% control (open) | CI |
| Static IR drop | at most 3% a rail | 0.94% VDD, 1.07% VSS (estimate, typical-only macro views) | Run 08 |
| Routing | no violation, M1 to M7 | 0 router violations, LVS passes | Run 08 |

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
| `make signoff` | the whole sign-off run |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make checks` | the project's own checks (Vt mix, outline, unknowns after reset, scan shift) |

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
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | the tool layer: synthesis script, make include, versions |
| `scripts/`, `tests/` | own checks, unit tests and bad inputs |
| `model/` | Murphi models of the handshake and the queue pipelines |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and their records |

## Open items

- Mutants: 27 of 30 caught over all modules (bar 85%), but only 11 of 20 in
  control logic (bar 70%); the surviving control mutants need directed tests
  (`signoff/pending`).
- A remapped bearer that sits behind other bearers on the list of a cell
  without credit moves to its new list only when it reaches the front
  (specification section 6.4).
- The protocol model's rule that the core side of the configuration crossing
  takes no request during table initialization is not followed by the RTL;
  the testbench has not shown the double acknowledge that the model found
  (review row L2).
- The sign-off rtl check has not been judged: its reader was ended for lack
  of memory, and its second reader does not take the package's parity
  function (`signoff/pending`).
- The ECO revision at 850 MHz has not been started.

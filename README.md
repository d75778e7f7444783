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
entries, in 86,405 standard cells after synthesis and 24 SRAM macros.

![Routed layout of Run 20, wires and fill hidden](runs/images/layout_20_small.png)

The picture shows the routed base revision of Run 20 without its wires,
straps and fill (`make layout-picture-small`, 32 colours). The full-colour
picture of the Run 13 layout is `runs/images/layout_13.png`. The
sixteen descriptor banks stand in four quads along the north edge, each of
two bank columns that face a shared routing channel, and the eight
bearer-table macros stand in narrower columns at the two ends of that band.
The standard cells fill the south band. The PDCP and discard pins are on the
west edge, the RLC and grant pins on the east, and the AHB, clock, reset and
scan pins on the south.

Release 1.5 mends three faults of the Release 1.4 scheduler and dequeue:
a slice in debt starved its front bearer, the owed turns of a list of two
were never paid, and a bearer with a small quantum took descriptors in debt;
with two cells eligible the slice shares of slices in debt also missed their
bound (Corridor-TM Design Review, rows F5 to F7). The base revision runs at
815 MHz. The ECO revision reaches 850 MHz in one timing ECO round on the
routed base. The remap revision is a functional ECO on the routed ECO
revision, in which a remapped or disabled bearer leaves its old list within
a stated bound. The low-power revision is the remap revision's function
built anew from the RTL, with every macro clock pin gated by its port's
enable, on the released outline, pins, macro places and grid. The 950 MHz
revision `corridor_tm-950` is the low-power revision's RTL built anew at a
core clock of 1052.6 ps, with each gated macro clock placed within 10 ps of
a planned arrival. All five were laid out anew from the RTL of Release 1.5
(Run 20), and every ECO script runs on the new layout.

Bearer shares follow `BEARER_QUANTUM` within the bound of Corridor-TM
Specification, section 6.5, in every run of the share bench and of the
top-level testbench with two cells eligible, for bearer quanta from 1 to
32,767. One case still misses it, as Release 1.3 did: all eight cells
backlogged with bearer quanta below the descriptor lengths, where the lists
need about two list operations a pick and the scheduler plans one a cycle
(Corridor-TM Open Items, section 2.3). A pick of a bearer in debt is refused
and costs its slot, which happens only with a quantum below the descriptor
length (Corridor-TM Specification, section 10.1).

No revision is signed off with the release bars on the RTL of Release 1.5.
The sign-off counts the share bench with the top-level testbench for the
coverage and mutants checks, which then pass (15 of 20 control mutants,
bar 14); with the release bars only the top-level testbench counts, and it
catches 11 of the 20, so every release run fails that check (open items
4.11). The sign-off records of all five revisions were renewed on the new
layouts (Run 20), those of the remap and 950 MHz revisions without the
constrained and exceptions checks. One own check fails on the new layouts:
the 950 MHz revision's macro clock report, with two macros 12.4 and 14.0 ps
from their targets (open items 3.3). The low-power revision's electrical
check, which failed on an unbuffered input in Run 19, passes on its new
layout. `signoff/pending` is empty.

## Targets and results

The following table gives each target of the specification against the
measured result of each revision and the run that gave it (records in
`runs/`). Timing, power and drop figures are sign-off's unless the row says
otherwise. Run 20 figures are on the RTL and layouts of Release 1.5;
figures of Runs 14 to 17 were measured on earlier RTL and layouts and have
not been measured again. A
dash marks a target that does not apply to the revision.

| Target | Limit | Base, 815 MHz | ECO, 850 MHz | Remap, 850 MHz | Low-power, 850 MHz | 950 MHz |
|---|---|---|---|---|---|---|
| Core clock, setup in `func` at SS | 1226.9 ps base, 1176.4 ps at 850 MHz, 1052.6 ps at 950 MHz | +47.1 ps (Run 20) | +15.7 ps (Run 20) | +20.6 ps (Run 20) | +45.1 ps (Run 20) | +35.9 ps (Run 20) |
| Fabric clock | 400 MHz | passes in the same slack check (Run 20) | passes in the same slack check (Run 20) | passes in the same slack check (Run 20) | passes in the same slack check (Run 20) | passes in the same slack check (Run 20) |
| Hold at FF, `func` and `shift` | no violation | +13.1 ps (Run 20) | +16.4 ps (Run 20) | +12.9 ps (Run 20) | +9.4 ps (Run 20) | +15.8 ps (Run 20) |
| Power, workload at TT | at most 130 mW for the low-power and 140 mW for the 950 MHz revision, none for the base, ECO and remap revisions | 170.8 mW (Run 20) | 174.6 mW (Run 20) | 174.9 mW (Run 20) | 117.8 mW (Run 20) | 132.4 mW (Run 20) |
| Frame | outline, macro places, pins and grid of the released revisions | - | - | - | die area, 24 macros, 278 pins, VDD and VSS wiring and the LEF's size and pin shapes equal to the base and remap revisions' (Run 16, frame check) | the same, against the base and remap revisions (Run 17, frame check) |
| ECO budget | at most 4% of the starting revision's cells touched, moves at most 5 um | - | 119 cells (0.12%), none moved (Run 20, ECO check) | 3.81%: 3,215 added, 645 removed, none moved (Run 20, ECO check) | - | - |
| Move of a remapped or disabled bearer | within B = 66 x (n + 13 + M) + 2 x W cycles (Corridor-TM Specification, section 6.4.2) | - | - | first descriptor on the new cell within 26 cycles of the write's OKAY (`test=remap`), at most 0.686 of B in the scheduler unit bench (Run 15) | `test=remap` passes in the sign-off bench (Run 16) | `test=remap` passes in the sign-off bench (Run 17) |
| Cells after synthesis, placed | about 50,000 (estimate) | 86,405, 101,199 (Run 20) | 101,253 placed (Run 20) | 87,017, 103,823 (Run 20) | 86,239, 103,332 (Run 20) | 84,645, 103,332 (Run 20) |
| SLVT share of routed cells, Vt-mix check | at most 28% | 5.8% (Run 14) | 5.8% (Run 14) | 6.3% (Run 15) | 5.1% (Run 16) | 4.8% (Run 17) |
| Port-register skew, core | 5% of the period | 26.9 ps, limit 61.3 (Run 14) | 26.9 ps, limit 58.8 (Run 14) | 26.3 ps (Run 15) | 37.5 ps (Run 16) | 25.0 ps, limit 52.6 (Run 17) |
| Scan, 8 chains, scan shift check | full scan | 2,502 to 2,503 core flops a chain, 1 x 93 fabric (Run 20, floorplan check) | 7 x 2,224 core flops, 1 x 93 fabric (Run 14) | chain 3 holds 2,258 core flops (Run 15) | 2,228 to 2,229 core flops a chain, 93 fabric (Run 16) | 2,228 to 2,229 core flops a chain, 93 fabric (Run 17) |
| Coverage, lines and branches | 90% each | 99.5%, 97.5% by the top-level testbench (Run 20) | 99.5%, 97.3% (Run 14) | 99.5%, 97.4% (Run 15) | 99.5%, 97.4% (Run 16) | 99.5%, 97.2% (Run 17) |
| Mutants caught, all and control | 85%, 70% | 93.3%, 75% with the share bench; 93.3%, 55% by the top-level testbench alone, which binds at a release (Run 20) | 96.7%, 85% (Run 14) | 96.7%, 85% (Run 15) | 90%, 85% (Run 16) | 90%, 85% (Run 17) |
| Static IR drop | at most 3% a rail | 0.97% VDD, 1.10% VSS (Run 14) | 1.13% VSS (Run 14) | 1.13% VSS (Run 15) | 0.74% worst rail (Run 16) | 0.82% worst rail (Run 17) |
| Routing, M1 to M7 | no violation | 0 router violations, DRC and LVS pass (Run 14) | the same (Run 14) | the same (Run 15) | the same (Run 16) | the same (Run 17) |

The targets in the following table are set by the RTL and the frozen
floorplan, and were measured on the base revision.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate | 1.0 a cycle | 1.000 | Run 14, bench `test=workload` |
| Dequeue rate | 1.0 a cycle | 1.000 | Run 14, bench `test=workload` |
| Latency, enqueue to empty bearer | at most 10 cycles | 8 cycles | Run 14, bench `test=latency` |
| Outline | 1.4:1 at 56%, fixed at RTL freeze | 249.102 x 177.930 um, 56.0% at freeze, 61.3% with the RTL of Release 1.5 | Run 20, outline check |
| Pin edges | as specified | passes | Run 14, floorplan check |

Cells after synthesis are sign-off's `synth_cells` (the base's synthesis
log counts 86,429 with the 24 macros), and placed cells are `placed_cells`.
Of the four revisions' power in Run 16, the macros' Liberty power was 73.5,
76.5, 76.5 and 20.1 mW, and sign-off adds 76.0 mW for the macros
(Corridor-TM Specification, section 12.2); the low-power revision's 114.2 mW
of Run 16 was 96.1 mW of macros and 18.1 mW of standard cells. The split was
not measured again. The fabric port-register skew is
2.7 ps (Run 14). Figures that depend on the SRAM macros, the drop among
them, are estimates on typical-only macro views. The block is flat, so the
sign-off timing is already the flat timing of the whole design.

## Use

CI runs `.ci/run`, which calls the test command, `make test`. It runs the
sign-off command's lock, design and bench checks, the unit benches, the flow
through placement with its checks, the equivalence of the placed netlist
with the RTL, the early sign-off of the placed layout and the project's own
checks, each of which is also shown failing on a bad input. From a clean
checkout it took 21.5 minutes before Run 17. The main other targets are given
in the following table.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the base revision's layout stages to the merged GDS, and its hand-off views |
| `make eco`, `remap`, `lp`, `r950` | the ECO, remap, low-power and 950 MHz revisions (`eco-views` and so on for their views) |
| `make signoff` | from a clean checkout, the five revisions built and signed off with their own checks (outside CI, 156 minutes in Run 17) |
| `make base-signoff`, `eco-signoff`, `remap-signoff`, `lp-signoff`, `r950-signoff` | the same for one revision (`SIGNOFF_FLAGS=--record` or `--release` passes on to the sign-off command) |
| `make checks` | the project's own checks, each with its bad input |
| `make model` | the three protocol models (outside CI) |

Corridor-TM Releases gives every step of `make test` and every target in
section 11, and the own checks in section 12.

## Required tools and folders

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts
  as signed off. The project writes no copy, wrapper or test of its checks.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs. Every
  file that names them is in `tools/`.
- OpenROAD for layout pictures, ImageMagick (`convert`) for the README's
  copy of the layout picture, Verilator (used by the sign-off command for
  the bench), Python 3, and the Debian package `rumur` for `make model`.

The RTL is in `rtl/`, the testbench in `tb/`, the layout stages in `flow/`,
the later revisions in `eco/`, `lp/` and `r950/`, the sign-off configuration
in `signoff/`, the documents in `doc/` and the run records in `runs/`.
Corridor-TM Releases, section 13, lists every folder.

## Releases

The releases are given in the following table, with each one's run record in
`runs/` and its section of Corridor-TM Releases.

| Release | Commit | Content | Record | Section |
|---|---|---|---|---|
| 1.5 | see Run 20 | mends bearers and slices in debt (starved front bearer, lists of two, small quanta, slices of two cells), keeps port buffers through the repairs, and rebuilds all five revisions | Run 20 | 2 |
| 1.4 | `ec6e9c0` | mends the bearer and slice round-robin, the offer of refilled seconds and the response at a fabric reset, and rebuilds all five revisions | Run 18 | 3 |
| 1.3 | `c03342c` | adds the 950 MHz revision, and five revisions pass in one `make signoff` | Run 17 | 4 |
| 1.2 | `e65cdb5` | adds the low-power revision, and four revisions pass in one `make signoff` | Run 16 | 5 |
| 1.1 | `b2a07de` | adds the remap revision, and three revisions pass in one `make signoff` | Run 15 | 6 |
| 1.0.1 | `dc8dd0a` | sign-off command's RTL reader on one thread, both revisions pass in one `make signoff` | Run 14 | 7 |
| 1.0 | `d6cdb2e` | base and ECO revisions pass with the release bars, the base only outside `make signoff` | Run 13 | 8 |

## Open items

The following items stay open. Corridor-TM Open Items gives each in full,
with its reason, in the section named.

| Section | Item |
|---|---|
| 2.1 | Base and ECO: a remapped bearer behind others on a cell without credit moves only at the front. |
| 2.2 | Remap: a list stays flagged until no bearer anywhere is stale, and meanwhile its order ignores turn ends. |
| 2.3 | With all eight cells backlogged and bearer quanta below the descriptor lengths, the lists need about two list operations a pick against one planned a cycle, and the byte shares miss the bound of specification 6.5, as in Release 1.3. |
| 2.4 | The list model and the remap unit bench do not exercise owed turns that dequeue credits. |
| 3.1 | Remap: the change was routed as a whole, since incremental routing did not converge. |
| 3.2 | Low-power: the macro clock pins land from 69 ps before to 29 ps after the registers at SS. |
| 3.3 | 950 MHz: two macros land 12.4 and 14.0 ps from their targets (limit 10 ps, Run 20); macro targets come from one measurement before repair, and hold is repaired in `func` only. |
| 3.4 | Low-power: no check holds the skew between a table macro's read and write clocks. |
| 3.5 | Remap: scan chain 3 holds the 2 new registers, so a scan load takes 2 more cycles. |
| 3.6 | The netlist of Release 1.5 starts at 61.3% of the frozen core, which was sized for 56% at RTL freeze. |
| 3.7 | Low-power: port buffers are now kept through the repairs, and the electrical check passes on the new layout (Run 20); it stays listed until a release run has passed. |
| 4.1 | Remap and low-power: the mutants draw placed no mutant in the new scheduler lines. |
| 4.2 | Low-power: two clock-gate enable mutants survive, and only the gates' unit test catches them. |
| 4.3 | Low-power: the clock gates' own faults cannot be tested by scan. |
| 4.4 | The list model is small and needs four threads to stay within five minutes. |
| 4.5 | The configuration crossing's initialization rule is checked only by the RTL probe. |
| 4.6 | The sign-off bench runs only two tests with a second seed. |
| 4.7 | `test=backpressure` differs by one draw between Verilator and the four-state simulator. |
| 4.8 | `test=turns` catches two mutants only with its exact scripted timing. |
| 4.9 | Four mutants of the sign-off draw survive, each changing an order or a timing that no rule fixes. |
| 4.10 | The sweep arbiters' arms for a pointer that has waited 32 cycles are reached by no run. |
| 4.11 | Release 1.5: with the share bench the control mutants are caught 15 of 20 (bar 14); with the release bars only the top-level testbench counts, which catches 11. |
| 4.12 | Base release run of Run 20: 16 pins over the slew limit (worst 0.3292 ns against 0.32), and the synthesized netlist's gate-level runs from random register values end with an AHB ERROR response after reset. |
| 5.1 | Tool: the sign-off command's RTL reader crashes at random on several threads. |
| 5.2 | The sign-off DRC deck runs on 90 of 450 windows and leaves 12 rules unjudged. |
| 5.3 | Figures that depend on the SRAM macros rest on typical-only views and are estimates. |

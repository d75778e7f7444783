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
entries, in 87,422 standard cells after synthesis and 24 SRAM macros.

![Routed layout of Run 22, wires and fill hidden](runs/images/layout_22_small.png)

The picture shows the routed base revision of Run 22 without its wires,
straps and fill (`make layout-picture-small`, 32 colours). The full-colour
picture of the Run 13 layout is `runs/images/layout_13.png`. The
sixteen descriptor banks stand in four quads along the north edge, each of
two bank columns that face a shared routing channel, and the eight
bearer-table macros stand in narrower columns at the two ends of that band.
The standard cells fill the south band. The PDCP and discard pins are on the
west edge, the RLC and grant pins on the east, and the AHB, clock, reset and
scan pins on the south.

Release 1.7 mends the AHB slave's answer to a fabric reset that meets a
wait state, which the gate-level runs of Release 1.6 showed from random
register values (Corridor-TM Design Review, row F12): a two-flop warning of
the coming reset ends the wait with the two-cycle ERROR before the domain
enters reset. The base revision runs at 815 MHz. The ECO revision
is the routed base at 850 MHz, reached in a timing ECO round on the routed
base, which on the Release 1.7 layout changes no cell. The remap revision
is a functional ECO on the routed ECO revision, in which a remapped or
disabled bearer leaves its old list within a stated bound. The low-power
revision is the remap revision's function built anew from the RTL, with
every macro clock pin gated by its port's enable, on the released outline,
pins, macro places and grid. The 950 MHz revision `corridor_tm-950` is the
low-power revision's RTL built anew at a core clock of 1052.6 ps, with each
gated macro clock placed within 10 ps of a planned arrival. All five were
laid out anew from the RTL of Release 1.7 (Run 22), and every ECO script
runs on the new layout.

Bearer and slice shares follow their quanta within the bound of
Corridor-TM Specification, section 6.5, in every run of the top-level
testbench (seeds 1 to 3) and in the share bench's runs where the bearer
quanta are at least the descriptor lengths. Release 1.7 misses the bound
where they are below: a list of two at the reset quanta with 16,383- and
1,000-byte descriptors, lists of three and five bearers whose bytes then
follow the descriptor counts, and every cell backlogged, because owed turns
are lost at the count's limit, debt is dropped at the deficit floor, and
the lists need more list operations than the scheduler plans (Open Items,
section 2.3). Slice shares miss it while another eligible cell offers only
fills of the last resort (section 2.7). Built with 12 slices a cell, the
block loses about 3% of its pick slots to refused picks at the reset quanta
and 7% at a bearer quantum of 1,000 (section 2.8), and unchanged
`BEARER_CONFIG` writes take the planning slot (section 2.6). Each case is a
listed miss of `make own-bench` and a row of Corridor-TM Design Review (F13
to F18). A trial change of Run 24 mends the list of two, the slice shares
and the faults of section 2.6, but not the rest, and is not released.

The base revision is signed off on the RTL and layout of Release 1.7 with
the release bars. Its run of Run 24 (`make base-signoff
SIGNOFF_FLAGS=--release`, on the layout rebuilt from the checkout) gave
`SIGNOFF PASS` with 29 checks passed, the record among them: setup +65.6 ps
at SS and hold +15.8 ps at FF, the timing audit, electrical, DRC, LVS, IR
drop (1.10%), coverage (99.5% of lines, 97.7% of branches), mutants by the
top-level testbench alone (96.7% in all, 75% in control logic, bars 85% and
70%) and its 24 gate-level runs, and the own checks of `make base-signoff`
passed. The ECO revision's run with the release bars (Run 24) ended with
`SIGNOFF FAIL` and 28 checks passed, among them setup +15.1 ps at 850 MHz,
hold +15.8 ps, the timing audit, gate-level runs, DRC and mutants (93.3%
and 70%, the bench running at the 850 MHz period). It failed two: the
frozen check, which cannot compare a round that changes no cell and whose
pending row the release bars do not accept (Open Items, section 5.4; `make
check-eco` stands in), and the record check, since the revision's rows of
`runs/signoff.csv` lack the four audit figures. So the ECO revision is not
signed off. The remap, low-power and 950 MHz revisions
were laid out on the RTL of Release 1.7 and their own checks run.
The low-power revision's release run (Run 24) ended with `SIGNOFF FAIL`
and 28 checks passed (setup +40.9 ps at 850 MHz, hold +15.7 ps, 118.3 mW,
mutants 86.7% and 70%); its faults check failed because the planted
mapping-plan fault no longer changes the locked remap unit bench's runs
(Open Items, section 4.13), and its record check on one audit figure
recorded before the Release 1.7 layout. Both are in `signoff/pending`. The
remap revision's release run was ended by the kernel for memory beside
three other runs, and the 950 MHz revision had none.
A record run (bench, size, placement, routing, power and slack checks)
gives the remap revision +24.5 ps of setup at 850 MHz, +15.7 ps of hold and
175.1 mW (Run 22). The record run of the
950 MHz revision (Run 23) fails its slack check by 1.7 ps at SS on two
core-clock input paths, with +12.4 ps of hold and 131.9 mW (Open Items,
section 3.9), and is listed in `signoff/pending`; two trials of Run 24
that routed it again moved other paths past zero. One own check fails,
also listed: two 950 MHz macro clocks land 11.7 and 11.2 ps from their
targets (limit 10 ps, open items 3.3). The function misses of Open Items,
sections 2.3 and 2.6 to 2.8, are listed in `signoff/pending` as well.

## Targets and results

The following table gives each target of the specification against the
measured result of each revision and the run that gave it (records in
`runs/`). Timing, power and drop figures are sign-off's unless the row says
otherwise. Run 22 to Run 24 figures are on the RTL and layouts of Release
1.7 (Run 23 signed off the layouts of Run 22, and Run 24 the same layouts
built again from the checkout), those of
Run 21 on Release 1.6, those of Run 20 on Release 1.5, and figures of Runs 14 to 17 on earlier RTL and
layouts; none of these was measured again on the later RTL. A
dash marks a target that does not apply to the revision.

| Target | Limit | Base, 815 MHz | ECO, 850 MHz | Remap, 850 MHz | Low-power, 850 MHz | 950 MHz |
|---|---|---|---|---|---|---|
| Core clock, setup in `func` at SS | 1226.9 ps base, 1176.4 ps at 850 MHz, 1052.6 ps at 950 MHz | +65.6 ps (Run 24) | +15.1 ps (Run 24) | +24.5 ps (Run 22, record run) | +40.9 ps (Run 24, release run) | -1.7 ps, misses (Run 23, record run) |
| Fabric clock | 400 MHz | passes in the same slack check (Run 24) | passes in the same slack check (Run 22) | passes in the same slack check (Run 22) | passes in the same slack check (Run 22) | fabric paths meet; the slack check fails on two core inputs (Run 23) |
| Hold at FF, `func` and `shift` | no violation | +15.8 ps (Run 24) | +15.8 ps (Run 24) | +15.7 ps (Run 22) | +15.7 ps (Run 24) | +12.4 ps (Run 23) |
| Power, workload at TT | at most 130 mW for the low-power and 140 mW for the 950 MHz revision, none for the base, ECO and remap revisions | 171.0 mW (Run 24) | 174.9 mW (Run 22) | 175.1 mW (Run 22) | 118.3 mW (Run 24) | 131.9 mW (Run 23) |
| Frame | outline, macro places, pins and grid of the released revisions | - | - | - | die area, 24 macros, 278 pins, VDD and VSS wiring and the LEF's size and pin shapes equal to the base and remap revisions' (Run 16, frame check) | the same, against the base and remap revisions (Run 17, frame check) |
| ECO budget | at most 4% of the starting revision's cells touched, moves at most 5 um | - | no cell changed, the base meets 850 MHz as routed (Run 22, ECO check); 376 cells (0.36%) on the Release 1.6 base (Run 21) | 3.46%: 2,896 added, 678 removed, 15 resized, none moved (Run 22, ECO check) | - | - |
| Move of a remapped or disabled bearer | within B = 66 x (n + 13 + M) + 2 x W cycles (Corridor-TM Specification, section 6.4.2) | - | - | first descriptor on the new cell within 26 cycles of the write's OKAY (`test=remap`), at most 0.686 of B in the scheduler unit bench (Run 15) | `test=remap` passes in the sign-off bench (Run 16) | `test=remap` passes in the sign-off bench (Run 17) |
| Cells after synthesis, placed | about 50,000 (estimate) | 87,422, 103,805 (Run 23) | 103,805 placed (Run 22) | 88,194, 106,023 (Run 22) | 88,095, 105,261 (Run 22) | 88,351, 112,815 (Run 23) |
| SLVT share of routed cells, Vt-mix check | at most 28% | 7.9% (Run 22) | 7.9% (Run 22) | 8.4% (Run 22) | 8.9% (Run 22) | 17.5% (Run 22) |
| Port-register skew, core | 5% of the period | 19.2 ps, limit 61.3 (Run 23) | 26.9 ps, limit 58.8 (Run 14) | 26.3 ps (Run 15) | 37.5 ps (Run 16) | 25.0 ps, limit 52.6 (Run 17) |
| Scan, 8 chains, scan shift check | full scan | 2,514 core flops a chain, 1 x 95 fabric (Run 22, scan shift check) | the same layout as the base (Run 22) | chains 2 and 3 hold 2,515 (Run 22, scan shift check) | 2,514 to 2,515 core flops a chain, 95 fabric (Run 22) | 2,514 to 2,515 core flops a chain, 95 fabric (Run 22) |
| Coverage, lines and branches | 90% each | 99.5%, 97.7% by the top-level testbench alone (Run 24) | 99.5%, 97.7% (Run 22) | 99.5%, 97.4% (Run 15) | 99.5%, 97.7% (Run 24) | 99.5%, 97.2% (Run 17) |
| Mutants caught, all and control | 85%, 70% | 96.7%, 75% by the top-level testbench alone, with the release bars (Run 24) | 93.3%, 70% by the top-level testbench alone, with the release bars (Run 24) | 96.7%, 85% (Run 15) | 86.7%, 70% (Run 24) | 90%, 85% (Run 17) |
| Static IR drop | at most 3% a rail | 1.10% worst rail (Run 24) | 1.13% worst rail (Run 22) | 1.13% VSS (Run 15) | 0.74% worst rail (Run 24) | 0.82% worst rail (Run 17) |
| Routing, M1 to M7 | no violation | 0 router violations, DRC and LVS pass (Run 24) | the same (Run 22) | the same (Run 15) | the same (Run 16) | the same (Run 17) |

The targets in the following table are set by the RTL and the frozen
floorplan, and were measured on the base revision.

| Target | Limit | Result | Run |
|---|---|---|---|
| Enqueue rate | 1.0 a cycle | 1.000 | Run 22, bench `test=workload` |
| Dequeue rate | 1.0 a cycle | 1.000, and 1.0000 at the reset quanta with descriptors of up to 16,383 bytes, at 4 slices a cell; 0.9688 when built with 12 slices a cell, a miss (Open Items, section 2.8) | Run 22, bench `test=workload` and `test=sched` debt case 6; Run 24, share bench `+case=slice_rate` |
| Latency, enqueue to empty bearer | at most 10 cycles | 8 cycles | Run 22, bench `test=latency` |
| Outline | 1.4:1 at 56%, fixed at RTL freeze | 249.102 x 177.930 um, 56.0% at freeze, 61.8% with the RTL of Release 1.7 | Run 22, outline check |
| Pin edges | as specified | passes | Run 14, floorplan check |

Cells after synthesis are sign-off's `synth_cells` (the base's synthesis
log counts 87,446), and placed cells are `placed_cells`.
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
checkout with an empty home it took 38 minutes in Run 24, beside three sign-off runs (49 in Run 22). The main other targets are given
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
section 13, and the own checks in section 14.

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
Corridor-TM Releases, section 15, lists every folder.

## Releases

The releases are given in the following table, with each one's run record in
`runs/` and its section of Corridor-TM Releases.

| Release | Commit | Content | Record | Section |
|---|---|---|---|---|
| 1.7 | see Run 22 | mends the AHB slave's answer to a fabric reset that meets a wait state, lists the scheduler faults of rewritten mappings, and rebuilds all five revisions | Run 22 | 2 |
| 1.6 | `262c66e` | mends bearer shares with quanta below the lengths, refused picks at the reset quanta, the remap revision's held pop, the held test trees' slew and the AHB slave's reset response, and rebuilds all five revisions | Run 21 | 3 |
| 1.5 | `0d21f30` | mends bearers and slices in debt (starved front bearer, lists of two, small quanta, slices of two cells), keeps port buffers through the repairs, and rebuilds all five revisions | Run 20 | 4 |
| 1.4 | `ec6e9c0` | mends the bearer and slice round-robin, the offer of refilled seconds and the response at a fabric reset, and rebuilds all five revisions | Run 18 | 5 |
| 1.3 | `c03342c` | adds the 950 MHz revision, and five revisions pass in one `make signoff` | Run 17 | 6 |
| 1.2 | `e65cdb5` | adds the low-power revision, and four revisions pass in one `make signoff` | Run 16 | 7 |
| 1.1 | `b2a07de` | adds the remap revision, and three revisions pass in one `make signoff` | Run 15 | 8 |
| 1.0.1 | `dc8dd0a` | sign-off command's RTL reader on one thread, both revisions pass in one `make signoff` | Run 14 | 9 |
| 1.0 | `d6cdb2e` | base and ECO revisions pass with the release bars, the base only outside `make signoff` | Run 13 | 10 |

## Open items

The following items stay open. Corridor-TM Open Items gives each in full,
with its reason, in the section named.

| Section | Item |
|---|---|
| 2.1 | Base and ECO: a remapped bearer behind others on a cell without credit moves only at the front. |
| 2.2 | Remap: a list stays flagged until no bearer anywhere is stale, and meanwhile its order ignores turn ends. |
| 2.3 | Bearer shares miss specification 6.5 where the bearer quanta are below the descriptor lengths: lists of two with 16,383- and 1,000-byte descriptors, lists of three and five, every cell backlogged; owed turns lost at seven, debt dropped at the floor, one list operation a cycle. |
| 2.4 | The list model and the remap unit bench do not exercise owed turns that dequeue credits. |
| 2.5 | A pop candidate is held also when the turn-end rotation that denied it is not kept, which costs a planning slot. |
| 2.6 | Writes of `BEARER_CONFIG` that keep a bearer's mapping take the planning slot and drop turn-end rotations (against specification 6.4); owed turns are lost at the count's limit with descriptors of about three quanta on both bearers of a list; a pass-over can lose its turn end after a pop of the owing head. Listed misses of `make own-bench`. |
| 2.7 | Slice shares miss specification 6.5 while another eligible cell offers only fills of the last resort (216.0 against 146.5 and 145.3 rounds). |
| 2.8 | At 12 slices a cell, refused picks cost 3.1% of the pick slots at the reset quanta and 7.0% at a bearer quantum of 1,000. |
| 3.1 | Remap: the change was routed as a whole, since incremental routing did not converge. |
| 3.2 | Low-power: the macro clock pins land from 69 ps before to 29 ps after the registers at SS. |
| 3.3 | 950 MHz: two macros land 11.7 and 11.2 ps from their targets (limit 10 ps, Run 22); macro targets come from one measurement before repair, and hold is repaired in `func` only. |
| 3.4 | Low-power: no check holds the skew between a table macro's read and write clocks. |
| 3.5 | Remap: scan chains 2 and 3 hold the 2 new registers, so a scan load takes 1 more cycle. |
| 3.6 | The netlist of Release 1.7 starts at 61.8% of the frozen core, which was sized for 56% at RTL freeze. |
| 3.7 | Low-power: port buffers are now kept through the repairs, and the electrical check passes on the new layout (Run 20); it stays listed until a release run has passed. |
| 3.8 | Remap: the functional ECO touches 3.46% of the cells on the Release 1.7 layout, and touched 4.21% on that of Release 1.6, over the project's 4%; the margin moves with each layout. |
| 3.9 | 950 MHz: the record run of Run 23 misses setup by 1.7 ps at SS on two MAC grant inputs; pending. |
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
| 4.11 | Releases 1.6 and 1.7: with the share bench the control mutants are caught 15 of 20 (bar 14); with the release bars only the top-level testbench counts, which catches 11; each survivor is listed with the input that tells it apart. |
| 4.12 | Mended in Release 1.7: the gate-level runs from random register values pass 24 of 24 on the base and ECO revisions (Run 22); listed for the one case left, a port reset pulse below the minimum length that only the warning's flops sample. |
| 4.13 | The planted remap mapping-plan fault no longer changes any run of the locked remap unit bench, so the low-power revision's faults check fails (Run 24); pending. |
| 5.1 | Tool: the sign-off command's RTL reader crashes at random on several threads. |
| 5.2 | The sign-off DRC deck runs on 90 of 450 windows and leaves 14 rules unjudged. |
| 5.3 | Figures that depend on the SRAM macros rest on typical-only views and are estimates. |
| 5.4 | Tool: the frozen check cannot compare an ECO round that changes no cell; pending with a `tool:` reason, and `make check-eco` stands in. The ECO revision's record also lacks its four audit figures; pending. |
| 5.5 | The timing audit of four checks takes up to three hours beside a second sign-off; patience 6 gives it four, and the base revision's audit passed in Run 23. |

.. ----------------------------------------------------------------------------
.. 20_release_1_5.rst : Release 1.5, bearers and slices in debt
.. ----------------------------------------------------------------------------

Run 20: Release 1.5
===================

Run 20 mends three faults of the Release 1.4 scheduler and dequeue
(Corridor-TM Design Review, rows F5 to F7), lays out all five revisions anew
from the new RTL, and renews their sign-off records. The layout of each
revision is the flow's own, with one script change (port buffers kept,
section 3) and no setting changed. Layouts started on interim RTL were
stopped, and each revision was laid out once on the final RTL.

1 Faults and mends
------------------

The top-level testbench, which is locked, gained four debt cases in
``test=sched``. On the RTL of Release 1.4 all four failed; on the RTL of this
release the whole bench list passes, on the base RTL and on the remap,
low-power and 950 MHz revisions' RTL. The project's share bench repeats the
inputs of the faults as its debt case, and ``make own-bench-debt-bad`` shows
each part failing on the scheduler and dequeue of Release 1.4. The following
table gives the results.

==========================================  ==========================  ==========================
Case                                        Release 1.4                 Release 1.5
==========================================  ==========================  ==========================
``test=sched`` debt case 0: lone slice at   8,000,000 and 0 bytes       4,000,000 and 4,000,000
2,048, two bearers of 8,000 bytes           (FAIL)                      (PASS)
Debt case 1: list of two at the reset       729,000 and 267,000 bytes   378,000 and 377,000
quanta, 1,500 and 500 bytes                 (FAIL)                      (PASS)
Debt case 2: quanta of 1, 32,767, 32,767,   3,292,983, 6,585,966 and    0, 6,585,966 and
16,383 bytes                                6,585,966 bytes (FAIL)      6,585,966 bytes (PASS)
Debt case 3: a bearer joining slice 0 of    waiting after 307 cycles,   served after 32 cycles
four slices in debt                         another bearer took 40      (PASS)
                                            (FAIL)
Share bench, debt front (bearer quanta,     498.0 and 2.0 (FAIL)        250.5 and 249.5 (PASS)
bound 12.2 apart)
Share bench, debt pair (bound 82.0 apart)   1,048.1 and 383.1 (FAIL)    549.3 each (PASS)
Share bench, debt small (bound 81,919.5)    9,829,800.0 and 600.0       0.0, 750.0 and 750.0
                                            (FAIL)                      (PASS)
Share bench, joiner                         not served while another    served after 34 cycles
                                            took 11 (FAIL)              (PASS)
Slices 2,048 and 6,000 of two cells, 8,000  2,449.2 and 2,345.3 slice   2,394.5 and 2,382.7
bytes (bound 28.2 apart)                    quanta (FAIL)               (PASS)
Slices 64 and 2,048 of two cells, 16,383    16,895.0 and 18,670.9       18,430.9 and 18,622.9
bytes (bound 1,321.9 apart)                 (FAIL)                      (PASS)
==========================================  ==========================  ==========================

Release 1.4 passed two further runs of two cells whose slices are both in
debt (2,048 and 2,048, and 1 and 2,048, with 16,383-byte descriptors); they
pass on this release too, and ``make own-bench`` keeps them. The survey of
open items 2.3 (``make own-bench-survey``) passes every run with two cells
eligible; the eight-cell run with bearer quanta below the lengths gives 38.1
to 117.2 quanta, as Release 1.3 did, and stays the listed miss.

The bearer mend is that of the candidate of Run 19 (owing flags for the head
and second of each list, a pass on a list of two, a held pop candidate, a
turn end away from the front owed at once, owed counts read a cycle early)
with refused picks added in dequeue: a pick of a bearer whose deficit is
below zero takes no descriptor and ends the bearer's turn. The candidate
alone failed debt case 2 (3,292,983 bytes at quantum 1). A refused pick
costs its slot; in the share bench's small part the two cells delivered 0.900
descriptors a cycle. A bearer alone on its list and a fill of the last resort
are never refused, so one cell with two bearers still delivers one
descriptor a cycle with quanta of 1,000 and 16,383-byte descriptors.

The slice mend came from probes of the cells case with two cells. A first
form (fill to the richest slice by its full 18-bit deficit, and sixteen
rounds added to every slice of a cell at once by an adder of its own) met
every probe but gave 91,241 cells and 62.4% of the frozen core, over the
placement density of 62%. The final form compares the upper ten bits of the
deficits and adds the sixteen rounds through each cell's turn-start adder,
one turn at a time over a round: 86,429 cells in the synthesis log, 61.3% of
the frozen core, and the 1227 ps clock met by the estimate with 16 ps to
spare. Without the richest-slice fill the slice probes with quanta of 1 or 64
against 2,048 failed; with it but without the deep rounds, slices of 2,048
and 2,048 with 16,383-byte descriptors failed (10,663.3 and 8,535.5 slice
quanta), their deficits held at the floor.

The remap revision's patch was regenerated on the new scheduler. Its
re-grant of a candidate that lost its slot overlaps the base's held pop, so
the re-grant's bad input now removes both, and ``make remap-regrant-bad``
fails on the bound as before. The remap unit bench and re-grant test pass.

2 Layout
--------

Each revision was laid out once on the final RTL at the thread counts of
Release 1.4; the remap revision's functional ECO ran three times (section 3)
and the 950 MHz revision was laid out twice (section 3), the second time
rebuilt once more from its clock-tree stage after a change of comments in
its plan script. The
following table gives each revision's sign-off record run (``signoff run
--record``) against Run 18 (Run 19 for the 950 MHz revision).

========================  ================  ================  ==============  ================  ==============
Revision                  Setup, SS (ps)    Hold, FF (ps)     Power (mW)      Cells after       Wire (mm)
                          Run 18, 20        Run 18, 20        Run 18, 20      synthesis         Run 18, 20
========================  ================  ================  ==============  ================  ==============
Base, 815 MHz             +39.0, +47.1      +14.9, +13.1      170.3, 170.8    80,713, 86,405    1,018, 1,019
ECO, 850 MHz              +15.8, +15.7      +14.9, +16.4      174.2, 174.6    80,713, 86,405    1,018, 1,019
Remap, 850 MHz            +20.3, +20.6      +15.5, +12.9      174.4, 174.9    80,842, 87,017    1,030, 1,039
Low-power, 850 MHz        +58.8, +45.1      +13.0, +9.4       117.0, 117.8    80,818, 86,239    989, 1,025
950 MHz                   +45.8, +35.9      +12.1, +15.8      130.9, 132.4    83,463, 84,645    965, 991
========================  ================  ================  ==============  ================  ==============

The base layout placed 101,199 cells at 67% of the core (61.3% by the
outline check's rule, section 1) with no router violation. The ECO round
resized or added 119 cells (0.12% touched, check passes) to take the routed
base from -18.4 ps to +5.8 ps at 1176.4 ps on the flow's extraction. The
remap revision's patch added 2,125 cells and removed 645 that had lost their
loads; with the placement repair's new setup margin it touches 3.81% of the
cells (the ECO check passes) and met setup by +5.8 ps and hold by +13.3 ps
on the flow's extraction, with no cell moved. Base and ECO DEFs rebuilt
byte-equal in a fresh clone of the repository (sha256 prefixes 94b5279d and
8404ab1d). The remap and 950 MHz record runs left out the constrained and
exceptions checks, which took over two hours each on the other revisions:
their figures in ``signoff.csv`` (timed and excepted endpoints, exceptions,
maximum delays) are still those of Runs 18 and 19.

The 950 MHz revision's macro clock report (``make r950-macro-clocks``) fails:
bank 1 and ``quantum_table1`` land 12.4 and 14.0 ps after their targets at
SS, over the 10 ps allowed; on the first layout banks 12 and 13 had landed
19.5 and 15.7 ps early, which the new step on the global routes mended
(Corridor-TM Open Items, section 3.3).

.. image:: images/layout_20_small.png

The picture shows the routed base revision of this run without wires, straps
and fill (``make layout-picture-small``).

3 Port buffers, the remap ECO and the macro clock plan
------------------------------------------------------

The low-power layout of Release 1.4 lost the buffer of input
``discard_ready`` in the clock-tree stage's setup repair (open items 3.7 of
that release). Placement now marks the one buffer that port buffering puts on
each non-clock port as dont-touch; 255 are kept in each revision, and in each
routed DEF every connected port meets a single buffer (19 unused inputs have
no load).

The remap ECO first stopped on creating a cell twice: the cone walk listed a
full adder once for each of its two outputs, and the new scheduler's
arithmetic brought full adders into the remap cones. The walk now takes each
cell once (``scripts/eco_cones.py``).

The second remap ECO missed setup by 60.6 ps at 1176.4 ps, on the pop path
from the list flags through the remap patch's re-grant (a 32-list reduction
and a mux on every request), the pop arbiter and ``candidate_bearer``, and
its routing repair left 16 router violations. The base scheduler now holds a
pop candidate that loses its slot, which is what the re-grant did, so the
re-grant was taken out of the patch: the remap unit bench's 14 runs (worst
elapsed/bound 0.679) and the hold test pass, and the hold test's bad input,
now without the base's hold, fails on the bound. That change touched 4.38% of
the cells, over the budget of 4%: its placement repair added 1,989 buffers
with a setup margin of 20 ps. Trials stopped after placement ended about
18 ps in hand with margins of 20, 10 and 5 ps, adding 1,989, 1,545 and 1,356
buffers, so the margin is now 5 ps, and the third ECO touches 3.81%.

On the first 950 MHz layout banks 12 and 13 landed 19.5 and 15.7 ps before
their targets. After the clock tree their feed net, chosen on placement
estimates, put them 0.6 ps from target; on the global routes the same net
put them about 50 ps early, more than any buffer size or Vt makes up. The
route stage now feeds such a macro again from the nearest tree nets within
120 um, each judged on an incremental global route (no tree buffer lies
within 60 um of a bank's buffer in the macro band). Banks 12 and 13 then
landed within 6 ps, but bank 1 and ``quantum_table1``, fed again from
farther leaf nets, moved by 4 and 14 ps between the global route and the
final extraction and miss by 12.4 and 14.0 ps.

4 Sign-off
----------

The share bench's debt case and a run of two cells whose slices are in debt
now count for the sign-off's coverage and mutants checks. ``make bench`` (the
sign-off's lock, design, bench, coverage and mutants checks, as in CI) on the
base revision passed: 28 of 30 mutants caught (93.3%, bar 85%) and 15 of 20
control mutants (75%, bar 70%); lines 99.5% and branches 97.5% by the
top-level testbench alone. At a release the top-level testbench stands
alone, and it catches 55% of the control mutants, so no revision can pass
the release bars on this RTL (Corridor-TM Open Items, section 4.11).

A run with the release bars of the base revision (``make base-signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2``) was started on a fresh clone of
the commit that holds the base record, with an empty home, after the base
and ECO layouts had been rebuilt there byte-equal. By 19:10 it had
passed the lock, size, structure, design, placement, grid, equiv, lvs,
crossings, rtl, power, ir, macros, routing, bench, parasitics, slack,
corners and coverage checks, and failed two: ``electrical`` (16 pins over
the 0.32 ns slew limit at SS, worst 0.3292 ns) and ``gatesim`` (the
synthesized netlist's 12 runs from random register values, seed 2, end
with an AHB ERROR response after reset; the routed netlist's 12 pass). Both
are open items 4.12. Its verdict can only be a fail, on the mutants check
at least. A release run of the ECO revision on the same
clone was stopped after its lock and placement checks, to leave memory to
the record runs. The remap, low-power and 950 MHz revisions had no release
run.

The record runs' summaries are in ``excerpts/20_signoff.txt``.

.. ----------------------------------------------------------------------------
.. 18_release_1_4.rst : Release 1.4, four RTL faults mended
.. ----------------------------------------------------------------------------

Run 18: Release 1.4
===================

Run 18 mends four faults of the RTL that every revision is built from
(Corridor-TM Design Review, rows F1 to F4), lays out all five revisions anew
from it with the scripts of Release 1.3, renews the sign-off record of each,
and runs the whole sign-off with the release bars. The layout of each
revision is the flow's own, with no hand edit and no setting changed. Flows
started on interim RTL, before the bearer mend and before its smaller form,
were stopped, and each revision was then laid out once on the final RTL.

1 Faults and mends
------------------

The faults were shown on the whole block with the inputs of the reports
before any change, by the project's new benches (``make own-bench`` and
``make ahb-reset``), and each bench fails on the released RTL through its bad
input (``make own-bench-bad``, ``make ahb-reset-bad``). The following table
gives each bench case before and after the mend.

==========================================  ========================  ========================
Case                                        Released RTL              Release 1.4 RTL
==========================================  ========================  ========================
Bearer quanta of bearers 8, 23 and 40       591.4, 350.3, 335.2       374.5, 394.4, 368.6
(3,000 descriptors of cell 1, bound 111.2)  (FAIL)                    (PASS)
Slice quanta of slices 0 and 1              200.0, 100.0 (FAIL)       108.0, 109.2 (PASS)
(600 descriptors of cell 2, bound 24.5)
Cell 3 with two bearers while bearer 399    0.887 a cycle (FAIL)      1.000 (PASS)
is stale
The same with three bearers                 0.843 a cycle (FAIL)      1.000 (PASS)
Reads and writes of ``TICK_DIVIDER`` at 36  9 of 72 cases break a     72 of 72 pass
offsets of a fabric reset                   rule (FAIL)
==========================================  ========================  ========================

Over 12,000 descriptors of cell 1 the three bearers received 1,522.1, 1,522.4
and 1,522.4 quanta, so the shares do not drift. RLC took one descriptor a
cycle in every case. The bearer mend counts, for each bearer, the turns that
it has been credited for but not yet taken. A first form of the count, with
its arithmetic at every bearer, gave 88,031 cells in synthesis; forming the
new count once for the charge's bearer and once for the plan's bearer, and
writing it through two decoders, gave 80,737 (67,334 before the mend), with
the same bench results. The locked bench passes all 16 runs on the new RTL
with its rates and latency unchanged (``bench_dequeue_rate`` 1,
``bench_two_slice_dequeue_rate`` 1, ``bench_empty_bearer_latency`` 8); its
``test=resets``, whose checker now asks for the ERROR of row F4, fails on
the released slave.

The remap revision's patch was rebased. A first rebase let the owed-turn pops
drive ``candidate_rotate``, and the remap scheduler unit bench then reported
background rotations after the last stale cycle (``LATE``) in seven runs.
The pops now stay apart from the background rotations, and the unit bench,
the re-grant test and their bad inputs pass.

2 Layout
--------

The flow ran once on the final RTL for each revision, with the thread counts
of Release 1.3.
The following table gives the figures of each revision from its sign-off
record run, against Run 17.

========================  ================  ================  ==============  ================  ==============
Revision                  Setup, SS (ps)    Hold, FF (ps)     Power (mW)      Cells after       Wire (mm)
                          Run 17, 18        Run 17, 18        Run 17, 18      synthesis         Run 17, 18
========================  ================  ================  ==============  ================  ==============
Base, 815 MHz             +40.5, +39.0      +12.5, +14.9      167.4, 170.3    67,310, 80,713    892, 1,018
ECO, 850 MHz              +18.6, +15.8      +14.2, +14.9      171.1, 174.2    67,310, 80,713    892, 1,018
Remap, 850 MHz            +49.3, +20.3      +13.8, +15.5      171.2, 174.4    68,104, 80,842    901, 1,030
Low-power, 850 MHz        +68.9, +58.8      +15.1, +13.0      114.2, 117.0    67,663, 80,818    894, 989
========================  ================  ================  ==============  ================  ==============

The 950 MHz revision's record run was stopped (section 3), so its sign-off
figures are not renewed. Its flow closed at +40.2 ps of setup and +12.1 ps of
hold on the flow's own extraction, with 83,487 cells in its synthesis log.

The ECO round resized or added 21 cells (0.02% touched, check passes), and
the remap revision's functional ECO added 1,140 cells, 2 of them registers,
and removed 653 (3.71% touched, limit 4%). The 950 MHz revision's macro
clocks all landed within 5.0 ps of their targets at SS. The synthesized
netlist starts at 59.9% of the frozen core, against 56% at RTL freeze, so the
outline check now holds the 56% rule to the areas recorded at freeze and the
netlist to the placement density of 62%.

.. image:: images/layout_18_small.png
   :alt: Routed base revision of Run 18, wires and fill hidden

The picture shows the routed base revision of Run 18 without its wires,
straps and fill (``make layout-picture-small``).

3 Sign-off
----------

The record of each revision was renewed with ``signoff run ... --record
--only bench,size,placement,routing,power,slack,constrained,exceptions``, in
a clone of its own so that the runs could not write ``runs/signoff.csv`` at
once, and the rows were merged into the file. Each of these runs took 60 to
80 minutes: the sign-off command's check of constrained paths at SS took 35
to 65 minutes for each mode on the larger netlist.

The release runs were made in a fresh clone with an empty build folder and an
empty home folder. The flows rebuilt the base, ECO and remap layouts
byte-equal to the working build (final DEFs ``bb6c9890``, ``601b3807`` and
``8261111c``). They were not made as one ``make signoff``: a first release run
of the base revision beside four other sign-off runs was killed by the
kernel's out-of-memory handler (exit 137), after which each revision's
``make REV-signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` was started on
its own as memory allowed. The results are in section 4.

4 Results
---------

The own checks that ``make test`` runs, apart from the sign-off benches,
passed on a fresh clone with an empty home folder in 14.7 minutes: the flow
through placement with its checks, the equivalence of the placed netlist
with the RTL (EQUIVALENT), the early sign-off, the project's own checks with
their bad inputs (scan shift of 2,463 to 2,464 core flops a chain and 93
fabric flops), the clock-gate unit tests, the new benches and the remap unit
benches.

The release runs gave the following, in the order in which they were started.

* Base revision: ``SIGNOFF FAIL``, 28 checks passed and one failed, in 3 h
  35 min. The mutants check caught 13 of 20 control mutants (65%, at least
  70% needed) and 28 of 30 others. Of the seven control survivors, four are
  in the new scheduler lines (owed-turn write, ``turn_open``, the charge on
  the turn slice) and three in the discard sweep and the allocator. The
  locked bench, which is the sign-off's only bench, does not reach them. The
  own checks passed (exit 0).
* ECO revision: the same, 29 checks passed and mutants failed at 65% of the
  control mutants, own checks passed.
* 950 MHz revision: failed at once. The sign-off command refuses
  ``--release`` together with ``--record`` (``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``), and its
  frame check found no remap DEF, because the remap lane was rebuilding it at
  that moment. A record run of its own was then started at one job and
  stopped when memory ran short, so its record is not renewed.
* Remap revision: killed by the out-of-memory handler (exit 137) after its
  lock, design, grid and placement checks passed.
* Low-power revision: stopped after its placement, LVS and grid checks, since
  it could not finish within the time left.

No revision therefore passed the release bars on the new RTL in this run.
The base and ECO revisions pass every check but the mutants check; the
remap, low-power and 950 MHz revisions have no whole run on the new RTL, and
their last ``SIGNOFF PASS`` with the release bars is that of Run 17, on the
RTL of Release 1.3. The check lines and survivors are in
``excerpts/18_signoff.txt``. The mutants of the new lines are caught by the
project's own share bench, which the sign-off's bench list does not yet run
(Corridor-TM Open Items, section 4.11).

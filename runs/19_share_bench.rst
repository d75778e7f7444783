.. ----------------------------------------------------------------------------
.. 19_share_bench.rst : share bench in the sign-off, starved bearers
.. ----------------------------------------------------------------------------

Run 19: Share bench in the sign-off
===================================

Run 19 puts the project's share bench beside the top-level testbench in the
sign-off's coverage and mutants checks, adds share cases on every cell, and
reports a fault of the Release 1.4 scheduler that those cases found: a
bearer can be starved (Corridor-TM Design Review, row F5). It renews the
950 MHz revision's sign-off record and runs the remap, low-power and 950 MHz
revisions' sign-off with the release bars. The RTL and the layouts are those
of Run 18; no RTL or layout script changed.

1 Share bench
-------------

The share bench (``tests/bench/shares_tb.sv``) gains two cases. The cells
case runs the slices case on all eight cells at once, so that each cell's
slice turn ends on its own charges while the other cells' charges pass the
same stage. It passes on the design and fails on a scheduler whose turn test
is inverted (``make own-bench-turn-bad``: cell 1's slices got 172.0 and 102.8
quanta against a bound of 13.0 apart). The owed case backlogs bearers of two
lengths on slice 0 of each cell, and its length, quantum, bearer and cell
counts are set by plusargs. Its two runs in ``make own-bench`` fail and are
listed misses (section 2).

The bench now prints ``BENCH PASS`` or ``BENCH FAIL`` so that the sign-off
can run it, and a failing case no longer prints a pass line first, which a
simulator that runs past ``$finish`` had shown. Its bearers, slices, stale
and cells runs are an extra bench of every revision's sign-off
configuration. The following table gives the mutants check of the base
revision's ``make bench`` in CI (fresh clone of ``e5843db``, empty home
folder), against Run 18's release run.

========================  ===============  ===============
Draw                      Run 18           Run 19
========================  ===============  ===============
All modules, 30           28 caught        28 caught
Control logic, 20         13 caught        15 caught
Verdict                   FAIL (release)   PASS
========================  ===============  ===============

The cells case catches the two control survivors on the slice turn
(``turn_open`` and the charge on the turn slice). The two owed-turn
survivors change the count of one bearer that no run reaches with turns
owed. With the release bars only the top-level testbench counts, which
catches 13 of 20 control mutants (65%, 70% required), so no revision can pass
the release bars on this RTL. ``signoff/pending`` was emptied, since nothing
failed under its row any more. The whole ``.ci/run`` passed in 37 minutes.

2 Starved bearers
-----------------

The owed case was written to reach the owed-turn counts of every bearer. On
the design it failed at once, and ``make own-bench-survey`` then compared
eight runs on the design and on the released scheduler of Release 1.3. The
full table is in Corridor-TM Open Items, section 2.3. Three rows show a
bearer starved on the design and served by Release 1.3.

====================================================  ==================  ==================
Run (quanta received, least to most served bearer)    Release 1.4         Release 1.3
====================================================  ==================  ==================
8 cells, 64 bearers a list, 6,000 and 2,000 bytes     0.0 to 6,981.4      38.1 to 117.2
2 cells, 2 bearers a list, 6,000 and 2,000 bytes      31.2 to 29,203.1    4,907.2 to 14,604.5
2 cells, 2 bearers, 6,000 bytes, bearer quantum       0.0 to 5,000.0      2,500.0 each
12,000
8 cells, 64 bearers, every quantum 6,000              19.0 to 20.0        19.0 to 21.0
====================================================  ==================  ==================

Traces of the design gave three causes. A cell whose only backlogged slice
has a quantum below the descriptor length stays in debt, takes only fill
picks, and gives each one to the bearer behind the front. The pass-over of an
owing front bearer is never set on a list of two. A pop that loses the plan
slot is not held, so with a rotation every other cycle the pops of half the
lists never win.

A candidate mend on the RTL alone is kept on the branch
``scheduler-owed-turns`` and is not part of this run. It keeps owing flags
for each list's head and second, pays an owed turn on a list of two without
moving either bearer, offers an owing second only as the last fill, holds a
pop that loses the plan slot, and counts a turn end away from the front as
owed at once. With it no survey run starved a bearer (two cells, lists of
two, 6,000 and 2,000 bytes: 7,324.2 quanta each; 6,000 bytes at a bearer
quantum of 12,000: 2,500.0 each), and the eight-cell run gave 38.1 to 117.2
quanta, as Release 1.3 does, since the scheduler plans one list operation a
cycle where that run needs about 1.5 a pick. The share, top-level, probe and
remap unit benches passed on it, and synthesis gave 82,772 cells, its timing
estimate met by 14 ps. Its held pop does what the remap patch's own re-grant
did, so the re-grant test's bad input no longer fails, and the remap patch
has to be reworked. No RTL change was made in this run: the mend also needs
all five revisions laid out and signed off again. The specification states
the deviation, and the interface advises every quantum at least the longest
descriptor, with which no run starved a bearer.

3 Sign-off
----------

The 950 MHz revision's record was renewed with ``signoff run ... --record
--only bench,size,placement,routing,power,slack,constrained,exceptions`` on
its Run 18 layout, and every check of that run passed. The following table
gives its figures against Run 17, on the RTL of Release 1.3.

==========================  ==============  ==============
Figure                      Run 17          Run 19
==========================  ==============  ==============
Setup, SS (ps)              +34.7           +45.8
Hold, FF (ps)               +2.5            +12.1
Power, workload at TT (mW)  127.3           130.9 (limit 140)
Cells after synthesis       69,103          83,463
Wire (mm)                   899             965
==========================  ==============  ==============

The remap, low-power and 950 MHz revisions had had no whole sign-off run on
the RTL of Release 1.4. Each was started with ``make REV-signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` in a clone of ``e5843db`` (the 950
MHz revision after ``353e217``, which holds its record), with the build
folder copied from the working build and an empty home folder. The layouts
are those of Run 18, whose picture is ``images/layout_18_small.png``. The remap
revision's functional ECO ran again in the clone and gave its DEF byte-equal
(``8261111c``); the other layouts were taken as built. The check lines, as
far as the runs had come when this record was written, are in
``excerpts/19_signoff.txt``.

* Remap revision: ``SIGNOFF FAIL`` in 4 h 34 min, 29 checks passed, two
  failed. The mutants check caught 13 of 20 control mutants with the
  top-level testbench alone (the survivors of the base revision's draw), and
  the frozen check failed on one start cell (``rebuffer9161``) that the ECO's
  legalizer had moved by 0.054 um. The ECO check allows moves up to 5 um, but
  ``make remap-except`` listed only removed cells and new registers. It now
  lists moved start cells too, and a frozen-only run on the same layout
  passed with 654 exceptions. Every other check passed, the record check
  against ``runs/signoff.csv`` included, and so did the own checks (ECO
  budget 3.71% touched, SLVT 4.6%, scan chains of 2,463 to 2,466 core flops
  and 93 fabric flops, floorplan, no unknown output after reset).
* Low-power revision: the electrical check failed, since the input
  ``discard_ready`` drives an ``OR2x2`` gate with no buffer between
  (Corridor-TM Open Items, section 3.7): the clock-tree stage's setup repair
  removed the buffer that the placement had put on it. Every other check up
  to coverage passed.
* 950 MHz revision: killed by the out-of-memory handler (exit 137) after its
  macros check, with lock, size, structure, design, placement, crossings,
  grid, LVS and equivalence passed. Three sign-off runs and a CI run shared
  the machine, and its processes had been given the highest out-of-memory
  score, so that the handler would end it before the other two. Its own
  checks passed: SLVT 10.2%, scan chains of 2,463 to 2,464 core flops and
  93 fabric flops, frame, floorplan, no unknown output after reset and the
  macro clock check's bad input.

With the release bars only the top-level testbench counts for mutants, so
none of these runs could have passed on this RTL (section 1).

4 Not run or open
-----------------

* No revision was signed off with the release bars on the RTL of Release
  1.4. The base and ECO revisions' release runs are those of Run 18.
* The low-power release run was still in its timing audit and mutants
  checks when this record was written.
* The 950 MHz release run was not started again.
* The candidate scheduler mend was neither laid out nor signed off.
* ``.ci/run`` passed on clean clones of ``e5843db`` (37 minutes) and
  ``0acb494`` (41 minutes), with empty home folders.

====================
Corridor-TM Releases
====================

1 Revisions
===========

Corridor-TM is delivered as one flat block in revisions that keep the outline
and pins frozen at RTL freeze. The base revision closes at 815 MHz. The ECO
revision reaches 850 MHz in a timing ECO round on the routed base database,
and the remap revision is a functional ECO on the routed ECO revision. The
low-power revision and the 950 MHz revision are built anew from the RTL on
the released outline and pins. The releases are given in the following table,
newest first.

=======  ===========  ========================================  ======
Release  Commit       Revisions                                 Record
=======  ===========  ========================================  ======
1.7      see Run 22   base, ECO, remap, low-power and 950 MHz    Run 22, 23
1.6      ``262c66e``  base, ECO, remap, low-power and 950 MHz    Run 21
1.5      ``0d21f30``  base, ECO, remap, low-power and 950 MHz    Run 20
1.4      ``ec6e9c0``  base, ECO, remap, low-power and 950 MHz    Run 18
1.3      ``c03342c``  base, ECO, remap, low-power and 950 MHz    Run 17
1.2      ``e65cdb5``  base, ECO, remap and low-power            Run 16
1.1      ``b2a07de``  base, ECO and remap                       Run 15
1.0.1    ``dc8dd0a``  base and ECO                              Run 14
1.0      ``d6cdb2e``  base and ECO                              Run 13
=======  ===========  ========================================  ======

Every record is in ``runs/``, beside the table of runs.

2 Release 1.7
=============

Release 1.7 mends the AHB slave's answer to a fabric reset that meets a wait
state, which the base revision's gate-level runs of Run 21 showed from
random register values (Corridor-TM Design Review, row F12), and rebuilds
all five revisions from the new RTL. The fabric reset synchronizer gains a
two-flop warning of its own, up from the second edge that samples the port
reset low, and under it the slave ends a wait state with the two-cycle
ERROR at once and starts no request to the core, so that the ERROR is over
by the edge at which the domain enters reset, whatever state the slave
powered up in (Corridor-TM Specification, sections 9.1 and 9.2). The
scheduler, dequeue and every other unit are those of Release 1.6. The share
bench's new rewrite case found three scheduler faults that this release
does not mend (Corridor-TM Design Review, rows F13 to F15). The ECO round
changes no cell on the new base, which meets 850 MHz as routed. The base
revision passed sign-off with the release bars in Run 24 (``SIGNOFF PASS``,
29 checks), on its layout built again from the checkout. The ECO
revision's release run passed 28 checks and failed its frozen check, which
cannot compare a round that changes no cell, and its record check, whose
audit figures are missing (Corridor-TM Open Items, section 5.4).
The share bench's runs of Run 24 list further scheduler faults of this
release (Corridor-TM Design Review, rows F16 to F18). The following table
gives the changes by file.

==========================================  ==========================================
File                                        Change
==========================================  ==========================================
``rtl/reset_sync.sv``                       two-flop warning of a coming reset, built
                                            for the fabric domain only
``rtl/ahb_slave.sv``                        wait state ended under the warning, first
                                            ERROR cycle shown at once, no link request
                                            under the warning
``rtl/corridor_tm.sv``                      the warning wired to the slave
``tests/bench/ahb_reset_start_tb.sv``       start states loaded under the warning too
                                            (42 in all)
``tests/bench/ahb_reset.mk``,               the Release 1.6 slave as a bad input
``tests/faults/``                           (``make ahb-reset-cut-bad``), the other two
                                            slave faults regenerated
``scripts/check_floorplan.py``,             scan links traced through deep buffer
``scripts/checks.mk``                       trees, a cut link as a bad input
``tests/bench/shares_tb.sv``,               rewrite case (unchanged mappings written
``tests/bench/bench.mk``                    again); it and the owed run with 6,000-byte
                                            descriptors on both bearers are listed
                                            misses (Corridor-TM Open Items, section
                                            2.6)
``signoff/corridor_tm_common.toml``         patience 3 for the timing audit, 6 from
                                            Run 23 on
``signoff/pending``                         the ECO revision's frozen check, which
                                            cannot compare a round that changes no
                                            cell (``tool:``)
==========================================  ==========================================

3 Release 1.6
=============

Release 1.6 mends three faults of the Release 1.5 scheduler, dequeue and
remap patch (Corridor-TM Design Review, rows F8 to F10) and two findings of
the release run of Run 20, and rebuilds all five revisions from the new RTL.
Bearer shares follow the quanta with quanta below the descriptor length and
two cells eligible, a charge credits as many quanta as the bearer's owed
count can hold, the cells' fills are served in three classes, the remap
revision's held pop keeps its rotation, the AHB slave takes its response at
a fabric reset from what its port shows, and the route stage repairs the
held ``scan_en`` and ``test_mode`` trees on extracted wires. The ECO round
holds the start database's cells firm, so that it moves none. The base
revision is laid out anew with the flow, the ECO round and the remap
revision's functional ECO run again on it, and the low-power and 950 MHz
revisions are built anew. No ECO or metal-change script is left unused. The
following table gives the changes by file.

==========================================  ==========================================
File                                        Change
==========================================  ==========================================
``rtl/scheduler.sv``                        owed turns of a refilled second looked up
                                            at once, room of the owed count sent to
                                            dequeue, fills in three classes, pass on a
                                            list of two on the list's present order,
                                            ``charge_owed`` of three bits
``rtl/dequeue.sv``                          up to seven quanta credited, no more than
                                            the owed count can hold
``rtl/ahb_slave.sv``                        fabric reset response decoded from the
                                            port
``eco/remap/rtl.patch``                     the held pop candidate keeps its rotation
                                            while its list is flagged
``eco/eco_round.tcl``                       start cells held firm during the repair
``flow/route.tcl``, ``flow/final.tcl``      held trees repaired after routing and
                                            reported with the case analysis lifted
``tests/bench/``                            rate and remap cases of the share bench,
                                            the AHB slave's start states
``tests/faults/``                           Release 1.5 scheduler and dequeue, a hold
                                            without its rotation and the AHB slave's
                                            phase reset as bad inputs, the other
                                            fault patches regenerated
``tb/``, ``eco/remap/tb.patch``             the locked testbench's debt cases 4 to 6
                                            and remap move among owing lists
==========================================  ==========================================

4 Release 1.5
=============

Release 1.5 mends three faults of the Release 1.4 scheduler and dequeue
(Corridor-TM Design Review, rows F5 to F7), and rebuilds all five revisions
from the new RTL. A slice in debt no longer starves its front bearer, the
owed turns of a list of two are paid, a pop that loses its slot is held, a
pick of a bearer whose deficit is below zero is refused, and while the turn
slice is in debt the fill goes to the slice with the highest deficit, with
deep rounds keeping the deficits off their floor. Placement now keeps each
port's buffer through the later timing repairs, which the low-power layout of
Release 1.4 lost on one input. The base revision is laid out anew with the
flow, the ECO round and the remap revision's functional ECO run again on it
with their scripts unchanged, and the low-power and 950 MHz revisions are
built anew. No ECO or metal-change script is left unused. The following table
gives the changes by file.

==========================================  ==========================================
File                                        Change
==========================================  ==========================================
``rtl/scheduler.sv``                        owing flags of head and second, pass on a
                                            list of two, held pop candidate, turn end
                                            away from the front owed at once, fills of
                                            the last resort marked, richest-slice fill,
                                            deep rounds
``rtl/dequeue.sv``                          refused picks of bearers in debt
``eco/remap/rtl.patch``                     regenerated on the new scheduler
``flow/place.tcl``                          port buffers kept through the repairs
``tests/bench/``                            debt case and slices of two cells in debt
                                            (``make own-bench``,
                                            ``make own-bench-debt-bad``)
``tests/faults/``                           the Release 1.4 scheduler and dequeue as a
                                            bad input, the other fault patches
                                            regenerated
``tb/``, ``eco/remap/tb.patch``             the locked testbench's debt cases of
                                            ``test=sched``
==========================================  ==========================================

5 Release 1.4
=============

Release 1.4 mends four faults of the RTL from which every revision is built
(Corridor-TM Design Review, rows F1 to F4), and rebuilds all five revisions
from it. The scheduler pairs every bearer quantum with one turn and passes
over a bearer that owes one, a slice in debt takes no pick in its turn, a
refilled second is offered late only on a flagged list, and the AHB slave
ends a data phase that is open when the fabric domain enters reset with the
two-cycle ERROR. The base revision is laid out anew with the flow of Release
1.3, the ECO round and the remap revision's functional ECO run again on it
with their scripts unchanged, and the low-power and 950 MHz revisions are
built anew. No ECO or metal-change script is left unused. The remap patch is
rebased on the new scheduler, and its ``[frozen]`` exceptions are rewritten
by ``make remap-except``. The scheduler of this release can starve a bearer
in cases that Release 1.3 served (Corridor-TM Design Review, row F5, and
Corridor-TM Open Items, section 2.3), which is not mended here. The
following table gives the changes by file.

==========================================  ==========================================
File                                        Change
==========================================  ==========================================
``rtl/scheduler.sv``                        owed turns, passes over the front, slice
                                            turn start, flagged lists in every revision
``rtl/dequeue.sv``, ``rtl/corridor_tm.sv``  up to three credited quanta and
                                            ``charge_owed``
``rtl/ahb_slave.sv``                        ERROR for a data phase open at a fabric
                                            reset
``eco/remap/rtl.patch``                     rebased, its stale-list flags now in the RTL
``tests/bench/``                            share, stale-rate and fabric-reset benches
                                            (``make own-bench``, ``make ahb-reset``);
                                            the share bench also runs in the sign-off's
                                            coverage and mutants checks
``tests/faults/``                           the released scheduler, dequeue and slave as
                                            bad inputs, remap fault patches regenerated
``scripts/check_outline.py``                freeze rule held to the recorded areas, the
                                            netlist to the placement density
==========================================  ==========================================

6 Release 1.3
=============

Release 1.3 (commit ``c03342c``) adds the 950 MHz revision,
``corridor_tm-950``, a speed grade with a core clock of 1052.6 ps. The
revision is built from the low-power revision on the released outline and
pins. Its sources are a copy of the low-power revision's in
``build/r950/src``, without change, since the low-power RTL met the period
once it was synthesized and placed for it (Corridor-TM Specification, section
13.3.1), so ``rtl/``, ``eco/`` and ``lp/`` keep their content. Each gated
macro clock lands within 10 ps of a target arrival planned from its worst
paths in and out (section 13.3.4 of the specification). The following table gives its make
targets and sign-off configuration.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Layout to GDS               ``make r950``
Hand-off views              ``make r950-views``
Whole sign-off              ``make r950-signoff``
Sign-off configuration      ``signoff/corridor_tm_950.toml``
Run record                  Run 17
==========================  ==========================================

All five revisions passed the whole sign-off with the release bars and their
own checks in one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone, in 156 minutes, three chains side by side (Run 17). The four
released revisions' final DEFs are byte-equal to Run 16's, and their
verdicts and figures are unchanged after each configuration came to include
its own limits.

7 Release 1.2
=============

Release 1.2 is commit ``e65cdb5``. It adds the low-power revision and keeps
the three released revisions as they were, so the base, ECO and remap layouts
come out byte-equal to Run 15's. One ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of that commit, with an empty build folder and an empty home
folder, rebuilt the four revisions from the RTL. In 150 minutes it gave
SIGNOFF PASS with the release bars for each of them, and every own check of
each passed (Run 16).

The low-power revision, ``corridor_tm-lp``, is the remap revision's function
for the next stepping, built anew from the RTL at 850 MHz. Each of the 32
macro clock pins (16 banks, and the read and write clocks of the 8 tables
apart) is driven by a clock gate of its own, enabled by that port's access.
A macro's clock pin is thus charged only in the cycles in which its port is
used (Corridor-TM Specification, section 12.4). Its sources are the remap
revision's with the two macro wrappers of ``lp/rtl`` swapped in. Its layout
keeps the released outline, pin places, macro places and power grid, which
the frame check compares with the base and remap revisions.

The workload power falls from 171.2 mW to 114.2 mW, of which the macros'
Liberty power falls from 76.5 to 20.1 mW. The 76.0 mW that sign-off adds for
the macros does not depend on activity (Corridor-TM Specification, section
12.2). For the SoC nothing changes at the pins, and only the clock structure
inside differs (Corridor-TM Integration Notes, section 8.5).

8 Release 1.1
=============

Release 1.1 is commit ``b2a07de``. It adds the remap revision and keeps the
two released revisions as they were, so the base and ECO layouts come out
byte-equal to Run 14's. One ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of that commit, with an empty build folder and an empty home
folder, rebuilt the three revisions from the RTL. In 126 minutes it gave
SIGNOFF PASS with the release bars for the base (29 checks passed), the ECO
revision (30) and the remap revision (30), and every own check of each
passed. For the remap revision these were the ECO check (2.60% touched, none
moved), Vt mix, floorplan and pin edges, scan shift through all eight chains,
unknowns after reset, the probe and every test over seeds 1 to 3.

The remap revision changes the scheduler's list upkeep (Corridor-TM
Specification, section 6.4.2). A list on which a ``BEARER_CONFIG`` write
marks a bearer stale is rotated in the background by the list pipeline's own
pop, in every cell, until its stale bearers have left. A remapped or disabled
bearer therefore leaves its old list within B = 66 x (n + 13 + M) + 2 x W
core cycles, whatever the old cell's credit.

The revision was built as a block owner builds a functional ECO (Run 15).
The patched RTL was synthesized with the team's script, and the 84 registers
and clock-gate enables whose next state changed were found by a
register-by-register comparison with the released netlist. Their fan-in cones
(1,201 cells) and 34 new scan registers were copied into the routed 850 MHz
database, and the 548 cells they left without loads were removed. Placement,
clock tree, pins and outline are those of the ECO revision. The change was
routed as a whole, since incremental routing did not converge. The review of
the change and the new list model are rows M1 to M8 of the Corridor-TM Design
Review.

Software can rely on each revision as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Revision
     - Remapped or disabled bearer behind others on a cell without credit
   * - Base, 815 MHz (first stepping) and ECO, 850 MHz (second stepping)
     - waits on its old list until that cell gets credit (Corridor-TM
       Specification, section 6.4.1)
   * - Remap, 850 MHz
     - leaves its old list within the bound of Corridor-TM Specification,
       section 6.4.2, and joins its new list if enabled and holding
       descriptors

9 Release 1.0.1
===============

Release 1.0.1 was commit ``dc8dd0a``. The base and ECO revisions' figures in
the README's table of targets come from its Run 14 and equal those of
Run 13. One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
that commit, with an empty build folder and an empty home folder, rebuilt
both revisions from the RTL and gave, in 62 minutes:

- base revision, 815 MHz: SIGNOFF PASS with the release bars, and the own
  checks passed
- ECO revision, 850 MHz: SIGNOFF PASS with the release bars, and the own
  checks passed, the ECO check included

The change since Release 1.0 is the sign-off environment. The Makefile runs
every sign-off command with ``YOSYS_MAX_THREADS=1``, so that the Yosys runs
that read the RTL inside the sign-off command use one thread. In Release 1.0
the multi-threaded reader had crashed in runs under ``make signoff``. With one
thread it crashed in none of the probe's 160 runs, against 12 of 160 at the
default thread count (Corridor-TM Open Items, section 5.1). No check, bar,
input, constraint or layout changed. Later commits change only documents, the
run records, the README's picture target and the tool table.

The items that stay open are given in Corridor-TM Open Items. Apart from the
reader item, the list at this release was that of Release 1.0.

10 Release 1.0
==============

Release 1.0 was commit ``d6cdb2e`` (Run 13). Both revisions passed the whole
sign-off with its release bars from clean checkouts of that commit. The base
revision's two runs under ``make signoff`` were ended by the sign-off
command's RTL reader crash, however, and it passed only in ``signoff run
--release`` on the release clone. The following items were closed at that
release:

- The locked limits hold the frozen outline's area, and ``signoff lock``
  passes.
- One ``make signoff`` builds and signs off both revisions, ECO round
  included, and prints both verdicts.
- Every stimulus stream of the testbench follows ``+seed``, and every test
  passes with seeds 1 to 3 (``make bench-seeds``).
- Three of the seven surviving mutants are caught by better tests (the AHB
  slave on address phases that AHB-Lite does not allow, the sweep's read
  select, and a bearer listed twice). The slice and bearer shares of
  ``test=sched`` are held to their exact figures, and the four that survive
  are explained in Corridor-TM Specification, section 16.2.
- The ECO check holds the power and ground wiring and every macro's place to
  the base, and Corridor-TM Specification, section 13.2, lists the checks
  that prove each round equal to the frozen design.
- The integration notes cover both revisions' constraints, corners, views,
  clock insertion delay and IR drop.

11 RTL freeze
=============

The RTL is frozen from commit ``c6f3de8`` (the scheduler's state held as
packed arrays). From there on an RTL change needs a reason from a report, a
review or a failing test, and the reason is given in its commit message. One
such change has been made. Commit ``140455d`` makes the core side of the
configuration crossing take no request while the tables initialize
(Corridor-TM Design Review, row L2, and Corridor-TM Specification, section
15.3). It left the outline as frozen.

The outline was frozen with the RTL. It is written by ``make outline`` from
the frozen netlist into ``flow/corridor_tm_outline.tcl``, and its figures are
given in the following table.

==========================================  ================================
Figure                                      Value
==========================================  ================================
Die                                         249.102 x 177.930 um
``die_area_um2``                            44,322.7
Core                                        246.078 x 175.770 um
                                            (43,253.1 um2)
Cell and macro area of the frozen netlist   10,760.1 + 13,483.0 um2
Utilization of the core, aspect             56.0%, 1.4:1
==========================================  ================================

The sign-off configuration holds these die figures as goals. The remap
revision's RTL change is a patch in ``eco/remap/`` that make applies to a copy
under ``build/``, so ``rtl/`` stays as frozen.

12 Hand-off views
=================

The hand-off views are written by make, from a clean checkout, into the
folders of the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - GDS, DEF, netlist, SPEF
     - LEF, Liberty (SS, TT, FF), SDC (``func``, ``shift``)
   * - Base, 815 MHz
     - ``build/flow/final/``
     - ``build/flow/views/``
   * - ECO, 850 MHz
     - ``build/eco/round1/``
     - ``build/eco/views/``
   * - Remap, 850 MHz
     - ``build/remap/eco/``
     - ``build/remap/views/``
   * - Low-power, 850 MHz
     - ``build/lp/flow/final/``
     - ``build/lp/flow/views/``
   * - 950 MHz
     - ``build/r950/flow/final/``
     - ``build/r950/flow/views/``

13 Make targets
===============

The test command, which CI runs through ``.ci/run``, is ``make test``. It
runs the lock, design and bench checks of the sign-off command for the base,
remap, low-power and 950 MHz revisions, the remap revision's scheduler unit
bench and re-grant test with its bad input, the clock-gate unit test on the
low-power revision's wrappers with its bad inputs and on the 950 MHz
revision's, the frame check's bad inputs, the share and stale-rate bench on
the base and remap RTL (``make own-bench``, whose eight-cell owed run is a
listed miss, Corridor-TM Open Items, section 2.3) and the fabric-reset bench
(``make ahb-reset``, with the slave's start states of ``make
ahb-reset-start``), each with its bad input (``make own-bench-bad``,
``make own-bench-turn-bad`` and ``make own-bench-debt-bad`` for the share
bench, ``make ahb-reset-bad``, ``make ahb-reset-start-bad`` and ``make
ahb-reset-cut-bad`` for the fabric-reset benches). It also runs the
flow through placement with its checks (unconstrained endpoints, unmatched
constraints, illegal macros, open supplies), the equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout, the floorplan
and scan check, and the project's own checks, each of which is also shown
failing on a bad input. From a clean checkout it took 23 minutes before
Run 16 and 21.5 minutes before Run 17.

The other targets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``,
       ``final``
     - layout stages to the merged GDS, each redone when its inputs' content
       changes
   * - ``make views``
     - hand-off views: abstract LEF, Liberty at SS, TT and FF, mode SDCs
   * - ``make signoff``
     - from a clean checkout, all five revisions: the base to GDS and its
       views, the ECO round and its views, the remap revision's functional
       ECO and its views, the low-power and 950 MHz revisions from synthesis
       and their views. Then the whole sign-off and the own checks of each
       revision run in three chains side by side: the base and then the
       low-power revision, the ECO and then the remap revision, and the
       950 MHz revision. It prints the five verdicts and fails if any
       revision fails (outside CI, 156 minutes in Run 17).
   * - ``make base-signoff``, ``eco-signoff``, ``remap-signoff``,
       ``lp-signoff``, ``r950-signoff``
     - the same for one revision (``SIGNOFF_FLAGS=--record`` or
       ``--release`` passes on to the sign-off command)
   * - ``make lp``, ``lp-views``, ``lp-picture``
     - the low-power revision: the remap revision's sources with the two
       gated wrappers of ``lp/rtl``, synthesized and laid out at 850 MHz by
       the base stages in ``build/lp/flow``, with the base floorplan's pins.
       Then its views, and its layout picture.
   * - ``make lp-bench``, ``lp-checks``, ``lp-gate-unit``,
       ``check-lp-frame``, ``lp-macro-clocks``
     - the low-power revision's bench, coverage and mutants, and its own RTL
       checks. The unit test of its macro clock gates (``lp-gate-unit-bad``
       shows it failing). The frame against the base and remap revisions
       (``check-lp-frame-bad``). The macro clock arrivals and the worst paths
       to the gates' enables against the remap revision's.
   * - ``make remap-regrant``
     - the remap scheduler's test of a pop candidate that loses its slot,
       which catches the fault that the unit bench misses: without the hold
       of the candidate (``remap-regrant-bad``)
   * - ``make eco``, ``eco-views``
     - the 850 MHz ECO round on the routed base database, and the revision's
       views
   * - ``make remap``, ``remap-views``
     - the remap revision: patched sources, synthesis, comparison with the
       released netlist, patch of the changed cones, and the functional ECO on
       the routed ECO revision. Then its views.
   * - ``make remap-bench``, ``remap-checks``, ``remap-unit``
     - the remap revision's bench, coverage and mutants, its own RTL checks
       (unknowns after reset, probe, seeds 1 to 3), and its scheduler unit
       bench (``remap-unit-bad`` shows it failing)
   * - ``make remap-picture``, ``remap-except``
     - pictures of the cells the patch added and removed, and the
       ``[frozen]`` exceptions of its sign-off, rewritten from the ECO's
       record
   * - ``make model``
     - the three protocol models (outside CI, needs the Debian package
       ``rumur``)
   * - ``make checks``
     - the project's own checks (Vt mix, outline, unknowns after reset, probe
       of the directed bench cases, every test over seeds 1 to 3, scan shift,
       ECO budget, macros and grid), each with its bad input

   * - ``make r950``, ``r950-views``, ``r950-picture``
     - the 950 MHz revision: a copy of the low-power sources, synthesized
       and laid out at 1052.6 ps by the base stages in ``build/r950/flow``,
       with the base floorplan's pins and the macro clock plan. Then its
       views, and its layout picture.
   * - ``make r950-bench``, ``r950-checks``, ``r950-gate-unit``,
       ``check-r950-frame``, ``r950-macro-clocks``, ``r950-equivalence``
     - the 950 MHz revision's bench, coverage and mutants, its own RTL
       checks, the clock-gate unit test on its wrappers, the frame against
       the base and remap revisions, the macro clocks against their targets
       (``r950-macro-clocks-bad`` shows it failing), and the equivalence of
       its placed netlist with its RTL copy

14 Own checks
=============

The sign-off command measures timing, port-register skew, clock latency,
drop, the bench's rates and the latency goal. The project's own checks cover
the targets that it does not measure. Each is shown failing once on a bad
input in ``tests/cases/``, or on a copy of the RTL edited at build time, and
``make checks`` runs both. The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Check
     - Target
     - Script
   * - Scan shift through all eight chains in ``shift``
     - full scan
     - ``scripts/scan_shift.py``, ``tests/scan_shift_tb.sv``
   * - No control output unknown after reset, four-state
     - reset behaviour
     - ``scripts/x_after_reset.py``, ``tests/x_after_reset_tb.sv``
   * - SLVT share of cells
     - at most 28%
     - ``scripts/check_vt_mix.py``
   * - Utilization of the frozen core, by the areas recorded at RTL freeze
       and by the current netlist
     - 56% at freeze, at most the placement density (62%) now
     - ``scripts/check_outline.py``
   * - Outline, aspect, macros and pin edges, scan chains traced from
       ``scan_in`` to ``scan_out`` through buffers (a cut link as its bad
       input, ``make check-floorplan-chain-bad``)
     - 1.4:1, edges as specified, 8 chains of one clock each
     - ``scripts/check_floorplan.py``
   * - Cells touched and moved by the ECO, macro places and the power and
       ground wiring against the base (ECO revision) or the ECO revision
       (remap revision)
     - at most 4%, at most 5 um, macros and grid unchanged
     - ``scripts/check_eco.py``
   * - Move bound of the remap revision on the scheduler alone, list
       invariants
     - Corridor-TM Specification, section 6.4.2
     - ``eco/remap/tests/``, ``make remap-unit``
   * - Internal events of the directed bench cases (Corridor-TM Design
       Review, rows R11, R12, L2)
     - the cases occur, and the crossing takes no request while initializing
     - ``tb/corridor_tm_probe.sv``, ``make bench-probe``
   * - Every test with seeds 1 to 3, the workload's stimulus different for
       two seeds
     - the review table's seed statement
     - ``make bench-seeds``
   * - Hold of a pop candidate that loses its slot, for the remap bound
     - Corridor-TM Specification, section 6.4.2
     - ``tests/faults/remap_regrant_tb.sv``, ``make remap-regrant``
   * - Die area, macros, pins, power and ground wiring and the LEF's size and
       pin shapes of the low-power revision against the base and remap
       revisions
     - drop-in frame
     - ``scripts/check_frame.py``, ``make check-lp-frame``
   * - Each macro clock pin of the low-power wrappers rises exactly in the
       cycles of its port's enable, and in every cycle in ``test_mode``
     - Corridor-TM Specification, section 12.4
     - ``tests/unit/lp_macro_gate_tb.sv``, ``make lp-gate-unit``, and
       ``make r950-gate-unit`` on the 950 MHz revision's wrappers
   * - Bearer and slice shares, and one dequeue a cycle in a cell while a
       bearer of another cell is stale, on the whole block
     - Corridor-TM Specification, sections 6.2 to 6.5
     - ``tests/bench/shares_tb.sv``, ``make own-bench``, and
       ``make own-bench-bad`` on the released scheduler and dequeue
   * - Slice shares with every cell backlogged, each cell's turn ending on
       its own charges
     - Corridor-TM Specification, sections 6.2 and 6.5
     - ``tests/bench/shares_tb.sv`` (cells case), ``make own-bench``, and
       ``make own-bench-turn-bad`` with the turn's charge test inverted
   * - Bearer shares with bearer or slice quanta below the descriptor
       length, a bearer joining a list in debt, and slice shares of two
       cells whose slices are in debt
     - Corridor-TM Specification, sections 5.3, 6.2, 6.3 and 6.5
     - ``tests/bench/shares_tb.sv`` (debt case, cells case with two cells),
       ``make own-bench``, and ``make own-bench-debt-bad`` on the Release
       1.4 scheduler and dequeue
   * - Response to a configuration access at every offset of a fabric
       reset, and that an OKAY access was performed once
     - Corridor-TM Specification, section 9.2
     - ``tests/bench/ahb_reset_tb.sv``, ``make ahb-reset``, and
       ``make ahb-reset-bad`` on the released slave
   * - Each gated macro clock of the 950 MHz revision within 10 ps of its
       planned arrival at SS, on the final extraction
     - Corridor-TM Specification, section 13.3.4
     - ``flow/macro_clocks.tcl``, ``make r950-macro-clocks``, and
       ``make r950-macro-clocks-bad`` with the targets moved by 25 ps
   * - The frame of the 950 MHz revision against the base and remap
       revisions
     - drop-in frame
     - ``scripts/check_frame.py``, ``make check-r950-frame``

Skew at the port registers and the clock insertion delay of both clocks are
judged by the sign-off clocks check and recorded as ``port_skew_ns`` and
``clock_latency_ns`` (26.9 ps and 253.2 ps at SS for the core clock in
Run 14). The uncontended latency is the bench figure
``empty_bearer_latency``, judged by the sign-off goal
``bench_empty_bearer_latency``. Neither has a script of the project's own,
so that no sign-off check is repeated.

15 Repository layout
====================

The repository's folders are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog RTL, one module per file, with the top
       ``corridor_tm``
   * - ``models/``
     - the project's own SRAM macro models
   * - ``tb/``
     - the self-checking testbench and its reference model
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``, and the clocks of the timing
       views
   * - ``flow/``
     - floorplan, power grid, scan, placement, clock tree, routing and GDS
       stages
   * - ``tools/``
     - the tool layer: synthesis script, make include, versions
   * - ``scripts/``, ``tests/``
     - own checks, unit tests, whole-block benches of the project's own
       (``tests/bench/``) and bad inputs
   * - ``model/``
     - Murphi models of the handshake, the queue pipelines and the
       scheduler's list upkeep
   * - ``eco/``
     - the 850 MHz timing ECO round, and the remap revision: its RTL and
       bench patches, unit bench, and functional ECO flow
   * - ``lp/``
     - the low-power revision: its two macro wrappers, its make targets and
       checks
   * - ``r950/``
     - the 950 MHz revision: its RTL patch, its ``func`` constraints and its
       make targets
   * - ``signoff/``
     - sign-off configuration, locked limits and pending items
   * - ``doc/``
     - specification, interface, integration notes, review table, releases
       and open items
   * - ``runs/``
     - table of runs, their records and report excerpts, and
       ``signoff.csv``, written by ``signoff run --record``

.. ----------------------------------------------------------------------------
.. 21_release_1_6.rst : Release 1.6, owed turns, fill classes, remap hold
.. ----------------------------------------------------------------------------

Run 21: Release 1.6
===================

Run 21 mends the faults of the Release 1.5 scheduler, dequeue and remap
patch that the locked testbench's new cases show (Corridor-TM Design Review,
rows F8 to F10), and two findings of the base revision's release run of Run
20 (electrical and gate-level simulation). All five revisions are laid out
anew from the final RTL, and the base and ECO revisions are signed off with
the release bars. Layouts started on interim RTL were stopped, and each
revision was laid out on the final RTL.

1 Faults and mends
------------------

The locked top-level testbench gained debt cases 4 to 6 in ``test=sched`` and
a remap move among owing lists in ``test=remap``. The following table gives
their results and those of the share bench's new cases, on the RTL of
Release 1.5 and of this release (seed 1).

==========================================  ==========================  ==========================
Case                                        Release 1.5                 Release 1.6
==========================================  ==========================  ==========================
Debt case 4: quanta of 2,000, 20,000, 500   928,000, 2,320,000,         256,000, 2,536,000,
and 27,000, 8,000-byte descriptors          464,000 and 3,136,000       96,000 and 3,432,000
                                            bytes (FAIL)                bytes (PASS)
Debt case 5: list of two at the reset       3,372,000 and 2,061,000     1,296,000 and 1,251,000
quanta, 12,000 and 3,000 bytes              bytes (FAIL)                bytes (PASS)
Debt case 6: 16 bearers a cell, reset       0.7417 dequeues a cycle     1.0000 (PASS)
quanta, 64 to 16,383 bytes                  (FAIL)
``test=remap``, bearer 199 behind 99        not delivered in 14,916     delivered after 4,760
others among owing lists (bound 7,467)      cycles (FAIL)               cycles (PASS)
Share bench, rate (at least 0.99)           0.747 (FAIL)                1.000 (PASS)
Share bench, remap case (bound 7,467)       not served in 14,935        served after 4,730
                                            cycles (FAIL)               cycles (PASS)
==========================================  ==========================  ==========================

Cases 0 to 3 of ``test=sched`` keep passing (case 2, the bearer at a quantum
of 1, takes at most two 16,383-byte descriptors), and ``test=sched`` passes
with seeds 1 to 3 (case 6 from 0.9987 to 1.0000). ``make bench-seeds``
passes every test with seeds 1 to 3. The share bench's owed run with eight
cells backlogged gives 38.1 to 117.2 quanta, as in Releases 1.3 and 1.5,
and stays the listed miss (Corridor-TM Open Items, section 2.3).

The traces of debt cases 4 and 5, with prints in the scheduler and dequeue,
gave four causes, and each part of the mend was taken out in turn to check
that a case fails without it:

* a bearer moved up to second from behind a removed head was offered as an
  ordinary fill while it owed up to seven turns (case 4: the bearer at 500
  took 112,000 bytes against about 66,000 without the lookup);
* a charge of a bearer that already owed turns credited up to seven quanta
  while its count stayed at seven, so quanta came without their turns (case
  5: 1,860,000 against 1,260,000 bytes without the limit);
* fills of the last resort took bearers in debt while another cell had an
  ordinary fill (case 2: the bearer at a quantum of 1 took 606,171 bytes
  with two fill classes only);
* a pass on a list of two planned in the cycle after a rotation had swapped
  the two bearers met neither pass rule and lost its turn end, which the
  share bench's owed run of two cells showed once the fill classes were in.

A look-up of the new second one cycle late, as the stale flag is looked up,
failed case 2 on seeds 1 to 3, so the look-up is made in the cycle of the
removal. Holding only a pop candidate that lost its slot failed the share
bench's small debt part and was left out (Corridor-TM Open Items, section
2.5). The remap mend keeps the candidate's rotation flag in the hold while
its list is flagged; kept unconditionally, the flag failed the remap unit
bench's random runs, which check that the revision behaves as the released
ones from the fourth cycle after the last stale bearer leaves.

Release 1.6 also mends:

* the slew of the held ``test_mode`` tree, 16 pins over 0.32 ns in the
  release run of Run 20. Case analysis holds ``test_mode`` and ``scan_en``
  still in ``func``, so no repair of the flow saw the net, while sign-off
  times the edge into the held value. The route stage now repairs both trees
  with the case analysis lifted, also on extracted wires after detailed
  routing. On the Run 20 layout the worst slew at SS went from 0.3292 to
  0.2748 ns by sign-off;
* the AHB slave's response at a fabric reset, which is now taken from what
  its port shows instead of the phase register (10 of the 16 power-up
  combinations of phase, ``hreadyout`` and ``hresp`` gave a sequence that
  Corridor-TM Interface, section 6.2 forbids). The gate-level failure of
  Run 20 (seed 2) is not of this kind: there the reset synchronizer powered
  up running, and the slave, from a state that showed an open data phase,
  ended its two-cycle ERROR before the domain entered reset;
* the ECO round, which now holds the start database's cells firm during the
  repair, since the legalizer pushed four start cells aside by up to 0.32 um
  and the ECO revision's frozen check failed on them.

2 Layout
--------

Synthesis of the base counts 88,500 cells (area 26,537 um2), and the
starting utilization is 62.0% of the frozen core, the placement density
itself (Corridor-TM Open Items, section 3.6). The flow's own figures at the
end of each revision are given in the following table.

========================  ==============  ==============  ================================
Revision                  Setup (flow)    Hold (flow)     Note
========================  ==============  ==============  ================================
Base, 1226.9 ps           +24.29 ps       +13.49 ps       route DRC report empty
ECO, 1176.4 ps            +6.0 ps         +13.7 ps        round 1 from -26.2 ps; 376
                                                          buffers added, 0.36% of the
                                                          cells, none moved
Remap, 1176.4 ps          +6.3 ps         +13.7 ps        4.21% of the cells touched
                                                          (limit 4%)
Low-power, 1176.4 ps      +25.19 ps       +17.23 ps       starting utilization 62.1%
950 MHz, 1052.6 ps        +5.56 ps        +9.06 ps        one macro 12.3 ps from its
                                                          clock target
========================  ==============  ==============  ================================

The layout of the base revision is shown in ``images/layout_21_small.png``
(``make layout-picture-small``, wires, straps and fill hidden).

3 Sign-off
----------

The base and ECO revisions were signed off with the release bars
(``make base-signoff`` and ``make eco-signoff`` with
``SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``, side by side), and the lines of
both reports are in ``excerpts/21_signoff.txt``. The base revision's run
passed 26 checks and failed three, as the following lines of its report
show::

    PASS  electrical   13 of 13 items passed, 4018 s
    PASS  slack        36 of 36 items passed, 4030 s
    PASS  bench        16 of 16 items passed, 4071 s
    PASS  coverage     3 of 3 items passed, 4616 s
    FAIL  gatesim      12 of 24 items passed, 8758 s
    PASS  drc          3 of 3 items passed, 10077 s
    FAIL  mutants      1 of 2 items passed, 10834 s
            fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
    FAIL  record       33 of 35 items passed, 0 s
            fail synth_cells: 88476, recorded as 86405 (within 1.73e+03)
    SIGNOFF FAIL corridor_tm (not signed off): 26 passed; failed: mutants, gatesim, record

The figures of the base revision before and after are given in the following
table.

================================  =======================  =======================
Figure                            Run 20 (Release 1.5)     Run 21 (Release 1.6)
================================  =======================  =======================
Setup at SS, ``func``             +47.1 ps                 +36.2 ps
Hold at FF                        +13.1 ps                 +13.4 ps
Worst slew at SS                  0.3292 ns (16 pins over  0.32 limit met
                                  0.32)
Power, workload at TT             170.8 mW                 170.5 mW
Cells after synthesis, placed     86,405, 101,199          88,476, 104,670
Wire length                       1,019 mm                 1,026 mm
Static IR drop, worst rail        not measured             1.21%
Coverage, lines and branches      99.5%, 97.5%             99.5%, 97.7%
Mutants, all and control, by the  93.3%, 55%               96.7%, 55%
top-level testbench
Gate-level runs                   synthesized netlist,     routed netlist, seed 2
                                  seed 2 failed            failed
================================  =======================  =======================

The mutants check fails because at a release only the top-level testbench
counts; Corridor-TM Open Items, section 4.11 gives each control survivor
with the input that tells it apart, and the share bench runs every such
input outside a release. The gate-level failure is a power-up start in which
the fabric reset synchronizer runs for three edges while the port reset is
low (Open Items, section 4.12). The record check fails because the synthesis
figures of ``runs/signoff.csv`` are those of Release 1.5; a record run of the
base revision renews them (section 4).

The ECO revision's run passed 28 checks, its 24 gate-level runs among them,
with +15.3 ps of setup at 1176.4 ps (SS) and +13.4 ps of hold (FF), 174.3 mW,
a worst rail drop of 1.25% and no DRC violation, and failed mutants (11 of
20 control mutants by the top-level testbench alone) and record, for the
same reasons as the base. Its frozen check passed, since the ECO round no
longer moves start cells. Both revisions' own checks passed (``make
base-signoff`` and ``make eco-signoff``: own checks exit 0).

4 Not run or not met
--------------------

* The remap, low-power and 950 MHz revisions were laid out on the final RTL
  but not signed off in this run; their recorded sign-off figures are those
  of Run 20.
* The remap revision's change touches 4.21% of the cells against the
  project's 4% (Open Items, section 3.8), and one macro clock of the 950 MHz
  revision lands 12.3 ps from its target (Open Items, section 3.3).
* The share bench's owed runs of eight cells of 64 bearers and of two cells
  of three bearers, with bearer quanta below the descriptor lengths, miss
  the share bound, as in earlier releases (Open Items, section 2.3).
* A record run of the base revision after its release run (``--record
  --only bench,size,placement,routing,power,slack``, six checks passed)
  renewed its 29 figures in ``runs/signoff.csv`` (setup 36.2 ps, hold 13.4
  ps, 170.5 mW, 88,476 cells, wire 1,026 mm), without the constrained and
  exceptions checks. The ECO, remap, low-power and 950 MHz revisions' rows
  are still those of Run 20, so their record checks fail until renewed.

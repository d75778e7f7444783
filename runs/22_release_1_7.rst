.. ----------------------------------------------------------------------------
.. 22_release_1_7.rst : Release 1.7, AHB slave under the fabric reset warning
.. ----------------------------------------------------------------------------

Run 22: Release 1.7
===================

Run 22 mends the gate-level failure of the base revision's release run of
Run 21 (Corridor-TM Design Review, row F12), lays out all five revisions
anew from the new RTL, and signs off the base and ECO revisions without the
release bars, with ``--record``. The share bench gained a case that writes
unchanged mappings again, which found three scheduler faults that stay open
(rows F13 to F15).

1 Fault and mend
----------------

In the failing start of Run 21 (gate-level runs, seed 2) the fabric reset
synchronizer powered up with all three stages high and the AHB slave in a
wait state. The fabric domain ran three edges with the port reset low, the
wait was still open at the edge at which the domain entered reset, and its
two-cycle ERROR ran into the first cycle after the release of a port reset
of minimum length (4 fabric cycles), which the top-level testbench's AHB
checker fails as a response with no transfer. A synchronizer whose own
reset is asserted from its first stage would end the wait in time, but its
first stage would then feed logic, which the sign-off's crossing rule for a
reset does not allow, and a second stage is one edge too late for a
registered answer.

Release 1.7 gives the fabric synchronizer a two-flop warning of its own on
the same port. From the second edge that samples the port reset low, a wait
state shows the first ERROR cycle at once (``ahb_hresp`` is the response
register or the cut) and the second at the next edge, and the slave starts
no request to the core (Corridor-TM Specification, sections 9.1 and 9.2).
The results are given in the following table.

==============================================  ==========================  ==========================
Run                                             Release 1.6 slave           Release 1.7 slave
==============================================  ==========================  ==========================
``make ahb-reset-start``, 42 start states, 10   fails 12 of them (make      passes
of them loaded under the warning                ahb-reset-cut-bad)
``make ahb-reset``, 72 accesses across a        passes                      passes (22 ERROR, 50 OKAY)
fabric reset
Top-level testbench, all runs of the sign-off   passes (Run 21)             passes
bench, and ``test=config`` and ``test=resets``
with seeds 2 and 3
Sign-off gatesim, base revision (three random   12 of 24 (Run 21)           24 of 24
starts and all ones, synthesized and routed)
==============================================  ==========================  ==========================

The two other fault patches of the slave were regenerated for the new code
and still fail their benches (``make ahb-reset-bad``: 9 of 72 accesses;
``make ahb-reset-start-bad``: 24 of 42 start states).

The remap revision's floorplan check failed its scan rule on both the
Release 1.6 and 1.7 layouts while the scan shift simulation of the same
netlists passed: the repair of the functional ECO put the link from
``u_dequeue.stage3_turn_end`` to the next scan input behind a buffer tree of
108 nets, and the trace gave up after 64. It now visits each net once, up to
4,096, and ``make check-floorplan-chain-bad`` shows it failing on a layout
with one scan link cut.

2 Layout
--------

Synthesis of the base counts 87,446 cells (area 26,462 um2; the sign-off
counts 87,422). The flow's own figures at the end of each revision are given
in the following table.

========================  ==============  ==============  ================================
Revision                  Setup (flow)    Hold (flow)     Note
========================  ==============  ==============  ================================
Base, 1226.9 ps           +55.72 ps       +16.34 ps       route DRC report empty
ECO, 1176.4 ps            +5.2 ps         +16.3 ps        the base meets both margins at
                                                          850 MHz as routed; the round
                                                          changes no cell
Remap, 1176.4 ps          +6.2 ps         +16.3 ps        3.46% of the cells touched
                                                          (2,896 added, 678 removed, 15
                                                          resized)
Low-power, 1176.4 ps      +29.42 ps       +16.67 ps       own checks pass
950 MHz, 1052.6 ps        +0.12 ps        +12.94 ps       bank 0 and ``tail_table0`` land
                                                          11.7 and 11.2 ps from their
                                                          clock targets (limit 10)
========================  ==============  ==============  ================================

The layout of the base revision is shown in ``images/layout_22_small.png``
(``make layout-picture-small``, wires, straps and fill hidden).

The own checks of the remap, low-power and 950 MHz revisions were run on
these layouts as their sign-off targets run them (without the sign-off
command): every one passes except the 950 MHz macro clock report (two
macros over 10 ps, Corridor-TM Open Items, section 3.3). A change of
``flow/flow.mk`` in the middle of the run moved the stage keys; the base's
synthesis, floorplan and placement and the 950 MHz revision's were run again
on unchanged inputs and their stamps set back to the original keys, so the
routed layouts above are those of the first run.

3 Sign-off
----------

The base and ECO revisions were signed off side by side with ``make
base-signoff`` and ``make eco-signoff`` (``SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4``), and the lines of both reports are in
``excerpts/22_signoff.txt``. The base revision's run passed 23 checks and
ended with an error in four, as the following lines of its report show::

    PASS  slack        36 of 36 items passed, 3057 s
    PASS  bench        16 of 16 items passed, 5112 s
    PASS  gatesim      24 of 24 items passed, 8292 s
    PASS  drc          3 of 3 items passed, 9117 s
    PASS  mutants      2 of 2 items passed, 10232 s
    ERROR sdc          0 of 1 items passed, 10975 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 10975 s
    ERROR constrained  0 of 1 items passed, 10975 s
    ERROR clocks       0 of 1 items passed, 10975 s
    SIGNOFF FAIL corridor_tm (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

The four checks share one timing audit, which ran past its time-out of 120
minutes at patience 2 beside the ECO revision's run and a record run. The
configuration now sets patience 3, and the four checks were run again on
the same layout (section 4). The base revision's figures are given in the
following table.

================================  =======================  =======================
Figure                            Run 21 (Release 1.6)     Run 22 (Release 1.7)
================================  =======================  =======================
Setup at SS, ``func``             +36.2 ps                 +65.6 ps
Hold at FF                        +13.4 ps                 +15.8 ps
Worst slew at SS                  0.32 limit met           0.26 ns
Power, workload at TT             170.5 mW                 171.0 mW
Cells after synthesis, placed     88,476, 104,670          87,422, 103,805
Wire length                       1,026 mm                 1,043 mm
Static IR drop, worst rail        1.21%                    1.10%
Coverage, lines and branches      99.5%, 97.7%             99.5%, 97.7%
Mutants, all and control, with    96.7%, 75%               96.7%, 75%
the share bench
Mutants by the top-level          96.7%, 55%               96.7%, 55%
testbench alone
Gate-level runs                   seed 2 failed            24 of 24
================================  =======================  =======================

The new cut of a wait state is reached by the benches of the sign-off (it
is not among the lines and branches that ``coverage/uncovered.txt`` lists).

The ECO revision's run passed the same 23 checks, its 24 gate-level runs
among them, with +15.1 ps of setup at 1176.4 ps (SS) and +15.8 ps of hold
(FF), 174.9 mW, a worst rail drop of 1.13%, no DRC violation, and mutants at
93.3% and 75% with the share bench (93.3% and 55% by the top-level
testbench alone). It ended with the same four audit errors and with an
error of the frozen check::

    ERROR frozen       0 of 1 items passed, 37 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL corridor_tm-eco (not signed off): 23 passed; failed: frozen, clocks, sdc, constrained, exceptions

The ECO round found both margins met at 850 MHz on the routed base and
changed no cell, so the revision's layout is the base layout and the frozen
check has nothing to compare. ``signoff/pending`` now lists that item with a
reason that starts with ``tool:``, and ``make check-eco`` stands in (0 of
103,805 standard cells touched, none moved, 24 macros and both supply nets
unchanged; Corridor-TM Open Items, section 5.4). Both revisions' own checks
passed (``make base-signoff`` and ``make eco-signoff``: own checks exit 0).
The sign-off ran in a second working tree of the repository, where the lock
check had no locked folder beside it and was not applicable; ``signoff
lock`` in the main working tree passed.

4 Not run or not met
--------------------

* The sdc, exceptions, constrained and clocks checks of the base and ECO
  revisions ended in a time-out in the runs above. They were started again
  alone (``--record --only sdc,exceptions,constrained,clocks``, patience 3),
  and their figures (timed and excepted endpoints, exceptions, maximum
  delays) are missing from ``runs/signoff.csv`` until those runs end.
  Their results were not in when this record was written.
* Record runs of the remap and low-power revisions (``--record --only
  bench,size,placement,routing,power,slack``) were started as the base and
  ECO runs ended. Beside the four audit reruns the kernel ended processes
  of both for memory, as their setting made them the first to go: the remap
  run lost its routing and slack checks and was stopped before it wrote
  the record, and the low-power run was started again alone. It passed its
  six checks (setup +40.9 ps at 1176.4 ps, hold +15.7 ps, 118.3 mW, 88,095
  cells after synthesis, 105,261 placed) and renewed its rows. The remap
  revision's second record run passed its six checks (setup +24.5 ps, hold
  +15.7 ps, 175.1 mW, 88,194 cells after synthesis) and renewed its rows. The
  950 MHz revision's row is still that of Run 20.
* No run with the release bars was made in Run 22. The mutants check would
  fail it on every revision: the top-level testbench alone catches 11 of the
  20 control mutants (Corridor-TM Open Items, section 4.11).
* Two macro clocks of the 950 MHz revision land 11.7 and 11.2 ps from their
  targets (Open Items, section 3.3).
* The share bench's listed misses: the owed runs of eight cells of 64
  bearers and of two cells of three bearers (Open Items, section 2.3), and
  the owed run with 6,000-byte descriptors on both bearers and three runs of
  the rewrite case (Open Items, section 2.6).

5 CI
----

``.ci/run`` on a clean clone of ``d9360e0`` with an empty ``HOME`` passed in
2,916 s, beside the two audit reruns and a record run. The commits after it
change documents and ``runs/`` only.

.. ----------------------------------------------------------------------------
.. 15_release_1_1.rst : Release 1.1, the remap revision as a functional ECO
.. ----------------------------------------------------------------------------

Run 15: Release 1.1
===================

Run 15 builds a third revision, the remap revision, as a functional ECO of
the routed 850 MHz database, and signs off all three revisions in one
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout. The
revision removes the first open item of Release 1.0.1: in the released
revisions a bearer that a ``BEARER_CONFIG`` write remaps or disables, and
that stands behind other bearers on the list of a cell without credit, stays
on that list until the cell gets credit (Corridor-TM Specification, section
6.4.1). In the remap revision such a bearer leaves its old list within the
bound of section 6.4.2, whatever the old cell's credit. The base and ECO
revisions, their RTL, bench, constraints and flow, are unchanged.

1 The change
------------

The scheduler's list pipeline already pops a list whose head is not ready,
and a pop of a stale head moves it to its new list. The revision drives that
pop from a new choice of list: a list on which a write has marked a bearer
stale is flagged until no bearer is stale, and a flagged list of two or more
bearers asks for a pop at every chance. The pop rotates a head that is not
stale to the tail of its own list, so each pop brings the stale bearer one
place forward. While a bearer is stale, a pop candidate that loses its slot
is chosen again, and a mapping write does not keep its list out of the
choice. The change is the patch ``eco/remap/rtl.patch``; ``rtl/`` stays as
released.

The review of the change (Corridor-TM Design Review, rows M2 to M7) and the
list model (row M8) found faults in the first draft, which the patch now
covers: a pop chosen before its head was marked carried the stale head onto
another list (M2), timed writes could keep a list from its turn (M3), and
the 512-input stale reduction sat in front of the pop arbiter (M7).

Designs were counted on a trial synthesis against the routed 850 MHz
database before the ECO, as in the following table. Points are registers and
clock-gate enables whose next state differs from the released netlist's.

==============================================  ======  ==========  ===============
Design                                          Points  Cone cells  Start cells
                                                                    left unloaded
==============================================  ======  ==========  ===============
first draft, reduction in front of the arbiter  84      1,401       548
chosen: registered reduction, planning guard    84      1,201       548
review's proposal, a check at plan execution    6,688   15,324      12,081
==============================================  ======  ==========  ===============

The third form changes the next state of every list register and would touch
about a third of the design, far over the 4% budget of 3,248 cells.

2 The ECO flow
--------------

``make remap`` synthesizes the patched RTL with ``tools/synth.tcl`` (68,104
standard cells after synthesis, against 67,310), compares it register by
register with the released netlist (84 points differ: the pop candidate's
32 selects, 9 bearer bits, 5 list bits and valid, 31 bits of the pop pointer
and its 5 clock-gate enables, and ``plan_rotate``), and writes the patch: the
revision's fan-in cones of those points, cut at registers, macros and ports
that the 850 MHz database shares by name. ``eco/remap_eco.tcl`` then works
on ``build/eco/round1/eco.odb``:

1. adds the 1,201 cone cells and 34 new registers, and moves the 84 sink pins
   to the new cones;
2. removes the 548 start cells left without loads;
3. hangs each new register, a scan flop, on the leaf clock net and scan
   enable of the nearest start register clocked without a gate, and stitches
   it after the nearest chain register. All 34 joined chain 3;
4. places the new cells from the mean place of their neighbours, by global
   placement with every start cell locked, then legalization, and repairs
   them on placed wires with the start cells held;
5. routes the database, and repairs on extracted wires as the 850 MHz round
   does, with the clock tree's cells and nets held.

The trials that led there, on the same start, are given in the following
table.

======================================  ================================  ==================
Trial                                   Result                            Decision
======================================  ================================  ==================
first draft, incremental routing of     0 router violations, setup        reduction
the change                              -585 ps (the reduction's path)    registered (M7)
chosen patch, incremental routing,      316 violations after 55 rounds,   not routed
fill and repair before routing          overflow 360 on 3,163 nets        incrementally
same, fill after routing                405 violations after 31 rounds    stopped
same, no repair before routing          679 violations after 45 rounds    stopped
whole route, new cells by global        0 violations, setup +26.3 ps,     kept
placement                               hold +16.3 ps (flow's figures)
whole route, legalizer alone            0 violations, setup -86.1 ps      global placement
                                                                          kept
======================================  ================================  ==================

Incremental routing kept the start's wires and tried to fit about 3,000
changed nets into the middle of the scheduler, where the new cells gather,
and did not converge. The whole route of the patched database takes under a
minute, and sign-off found 4,526 nets routed differently from the start. No
check holds the wires of the start, and the placement, clock tree, pins and
outline are held by sign-off's ``frozen`` check and the ECO check. Two faults
of the first signed layout were mended in the script: new registers named
without the escaped brackets of the database's register names did not match
their parasitics (99 nets with partial parasitics), and a cone input from
``rst_core_n`` was wired to the port in front of its input buffer (the
electrical check's port-buffer item).

3 Before and after
------------------

The following table sets the ECO revision (Run 14) against the remap
revision. Timing, power, drop and cell counts are sign-off's, from the
revision's recorded run of Run 15; SLVT share and chain lengths are the own
checks'.

============================  ==============================  ==============================
Figure                        ECO revision, 850 MHz (Run 14)  Remap revision, 850 MHz
============================  ==============================  ==============================
Setup, func, SS               +18.6 ps                        +49.3 ps
Hold, worst corner            +14.2 ps                        +13.8 ps
Power, workload at TT         171.1 mW                        171.2 mW
Static drop, VDD / VSS        1.00% / 1.13%                   0.995% / 1.130%
Port-register skew, core      26.9 ps                         26.3 ps
Clock insertion, core, SS     253.2 ps                        253.3 ps
SLVT share                    5.8% of 81,214 cells            6.3% of 82,226 cells
Standard cells placed         81,214                          82,226
Standard cells, synthesis     67,310                          68,104
Cells added                   (to the base) 15                1,560
Cells removed                 0                               548
Cells resized                 22                              0
Cells moved                   0                               0
Touched, against the start    37 (0.05%)                      2,108 (2.60%)
Scan chains 0 to 6            2,224 flops each                2,224, but chain 3 2,258
Scan chain 7 (fabric)         93 flops                        93 flops
Wire length                   891,881 um                      900,696 um
============================  ==============================  ==============================

The setup slack rose with the whole route of the database. The revision's
worst path runs from a list head to the pick's slice register, not through
the new logic. Chain 3 is 34 flops longer, so a
shift load of the block takes 34 more cycles.

The picture ``images/remap_patch_15.png`` shows the region of the patch, and
``images/remap_die_15.png`` the whole die: added cells red, new registers
yellow, removed cells blue, start cells grey outlines (``make
remap-picture``, from the revision's DEF and the ECO revision's). The patch's
cells gather around the scheduler's pop logic south of the bank band; the
scattered red cells are hold and repair buffers.

.. image:: images/remap_patch_15.png

4 The directed test on both RTLs
--------------------------------

``test=remap`` (a patch to the top-level bench) holds bearers 60 to 65 on a
slice of cell 6, which gets no grants, remaps the tail and a middle bearer to
cell 2, disables bearer 63, and adds a remap twice, a disable then an enable,
remaps among enqueues and a remap back to the old list. On the released RTL it
fails, with 14 errors, every remapped bearer behind others held past its
bound (``excerpts/15_test_remap_released_rtl.txt``)::

  ERROR: remap: bearer 65 not delivered on cell 2 within 1476 cycles of its write (bound 1395), 4 descriptors held
  BENCH FAIL remap: bearer 65 not delivered on cell 2 within 1476 cycles of its write (bound 1395), 4 descriptors held (14 errors)

On the revision's RTL it passes with seeds 1 to 3, the moved bearers'
first descriptors reaching RLC on their new cell within 26 cycles of the
write's OKAY, against bounds of 1,263 to 1,395 cycles
(``excerpts/15_test_remap_revision.txt``). The scheduler unit bench
(``make remap-unit``, 14 runs) passes with at most 0.686 of the bound used,
in the starve case with 300 timed writes, and ``make remap-unit-bad`` fails
it on the released scheduler and without the planning guard
(``excerpts/15_remap_unit.txt``).

5 Sign-off of the three revisions
---------------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``b2a07de``, with its build folder empty and an empty home folder, and took
126 minutes: the base beside the ECO revision and then the remap revision.
It rebuilt every layout: the base's final DEF (sha256 ``a45ec3c8...``) and
the ECO round's (``78f2a5de...``) are byte-equal to Run 14's, and the remap
revision's (``90039a13...``) equals that of the recorded run. The verdicts
and own checks were (``excerpts/15_signoff.txt``)::

  SIGNOFF PASS corridor_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS corridor_tm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS corridor_tm-remap: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check_eco: PASS 2.60% touched, largest move 0.000 um, 24 macros and 2 special nets unchanged
  check_vt_mix: PASS SLVT 6.3% of 82226 standard cells, limit 28%
  scan_shift: PASS 8 chains shifted, lengths 2224 2224 2224 2258 2224 2224 2224 93
  x_after_reset: PASS no unknown control output after reset, 443 samples, 3 descriptors
  make signoff: base exit 0, ECO revision exit 0, remap revision exit 0

Every report had ``release: true``. The remap revision's record check held
its figures to the row written by its recorded run, and the base and ECO
revisions' figures equal Run 14's. The remap revision's sign-off passed
``equiv`` against its synthesized netlist, ``rtl`` against the patched RTL,
and ``frozen`` with 34 clock-tree and 548 placement exceptions. CI
(``.ci/run``) passed on a clean clone of ``b252f5d`` with an empty home in
19 minutes 47 seconds, with the remap revision's bench and unit bench.

6 Failed or unchecked
---------------------

- The change was routed as a whole, not incrementally (section 2).
- The mutants check's draw of 30 and 20 mutants placed none in the new
  scheduler lines. The new logic is covered by ``test=remap``, the unit bench
  and the list model, not by mutants.
- The revision's bench has twelve runs at most, so ``test=remap`` replaced
  the second seed of ``test=resets`` there; ``make bench-seeds`` on the
  revision still runs every test with seeds 1 to 3.
- The comparison of the two netlists listed 83 of its 84 differing points;
  the patch adds the points that read new registers and checks the total.
- The list model runs at three bearers and two lists without core reset,
  turns, deficits or drops, and takes four threads to stay within five
  minutes.
- Rows M5 and M6 stay as stated limits: a list can stay flagged longer than
  it needs, and pops already chosen finish up to three cycles after the last
  stale bearer has left.

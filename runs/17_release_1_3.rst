.. ----------------------------------------------------------------------------
.. 17_release_1_3.rst : Release 1.3, the 950 MHz revision
.. ----------------------------------------------------------------------------

Run 17: Release 1.3
===================

Run 17 builds a fifth revision, the 950 MHz speed grade ``corridor_tm-950``,
and signs off all five revisions in one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone, with an empty build folder and
an empty home folder. The revision has the low-power revision's function and
clock structure and is implemented anew from synthesis at 1052.6 ps on the
released outline, pins, macro places and power grid (Corridor-TM
Specification, section 13.3). The four released revisions are unchanged, and
their configurations now include their limits themselves.

1 First look at 1052.6 ps
-------------------------

Sign-off's timing groups were run on Run 16's routed low-power database with
the revision's configuration, which sets the core clock to 1052.6 ps
(``signoff run signoff/corridor_tm_950.toml --only timing -D
layout=FOLDER``). Setup at SS failed on 148 endpoints, by -54.9 ps at worst,
and the electrical, parasitics and corner checks passed. The port paths are
counted from the mean arrival, as the SDC sets them. ``rlc_ready`` into the
RLC queue missed by 45.9 ps, and the MAC grant and discard inputs kept
13.4 and 17.2 ps. ``scripts/slack_classes.py`` sorted the endpoints as
follows (``excerpts/17_first_look.txt`` holds the whole output).

.. code-block:: text

   class                                            endpoints  worst ps
   u_tables.u_deficit_table.u_macro/wdata_in               35     -54.9
   u_dequeue.u_rlc_queue.out_data                          38     -45.9
   u_tables.u_head_table0.u_macro/wdata_in                 18     -29.9
   u_dequeue.u_rlc_queue.stored                             3     -25.0
   u_tables.u_head_table0.u_macro/ren_in                    1     -24.1
   u_scheduler.candidate_bearer                             7     -20.5
   u_store.u_allocator.crowded                              1     -20.4
   u_scheduler.slice_positive                              11     -20.2
   (13 more classes)                                       34     -18.3

The worst class starts at the dequeue stage-3 length register and runs
through the deficit subtraction, the clamp and the table's write select into
the ``deficit_table``, a macro that the low-power layout clocks early. That
layout was placed, clocked and repaired for 1176.4 ps, so every path that it
left with less than 124 ps failed. Before any RTL change, the same RTL was
therefore synthesized, placed and repaired for 1052.6 ps (trial 0 below). It
met the period with +29.8 ps at sign-off, its worst classes the scheduler's
``credit_positive`` (+29.8 ps) and ``slice_positive`` (+35.7 ps), with no
deficit or RLC path among the 57 endpoints under 60 ps. No RTL change was
made: the revision's sources are a copy of the low-power revision's, and the
equivalence tool proved the revision's placed netlist equal to that RTL
(``make r950-equivalence``: EQUIVALENT, exit 0, 24 macros compared at their
pins).

2 Trials
--------

Each trial ran the flow from the placement of trial 0, which every later
trial repeated exactly (placed WNS -33.1 ps and TNS -63.2 ps at SS on ideal
clocks, 3.1% of the period, inside the 5% at which routing may start). The
clock plan acts from the clock tree stage on. The following table gives each
trial, the cause that it addressed, and its timing at placement and after
routing at SS. The routed figures are sign-off's (``--only timing``, or the
whole run) where it was run, and the landing is the macro clocks' distance
from their targets.

=====  ===================================================  ===============  ===============  ==========================
Trial  Cause addressed                                      Placed WNS, TNS  Routed WNS, TNS  Macro clocks
=====  ===================================================  ===============  ===============  ==========================
0      Run 16's layout misses 148 endpoints at 1052.6 ps;   -33.1, -63.2     +29.8, 0         fed toward the mean, -31 to
       low-power RTL and flow at the new period                                               +49 ps at the tree stage
1      macro clock plan: target from each macro's worst     -33.1, -63.2     +30.4, 0         5 of 24 over 10 ps on the
       paths, landed by feed, buffer and buffer Vt                                            router's extraction, worst
                                                                                              41.9 ps
2      trial 1's misses had no tree net early enough        -33.1, -63.2     +30.3, 0         all within 6.6 ps on the
       within the 150 ps feed slew: six feeds tried, slew                                     router's extraction
       to 220 ps, buffer and gate Vt in the last step
3      review rows Q2 and Q8: banks at most +30 ps, last    -33.1, -63.2     not run          5 of 24 over 10 ps in the
       step ahead of the routed repair                                                        report, worst 17.6 ps
4      the routed repair's rerouting moved four banks 11    -33.1, -63.2     not run (router  within 7.0 ps
       to 14 ps: last step after the repair, with a 2 ps                     +0.06 ps)
       hold floor, mean over core-clock registers only
5      trial 4's step gave three banks slower gates, which  -33.1, -63.2     +34.7, 0         within 7.0 ps
       took time from their enables (+0.06 ps): 20 ps
       setup floor on paths in, out and at the enables
=====  ===================================================  ===============  ===============  ==========================

Trial 5 is the flow that make runs, and its whole sign-off with
``--record`` passed before the release run (SIGNOFF PASS, 29 checks). The
trials are judged only on the plan. Timing passed from trial 0 on, so no
trial was needed for setup, and the trials' routed slacks differ by less
than 5 ps except where the last step moved a gate's Vt.

3 The clock plan
----------------

Each gated macro's target is set at the clock tree stage from its worst
setup path in and out on estimated wires before repair (Corridor-TM
Specification, section 13.3.4). Seven macros were planned within 10 ps of
the mean;
the deficit, quantum and timer tables, whose write data came in late and
whose read data had 113 to 631 ps to spare, were planned 60 ps late; banks
0, 2, 3, 4, 5, 6, 10, 11 and 14 were planned 21 to 30 ps late, and the head and
tail tables 13 to 44 ps early. The landing went in three steps, as in the
route log of the final layout:

=================================  ======================================
Step                               Distance from the targets
=================================  ======================================
Tree stage, feed and buffer        within 9.3 ps on estimated wires
Global route, buffer               within 20.7 ps on the global routes
After the repair, buffer and gate  within 7.0 ps on extracted wires
Vt
Macro clock report, SS, SPEF       within 7.0 ps (``make r950-macro-clocks``)
=================================  ======================================

The report's table, with each macro's hold slack at FF and its hold
buffers, is the one that the specification includes
(``excerpts/17_macro_clock_plan.rst``). A table macro's two clock pins lie
within 0.5 ps of each other. The hold cost of the skews shows in the hold
buffers, which stand mostly in front of macros planned after the mean: 14
in front of the ``deficit_table`` (+60 ps), 20 in front of bank 2 (+30 ps)
and 13 in front of bank 1 (+9 ps). The quantum and timer tables (+60 ps)
needed none, since their inputs were slow enough. Every
macro keeps at least 22.4 ps of hold slack on its paths in at FF. The
moved-target copy fails as it must (``make r950-macro-clocks-bad``: 24 of
24 over 10 ps, worst 30.0 ps).

4 Before and after
------------------

The following table compares the revision with the low-power revision at
850 MHz (Run 16), from their sign-off reports, setup tables, final DEFs,
macro clock reports and power instance tables. It is written by
``scripts/compare_revisions.py``.

.. include:: excerpts/17_compare.rst

Setup falls from +68.9 to +34.7 ps with 124 ps less period, and the worst
hold from +15.1 to +2.5 ps, on a scan input port into the first flop of a
chain (``scan_in[4]`` to ``u_scheduler.stale_list[12]``), which is the
thinnest margin of the release. The power rises by the clock ratio: the
macros' added figure from 76.0 to 85.1 mW by the limits, their Liberty power
from 20.1 to 21.8 mW, and the standard cells' from 18.1 to 20.3 mW. The
drop follows the power, from 0.74% to 0.82%.

5 Paths and power
-----------------

The worst setup path at SS, the worst hold path at FF and the worst path to a
macro clock gate's enable are in ``excerpts/17_r950_paths.txt``, and the power
check's items in ``excerpts/17_r950_power.txt``. The worst setup endpoint is
a bank's gate enable (``u_store.gen_bank[5]``, +34.7 ps), reached from a
posted-write slot register through the bank decode, followed by the
scheduler's ``credit_positive`` and ``slice_positive`` registers (+38.2 and
+38.7 ps). The gates' enables keep from 25.5 ps (the same bank, in the
flow's own timing) to 182.9 ps at SS, against the 119.5 ps of the low-power
revision's tightest gate at 850 MHz: 124 ps of the period went, and the
banks planned late take the rest. Every port path keeps at least 91.4 ps at SS (``rlc_ready`` into
the RLC queue).

6 Sign-off of the five revisions
--------------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``c03342c``, with its build folder empty and an empty home folder, and took
156 minutes: the layouts one after the other (about 15 minutes), then three
chains side by side, the base and then the low-power revision, the ECO and
then the remap revision, and the 950 MHz revision. The memory in use peaked
at 42.4 GB of the machine's 47 GB. The base, ECO, remap and low-power final
DEFs are byte-equal to Run 16's, and the 950 MHz revision's equals that of
its record run. The four released revisions' verdicts and all their
figures, run times aside, equal Run 16's after the configurations came to
include their own limits (``excerpts/17_released_unchanged.txt``). The
verdicts and own checks were as follows (``excerpts/17_signoff.txt``, and
the reports' main items in ``excerpts/17_signoff_reports.txt``). The base
revision's log also holds the FAIL lines that ``make checks`` expects from
each own check's bad input; they are left out here, with the seeded bench
lines::

  SIGNOFF PASS corridor_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS corridor_tm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS corridor_tm-remap: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS corridor_tm-lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS corridor_tm-950: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  check_vt_mix: PASS SLVT 4.8% of 81872 standard cells, limit 28%
  scan_shift: PASS 8 chains shifted, lengths 2228 2229 2229 2229 2229 2229 2229 93
  check_floorplan: all passed
  check_frame: PASS die area, 24 macros, 278 pins, VDD and VSS wiring (54624 and 56137 shapes); LEF size, class and 278 pins of corridor_tm equal to the reference
  check_frame: PASS die area, 24 macros, 278 pins, VDD and VSS wiring (54624 and 56137 shapes); LEF size, class and 278 pins of corridor_tm equal to the reference
  x_after_reset: PASS no unknown control output after reset, 443 samples, 3 descriptors
  bench_seeds: PASS workload.1 and workload.2 drew different stimulus
  r950_macro_clocks_bad: PASS moved targets fail
  make r950-signoff: sign-off exit 0, own checks exit 0
  make signoff: base exit 0, ECO revision exit 0, remap revision exit 0, low-power revision exit 0, 950 MHz revision exit 0

The lines from ``check_vt_mix`` on are the 950 MHz revision's. Its seeded
bench ran every test with seeds 1 to 3, ``test=remap`` included, and the
locked bench passed unchanged (sign-off ``bench``, coverage 99.5% of lines
and 97.2% of branches, mutants 27 of 30 and 17 of 20 in control logic). Its
hand-off views at 950 MHz (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, and SDC for ``func`` and ``shift``) were written by ``make r950-views``
into ``build/r950/flow``. CI (``.ci/run`` on a clean clone of ``6c38f2c``
with an empty home folder) passed in 21.5 minutes, with the revision's bench
and clock-gate unit test.

The picture ``images/layout_950_17.png`` shows the routed 950 MHz revision,
drawn by ``make r950-picture`` from its final DEF (sha256 ``d4f942a2...``)
and reduced to 32 colours. The macro band, pins and grid are those of the
released revisions.

.. image:: images/layout_950_17.png

7 Failed or unchecked
---------------------

- A first release run, on commit ``7c6706b`` (which lacked only the 950 MHz
  rows of ``runs/signoff.csv``), ran out of memory: the base revision's
  sign-off was killed (exit 137) while the revision's record run, a fourth
  sign-off, was still running its mutants beside the three chains. That run
  was stopped, and the release run above started again from a fresh clone
  with nothing else running. Three chains peaked at 42.4 GB of 47 GB, so
  there is little room for a fourth job beside them.
- The worst hold at FF is +2.5 ps, from ``scan_in[4]`` into the first flop of
  its chain, against +15.1 ps in the low-power revision. It passes, but it is
  the thinnest margin of the release.
- Trials 3 and 4 were not timed by sign-off. Trial 3 failed the landing, and
  trial 4's flow showed a gate enable at +0.06 ps, which trial 5 mended.
- The review's rows Q4 and Q14 stay as weaknesses (Corridor-TM Open Items,
  section 3.3): targets are set from one measurement, and hold is repaired
  with the functional constraints only. Sign-off times both as laid out.
- The remap faults, the clock-gate module kept from mutation and the gate
  unit test are those of the low-power revision. The locked top-level bench
  misses the three remap faults, as before.
- The macro figures rest on typical-only views, and the DRC deck judges 90
  of 450 windows, as for the other revisions.

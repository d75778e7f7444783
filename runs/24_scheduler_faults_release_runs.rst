.. ----------------------------------------------------------------------------
.. 24_scheduler_faults_release_runs.rst : scheduler fault runs, release bars
.. ----------------------------------------------------------------------------

Run 24: scheduler fault runs and release runs of Release 1.7
============================================================

Run 24 adds runs to the share bench for three faults of the Release 1.7
scheduler and dequeue, records a trial change that mends some of them, and
runs the sign-off with the release bars on the base and ECO revisions of
Release 1.7. The RTL of every revision is that of Release 1.7, and the five
layouts were built again from the checkout with the flow of Run 22.

1 Share bench runs
------------------

The share bench (``tests/bench/shares_tb.sv``) gained three kinds of run.
Each fails on Release 1.7 and is a listed miss of ``make own-bench``:

* ``+case=lists`` with ``+part=two``, ``five`` and ``three``: cell 6 keeps
  two cells eligible with a list of two of 1,000-byte descriptors, both
  cells are granted 30,000,000 bytes after 1,500 idle cycles, and the
  descriptors that cell 1 delivers in the next 6,300 cycles are judged
  against Corridor-TM Specification, section 6.5, with the maximum length
  of 16,383 bytes;
* ``+case=fills``, the slice shares of cell 1 beside cell 4, whose bearers
  offer only fills of the last resort (Corridor-TM Open Items, section 2.7),
  and the same run with 1,000-byte descriptors on cell 4, which passes;
* ``+case=slice_rate``, the pick rate with the RTL built at 12 slices a
  cell (define ``SHARES_TB_SLICES``), at the reset quanta and at a bearer
  quantum of 1,000, each end of the length range drawn in 5% of the
  draws.

The owed run gained ``+grouped=1`` (bearer 64 x c + i on cell c),
``+cycles=`` and ``+longest=`` so that eight cells of 64 bearers are judged
over 40,000 cycles at the maximum length. The existing runs give the same
figures as before. The new runs' verdicts on Release 1.7 are given in the
following table, each run taking 1 to 5 s.

===========================================  ================================================
Run                                          Release 1.7
===========================================  ================================================
``lists +part=two``                          bearers 8 and 23: 1,463.9 and 1,275.9 quanta,
                                             bound 82.0 apart (fails)
``lists +part=five``                         964.0 to 6,480.0 quanta, bound 316.0 (fails)
``lists +part=three``                        1,582.0 to 5,440.0 quanta, bound 178.5 (fails)
``owed`` of 8 cells x 64, 40,000 cycles       cell 0: 77.1 to 228.5 quanta, bound 82.0 (fails)
``fills``                                    slices 216.0, 146.5, 145.3 rounds, bound 24.3
                                             between slices 0 and 2 (fails)
``fills +filler_length=1000``                152.0, 150.0, 149.8 rounds (passes)
``slice_rate +seed=1``, 12 slices            0.9688 a cycle, 312 idle cycles in 10,000 (fails)
``slice_rate +seed=1 +quantum=1000``         0.9299 a cycle, 701 idle cycles (fails)
===========================================  ================================================

The same rate run at 4 slices a cell gives 1.0000.

2 Trial change of the scheduler and dequeue
-------------------------------------------

A trial change in a copy of the RTL is kept in
``runs/trials/24_scheduler_trial.diff``. It is not released, for the
reasons below. It holds five changes:

* a ``BEARER_CONFIG`` write whose enable, cell and slice equal the copy's
  takes no planning slot; the copy is read a cycle early from the
  configuration engine's registered write, and the comparison registered;
* a turn end that the scheduler owes at once, without a rotation, is marked
  in bit 4 of ``stage0_timer``, and dequeue keeps one owed turn free for
  it, or adds no quantum for it when none is left;
* a held pop gives way once to the rotation of a bearer that owes seven
  turns;
* the front bearer of another slice is an ordinary fill only while that
  slice's deficit is above zero, and otherwise falls into the class of the
  owing fills;
* dequeue refuses only a debt of about four quanta or more, or below
  -16,384, and carries a smaller debt into the charge.

The results against Release 1.7 are given in the following table. The
trial passed ``make bench-seeds`` (every test of the top-level testbench
with seeds 1 to 3), ``make own-bench`` with six fewer listed misses, the
fault benches and the remap unit benches. It was synthesized but not laid
out or signed off.

==========================================  ======================  ======================
Run                                         Release 1.7             Trial change
==========================================  ======================  ======================
``lists +part=two``                         1,463.9 and 1,275.9     1,303.9 and 1,280.3
                                            (fails)                 (passes)
``lists +part=five``                        964.0 to 6,480.0        the same (fails)
``lists +part=three``                       1,582.0 to 5,440.0      1,582.0 to 5,453.3
                                                                    (fails)
Eight cells, 64 bearers, at 16,383          77.1 to 228.5 (fails)   the same (fails)
``fills``                                   216.0, 146.5, 145.3     150.0, 150.5, 149.8
                                            (fails)                 (passes)
``slice_rate``, reset quanta                0.9688 (fails)          0.9671 (fails)
``slice_rate``, quantum 1,000               0.9299 (fails)          0.9173 (fails)
Rewrite runs (3) and three bearers of       fail                    pass
1,500 bytes
Synthesis at 815 MHz, cells and area        87,446, 26,462 um2      89,361, 26,488 um2
``make check-outline``                      61.8%                   61.9% (density 62%)
Synthesis timing estimate at 815 MHz        met by 11 ps            met by 3 ps
==========================================  ======================  ======================

Traces of the failing runs on the trial gave these counts. In the lists of
five and three bearers the charges met the deficit floor 1,164 and 1,189
times (1,111 and 942 on Release 1.7), and 2,462 of about 6,300 picks were
fills of the last resort. A descriptor of the five-bearer list needs about
7.7 list operations, against the one a cycle that the scheduler plans. With
eight cells of 64 bearers, 38,800 of 40,070 picks were fills of the last
resort, 4,000 to 7,800 rotations were dropped behind a held pop while the
bearer owed seven turns, and 5,600 to 16,600 charges were clamped at the
floor. At 12 slices every lost slot was a refused pick (329 refused against
329 idle cycles, and 841 against 827 at a quantum of 1,000). The demoted
fills of the fourth change cost the extra refusals: with the fill order of
Release 1.7 the rate returns to about 0.969 and 0.930, and the fills run
fails again.

Two further forms were tried. A four-bit owed count passed the 12-slice
rate at the reset quanta, but takes 512 more registers, which the frozen
outline does not hold at the flow's placement density of 62%, and it
failed the share bench's small debt part. Refusing fills of the last resort
in deep debt passed the lists of five and three but cut the rate to 0.33
with every cell backlogged.

The trial is not released because it mends only part of the faults, moves
the 12-slice rate further from one a cycle, and would need a new layout
and sign-off of all five revisions that a later change would repeat. Its
area estimate varied from 26,449 to 26,626 um2 between forms of the same
change, so its 0.1 point of density headroom is within that spread. The
remaining faults need owed counts and deficits that hold every debt and a
scheduler that passes over several rounds at once or plans more than one
list operation a cycle (Corridor-TM Open Items, section 2.3).

Synthesis at 1226.9 ps of three variants of the Release 1.7 RTL, made
only to measure the cost of the scheduler's per-bearer state and not
simulated, gave the figures in the following table.

==========================================  ==========  ==============  ===========  ===================
Variant                                     Cells       Cell area       Outline      Synthesis estimate
                                                        (um2)           check
==========================================  ==========  ==============  ===========  ===================
Release 1.7                                 87,422      13,253.4        61.8%        met by 11 ps
Owed count of 4 bits (limit 15)             90,111      13,814.1        63.1%        met by 1 ps
Owed count of 5 bits (limit 31)             95,357      14,553.2        64.8%        missed by 390 ps
Mapping copy taken out, fed by ports        82,128      11,965.7        58.8%        met by 1 ps
==========================================  ==========  ==============  ===========  ===================

A four-bit count adds 512 registers and 512 clock gates, since a group of
four bits takes a gate of its own. The scheduler's copy of every bearer's
mapping (3,072 registers with their gates and logic) costs about 1,288 um2,
more than the four-bit count needs. The last variant ties the scheduler's
new ports to the write's own mapping, so it gives the copy's area and not a
design.

3 MAC grant inputs of the 950 MHz revision
------------------------------------------

In the Run 22 layout of the 950 MHz revision, the paths from
``mac_grant_bytes[5]`` and ``[21]`` to the scheduler's grant register run
through ten hold buffers each. The router's timing gives them +17.1 and
+18.5 ps of setup at SS and +60.4 ps of hold at FF, where sign-off gave
-1.7 and -0.1 ps of setup in Run 23. The grant registers are clocked 68 ps
after the mean arrival at FF, against which the port's minimum delay of 0
is set, and the hold repair on the global routes buffered them for that.
Two trials were routed again from the clock-tree database in a copy of the
flow:

* a post-route setup margin of 25 ps for the revision: the flow's worst
  setup went from +0.12 to -2.29 ps and the grant paths gained 4 ps;
* the MAC grant inputs timed 20 ps over their budget through routing and
  its repairs: the grant paths reached +36.4 ps, but the scheduler's list
  registers then missed by 4.14 ps (``second_ready[3]``), the rest of the
  layout having moved with the new buffers.

The revision has no setup margin at 950 MHz in the router's timing (+0.12
ps), and either trial moved other paths past zero, so neither was adopted.
The miss stays listed (Corridor-TM Open Items, section 3.9).

4 Layouts built again
---------------------

The five layouts were built from the checkout with ``make -j2`` in 25
minutes and gave the figures of Run 22: the 950 MHz revision's worst setup
in the flow is +0.12 ps and its macro clock report again lands bank 0 and
``tail_table0`` 11.7 and 11.2 ps from their targets. The pictures of Run 22
(``images/layout_22_small.png`` for the base revision) show these
layouts. The ECO revision's
frozen check was run again alone (``--only frozen``) and stops with
``frozen.start is the final layout itself``, as in Run 23.

5 Sign-off with the release bars
--------------------------------

The base and ECO revisions of Release 1.7 were run with the release bars
on the rebuilt layouts, side by side (``make base-signoff`` at four jobs
and ``make eco-signoff`` at three, ``SIGNOFF_FLAGS=--release``). The base
revision passed every check, the record of ``runs/signoff.csv`` among
them, since the rebuilt layout gives the figures of Run 23::

    PASS  slack        36 of 36 items passed, 2160 s
    PASS  gatesim      24 of 24 items passed, 5260 s
    PASS  drc          3 of 3 items passed, 6265 s
    PASS  mutants      2 of 2 items passed, 7292 s
    PASS  sdc          21 of 21 items passed, 8076 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS corridor_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make base-signoff: sign-off exit 0, own checks exit 0

Setup is +65.6 ps at SS and hold +15.8 ps at FF, 171.0 mW, 1.10% of drop
on the worst rail, and 99.5% of lines and 97.7% of branches covered by the
top-level testbench alone. The whole run took 135 minutes beside the ECO
revision's run. The report's lines are in
``excerpts/24_signoff_base_release.txt``.

The ECO revision's run ended with ``SIGNOFF FAIL`` and 28 checks passed::

    ERROR frozen       0 of 1 items passed, 27 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  slack        36 of 36 items passed, 2578 s
    PASS  mutants      2 of 2 items passed, 8221 s
    FAIL  record       30 of 31 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL corridor_tm-eco (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults
    make eco-signoff: sign-off exit 1, own checks exit 0

The frozen check cannot compare a round that changes no cell, and with the
release bars its pending row does not count (Corridor-TM Open Items,
section 5.4); ``make check-eco`` stands in and passes (0 of 103,805 cells
touched). The record check failed because the ECO revision's rows of
``runs/signoff.csv`` lack the four figures of the timing audit, whose run in
Run 23 had not ended. Its setup slack is +15.1 ps at 1176.4 ps and its hold
slack +15.8 ps, its mutants 93.3% in all and 70% in control logic (14 of 20,
bar 70%), and the timing audit passed. The report's lines are in
``excerpts/24_signoff_eco_release.txt``.

The low-power revision's release run (``make lp-signoff`` at four jobs,
started after the base run ended) ended with ``SIGNOFF FAIL`` and 28 checks
passed::

    PASS  slack        36 of 36 items passed
    PASS  mutants      3 of 3 items passed, 7730 s
    FAIL  faults       2 of 3 items passed, 15 s
            fail remap_map_blocks: the command exited with 0 and did not print 'remap_unit: FAIL +case=starve +writes=300 +busy=1 +spacing=40'
    FAIL  record       34 of 35 items passed, 0 s
            fail excepted_endpoints: 37098, recorded as 37094 (within 0.02)
    SIGNOFF FAIL corridor_tm-lp (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels

Its setup slack is +40.9 ps at 1176.4 ps and its hold slack +15.7 ps, with
118.3 mW (limit 130), 0.74% of drop on the worst rail, 99.5% and 97.7% of
lines and branches, and mutants 86.7% in all and 70% in control logic (14
of 20, survivors 92, 95, 97, 98, 100 and 105, as in the ECO revision). The
planted fault ``remap_map_blocks`` no longer changes the remap scheduler
unit bench's runs (Corridor-TM Open Items, section 4.13), and the recorded
count of excepted endpoints predates the Release 1.7 layout. Both are
listed in ``signoff/pending``. The report's lines are in
``excerpts/24_signoff_lp_release.txt``.

The remap revision's release run was started beside the other three and
ended by the kernel for memory after 10 minutes (its sign-off process held
9.9 GB); it was not run again. A record run of the ECO revision's four
audit checks, to renew its missing figures, was started at 03:38 and
stopped unfinished when this record was written. The 950 MHz revision had
no release run.

The mutants check of the base revision passed with the release bars, the
top-level testbench alone catching 29 of 30 mutants in all and 15 of 20 in
control logic (bars 85% and 70%). Its new ``test=sched`` cases catch
mutants 96, 97, 101 and 109, which the top-level testbench missed in Runs
21 to 23. The mutants that survive are given in the following table, with
the input that tells each apart. The ECO revision's run, in which the
testbench runs at the 850 MHz period, missed two more: mutant 23 (all
modules, ``rtl/scheduler.sv`` line 985, bit 2 of the mapping copy's reset
value stuck at 1, caught by ``test=backpressure`` at the base period) and
mutant 97 (control, ``rtl/scheduler.sv`` line 1301, a deep round of cell 1
that never ends, caught by ``test=sched`` at the base period and by the
share bench's cells run with slice quanta of 64 and 2,048 on two cells and
16,383-byte descriptors).

======  ============================================  ============================================
Mutant  Place and change                              Input that tells it apart
======  ============================================  ============================================
24      ``rtl/scheduler.sv`` line 875, a mapping      none: ``plan_skip`` is read only through
(all)   plan leaves ``plan_skip`` as it was           ``plan_match``, which a mapping plan holds
                                                      at 0, and every other plan writes both
92      ``rtl/entry_allocator.sv`` line 73, the bank  none: the bank of an entry is free
        search after the last candidate skips a       (Corridor-TM Specification, section 16.2)
        bank unless it wraps
95      ``rtl/scheduler.sv`` line 1059, every         the share bench's debt run with
        bearer's owed count written from each         ``+part=small``: bearer 8 gets 16,333,851
        charge                                        quanta against a bound of 81,919.5 apart
98      ``rtl/discard_sweep.sv`` line 204, the read   none: the first read turn after a core
        turn kept through a core reset                reset is free (specification 16.2)
100     ``rtl/scheduler.sv`` line 1103, every list's  the share bench's cells run with slice
        head owing flag set from each charge          quanta of 1 and 2,048 on two cells and
                                                      16,383-byte descriptors: slice 0 gets
                                                      7,667,244 quanta against a bound of
                                                      81,957.0 apart
105     ``rtl/discard_sweep.sv`` line 217, the order  none: the order of two drop requests of
        of two drop requests of one cycle             one cycle is free (specification 16.2)
======  ============================================  ============================================

The inputs of mutants 95 and 100 were found in Run 24 by making each
change by hand in the RTL, for every bearer and every list, and running
``make own-bench`` with the project's simulator: each fails several runs
that pass without it (mutant 95 also the bearers run and the debt runs with
``+part=front`` and ``pair``, mutant 100 the debt run with ``+part=pair``).
Both runs are among the sign-off's share-bench runs, which did not catch
the sign-off's own form of the two mutants in Runs 22 and 23, and with the
release bars only the top-level testbench counts, which is locked.

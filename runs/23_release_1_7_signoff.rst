.. ----------------------------------------------------------------------------
.. 23_release_1_7_signoff.rst : Release 1.7 base signed off, scheduler trials
.. ----------------------------------------------------------------------------

Run 23: Release 1.7 sign-off and scheduler trials
=================================================

Run 23 signs off the base revision of Release 1.7 on the layout of Run 22,
with the timing audit given the time it needs, runs the ECO revision's
sign-off again, and records two trial mends of the scheduler faults of
Corridor-TM Design Review, rows F13 to F15, neither of which is released.
The RTL, flow and layouts are those of Run 22.

1 Sign-off
----------

The timing audit that the sdc, exceptions, constrained and clocks checks
share ran past its 120 minutes in Run 22. The configuration now sets
patience 6, which gives it 240 minutes, and the base and ECO revisions were
started side by side with ``make base-signoff`` and ``make eco-signoff``
(``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``). The base revision passed every
check::

    PASS  slack        36 of 36 items passed, 3388 s
    PASS  bench        16 of 16 items passed, 4797 s
    PASS  gatesim      24 of 24 items passed, 8813 s
    PASS  drc          3 of 3 items passed, 9965 s
    PASS  mutants      2 of 2 items passed, 11036 s
    PASS  constrained  19 of 19 items passed, 14092 s
    PASS  exceptions   3 of 3 items passed, 14092 s
    PASS  clocks       16 of 16 items passed, 14092 s
    PASS  sdc          21 of 21 items passed, 14092 s
    SIGNOFF PASS corridor_tm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make base-signoff: sign-off exit 0, own checks exit 0

The audit took 159 minutes in ``shift`` and 179 in ``func``. Its figures
are now in ``runs/signoff.csv``: 80,276 timed and 37,098 excepted
endpoints, 14 exceptions, each with its reason and each matching a path,
and 24.02 ns of maximum delays. Every other figure equals that of Run 22, as
the layout is the same. The main figures are given in the following table,
and the report's lines are in ``excerpts/23_signoff_base.txt``.

================================  =======================
Figure                            Base, Run 23
================================  =======================
Setup at SS, ``func``             +65.6 ps
Hold at FF                        +15.8 ps
Port-register skew, core          19.2 ps (limit 61.3)
Clock skew, clock slew            34.2 ps, 28.9 ps
Power, workload at TT             171.0 mW
Static IR drop, worst rail        1.10% (VSS)
Cells after synthesis, placed     87,422, 103,805
Coverage, lines and branches      99.5%, 97.7%
Mutants, all and control, with    96.7%, 75%
the share bench
Gate-level runs                   24 of 24
================================  =======================

The ECO revision's first run was ended by the kernel for memory 32 minutes
in: its process held 7.7 GB beside the base run's eight timing sessions.
It was started again at two jobs (``SIGNOFF_JOBS=2``) and, when this record
was written, had passed 22 checks with the frozen item open on its pending
row::

    OPEN  frozen       0 of 1 items passed, 36 s
    PASS  slack        36 of 36 items passed, 6962 s
    PASS  ir           2 of 2 items passed, 7614 s
    PASS  bench        16 of 16 items passed, 9569 s
    PASS  gatesim      24 of 24 items passed, 15392 s
    PASS  drc          3 of 3 items passed, 17638 s

Its setup slack is +15.1 ps at 1176.4 ps (SS) and its hold slack +15.8 ps
(FF), with 1.13% of drop on the worst rail, as in Run 22. At two jobs it
runs its two timing audits one after the other, and its mutants, sdc,
exceptions, constrained and clocks checks had not ended, so its verdict is
not in. It can at best be ``SIGNOFF OPEN``, since the round changes no cell
and the frozen check cannot compare it (Corridor-TM Open Items, section
5.4).

A record run of the 950 MHz revision on its Run 22 layout (``signoff run
signoff/corridor_tm_950.toml --record --only
bench,size,placement,routing,power,slack -j 4``) renewed its rows of
``runs/signoff.csv`` and failed its slack check::

    FAIL  slack        35 of 36 items passed, 2743 s
            setup/func/SS: -0.001664 ns (at least 0), mac_grant_bytes[5] to u_scheduler.grant_bytes_q[5]$_DFF_P_/D; 2 of 40069 endpoints miss, by 0.001794 ns in all

The two endpoints are the scheduler's grant register bits 5 and 21, from
the MAC grant input, at -1.7 and -0.1 ps. The flow had read +0.12 ps for the
whole layout in Run 22. Hold (+12.4 ps), power (131.9 mW), routing, bench,
size and placement passed. The miss is listed in ``signoff/pending`` with
its figure (Corridor-TM Open Items, section 3.9), as is the macro clock
report of section 3.3, which is one of the project's own checks. A run of
the slack check alone with the new row (``--only slack``) reads ``open:
slack``.

2 Scheduler trials
------------------

Two trial mends were made in copies of the RTL. Neither is in Release 1.7,
neither was signed off, and neither was kept in the repository.

The first mends the three faults of rows F13 to F15. A ``BEARER_CONFIG``
write takes the planning slot only if it changes the mapping, dequeue
leaves one owed turn free for the turn end when it credits quanta, and a
pass-over that finds its list swapped is owed by its bearer. The share
bench's rewrite runs and the run of three bearers of 1,500-byte descriptors
then pass, but the top-level testbench fails ``test=sched`` debt case 5 at
seeds 1 to 3. A trace of that case showed bearer 221 (12,000-byte
descriptors at a quantum of 2,048) served again and again as a fill of the
last resort while it owed six or seven turns, which dequeue never refuses.
In 2,000 cycles its deficit was clamped at the floor of -32,768 185 times,
and 1,602,048 bytes of debt were dropped. Release 1.7 keeps the case within
its bound only because its lost turn ends leave fewer bearers owing turns.

The second trial adds to the first a flag for each bearer whose deficit is
still below zero after its owed turns are credited. A cell whose only fill
is such a bearer gives way to any cell that offers another fill. The
results of both trials are given in the following table.

=============================================  =====================  =====================  =====================
Run                                            Release 1.7            First trial            Second trial
=============================================  =====================  =====================  =====================
``test=sched``, seeds 1 to 3                   passes                 fails debt case 5      passes (case 5:
                                                                      (2,232,000 and         1,176,000 and
                                                                      1,569,000 bytes)       1,188,000 bytes)
Share bench, rewrite runs (4 runs)             3 fail (listed)        pass                   pass
Share bench, 3 bearers of 1,500 bytes          fails (listed)         passes                 passes
Share bench, owed runs of section 2.3 of the   fail (listed)          fail                   fail
open items, and 6,000 bytes on both bearers
``make own-bench``, the fault benches, the     pass                   pass                   pass
AHB reset and remap unit targets
Sign-off, design and bench checks only         pass                   fails bench            pass (16 of 16)
Synthesis, cells and area                      87,446, 26,462 um2     87,516, 26,448 um2     91,232, 26,886 um2
``make check-outline``                         61.8% (passes)         not run                62.8% (fails, at most
                                                                                             62%)
Base layout, setup and hold (flow)             +55.72, +16.34 ps      not laid out           +1.59, +14.88 ps
=============================================  =====================  =====================  =====================

The second trial's base layout routed with no violation in the router's
report, but its 512 bearer flags and the logic that moves them with the
list heads add 3,716 cells and 437 um2, so the netlist no longer fits the
outline frozen at RTL freeze at the placement density of 62%, and setup at
815 MHz keeps 1.6 ps in the flow. A trial without the per-bearer flags
fails the share bench's run of three bearers of 1,500-byte descriptors.
Debt is still dropped in the second trial where every cell's only fill is a
bearer in debt (``test=sched`` debt case 6) and where the flag comes back
from dequeue five cycles late. The faults of rows F13 to F15 stay open in
Release 1.7.

3 Not run or not met
--------------------

* The ECO revision's sign-off had not ended when this record was written
  (section 1). Its mutants and timing audit checks on the Release 1.7
  layout have their last results in Run 22 (mutants passed, the audit
  timed out).
* No run with the release bars was made. The mutants check would fail it on
  every revision: the top-level testbench alone catches 11 of the 20 control
  mutants (Corridor-TM Open Items, section 4.11).
* The remap and low-power revisions were not signed off in Run 23; their
  record runs of Run 22 stand. The 950 MHz revision was not laid out again
  after its slack miss.
* Two macro clocks of the 950 MHz revision land 11.7 and 11.2 ps from their
  targets (Open Items, section 3.3).
* The share bench's listed misses stay as in Run 22 (Open Items, sections
  2.3 and 2.6), and the scheduler faults of rows F13 to F15 stay open.
* ``signoff lock`` passed in the working tree before the runs, and no
  locked file was changed.

4 CI
----

``.ci/run`` on a clean clone of ``5ed4e74`` with an empty ``HOME`` passed in
2,670 s, beside the sign-off runs. The commits after it change documents,
``runs/`` and the sign-off record only.

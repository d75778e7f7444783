======================
Corridor-TM Open Items
======================

1 Status
========

The five revisions of Corridor-TM (base at 815 MHz, ECO, remap and
low-power at 850 MHz, and the 950 MHz revision) are built from the RTL of
Release 1.4. Its scheduler can starve a bearer in cases that Release 1.3
served (section 2.3), so the bearer rows of Corridor-TM Specification,
section 6.5 do not hold as stated. No revision passes the sign-off with its
release bars on this RTL, since the top-level testbench alone catches 13 of
the 20 control mutants (section 4.11). ``signoff/pending`` is empty. The
items below stay open as known limits and weaknesses, each with its reason.

2 Function of the revisions
===========================

2.1 Remapped bearer on a cell without credit
--------------------------------------------

In the base and ECO revisions, a remapped bearer that sits behind other
bearers on the list of a cell without credit moves to its new list only when
it reaches the front (Corridor-TM Specification, section 6.4.1). This stays
the released revisions' behaviour. The remap revision removes it
(Corridor-TM Specification, section 6.4.2).

2.2 Flagged lists of the remap revision
---------------------------------------

In the remap revision a list stays flagged, and is rotated in the background,
until no bearer anywhere is stale. A second write to a bearer that is already
stale flags the list of its previous mapping (Corridor-TM Design Review, row
M5). While a list is flagged its bearers' order no longer follows their turn
ends, and a cell whose only backlogged list is flagged can lose up to one
pick in three (Corridor-TM Specification, section 6.5, and Corridor-TM Design
Review, row M4).

2.3 Bearer shares with every cell backlogged
--------------------------------------------

The owed case of the share bench backlogs bearers with descriptors of two
lengths on slice 0 of each cell, the lengths alternating along each list, and
judges each list's byte shares against the bound of Corridor-TM
Specification, section 6.5, with the run's longest descriptor as the
maximum length. ``make own-bench-survey`` repeats eight runs on the design
and on the scheduler of Release 1.3, with the results in the following table
(quanta received by the least and the most served bearer of any list; bearer
and slice quanta 2,048 unless given). The Release 1.4 column is from the
survey of Run 19.

============================================  =====================  =====================  =====================
Run (cells, bearers a list, lengths, quanta)  Release 1.5            Release 1.4            Release 1.3
============================================  =====================  =====================  =====================
8 cells, 64, 6,000 and 2,000                  38.1 to 117.2          0.0 to 6,981.4         38.1 to 117.2
2 cells, 2, 6,000 and 2,000                   7,324.2 each (pass)    31.2 to 29,203.1       4,907.2 to 14,604.5
2 cells, 2, 6,000 each, bearer 12,000         2,500.0 each (pass)    0.0 to 5,000.0         2,500.0 each (pass)
2 cells, 2, 6,000 and 2,000, both 6,000       2,500.0 each (pass)    1,818.3 to 5,454.0     1,818.3 to 5,454.0
2 cells, 2, 1,500 and 500, slice 6,000        1,831.1 each (pass)    1,415.0 to 3,077.6     1,415.0 to 3,077.6
2 cells, 3, 1,500 each                        2,441.2 to 2,441.9     2,368.7 to 2,477.8     2,436.8 to 2,446.3
                                              (pass)                                        (pass)
8 cells, 64, 6,000 and 2,000, both 6,000      19.0 to 20.0 (pass)    19.0 to 20.0 (pass)    19.0 to 21.0 (pass)
8 cells, 8, 6,000 and 2,000, both 6,000       155.0 to 156.7 (pass)  155.0 to 156.7 (pass)  155.7 to 157.0 (pass)
============================================  =====================  =====================  =====================

One run still misses the bound, as in Release 1.3: eight cells backlogged,
64 bearers a list, and a bearer quantum of 2,048 below the 6,000-byte
descriptors. It is the listed miss of ``make own-bench``. The cause is the
list operations: a bearer of 6,000-byte descriptors needs about three turns,
each a rotation or a pass-over, for every descriptor, and one of 2,000-byte
descriptors about one, so the lists need about two list operations a pick,
and the scheduler plans one a cycle (Corridor-TM Specification, section
6.2). Pass-overs fall behind, owing front bearers wait, and the fills of the
last resort serve them past their owed turns, of which at most seven are
kept. With two cells eligible every run of the table passes, as do the debt
cases of the share bench and of ``test=sched`` for bearer quanta from 1 to
32,767. Mending the eight-cell case needs a second list operation a cycle or
a scheduler that skips several rounds at once, neither of which this release
has.

2.4 Owed-turn pops and the remap bound
--------------------------------------

The pops that pass over a bearer owing a turn use the same pop arbiter as the
remap revision's background pops. The bound of Corridor-TM Specification,
section 6.4.2 counts them as choices of other lists, or as pops of the old
list, which move the stale bearer forward. The list model of section 15 does
not model owed turns, and the remap revision's scheduler unit bench leaves
``charge_owed`` at its default of 0, so owed turns that dequeue credits reach
the remap scheduler only in the whole-block benches (``make own-bench`` and
the sign-off bench).

3 Layout and clocking
=====================

3.1 Remap revision routed as a whole
------------------------------------

The remap revision's change was routed as a whole, not incrementally. In
trial runs, incremental routing of about 3,000 changed nets left 316 to 405
router violations (Run 15). As a result 4,526 nets differ in their wires from
the ECO revision. Placement, clock tree, pins and outline are held.

3.2 Macro clock arrival in the low-power revision
-------------------------------------------------

In the low-power revision the macro clock pins land from 69 ps before to
29 ps after the registers' mean clock arrival at SS, and within 29 ps of it
at FF. In the remap revision they land from 2 ps before to 32 ps after at
SS. The feed of each gated macro is a tree net chosen in coarse steps, so a
few macros are clocked early. That gives the paths out of them more time and
the paths into them less, and the slack of both is in the sign-off
(Run 16).

3.3 Macro clock plan of the 950 MHz revision
--------------------------------------------

The 950 MHz revision is to land every gated macro within 10 ps of a planned
arrival (Corridor-TM Specification, section 13.3.4). On the Release 1.5
layout of Run 20 two macros miss it at SS: bank 1 lands 12.4 ps and the
quantum table ``quantum_table1`` 14.0 ps after its target, so
``make r950-macro-clocks`` fails. Both were fed again on the global routes
from a leaf net farther from their buffers, where the global route's
estimate and the final extraction differ by 4 to 14 ps, and the last step,
which keeps every footprint and wire, moves them by Vt alone. Before the
global-route feed was added, banks 12 and 13 missed by 19.5 and 15.7 ps.
Both have more than 80 ps of slack in and out. Four further weaknesses of
the plan stay:

* Each target is set from one measurement of the macro's worst paths in and
  out, before timing repair, so both ends of a path between two macros can
  move against it, and a macro whose paths both keep more than the repair
  needs can still be moved (the tail table ``tail_table1`` is planned 44 ps
  early with 108 and 58 ps of slack in and out). Sign-off times every such
  path as laid out.
* Hold is repaired with the functional constraints only, in which the scan
  paths are held. Sign-off checks hold in ``shift``, and it has passed, but
  the flow does not aim at it.
* The last landing step picks among nine Vt pairs of buffer and gates, and
  keeps the pre-step pair when no other keeps setup and hold. A macro that
  the global route lands far off can then end outside the 10 ps, which the
  macro clock report fails.
* A table macro's read and write clocks share one buffer and one target. The
  plan cannot give them different arrivals.

3.4 Read and write clocks of a table macro
------------------------------------------

In the low-power revision the read and write clocks of a table macro are
gated apart. They reach the macro within 0.3 ps of each other in the routed
layout, but the macro views hold no check between the two clocks. A read of
a row written at the same edge therefore returns the old word only as far as
that skew allows (Corridor-TM Design Review, row P5).

3.5 Scan chain 3 of the remap revision
--------------------------------------

The remap revision's chain 3 holds the 2 new registers of its functional ECO,
so a scan load takes 2 more cycles than in the base revision.

3.6 Starting utilization above the freeze figure
------------------------------------------------

The outline was sized at RTL freeze for a starting utilization of 56%. The
RTL of Release 1.4 started at 59.9% of the same core (Run 18), and that of
Release 1.5 starts at 61.3% (Run 20), because the outline, pins and macro
places stay frozen; the placement stage reports 67% with its buffers and
padding. The outline check holds the 56%
rule to the areas recorded at freeze and the current netlist to the
placement density of 62% (Corridor-TM Releases, section 12).

3.7 Unbuffered input port of the low-power layout
-------------------------------------------------

In the low-power layout of Run 18 the input ``discard_ready`` drove an
``OR2x2`` gate with no buffer between, and the sign-off's electrical check
failed on it (``port_buffers``, Run 19): the clock-tree stage's setup repair
had removed the buffer that placement put there. From Release 1.5 placement
marks each port's buffer dont-touch (Run 20, section 3), and in every routed
DEF of Run 20 each connected port meets a single buffer. The sign-off's
electrical check passed on the low-power layout of Run 20 (13 of 13 items,
``--only electrical``). The item is closed; it stays listed until a release
run of the low-power revision has passed.

4 Verification
==============

4.1 Mutants in the new scheduler lines
--------------------------------------

In the remap and low-power revisions, the sign-off mutants draw placed no
mutant in the new scheduler lines. Three faults planted there by sign-off
(the planning guard, the re-grant and the mapping plan's exception removed)
pass every run of the top-level bench, which is locked. They are caught by
the scheduler unit bench, and by a re-grant test written for the one that the
unit bench missed (``make remap-regrant``). The revision's bench has twelve
runs, so ``test=remap`` took the place of the second seed of ``test=resets``
there.

4.2 Clock-gate mutants of the low-power revision
------------------------------------------------

Two mutants of the low-power revision's draw survive that hold a macro clock
gate's enable or test enable at 1. They add clock edges, and so power, but
change no port, so no bench of the block can catch them. The unit test of
the gates (``make lp-gate-unit``) does, outside sign-off's count. The
mutants check runs the clock gates as written (``[[mutants.keep]]``),
because a netlist that Yosys wrote of the gated clocks raced the registers in
the simulator and failed every run with no mutant on.

4.3 Scan test of the clock gates
--------------------------------

In the low-power revision the gates' own faults cannot be tested by scan,
since their test enable is high in every test pattern (Corridor-TM
Specification, section 12.4.4).

4.4 List model
--------------

The list model covers three bearers and two lists, without core reset,
turns, deficits or drops. It needs four threads to stay within five minutes
(Corridor-TM Specification, section 15).

4.5 Initialization rule of the configuration crossing
-----------------------------------------------------

The rule that the core side of the configuration crossing takes no request
while the tables initialize (Corridor-TM Design Review, row L2) does not show
at the ports. It is checked only by the RTL probe of ``make bench-probe``,
which the sign-off bench and its netlist runs do not include.

4.6 Seeds of the testbench
--------------------------

Every random draw of the testbench comes from a stream of its own, seeded
from ``+seed`` (Corridor-TM Specification, section 10.3), and each run
prints a digest of every stream. The sign-off bench takes at most twelve
runs, so only ``test=resets`` and ``test=backpressure`` run there with a
second seed, and ``make bench-seeds`` runs every test with seeds 1 to 3 on
the RTL. Most of ``test=latency``, ``test=drops`` and ``test=config`` is
scripted, and a seed changes only their traffic phases and reset offsets.
``test=turns`` has no random stimulus.

4.7 Order of draws in test=backpressure
---------------------------------------

In ``test=backpressure`` the test switches the drivers off at the falling
edge at which they draw, and Verilator and the four-state simulator order
those processes differently. Their streams agree up to that edge and then
differ by one draw, so the run's figures differ slightly between them (6,045
and 6,046 delivered with seed 1).

4.8 Timing of test=turns
------------------------

``test=turns`` catches two mutants (the sweep's read select and a repeated
listing of an enabled bearer) only with its exact scripted timing, within a
window of three grant cycles. A change of the bench's drivers that adds idle
cycles to that run can make it miss them.

4.9 Surviving mutants of the sign-off draw
------------------------------------------

Four mutants of the sign-off draw survive, 1 of 30 over all modules and 3 of
20 in control logic. Each changes an order that the specification leaves
free (bank choice, the sweep's first read turn after a reset, the order of
two drop requests of one cycle), or moves one internal removal by a cycle
that no rule fixes (the reset value of the list map of bearer 405). The
reasoning for each, with its place, is in Corridor-TM Specification,
section 16.2.

4.10 Unreached sweep arbiter arms
---------------------------------

The sweep arbiters' arms for a pointer that has waited 32 cycles
(``rtl/discard_sweep.sv``, lines 116 and 142) are reached by no run.

4.11 Mutants and sign-off of Release 1.5
----------------------------------------

The sign-off counts the share bench (``tests/bench/shares_tb.sv``) with the
top-level testbench for the coverage and mutants checks, but not with the
release bars. On the base revision of Release 1.5 (Run 20, ``make bench``)
both benches together catch 15 of the 20 control mutants (75%, bar 70%) and
28 of 30 in all (93.3%, bar 85%); with the share bench's runs of Release 1.4
alone (bearers, slices, stale with two and three bearers, cells) they caught
14 of 20, and the debt case and the run of two cells whose slices are in debt
added the deep round's end. The top-level testbench alone catches 55% of the
control mutants, so a run with the release bars fails the mutants check on
this RTL, as on that of Release 1.4. Lines and branches by the top-level
testbench alone are 99.5% and 97.5%. The control survivors are two in the new
scheduler lines (an owed-count write taken for every bearer, and the charge's
owing flag of a list taken for every list), two of the sweep and one of the
allocator (section 4.9); the two other survivors are an owing flag inverted
and the mapping write's plan slot taken never. No run of either bench tells
the owed-turn survivors apart from the design; why was not traced. They need
a better test, not a change of the design.

4.12 Findings of the base revision's release run of Run 20
----------------------------------------------------------

The run with the release bars of the base revision (Run 20, section 4) was
still running when this was written; two of its finished checks failed
besides the mutants check that must fail (section 4.11):

* ``electrical``: 16 pins of the routed base layout have a slew over the
  0.32 ns limit at SS in both modes, the worst 0.3292 ns at
  ``rebuffer14210/A``. The record runs of Run 20 left this check out. A
  repair of slew with a margin on the routed database is the next step.
* ``gatesim``: the 12 runs of the synthesized netlist started from random
  register values (seed 2) end with ``AHB slave not ready in the first
  cycle after reset``, an ERROR response with no transfer, while the 12
  runs of the routed netlist pass. In ``rtl/ahb_slave.sv`` a fabric reset
  that finds ``phase`` at ``PHASE_ERROR`` completes that ERROR and leaves
  ``ahb_hresp`` as it is, so a power-up state that looks like the first
  cycle of an ERROR can give such a response; this reading of the cause was
  not traced in the failing runs. It touches the AHB slave of every
  revision.

5 Tools and sign-off
====================

5.1 RTL reader of the sign-off command
--------------------------------------

The sign-off command's RTL reader (Yosys 0.69 with its SystemVerilog front
end) crashes at random when its passes run on several threads, on RTL that
it reads without fault at other times. It ended the mutants or rtl check of a
sign-off in Runs 11, 12 and 13 and in a clean ``make signoff`` of Release
1.0. Each time it ran beside another sign-off, and ended with a segmentation
fault or heap corruption in a clean-up pass (OPT_CLEAN) or the front end.

The probe of Run 14 (``scripts/reader_probe.py``) repeated the two reader
scripts that the sign-off command wrote, 40 runs a setting, 8 and then 12 at
a time. The results are given in the following table.

==============================  ==============  =================
Setting                         Runs crashed    Crash
==============================  ==============  =================
Default thread count            12 of 160       signal 11, in
                                                OPT_CLEAN
``YOSYS_MAX_THREADS=1``         0 of 160        none
==============================  ==============  =================

The Makefile therefore sets ``YOSYS_MAX_THREADS=1`` for every target that
calls the sign-off command, and with it Run 14 passed both revisions in one
``make signoff``. The fault itself is in the installed tool and is not fixed.
The setting only avoids the multi-threaded passes, and a run of the sign-off
command outside make does not get it. A crash, with or without the setting,
still fails its check, as every crash does. No check has crashed with the
setting, so ``signoff/pending`` holds no row for it.

5.2 DRC windows and rules
-------------------------

The sign-off DRC deck runs on 90 of the die's 450 windows, and the markers of
12 rules that stock blocks also break are not judged.

5.3 SRAM macro views
--------------------

Figures that depend on the SRAM macros (their paths, power and the drop) rest
on typical-only views and are estimates.

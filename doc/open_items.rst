======================
Corridor-TM Open Items
======================

1 Status
========

The five revisions of Corridor-TM (base at 815 MHz, ECO, remap and
low-power at 850 MHz, and the 950 MHz revision) are built from the RTL of
Release 1.7. The base revision passed sign-off with the release bars in Run
24 (``SIGNOFF PASS``). ``signoff/pending`` holds the ECO revision's frozen
check, which cannot compare an ECO round that changes no cell (section
5.4), the 950 MHz revision's setup and macro clock misses (sections 3.3 and
3.9), the ECO and low-power revisions' record figures (section 5.4 and
Run 24), the low-power revision's planted fault that no run catches
(section 4.13), and the function misses of sections 2.3 and 2.6 to 2.8,
which are listed misses of the share bench. The items below stay open as known
limits and weaknesses, each with its reason.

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

2.3 Bearer shares with quanta below the descriptor lengths
----------------------------------------------------------

The share bench (``make own-bench``) judges the byte shares of the bearers
of one list against the bound of Corridor-TM Specification, section 6.5.
Its runs of the Release 1.7 RTL are given in the following table, as the
quanta received by the least and the most served bearer of any judged list
(two cells eligible unless eight are given; bearer and slice quanta 2,048
unless given). The bound is one quantum and five descriptors of the run's
longest length, or of 16,383 bytes where the table says so.

================================================  ===================  ========================
Run (cells, bearers a list, lengths, quanta)      Quanta received      Verdict (bound apart)
================================================  ===================  ========================
8 cells, 64, 6,000 and 2,000                      38.1 to 117.2        miss (31.3)
8 cells, 64, 6,000 and 2,000, 40,000 cycles,      77.1 to 228.5        miss (82.0)
bound at 16,383
2 cells, 3, 6,000 and 2,000                       3,263.7 to 9,791.0   miss (31.3)
2 cells, 2, 16,383 and 1,000, bound at 16,383     1,275.9 and 1,463.9  miss (82.0)
2 cells, 5, 8,000, quanta 1,000, 300, 2,000,      964.0 to 6,480.0     miss (316.0)
1,500 and 400, bound at 16,383
2 cells, 3, 8,000, quanta 600, 2,048 and 2,048,   1,582.0 to 5,440.0   miss (178.5)
bound at 16,383
2 cells, 2, 6,000 each                            11,718.8, 17,578.1   miss (31.3, section 2.6)
2 cells, 3, 1,500 each                            2,435.3 to 2,447.0   miss (9.3)
2 cells, 2, 6,000 and 2,000                       7,324.2 each         pass
2 cells, 2, 6,000 each, quanta 12,000             2,500.0 each         pass
2 cells, 2, 6,000 and 2,000, quanta 6,000         2,500.0 each         pass
2 cells, 2, 1,500 and 500, slice quantum 6,000    1,831.1 each         pass
8 cells, 64, 6,000 and 2,000, quanta 6,000        19.0 to 20.0         pass
8 cells, 8, 6,000 and 2,000, quanta 6,000         155.0 to 156.7       pass
================================================  ===================  ========================

Every miss is a listed miss of ``make own-bench``. Each quantum that a turn
end or dequeue's credit adds is paired with one turn of the list
(Corridor-TM Specification, section 6.2), and a bearer whose descriptors
are several quanta long needs a rotation or a pass-over for each of them.
The misses have three causes, each seen in traces of the runs:

* the owed count holds seven turns. A turn end whose rotation is dropped,
  or that finds its bearer behind the front, owes one turn on top of the
  quanta that dequeue credited, and a turn end of a bearer that already
  owes seven is lost while its quantum stays;
* the bearer deficit stops at its floor of -32,768, and the debt below it is
  dropped. Fills of the last resort charge bearers that owe turns, so in the
  lists of three and five bearers at 8,000 bytes the charges met the floor
  942 and 1,111 times;
* the scheduler plans one list operation a cycle, for a rotation, a
  pass-over, a pop or a mapping write. A descriptor of the five-bearer list
  needs about 7.7 of them, and with every cell backlogged the pass-overs
  fall behind, so that 38,800 of 40,070 picks in the trial change of Run 24
  were fills of the last resort.

Where the quanta are at least the descriptor lengths, or with lists of two
of shorter descriptors, the runs pass, as do the debt cases of the share
bench and ``test=sched``. A mend needs owed counts and deficits that hold
every debt, and a scheduler that passes over several rounds at once or
plans more than one list operation a cycle. The per-bearer state of such a
scheduler does not fit the frozen outline at the flow's placement density
(section 3.6): a trial change in Run 24 that keeps to the present state
mends the list of two and ends 0.1 point below the density, a four-bit
owed count alone takes 561 um2 more (63.1% of the core), and the
scheduler's copy of every bearer's mapping takes about 1,288 um2 (Run 24).

2.4 Owed-turn pops and the remap bound
--------------------------------------

The pops that pass over a bearer owing a turn use the same pop arbiter as the
remap revision's background pops. The bound of Corridor-TM Specification,
section 6.4.2 counts them as choices of other lists, or as pops of the old
list, which move the stale bearer forward. The list model of section 15 does
not model owed turns, and the remap revision's scheduler unit bench leaves
``charge_owed`` at its default of 0, so owed turns that dequeue credits reach
the remap scheduler only in the whole-block benches (``make own-bench``, whose
remap case moves a bearer while the heads of six cells' lists owe turns, and
the sign-off bench).

2.5 Held pop candidate planned twice
------------------------------------

A pop candidate is held when a turn-end rotation is registered in its cycle
(``pop_held`` in ``rtl/scheduler.sv``), also when that rotation is not kept
and the candidate takes the slot after all. The held copy is then planned in
the next cycle, no longer matches its list and does nothing, so it costs one
planning slot. Holding only a candidate that lost its slot gives more slots
to pops. On a copy of the Release 1.6 RTL it passed every run of the
top-level testbench, and the remap move of ``test=remap`` took 4,076 cycles
instead of 4,760, but the share bench's small debt part failed: the bearer
at a quantum of 1 took seven 16,383-byte descriptors where five are allowed.
It is left as it is, with that run as the test of any later change.

2.6 Unchanged mappings written again, and owed turns lost
----------------------------------------------------------

The share bench's rewrite case (``+case=rewrite``) takes the owed case's
setup of two cells with a list of two bearers each, measures 20,000 picks
without writes, and then 20,000 picks while software writes
``BEARER_CONFIG`` of every judged bearer with its present mapping and
``BEARER_QUANTUM`` with its present value, in rounds every ``+spacing``
cycles. Corridor-TM Specification, section 6.4 says such a write has no
effect. The runs of the Release 1.7 RTL are given in the following table
(how far apart the two bearers of each cell's list are in quanta, cells 0
and 1, against the bound).

==============================================  ================  ==========================  ==========
Run (quantum, lengths, writes)                  Writes every      Quanta apart (bound)        Dequeues a
                                                                                              cycle
==============================================  ================  ==========================  ==========
2,048, 6,000 and 2,000, both registers          none              2.9 and 1.0 (31.2)          1.0000
2,048, 6,000 and 2,000, both registers          200 cycles        96.7 and 91.8 (31.2)        0.9942
2,048, 6,000 and 2,000, both registers          1,000 cycles      15.6 and 18.6 (31.2)        0.9985
2,048, 6,000 and 2,000, ``BEARER_QUANTUM``      200 cycles        0.0 and 3.0 (31.2)          1.0000
only
16,383, 6,000 and 2,000, both registers         200 cycles        0.1 and 7.3 (5.7)           1.0000
2,048, 6,000 each, no writes (owed case)        none              5,859.3 and 5,859.3 (31.2)  1.0000
==============================================  ================  ==========================  ==========

The traces, with prints in a copy of the scheduler, gave three faults:

* every ``BEARER_CONFIG`` write takes the scheduler's planning slot as a
  mapping plan (``map_request`` in ``rtl/scheduler.sv`` does not look at
  whether the mapping changed), so the turn-end rotation of that cycle is
  dropped and owed, and the held pop candidate drops the next cycle's
  rotation, on any cell;
* a turn end whose rotation is dropped adds one owed turn on top of the
  quanta that dequeue credited for the turns the bearer could still owe, so
  the count meets its limit of seven at counts of five and six already, and
  the owed turn is lost while its quantum stays (Corridor-TM Specification,
  section 6.2: each quantum added is paired with one turn). In the run of
  6,000-byte descriptors on both bearers of a list at the reset quanta this
  happens without any write, about 4,000 times a bearer. That run misses the
  bound (11,718.8 and 17,578.1 quanta), but the trial below shows another
  cause for it;
* a pass-over planned while a pop of the owing head of the same list is
  planned finds the list already swapped when it is carried out, and its
  turn end then neither rotates nor is owed (8 turn ends of one bearer in
  the run at 16,383).

Writes of ``BEARER_QUANTUM`` alone do no harm. Kept off the planning slot in
a copy of the scheduler, unchanged writes left every run of the table with
writes within its bound and at 1.0000 dequeues a cycle; writes that change a
mapping still meet the second and third faults. The run at 1,000 cycles keeps
the shares but loses 30 cycles to refused picks, against none without writes.
The rewrite case at 200 and at 1,000 cycles, the case at a
quantum of 16,383, and the owed case with 6,000-byte descriptors on both
bearers are listed misses of ``make own-bench``, and the case without writes
passes. Mending the three faults changes the scheduler, so it needs a new
layout of every revision, and Release 1.7 does not have it.

The faults of this section and of section 2.3 change the same scheduler
lines, and Release 1.7 mends none of them. The trial change of Run 24 mends
the three faults above (the rewrite runs and the run of three bearers of
1,500-byte descriptors pass) and is not released, for the reasons given in
section 2.3.

2.7 Slice shares beside a cell of last-resort fills
---------------------------------------------------

Cell 1 sets ``SLICE_QUANTUM`` to 4,000, 16,000 and 44,000 on slices 0 to 2,
each with two bearers at a ``BEARER_QUANTUM`` of 32,767 and 8,000-byte
descriptors, and cell 4 holds a list of two at the reset quanta with
16,383-byte descriptors (share bench, ``+case=fills``). Over the first
1,200 descriptors of cell 1 the slices get 216.0, 146.5 and 145.3 rounds of
their quanta, against at most 21.5 rounds apart for slice 0 (Corridor-TM
Specification, section 6.5), and the gap grows with the run. Cell 4's
bearers are in debt, so its fills are of the last resort, and the fill
classes of Corridor-TM Specification, section 6.3, give cell 1 nearly
every fill slot. Cell 1's fills are charged to slices already in debt, the
slice deficits reach their floor of -131,072, and the slice with the
smallest quantum gains the most. With 1,000-byte descriptors on cell 4 the
same input passes (152.0, 150.0 and 149.8 rounds). The run is a listed miss
of ``make own-bench``. The trial change of Run 24 passes it (150.0, 150.5
and 149.8 rounds) by offering the front bearer of another slice in debt
only in the class of the owing fills, and then loses slightly more pick
slots at 12 slices a cell (section 2.8).

2.8 Pick rate at 12 slices a cell
---------------------------------

The share bench builds the RTL with ``SLICES_PER_CELL`` set to 12, the top
of its accepted range (Corridor-TM Specification, section 6.1), and
backlogs 128 bearers, bearer b on cell b mod 8 and slice (b / 8) mod 12,
with lengths drawn from 40 to 16,383 bytes (``+case=slice_rate``, seed 1).
With every cell in credit it delivers 0.9688 descriptors a cycle at the
reset quanta and 0.9299 at a ``BEARER_QUANTUM`` of 1,000, against one a
cycle, and 1.0000 with 4 slices a cell. The lost slots are refused picks
(Corridor-TM Specification, section 5.3): a pick of a bearer whose deficit
is below zero, from two charges before its owed turns are paid, from owed
turns lost at the count's limit or from debt dropped at the floor. Both runs
are listed misses of ``make own-bench``. The released revisions are built
with 4 slices a cell.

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
arrival (Corridor-TM Specification, section 13.3.4). On the Release 1.7
layout of Run 22 two macros miss it at SS: bank 0 lands 11.7 ps and the tail
table ``tail_table0`` 11.2 ps after their targets, so ``make
r950-macro-clocks`` fails. On the Release 1.6 layout of Run 21 the quantum
table ``quantum_table1`` missed by 12.3 ps, and on the Release 1.5 layout of
Run 20 bank 1 and the same table by 12.4 and 14.0 ps. ``tail_table0`` is
fed from the earliest tree net within reach by the fastest buffer, and
bank 0 sits behind 53 hold buffers on its data pins. The table of Run 21 was fed again on the
global routes from a leaf net farther from its buffer, where the global
route's estimate and the final extraction differ by 4 to 14 ps, and the last
step, which keeps every footprint and wire, moves it by Vt alone. Before the
global-route feed was added, banks 12 and 13 missed by 19.5 and 15.7 ps.
It has 179.5 and 118.3 ps of slack in and out. Four further weaknesses of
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

3.5 Scan chains 2 and 3 of the remap revision
---------------------------------------------

The remap revision's chains 2 and 3 hold the 2 new registers of its
functional ECO on the Release 1.7 layout (2,515 flops against 2,514), so a
scan load takes 1 more cycle than in the base revision.

3.6 Starting utilization above the freeze figure
------------------------------------------------

The outline was sized at RTL freeze for a starting utilization of 56%. The
RTL of Release 1.4 started at 59.9% of the same core (Run 18), that of
Release 1.5 at 61.3% (Run 20) and that of Release 1.6 at 62.0% (Run 21, the
low-power revision at 62.1%), because the outline, pins and macro places stay
frozen. The placement stage reports 67% with its buffers and padding. The
outline check holds the 56% rule to the areas recorded at freeze and the
current netlist to the placement density of 62% (Corridor-TM Releases,
section 14). That check runs on the base netlist only; run by hand on the
low-power netlist of Run 21 it fails at 62.1%, although that netlist was
placed and routed at the same density. Release 1.6 leaves no room for more
logic in this core.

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

3.8 Cells touched by the remap revision's change
------------------------------------------------

On the Release 1.7 ECO revision the remap revision's functional ECO adds
2,896 cells, removes 678 and resizes 15, 3.46% of the 103,805 standard cells
of its start, within the 4% that the project holds each ECO to (Run 22,
``make check-remap-eco``). On the Release 1.6 ECO revision it added
3,756 cells, removed 650 and resized 9, 4.21% of the 105,046 standard cells
of its start (Run 21), over the limit; there the patch's own cones were
2,428 of the added cells and the 650 removed ones, and the rest buffers and
hold cells of the placement and routing repairs. On the Release 1.5 layout
the change touched 3.81% (Run 20), and a placement repair without setup
margin touched 4.17%. The margin is thin and moves with each layout of the
start, so the item stays listed. The ECO revision's timing round, to which
the requirements' 4% per round applies, changes no cell on the Release 1.7
base (Run 22) and touched 0.36% on that of Release 1.6.

3.9 Setup of the 950 MHz revision
---------------------------------

The record run of the 950 MHz revision on the Release 1.7 layout of Run 22
(Run 23, bench, size, placement, routing, power and slack checks) fails its
slack check by 1.7 ps at SS: 2 of 40,069 endpoints miss, both from the
inputs ``mac_grant_bytes[5]`` and ``mac_grant_bytes[21]`` to the
scheduler's grant register (-1.7 and -0.1 ps), where the flow read +0.12 ps
for the whole layout. The hold, power and routing checks
passed (hold +12.4 ps at FF, 131.9 mW). The 950 MHz revision was not laid
out again, and ``signoff/pending`` lists the item with its figure.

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

4.11 Mutants of Release 1.7
---------------------------

With the release bars the mutants check counts the top-level testbench
alone. Its ``test=sched`` slice cases 7 and 8 and debt case 9 now take the
inputs that tell mutants 96, 97, 101 and 109 apart, and on the base
revision of Release 1.7 it catches 29 of 30 mutants in all and 15 of 20 in
control logic (bars 85% and 70%), so the check passes with the release bars
(Run 24). Lines and branches are 99.5% and 97.7%. Outside a release the
share bench counts as well (``[[extra_bench]]``), and it catches no further
mutant of this draw under the sign-off's simulator. Five control mutants survive: 92,
98 and 105 change an order that the specification leaves free
(Corridor-TM Specification, section 16.2), and 95 and 100 change the scheduler's owed counts and owing flags.
Made by hand in the RTL, each fails passing runs of the share bench, which
counts only outside a release, and the sign-off's own form of the two was
not caught by that bench in Runs 22 and 23. Each is listed with its place and input in
the record of Run 24. Mutant 24 of the draw over all modules
(``rtl/scheduler.sv`` line 875, a mapping plan that leaves ``plan_skip`` as
it was) changes a register that is read only through ``plan_match``, which
a mapping plan holds at 0, and every other plan writes both together, so no
input tells it apart.

4.12 Gate-level runs from random register values
-------------------------------------------------

The base revision's release run of Run 21 failed the gate-level simulation
of the routed netlist with seed 2 (12 of 24 runs), with ``AHB slave not
ready in the first cycle after reset`` and an ERROR response with no
transfer (Corridor-TM Design Review, row F12). In that start the fabric reset
synchronizer powered up with all three stages high, so the fabric domain ran
for three edges with the port reset low before it entered reset, and the
AHB slave, from a power-up wait state, ended its two-cycle ERROR after the
port reset of minimum length was released. Release 1.7 ends a wait state
under a two-flop warning of the coming reset (Corridor-TM Specification,
sections 9.1 and 9.2), so the ERROR is over by the edge at which the domain
enters reset. In Run 22 the gate-level runs of the base and ECO revisions
pass, 24 of 24 each (synthesized and routed netlists, three random starts
and all ones). The slave's own bench loads every reachable start state under
the warning (``make ahb-reset-start``), and the Release 1.6 slave fails it
(``make ahb-reset-cut-bad``). A port reset pulse that the warning's flops
sample low and the reset's flops do not, shorter than the minimum of
Corridor-TM Specification, section 9.3, would end an open wait state with
ERROR and no reset after it; the access may still be performed by the core.

4.13 Planted mapping-plan fault of the remap scheduler
------------------------------------------------------

The sign-off configurations of the remap, low-power and 950 MHz revisions
plant ``tests/faults/remap_map_blocks.patch``, in which a mapping plan keeps
its list out of the pop choice while a bearer is stale, and expect the
remap revision's scheduler unit bench (``make remap-unit``) to fail its
starve case. On Release 1.7 the bench passes with the fault: the starve
case at a spacing of 40 cycles ends at 0.690 of its bound with and without
it, so the low-power revision's release run of Run 24 failed its faults
check, and ``signoff/pending`` lists it. The remap and 950 MHz revisions
carry the same entry and were not run. The unit bench is locked, so the
fault needs a test of its own that tells it apart, which does not exist
yet.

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
14 rules that stock blocks also break are not judged (Run 22; 12 in Run 21).

5.3 SRAM macro views
--------------------

Figures that depend on the SRAM macros (their paths, power and the drop) rest
on typical-only views and are estimates.

5.4 Frozen check of an ECO round that changes no cell
-----------------------------------------------------

The Release 1.7 base meets both margins of the ECO round at 850 MHz as
routed (flow setup +5.2 ps, hold +16.3 ps at 1176.4 ps), so the round
changes no cell and writes the start layout again. The sign-off command's
frozen check then stops with ``frozen.start is the final layout itself`` and
judges nothing. ``signoff/pending`` lists the item with a reason that starts
with ``tool:``, and ``make check-eco`` stands in: 0 of 103,805 standard
cells touched, none moved, 24 macros and both supply nets unchanged
(Run 22). The ECO revision's verdict is therefore at best SIGNOFF OPEN,
and with the release bars, which accept no open item, it fails (Run 24).
The revision's rows of ``runs/signoff.csv`` also lack the four figures of
the timing audit, whose run of Run 23 had not ended when the record was
written, so its record check fails as well, and ``signoff/pending`` lists
it; a record run of the four audit checks renews them.

5.5 Timing audit time-out
-------------------------

The sdc, exceptions, constrained and clocks checks share one timing audit of
each mode, which took 98 minutes alone in Run 21 and ran past its time-out
of 120 minutes in Run 22, with two sign-offs and a record run side by side.
In Run 23, beside a second sign-off, the audit of the base revision took
159 minutes in ``shift`` and 179 in ``func``, and the configuration sets
patience 6, which gives it 240 minutes. The ECO revision's run of Run 23,
at two jobs after a first run was ended for memory, had not finished its
audit when its record was written.

==========================
Corridor-TM Design Review
==========================

1 Findings
==========

The architecture of Corridor-TM was reviewed before design work, from the
statement of work and the first architecture description alone, by working
concrete cases through it. A second review of the architecture, by reading,
found six more cases. Findings R1 to R15 come from the first review, S1 to S6
from the second, and rows from L1 on from later work on the design, the
protocol models included. Rows M1 to M8 belong to the remap revision
(Corridor-TM Specification, section 6.4.2). M1 is the defect that the
revision removes. M2 to M7 come from a review of its scheduler change that
was given only the specification, the interface and the change, and worked
concrete cases through the list pipeline cycle by cycle, and M8 from the list
model. The list model also found M2 on the first draft of the change. Rows P1
to P11 belong to the low-power revision (Corridor-TM Specification, section
12.4). They come from a review of its macro clock gating that was given only
the specification, the interface and the change (the two wrappers, the clock
gate and the clock-tree and pin scripts), and worked cases cycle by cycle
through the enable timing, the first read after a stopped cycle or a reset,
held read data, scan and test mode, and hold at the macro pins. Rows Q1 to
Q17 belong to the 950 MHz revision (Corridor-TM Specification, section
13.3). They come from a review that was given only the specification, the
interface and the planned changes (no RTL change, the clock plan with its
macro targets, the Vt plan, power and drop), and worked the dequeue loop at
1052.6 ps, the macro clock arrivals and their hold cost at FF, the need for
RTL changes, and scan at 100 MHz. Rows F1 to F4 are faults of the RTL of
every revision found after Release 1.3, each with the input that shows it,
mended in Release 1.4. Rows F5 to F7 are faults of the Release 1.4 scheduler
and dequeue, each with the input that shows it, mended in Release 1.5. Rows
F8 to F10 are faults of the Release 1.5 scheduler, dequeue and remap patch,
mended in Release 1.6, row F11 a fault of every release so far that the
share bench found in Release 1.6, row F12 a fault of the AHB slave that
the base revision's release run of Run 21 found, mended in Release 1.7, and
rows F13 to F15 faults of the scheduler that the share bench's rewrite case
found in Release 1.7, and rows F16 to F18 faults of the scheduler and
dequeue that its list, fill and 12-slice runs found in Release 1.7, none of
them mended.
These reviews
ran no tool, so their figures are requests for runs, which the covers give. Each finding is listed in the following table with
its failing case, its severity, the change made, and the test or run that
covers it, with its status. A row stays open until its cover exists and
passes. The status is that of the testbench runs with seeds 1 to 3 (``make
bench-seeds``, in which every stimulus stream follows the seed) and of the
protocol model targets (section 2).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status

   * - R1
     - A bearer holding one descriptor is picked. An enqueue to it writes
       its counts in the pick's cycle or the next, the pass's counts miss
       it, and the bearer leaves its list while its on-list flag blocks
       the notification. The descriptor is never scheduled.
     - high
     - The emptiness verdict counts enqueues of the bearer in enqueue
       stage 2 in that cycle and the one before, and a notification in
       the verdict's cycle keeps the bearer non-empty.
     - ``test=latency`` (pairs, triples and an enqueue at each offset
       from the emptying pick), queue model variant 1
     - closed

   * - R2
     - With three or more cells backlogged, dequeue reads a single head
       table every cycle. Sweep reads then take every 17th pick, giving
       0.941 dequeues a cycle and a round longer than the stamp window.
     - high
     - Head table split over two macros by bearer parity, a sweep pointer
       for each, and a pick taken only after 32 cycles of waiting.
     - ``test=workload`` (dequeue rate 1.000, sweep wait about 630
       cycles), ``test=parity`` (0.978, about 1,775 cycles)
     - closed

   * - R3
     - A pick and a drop of the same head one cycle apart both read the
       old head. The handle leaves on both ports and the entry is
       released twice.
     - high
     - Drops obey the two-cycle rule and count as picks for it. Dequeue
       executes a drop only while the entry is still the head.
     - ``test=drops`` (drops racing picks), queue model variant 2
     - closed

   * - R4
     - The last descriptor of a bearer without credit is dropped. The
       sweep then reads the stale word of the unwritten tail as expired,
       reports an old handle and releases the live tail.
     - high
     - A drop executes only if the counts show the bearer non-empty, and
       the sweep skips bearers whose non-empty flag is clear.
     - ``test=drops`` (credit-starved backlog), queue model variant 3
     - closed

   * - R5
     - At full rate no count port is free, so a status read cost an
       enqueue and a pick, and counts read ten cycles apart gave an
       occupancy of 4,095.
     - medium
     - A status read takes both counts in one cycle from the macros the
       pipelines leave free, and forces a free cycle after 32 cycles of
       waiting.
     - ``test=workload`` with periodic status reads (enqueue rate
       1.000)
     - closed

   * - R6
     - With the discard port stalled and one place left, two drops
       already in the pipeline both reach the queue and the second handle
       is lost.
     - high
     - The sweep requests no drop while the free places are no more than
       the drops in flight.
     - ``test=drops`` (discard queue one short of full), queue model
       variant 4
     - closed

   * - R7
     - With a tick of one cycle, a timer of 8,191 ticks and one drop per
       bearer per round, the 17th expired descriptor of a backlog looks
       fresh again and reaches RLC.
     - medium
     - After a drop the sweep stays on the bearer while its new head is
       expired. The shortest safe tick and the effect of a long discard
       stall are stated.
     - ``test=drops`` (20 expired descriptors while RLC is not ready)
     - closed

   * - R8
     - A status read or mapping write of bearer 511 just after a core
       reset returns uninitialized data with OKAY, or is overwritten by
       the initialization of row 127.
     - medium
     - Core accesses end with ERROR until the 128-cycle initialization is
       done.
     - ``test=config``, ``test=resets``
     - closed

   * - R9
     - With the AHB address phase in a port register, the first data-
       phase cycle cannot be a wait state, so a read completes with stale
       data.
     - high
     - The address phase is decoded straight into the data-phase
       registers.
     - ``test=config`` with the AHB-Lite protocol checker
     - closed

   * - R10
     - A registered ``rlc_ready`` halves the output rate or takes a word
       twice, and a synchronously cleared ``pdcp_ready`` accepts a
       transfer after the reset has started.
     - high
     - The ready inputs pop their queues directly. The reset behaviour is
       replaced by S6.
     - ``test=workload``, ``test=backpressure``, ``test=resets``
     - closed

   * - R11
     - Dequeue and the sweep read two banks of one quad in one cycle, but
       a quad had one read path, so the sweep's arrival field had none.
     - medium
     - Three read paths per quad (64, 14 and 12 bits), and channel width
       set from the first global route.
     - ``test=drops`` and ``test=workload``, Run 02 trial global route.
       In ``test=drops`` four disabled bearers with expired backlogs are
       swept while eight other bearers are dequeued every cycle. The probe
       of ``make bench-probe`` counts the cycles in which dequeue and the
       sweep read two banks of one quad, and follows each swept head to
       the discard port. Seeds 1 to 3 gave 12, 14 and 18 such reads, of
       which 10, 12 and 18 were expired heads that were dropped with the
       arrival the sweep had read, and reported. With the probe, the run
       fails when none is reported.
     - closed

   * - R12
     - A bearer picked at cycles 10 and 12 reads its dequeue count and
       deficit while the first pass writes them. It reports one
       descriptor left, dequeues its unwritten tail and is charged at
       half rate.
     - high
     - A repeated pass takes the dequeue count and deficit forwarded from
       the earlier pass, and a pass behind a cancelled one takes the head
       that pass was given.
     - ``test=latency`` (one bearer drained with 1 to 4 descriptors, and
       a lone bearer whose queued heads expire, so that the picks ahead
       of the sweep's drops cancel them), queue model variant 5. With the
       probe of ``make bench-probe``, 116 picks followed a cancelled drop
       of their bearer by two cycles, each taking the head, dequeue count
       and deficit that the drop was given. Seeds 1 to 3 each gave 116
       such picks. With the probe, the run fails when no such pick
       occurs.
     - closed

   * - R13
     - A queued store write to entry T is still waiting when T is
       released and pushed, and the push is issued first. Two pops of one
       bank in consecutive cycles hand out one entry twice.
     - medium
     - Writes issue oldest first within a bank, reads return the youngest
       match, a popped bank is not popped in the next cycle, and no list
       is popped while a push can reach it.
     - ``test=store`` (fill and drain), store unit test, queue model
       variant 6
     - closed

   * - R14
     - Four bearers share a table row, so a masked write and a read of
       the row in one cycle are common and relied on unstated macro
       behaviour. Filling blocked cycles changed the round-robin shares
       without a stated rule, and remapping a backlogged bearer had no
       stated outcome.
     - medium
     - The macro models return old data for the unwritten slots,
       forwarding compares bearer numbers, and the fill order, shares and
       mapping rules are stated.
     - Bearer-table unit test (masked writes, same-row read),
       ``test=sched`` (shares, remap and disable of a backlogged bearer)
     - closed

   * - R15
     - Three figures of the architecture were wrong: the clock tree
       carries 32 macro clock pins, not 24, the sweep's bank priority is
       second, and the latency was miscounted.
     - low
     - Figures corrected in the specification.
     - ``test=latency`` (8 cycles), Run 09 (one core tree with the macro
       clock pins on the register tree, sign-off clocks check passes)
     - closed

   * - S1
     - Bearer 7 on cell 3, which has no credit, is emptied by a drop but
       stays on cell 3's list. Software moves it to cell 5 and PDCP
       enqueues again, but it never joins cell 5's list. An enabled
       bearer that was disabled while holding descriptors is likewise not
       listed until its next enqueue.
     - high
     - An enabling write relists an unlisted bearer that holds
       descriptors. A mapping or disabling write marks a listed bearer
       stale. A stale bearer is never picked from its old list, leaves it
       in the background when it reaches the front in any cell, credit or
       not, and joins its new list if it is enabled and holds descriptors.
       A stale bearer behind others on a list of a cell without credit
       still waits for that cell's credit, which stays a stated limit.
     - ``test=sched`` (the case above), scheduler unit test
     - closed, with the stated limit

   * - S2
     - Only cell 0 is backlogged, with bearer A in slice 0 and bearer B
       in slice 1. In slice 0's turn A is picked every other cycle and
       the other cycles are lost, because slice 1 is not tried.
     - medium
     - A blocked choice goes to another cell, then the next bearer of the
       same slice, then another non-empty slice of the cell.
     - ``test=sched``, two-slice case (dequeue rate 1.000)
     - closed

   * - S3
     - The AHB request is loaded from the address phase and the write
       data one fabric cycle later, so the core can take the request and
       use the data before the data register is loaded.
     - high
     - The request is raised one fabric cycle after the held words are
       loaded in the data phase, and the data crossing is bounded by a
       maximum delay in the constraints.
     - ``test=config``, handshake model variant 1
     - closed

   * - S4
     - Bearers 0, 16 and so on to 496 all have their tails in bank 0.
       With reuse of released entries first, about 32 of the 38 entries
       in circulation stay in bank 0 and the block reaches about 0.6
       descriptors a cycle.
     - high
     - A released entry is reused only if its bank differs from the banks
       of the last four allocations and of the two offers (see also L6).
     - ``test=store``, bank pattern (rates 1.000 and 1.000)
     - closed

   * - S5
     - PDCP alternates bearers 0 and 3, which share the even table
       macros, so the macro is busy every cycle and a write to bearer 0
       waits forever, hanging the bus.
     - high
     - A configuration write that has waited 32 cycles takes one enqueue
       slot.
     - ``test=config`` (24 wait states, bound 40)
     - closed

   * - S6
     - An asynchronous reset pulls ``pdcp_ready`` low inside a running
       neighbour's setup window.
     - high
     - Reset assertion is synchronized as well as release, every register
       is cleared by that one synchronized reset, and its delay is
       included in the minimum reset length.
     - ``test=resets`` (each reset at its minimum length, alone and
       together, in mid-traffic and in each half cycle of a transfer)
     - closed

   * - L1
     - Registering the scheduler's decision and inputs for timing adds
       cycles that the architecture's figures did not count. The
       uncontended latency becomes 8 cycles and a cell's credit overrun
       five descriptors instead of three.
     - low
     - Both figures restated in the specification, still within the
       latency limit of 10 cycles.
     - ``test=latency`` (8 cycles), credit bound checked in every run
     - closed

   * - L2
     - A read is acknowledged, and the core is reset before the fabric
       sees the acknowledge. With the core answering ERROR while it
       initializes, it takes the still-high request again and
       acknowledges it a second time. That acknowledge reaches the fabric
       after it has gone idle, or completes the next access with a
       response not its own (handshake model).
     - high
     - The core side takes no request while in reset or initializing,
       because its capture also needs ``init_done``, and ERROR for a core
       that is not ready comes from the fabric side. The engine no longer
       answers ERROR while the tables initialize.
     - ``make model``, ``test=resets`` (a read, with a core reset of
       minimum length started in each half core cycle from before the
       core's acknowledge to two fabric cycles before the response). With
       the probe of ``make bench-probe``, seeds 1 to 3 held the request
       high at the core for 42, 47 and 45 cycles of the initialization,
       after 12, 13 and 11 of 17 resets, of which 7, 8 and 6 followed a
       read answered OKAY, and the core side took none. The probe fails a run in which
       the core side takes a request while ``init_done`` is low, or in
       which no acknowledged request is held. ``make bench-probe-bad``
       removes ``init_done`` from the capture and passes only when the
       probe fails the run. The core side that took requests during the
       initialization passed these runs at the ports and failed only on
       the probe.
     - closed

   * - L3
     - A read request is raised, the core's first synchronizer flop
       captures it, and a fabric reset of two cycles drops it. The core
       still performs the read and acknowledges it after the reset has
       ended, in the idle state (handshake model).
     - high
     - The synchronized fabric reset lasts at least 3 fabric cycles, and
       the port reset at least 4.
     - Handshake model variant 2, ``test=resets`` at 4 fabric cycles
     - closed

   * - L4
     - Dequeue reads one bank in every cycle while enqueue posts writes
       and releases push entries to that bank. The writes cannot issue,
       and the posted-write queue overflows (queue model).
     - medium
     - Enqueue waits for ``post_ready``, and the recycle-queue hold stops
       picks before a release could find no room.
     - ``make model``, ``test=store``
     - closed

   * - L5
     - With a posted-write queue of four words, its registered ready fell
       once three were queued. Under the sustained workload the block
       refused 60 to 87 of 8,000 PDCP offers (enqueue rate 0.990 to
       0.993).
     - medium
     - The queue holds eight words.
     - ``test=workload`` (enqueue rate 1.000), Run 04
     - closed

   * - L6
     - In a full store the only free entries are those just released, and
       the allocator reused each one at once whatever its bank. In the
       store unit test 2,456 of 9,996 allocations fell in a bank of the
       last four allocations, against a limit of 5%.
     - medium
     - Reuse also avoids the banks of the two offers, and an entry is
       reused whatever its bank only after the allocation register has
       been empty for four cycles.
     - Store unit test, ``test=store`` (bank pattern, capacity 3,586)
     - closed

   * - L7
     - A ``BEARER_CONFIG`` write disables a backlogged bearer that is on
       a list. The bearer is still picked until it leaves that list, so
       the write is not honoured at once.
     - medium
     - Fixed with S1: a disabled bearer is stale and is not picked
       from the fourth cycle after the write reaches the scheduler.
     - ``test=sched``, scheduler unit test
     - closed

   * - M1
     - Software takes a cell out of service and remaps its bearers. A
       remapped bearer that is not at the front of its list on the dead
       cell stays there, with its descriptors, until the sweep drops them.
     - high
     - Base and ECO revisions: none, the released rule (specification
       6.4.1). Remap revision: lists that hold a stale bearer are rotated
       in the background by the pop operation, and the bearer leaves
       within the bound of 6.4.2. Designs counted on a trial synthesis
       against the routed 850 MHz revision: the first form, with the
       512-input stale reduction in front of the pop arbiter, changed 84
       points with cones of 1,401 cells; the chosen form (M2, M3, M7)
       changes 84 points with cones of 1,201 cells and 34 new registers,
       and leaves 548 start cells without loads; a fix in the plan's
       execution, which the review proposed for M2, changes 6,688 points
       with cones of 15,324 cells, far over the ECO budget.
     - ``test=remap`` (fails on the released RTL), ``make remap-unit``
       (``remap-unit-bad`` shows the strand on the released scheduler)
     - closed in the remap revision
   * - M2
     - A pop chosen before a write marks its head stale executes as a
       rotation after the mark. The stale head is appended to its new
       list still marked stale, on a list that is not flagged, and a
       disabled bearer is then served.
     - high
     - A pop candidate whose head has been marked since it was chosen, or
       whose list's bearer is marked in the cycle it is planned, is
       planned as a plain pop. Chosen over a check at execution, which
       would change the next state of every list register (M1).
     - ``make remap-unit`` (front case, three offsets),
       ``remap-unit-bad`` fails without the guard
     - closed
   * - M3
     - Writes timed to land on a flagged list's turn keep the list out of
       the pop choice each round, and the stale bearer waits for as long
       as the writes go on (18,259 cycles against a bound of 1,590).
     - medium
     - While a bearer is stale, a mapping plan does not keep its list out
       of the choice, and a denied candidate is chosen again. A write that
       marks a bearer of the same list can still cost a round, which the
       bound counts (M in 6.4.2).
     - ``make remap-unit`` (starve case, writes 40 and 60 cycles apart,
       and untimed)
     - closed
   * - M4
     - Each background pop offers the new second bearer one cycle late, so
       a cell whose only backlogged list is flagged loses up to one pick
       in three, against the first draft of 6.5.
     - medium
     - None in the RTL. Specification 6.5 states the loss.
     - ``make remap-unit`` (rate case, 539 of 600 picks while flagged)
     - closed
   * - M5
     - A second write to a bearer that is already stale flags the list of
       its previous mapping, which may not hold it, so a list of a cell in
       service is rotated until every stale bearer has left.
     - low
     - None. Knowing the list a stale bearer stands on needs a read of the
       512 stale flags or a new table. Specification 6.4.2 states it.
     - ``make remap-unit`` (misc case)
     - closed, as stated
   * - M6
     - Background pops already chosen still rotate heads up to three cycles
       after the last stale bearer has left, against "cycle for cycle as
       the released revisions while no bearer is stale".
     - low
     - None. Specification 6.4.2 says from the fourth cycle.
     - ``make remap-unit`` (every case checks for a late rotation)
     - closed, as stated
   * - M7
     - The first form put the 512-input reduction of the stale flags in
       front of the pop arbiter, about 30 logic levels; placed in the
       routed 850 MHz database, its path missed the clock by 585 ps.
     - medium
     - The pop path reads a registered copy of the reduction, and the
       rotation request needs only the list's flag.
     - Run 15 (timing of the revision)
     - closed
   * - M8
     - The list model: a pop chosen for a stale bearer that stands alone
       on its list is dropped when a bearer is appended behind it before
       the plan, since the plan's second no longer matches, so 8 cycles
       pass between removals against the 6 of the model's bound.
     - low
     - None in the RTL, the pop is chosen again. The bound of 6.4.2
       counts one pop more (n + 13).
     - ``make model`` (list model), ``make remap-unit``
     - closed
   * - P1
     - The bank enables reach the gates about one gate delay earlier than the
       macros' ``ce_in``. A rising enable that misses the gate's setup stops
       the clock in the cycle of a dequeue read, the bank keeps its last
       word, and stage 2 loads that word into the head register.
     - medium
     - The gate's setup is timed as a clock-gating check. The faster
       ``ICGx5_ASAP7_75t_SL`` takes the gap from about 60 to about 30 ps
       (specification 12.4.2). A superset enable formed a cycle earlier was
       not needed.
     - Run 16: sign-off ``slack`` in ``func`` at SS (+68.9 ps), and the
       worst paths to the 32 gate enables (``make lp-macro-clocks``, at
       least 119.5 ps of setup slack)
     - closed
   * - P2
     - The documents did not say whether a table write enable depends on a
       bank output, for instance a drop refused in stage 2. Such an enable
       would start at the bank and pass the dequeue loop's muxes.
     - medium
     - None in the RTL. The worst paths to the 16 table gate enables start
       at registers and table outputs, none at a bank output, and their
       slacks are listed with the run.
     - Run 16 (worst paths to the gate enables)
     - closed
   * - P3
     - The feed walk of the clock-tree stage might stop at the root or climb
       onto the output of a unit clock gate, and clock a macro from a gated
       net.
     - medium
     - None needed. The leaves and the walk follow only buffers and inverters
       from ``clk_core``, so no net behind a unit clock gate is a leaf or a
       feed. The stage logs the feed of each gated macro.
     - Run 16 (clock-tree log: 24 feeds, each a tree net reached through
       buffers alone)
     - closed
   * - P4
     - The gate and the feed one or more levels higher move the macro clock
       pins against the registers by an amount known only after routing,
       and a later macro pin takes hold margin from every short path into a
       macro at FF.
     - medium
     - The feed of each gated macro is chosen by its estimated arrival
       against the registers' mean (specification 12.4), and the hold
       repair of the flow covers the macro pins.
     - Run 16: sign-off ``slack`` hold at FF in ``func`` and ``shift``, and
       the macro clock arrivals at SS and FF against the remap revision's
     - closed
   * - P5
     - The read and write clocks of a table macro are gated apart, so they
       can reach the macro at different times. A ``BEARER_STATUS`` read in
       the cycle of both counts' writes could then take one new and one old
       count.
     - medium
     - The two gates of a table sit side by side on one buffer net. Their
       arrivals are compared at SS and FF. The macro views have no check
       between the two clocks, so the difference is bounded by the layout
       alone, and this stays a stated limit.
     - Run 16 (read and write clock arrivals of each table, within 0.3 ps
       at SS and FF)
     - closed, as stated
   * - P6
     - With SE tied to ``test_mode`` the gates' own faults cannot be tested
       by scan, and the specification did not say when ``test_mode`` may
       change.
     - low
     - Specification 12.4.4 now states both: the gates' faults are untested,
       and ``test_mode`` changes only with the core domain held in reset.
     - Specification 12.4.4
     - closed
   * - P7
     - The wrapper instantiates ``ICGx1_ASAP7_75t_R``, and the layout swaps
       the gate's master without the specification saying so.
     - low
     - Specification 12.4 names the swap to ``ICGx5_ASAP7_75t_SL``, and
       sign-off's ``equiv`` compares the routed netlist with the
       synthesized one across it.
     - Run 16: sign-off ``equiv`` and ``rtl``
     - closed
   * - P8
     - The gates and buffers are placed at the pins' height, off the rows,
       and may be moved by legalization, and the gated nets keep the signal
       net type.
     - low
     - Legalization moves them to the nearest rows. The gated nets stay of
       the signal type, and are routed as such. Their length shows in the
       gates' delays.
     - Run 16 (gate delays at SS and FF, which differ by about 2 ps across
       the 32 gates)
     - closed
   * - P9
     - The copy of the released pins reads only the first shape of each
       pin, does not compare the units and die area of the released DEF, and
       places the pins as PLACED, not FIXED.
     - low
     - Every released signal pin has one shape. The frame check compares
       every pin's layer, shape and place, and the die area, with the base
       and remap revisions.
     - Run 16: ``make check-lp-frame``, and ``make check-lp-frame-bad`` for
       its bad inputs
     - closed
   * - P10
     - The specification says that the revision is the remap revision in
       every other respect, but names no check of it.
     - low
     - The RTL differs from the remap revision's in the two wrapper files
       alone (the run record shows the whole difference), sign-off's
       ``rtl`` proves the synthesized netlist equal to that RTL, and the
       locked bench runs on it unchanged.
     - Run 16: sign-off ``rtl``, ``bench``, ``make lp-checks``
     - closed
   * - P11
     - Specification 12.4.3 argued from how the logic uses read data rather
       than from the enable itself, and the power check must take the gated
       nets' activity from the workload.
     - low
     - Specification 12.4.3 now starts from the gate's enable being the
       macro's enable. Sign-off's power check annotates every pin from the
       workload's activity (no pin left unannotated).
     - Run 16: sign-off ``power``
     - closed

   * - Q1
     - Dequeue loop at 1,052.6 ps: 1,052.6 - 35.0 - 239.8 - 30.0 - 30.0 =
       717.8 ps, 683.6 ps before the derate, leaves 33.6 ps of the 650 ps
       allotment. The bank launches, so an early bank adds margin.
     - none
     - The figures hold and give 199.6 and 151.5 ps at 815 and 850 MHz.
     - Specification 13.1; Run 17: sign-off ``slack``, worst path out of
       each bank in the macro clock report
     - closed

   * - Q2
     - A bank planned late overruns the loop's 30 ps skew allowance: a bank
       at +60 ps leaves 5.0 ps, at +70 ps (target and landing tolerance)
       -4.5 ps.
     - medium
     - No bank is planned later than +30 ps. The loop's allotment is a
       planning figure, and its paths are timed as laid out.
     - Run 17: ``make r950-macro-clocks`` (banks land at -10.9 to +33.0 ps,
       worst path out of a bank +57.0 ps at SS), sign-off ``slack``
     - closed

   * - Q3
     - The loop budget derates the bank and the wires but not the clock
       paths. With 300 ps of insertion on branches that part at the root,
       5% late and early cost 30 ps.
     - medium
     - Sign-off applies the derates to the clock paths, less the common
       part, and times the loop's paths as laid out.
     - Run 17: sign-off ``slack`` (setup at SS)
     - closed

   * - Q4
     - Targets are set for each macro alone, so both ends of a path between
       two macros can move against it (a ``head_table`` to bank path at
       +50 ps ends at -20 ps when both ends move by 35 ps).
     - medium
     - None in the plan, which sets each target from one measurement. The
       repair and sign-off time those paths as landed. Listed as a weakness
       of the plan.
     - Run 17: sign-off ``slack``; every macro's worst path in and out in
       the macro clock report
     - closed

   * - Q5
     - A bank's gate enable has 30.4 ps less time than ``ce_in``, and the
       plan reads only the macro's pins. A bank moved 60 ps by its ``ce_in``
       path would take the gate check below zero.
     - medium
     - Sign-off times every gate enable as laid out, and the macro clock
       report lists each gate's worst enable path. Banks are bounded to
       +30 ps.
     - Run 17: sign-off ``slack``, enable paths in the macro clock report
     - closed

   * - Q6
     - Hold at FF with a table at +60 ps and a bank at -44 ps. The table's
       short input paths need up to 68 ps of delay, and its read addresses
       pay too, since both pins share a target. A bank's read data keeps
       about 144 ps.
     - low
     - The hold repair adds the delay. The macro clock report gives each
       macro's hold slack in and out at FF and its hold buffers.
     - Run 17: ``make r950-macro-clocks`` at FF, sign-off ``slack`` (hold
       at FF in ``func`` and ``shift``)
     - closed

   * - Q7
     - Specification 12.4.2 said the gate's hold check gains the gate's
       delay, which is false for a macro planned after the mean.
     - low
     - Specification 12.4.2 now says so for the low-power revision only,
       and that the 950 MHz revision's gate checks are timed as they stand.
     - Specification 12.4.2; Run 17: sign-off ``slack``
     - closed

   * - Q8
     - If the last landing step follows the hold repair with its 5 ps
       margin, a 6 ps step at FF leaves a short path at -1 ps.
     - medium
     - The last step follows the repair, because the repair's rerouting
       moved banks by up to 14 ps, and passes over any choice that leaves
       a path in or out of the macro under 2 ps of hold slack.
     - Run 17: route log of the last step, sign-off ``slack`` (hold at FF)
     - closed

   * - Q9
     - A table's read and write clocks could differ by a Vt step if each
       gate were landed alone, against the single edge of 12.4.3.
     - medium
     - Both gates of a macro always take one Vt, on one buffer. The report
       gives the spread of each macro's pins.
     - Run 17: ``make r950-macro-clocks`` (pins of a table within 0.5 ps)
     - closed

   * - Q10
     - Section 12.4.2 gives figures for ``ICGx5_ASAP7_75t_SL`` only, and
       landing by buffer Vt contradicts a rule that clock buffers are LVT.
     - low
     - Specification 12.4.2 and 13.3.5 now say that the macro buffers and
       gates may take any Vt as a landing step and that the gate checks
       are timed as they stand.
     - Specification 12.4.2, 13.3.5; Run 17: sign-off ``slack``
     - closed

   * - Q11
     - No RTL change: the loop closes within its allowance, the clock
       ratio of 2.375 lies inside the crossing's range, the held words get
       789.5 ps, and latency bounds are in cycles.
     - none
     - The plan holds.
     - Run 17: locked bench, ``make r950-checks``, sign-off ``slack``
     - closed

   * - Q12
     - The documents did not name the revision, its clock, its tick (815
       cycles are 0.858 us at 950 MHz) or its skew rule.
     - low
     - Specification 1.1 and 13.3 and the Integration Notes now cover the
       revision. The tick register is set by software for its clock.
     - Specification 1.1, 13.3; Integration Notes
     - closed

   * - Q13
     - Scan at 10 ns with ``test_mode`` and SE at 1: every gate passes
       every edge and the macros are clocked and idle in shift and
       capture.
     - none
     - The plan holds.
     - Run 17: ``make scan-shift`` on the routed netlist, sign-off
       ``slack`` in ``shift``
     - closed

   * - Q14
     - Hold is repaired in ``func``, where ``scan_en`` is held at 0, so a
       short Q to SI path of a chain is not repaired for ``shift``.
     - low
     - Sign-off checks hold in ``shift`` at FF. The flow repairs with the
       functional constraints, in which the scan paths are held, and
       ``shift`` has passed in every revision so far. Listed as a weakness.
     - Run 17: sign-off ``slack`` (hold in ``shift`` at FF)
     - closed

   * - Q15
     - Port budgets at 950 MHz leave 487.6, 547.6, 427.6, 377.6 and
       1,175 ps inside. No budget exceeds the period less clock to output
       and setup.
     - none
     - The budgets are the specification's and hold at 950 MHz.
     - Specification 13.3.2; Run 17: sign-off ``slack`` (port paths)
     - closed

   * - Q16
     - Power: 85.1 mW added for the macros, 22.5 mW of macro Liberty power
       and 20.2 mW of standard cells scaled, 127.8 mW against 140 mW.
     - none
     - Holds. The new synthesis may change the standard-cell share.
     - Run 17: sign-off ``power``
     - closed

   * - Q17
     - Drop scaled from 0.74% to 0.83%. The block's share is 1.5% of the 3%
       limit (section 12.2).
     - low
     - Specification 13.3.6 states the share.
     - Run 17: sign-off ``ir``
     - closed

   * - F1
     - Cell 1 holds bearers 8, 23 and 40 (quanta 1,000, 2,048 and 3,000,
       lengths 40 to 1,500 bytes), cell 6 two more, both cells in credit.
       Over 3,000 descriptors the bearers got 591, 350 and 335 of their
       quanta. A pass decided before its bearer's rotation, or a fill
       pick behind the front, ended another turn and added a quantum
       without a rotation, and a turn that started in debt still took a
       descriptor.
     - high
     - Every quantum is paired with one turn: an unrotated turn end and
       each extra quantum that dequeue credits to a deficit left at or
       below zero make the bearer owe a turn, and a bearer that owes one
       is passed over at the front by a pop that takes no pick
       (specification 6.2, 5.3).
     - ``make own-bench`` (bearers case, design and remap revision),
       ``own-bench-bad`` fails on the released scheduler
     - closed
   * - F2
     - Cell 2's slice 0 (quantum 4,000) and slice 1 (40,000) with 8,000-byte
       descriptors got 200 and 100 of their quanta. The turn slice's head
       was picked whatever its deficit, which was tested only from the
       cycle after the turn started, and the debt sat at the 18-bit floor.
     - high
     - The quantum is added in the cycle in which the slice takes the
       turn, and the primary pick needs the turn slice's deficit above
       zero (specification 6.2).
     - ``make own-bench`` (slices case), ``own-bench-bad``
     - closed
   * - F3
     - While bearer 399 was stale on a cell without credit, cell 3 with two
       backlogged bearers delivered 0.887 descriptors a cycle (0.843 with
       three). A refilled second was withheld for a cycle on every list
       after every removal while any bearer was stale.
     - medium
     - The second is withheld only when it moved up from behind a removed
       head on a list flagged as one that may hold a stale bearer
       (specification 6.4).
     - ``make own-bench`` (stale case with two and three bearers, four
       writes at shifted cycles), ``own-bench-bad``
     - closed
   * - F4
     - A word read of ``TICK_DIVIDER`` whose data phase was open at the edge
       at which the fabric domain entered reset ended with OKAY and data 0,
       and a write at R2 or R3 ended with OKAY but was never performed.
     - high
     - Such a data phase ends with the two-cycle ERROR (specification 9.2,
       interface 6.2 and 6.3).
     - ``make ahb-reset`` (72 cases), ``ahb-reset-bad``, ``test=resets``
       with the locked checker
     - closed

   * - F5
     - Release 1.4: cell 2, slice 0 at the reset ``SLICE_QUANTUM`` of 2,048
       holds bearers 10 and 11 at a quantum of 16,000 with 8,000-byte
       descriptors, cell 5 is granted first: bearer 10 got 5 of 1,000
       descriptors (Release 1.3: about half). With every quantum at its
       reset value and 16,383-byte descriptors on four slices of cell 2, a
       bearer joining slice 0 waited while another bearer of its slice took
       11 descriptors. Cell 1's bearers 8 and 23 at the reset quanta with
       1,500- and 500-byte descriptors got nearly equal picks, not equal
       bytes. A lone slice in debt took only fill picks and gave them to the
       bearer behind the front; the pass-over of an owing front bearer was
       never set on a list of two; a pop that lost the plan slot was not
       held.
     - high
     - Owing flags for the head and second of each list; a turn end on a
       list of two pays the other bearer's owed turn; a pop that loses its
       slot is held; a turn end away from the front is owed at once; an
       owing second is only a fill of the last resort (specification 6.2,
       6.3).
     - ``make own-bench`` (debt case, parts front, pair and joiner; owed
       run of two cells), ``make own-bench-debt-bad`` fails on the Release
       1.4 scheduler and dequeue; ``test=sched`` debt cases 0, 1 and 3
     - closed
   * - F6
     - Release 1.4: cell 1's bearers 8, 23 and 40 at quanta of 1, 32,767
       and 32,767 with 16,383-byte descriptors (``SLICE_QUANTUM`` 65,535)
       got 9,846,183, 19,659,600 and 19,643,217 bytes of 3,000 descriptors.
       A bearer in debt was held back only by the turns it owed, at most
       three credited by a charge and seven kept.
     - high
     - Dequeue refuses a pick of a bearer whose deficit is below zero; the
       refused pick ends the turn as a charge of no bytes. A bearer alone on
       its list and a fill of the last resort are delivered whatever the
       deficit (specification 5.3, 6.2, 10.1).
     - ``make own-bench`` (debt case, part small), ``make
       own-bench-debt-bad``; ``test=sched`` debt case 2
     - closed; refused picks are left for debts that the owed turns cannot
       hold (row F9)
   * - F7
     - Release 1.4: two cells, each with slices of quanta 2,048 and 6,000
       and two bearers of 8,000-byte descriptors each: slice quanta of
       2,449.2 and 2,345.3 (bound 28.2 apart); slices of 64 and 2,048 with
       16,383-byte descriptors: 16,895.0 and 18,670.9 (bound 1,321.9
       apart). With both slices in debt the turn passes every cycle and the
       fill picks, charged to whichever slice the fill took, decided the
       shares.
     - medium
     - While the turn slice is in debt, a cell's fill goes first to the
       slice with the highest deficit; deep rounds of sixteen quanta a turn
       keep the deficits of a cell whose slices are all deep in debt off
       their floor (specification 6.2, 6.3).
     - ``make own-bench`` (cells case, four runs of two cells in debt),
       ``make own-bench-debt-bad``
     - closed
   * - F8
     - Release 1.5: cell 1, slice 0 (``SLICE_QUANTUM`` 65,535) holds bearers
       at quanta of 2,000, 20,000, 500 and 27,000 with 8,000-byte
       descriptors, cell 6 is eligible too: 928,000, 2,320,000, 464,000 and
       3,136,000 bytes in 2,000 cycles, four to eight times the quanta of
       the first and third bearer. Bearers at the reset quanta with 12,000-
       and 3,000-byte descriptors: 3,372,000 and 2,061,000 bytes. A second
       brought up from behind a removed head is offered as an ordinary fill
       before its owed turns are looked up; a charge of a bearer that
       already owes turns adds its credited quanta while the count stays at
       seven; fills of the last resort take bearers in debt, whose deficits
       meet their floor of -32,768.
     - high
     - The new second's owed turns are looked up in the cycle of the
       removal; a charge credits no more quanta than the bearer's owed count
       can still hold; the cells' fills are served in three classes, so that
       a bearer in debt is served out of turn only when the slot would be
       lost; a pass on a list of two follows the order the list has when it
       is carried out (specification 5.3, 6.2, 6.3).
     - ``test=sched`` debt cases 4 and 5, seeds 1 to 3 (256,000, 2,536,000,
       96,000 and 3,432,000 bytes; 1,296,000 and 1,251,000 bytes with seed
       1); ``make own-bench-debt-bad`` and ``make own-bench-rate-bad`` fail
       on the Release 1.4 and 1.5 scheduler and dequeue
     - closed
   * - F9
     - Release 1.5: 16 bearers a cell, four a slice, every quantum at its
       reset value, lengths of 64 to 16,383 bytes, every cell in credit:
       0.7417 dequeues a cycle, against one. A charge credited at most three
       quanta, so a bearer with more debt was picked at its turn and refused,
       and each refused pick costs its slot.
     - high
     - A charge credits up to seven quanta, the most owed turns kept, so
       that a debt of one descriptor at a quantum of 2,048 or more is paid
       by owed turns, and the fills of row F8 keep bearers in debt from
       ordinary fills (Corridor-TM Specification, section 5.3). A pick is
       still refused for a debt that the owed turns cannot hold.
     - ``test=sched`` debt case 6 (0.9987 to 1.0000, seeds 1 to 3);
       ``make own-bench`` (rate run, 1.000); ``make own-bench-rate-bad``
       fails on the Release 1.5 scheduler and dequeue
     - open: a refused pick still costs its slot where a ``BEARER_QUANTUM``
       below 2,048 meets long descriptors (Corridor-TM Specification,
       section 10.1)
   * - F10
     - Release 1.5, remap revision: cell 6, slice 1 holds bearers 100 to 199
       without credit while every list of six other cells holds three
       bearers at a quantum of 1 with 16,383-byte descriptors; bearer 199 is
       moved to cell 2 and was not there 14,916 cycles after the write,
       against a bound of 7,467. A pop candidate held after losing its plan
       slot lost the patch's rotation flag and was planned as a plain pop,
       which leaves a head that is not stale in place.
     - high
     - The hold keeps the rotation flag while the candidate's list is
       flagged (Corridor-TM Specification, section 6.4.2).
     - ``test=remap`` (4,760 cycles); ``make own-bench`` (remap case on the
       remap revision, 4,796 cycles); ``make own-bench-remap-bad`` fails
       on a hold without the flag; ``make remap-unit`` passes
     - closed
   * - F11
     - Releases 1.3 to 1.6: cells 0 and 1, slice 0, three bearers each at the
       reset quanta with 6,000-, 2,000- and 6,000-byte descriptors, both
       cells in credit: 3,263.7 to 9,791.0 quanta over 20,000 descriptors,
       each bearer about one descriptor a turn, against at most 31.3 apart.
       The turns and pass-overs need about two list operations a pick, and
       the scheduler plans one a cycle.
     - high
     - None. It needs a second list operation a cycle or a scheduler that
       skips several rounds at once (Corridor-TM Open Items, section 2.3).
     - ``make own-bench``, owed run of three bearers a list, listed as a
       miss
     - open
   * - F12
     - Release 1.6, base revision, gate-level run from random register
       values (sign-off gatesim, seed 2): the AHB slave powers up in a wait
       state and the fabric synchronizer with all stages high, so the domain
       runs three edges with the port reset low and the wait is still open
       at the edge at which it enters reset. Its two-cycle ERROR then runs
       past the release of a fabric reset of minimum length, and the
       top-level testbench's AHB checker sees a response with no transfer
       in its data phase.
     - high
     - A two-flop warning of its own in the fabric synchronizer rises after
       the second edge that samples the port reset low; under it a wait
       state shows the first ERROR cycle at once and no link request starts,
       so the ERROR is over by the edge at which the domain enters reset
       (Corridor-TM Specification, sections 9.1 and 9.2).
     - ``make ahb-reset-start`` (42 start states, 10 of them under the
       warning); ``make ahb-reset-cut-bad`` fails on the Release 1.6 slave;
       ``make ahb-reset``; sign-off gatesim of the base and ECO revisions in
       Run 22 (24 of 24 runs each)
     - closed
   * - F13
     - Release 1.7 (earlier releases not run): cells 0 and 1, a list of two
       bearers each at the reset quanta with 6,000- and 2,000-byte descriptors, software writes
       ``BEARER_CONFIG`` of each bearer with its present mapping every 200
       cycles: the two bearers of a list end 91.8 and 96.7 quanta apart
       against 31.2, and 0.9942 dequeues a cycle. Every such write takes the
       planning slot as a mapping plan and drops that cycle's turn-end
       rotation and the held pop's next one.
     - high
     - None in Release 1.7. The trial change of Run 24, not released,
       mends it (Corridor-TM Open Items, section 2.6).
     - ``make own-bench``, rewrite case, listed as a miss
     - open
   * - F14
     - Release 1.7 (earlier releases not run): the same lists with 6,000-byte
       descriptors on both bearers and no writes: the owed count is cut at
       its limit of seven about 8,000 times. A turn end whose rotation is
       dropped owes one turn more than dequeue left room for, so the count
       meets the limit at five and six already and the turn is lost while its
       quantum stays. The run's own miss (11,718.8 and 17,578.1 quanta) stays
       when the count is kept, and comes from row F11.
     - high
     - None in Release 1.7. The trial change of Run 24, not released,
       mends it (Corridor-TM Open Items, section 2.6).
     - ``make own-bench``, owed run with 6,000-byte descriptors on both
       bearers, listed as a miss
     - open
   * - F15
     - Release 1.7 (earlier releases not run): the rewrite case at a bearer
       quantum of 16,383:
       7.3 quanta apart against 5.7. A pass-over planned while a pop of the
       owing head of the same list is planned finds the list swapped, and
       its turn end neither rotates nor is owed.
     - medium
     - None in Release 1.7. The trial change of Run 24, not released,
       mends it (Corridor-TM Open Items, section 2.6).
     - ``make own-bench``, rewrite case at a quantum of 16,383, listed as a
       miss
     - open
   * - F16
     - Release 1.7: two cells eligible, cell 1 with a list of two at the
       reset quanta, 16,383- and 1,000-byte descriptors: 1,463.9 and
       1,275.9 quanta against at most 82.0 apart. Lists of five and three
       bearers at quanta of 300 to 2,048 with 8,000-byte descriptors get
       bytes in proportion to their descriptor counts (964.0 to 6,480.0
       quanta), and eight cells of 64 bearers get 77.1 to 228.5. Owed turns
       are lost at the count's limit of seven, debt is dropped at the
       deficit floor of -32,768, and the lists need more list operations
       than the one a cycle that the scheduler plans.
     - high
     - None in Release 1.7. The trial change of Run 24 mends the list of
       two only (Corridor-TM Open Items, section 2.3).
     - ``make own-bench``, list runs and the owed run of 64 bearers judged
       at 16,383 bytes, listed as misses
     - open
   * - F17
     - Release 1.7: cell 1 with slice quanta of 4,000, 16,000 and 44,000
       beside cell 4, whose bearers are in debt at the reset quanta with
       16,383-byte descriptors: the slices get 216.0, 146.5 and 145.3
       rounds against at most 21.5 apart for slice 0, and the gap grows.
       Cell 1 takes nearly every fill, charged to slices in debt down to the
       slice deficit's floor.
     - high
     - None in Release 1.7. The trial change of Run 24 mends it and loses
       more pick slots at 12 slices a cell (Corridor-TM Open Items, section
       2.7).
     - ``make own-bench``, fills run listed as a miss, and the same run
       with 1,000-byte descriptors on cell 4, which passes
     - open
   * - F18
     - Release 1.7 built with 12 slices a cell: 128 bearers with lengths of
       40 to 16,383 bytes and every cell in credit give 0.9688 dequeues a
       cycle at the reset quanta and 0.9299 at a bearer quantum of 1,000,
       against one a cycle (1.0000 at 4 slices). Each lost slot is a
       refused pick.
     - high
     - None in Release 1.7 (Corridor-TM Open Items, section 2.8).
     - ``make own-bench``, 12-slice rate runs, listed as misses
     - open

2 Covers
========

A cover named ``test=NAME`` is a run of the top-level testbench with that
plusarg. ``make bench-probe`` repeats ``test=drops``, ``test=latency`` and
``test=resets`` on the RTL with a probe bound into the design, which counts
events that the ports do not show and checks that the core side of the
configuration crossing takes no request while ``init_done`` is low.
``make bench-probe-bad`` repeats ``test=resets`` with the probe on a copy of
the core side whose capture lacks ``init_done``. ``make model`` runs the two
protocol models of the Corridor-TM Specification, section 15, and
``make model-variants`` checks that each model fails with each of its fixes
removed. A numbered variant is one of those runs. A unit test is a short test
of one unit, and a layout finding is covered by the run record named in its
row. The covers gave the results in the following table.

==============================================  ==========================================
Cover                                           Result
==============================================  ==========================================
``test=workload``, ``latency``, ``drops``       pass, seeds 1 to 3
``test=store``, ``config``, ``resets``          pass, seeds 1 to 3
``test=backpressure``, ``parity``               pass, seeds 1 to 3
``test=turns``                                  pass, seeds 1 to 3
``test=sched``                                  pass, seeds 1 to 3
``make bench-seeds``                            every test passes with seeds 1 to 3, and
                                                seeds 1 and 2 of the workload draw
                                                different stimulus
``make bench-seeds-bad``                        one seed twice is seen as the same
                                                stimulus, as it must
``make bench-probe``                            pass, events counted (R11, R12, L2)
``make bench-probe-bad``                        fails on the probe's check, as it must
``make model``                                  the three models pass
``make model-variants``                         every variant fails, as it must
``test=remap``                                  pass on the remap revision, seeds 1 to 3;
                                                fails on the released RTL
``make remap-unit``                             14 runs pass on the remap revision's
                                                scheduler
``make remap-unit-bad``                         fails on the released scheduler (the
                                                strand) and without the planning guard
``make remap-regrant``                          pass on the remap revision's scheduler
``make remap-regrant-bad``                      fails without the hold of a pop candidate
                                                that lost its slot, as it must
``make lp-gate-unit``                           pass on the low-power wrappers, seeds 1
                                                and 2
``make lp-gate-unit-bad``                       fails on each of three bad copies of the
                                                wrappers, as it must
``make r950-gate-unit``                         pass on the 950 MHz revision's wrappers,
                                                seeds 1 and 2
``make r950-macro-clocks``                      every macro within 10 ps of its target at
                                                SS in Run 17; two macros 12.4 and 14.0 ps
                                                off in Run 20 (Open Items 3.3)
``make r950-macro-clocks-bad``                  fails on targets moved by 25 ps, as it
                                                must
``make own-bench``                              the bearers, slices, stale, cells, debt and
                                                rate cases pass on the design and the
                                                remap revision, and the remap case on the
                                                remap revision; the eight-cell owed run
                                                fails, listed as a miss (Open Items 2.3)
``make own-bench-debt-bad``                     the four debt parts and two runs of slices
                                                in debt fail on the Release 1.4 scheduler
                                                and dequeue, as they must (rows F5 to F7)
``make own-bench-rate-bad``                     the rate run fails on the Release 1.5
                                                scheduler and dequeue, as it must (row
                                                F9)
``make own-bench-remap-bad``                    the remap case fails on a hold that drops
                                                its rotation, as it must (row F10)
``make own-bench-turn-bad``                     the cells case fails on a scheduler whose
                                                turns end on other cells' charges, as it
                                                must
``make own-bench-survey``                       eight owed runs on the design and the
                                                Release 1.3 scheduler (Open Items 2.3)
``make own-bench-bad``                          every case fails on the released
                                                scheduler and dequeue, as it must
``make ahb-reset``                              72 cases pass
``make ahb-reset-bad``                          9 of 72 cases fail on the released
                                                slave, as they must
``make ahb-reset-start``                        42 start states pass, 10 of them loaded
                                                under the reset warning
``make ahb-reset-start-bad``                    24 of 42 start states fail on a reset
                                                that decodes the phase, as they must
``make ahb-reset-cut-bad``                      12 of 42 start states fail on the Release
                                                1.6 slave, as they must
Store unit test, bearer-table unit test         pass
==============================================  ==========================================

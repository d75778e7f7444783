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
protocol models included. Each finding is listed in the following table with
its failing case, its severity, the change made, and the test or run that
covers it. A row stays open until its cover exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 16 6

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
     - ``test=latency``, ``make model``
     - open
   * - R2
     - With three or more cells backlogged, dequeue reads a single head
       table every cycle. Sweep reads then take every 17th pick, giving
       0.941 dequeues a cycle and a round longer than the stamp window.
     - high
     - Head table split over two macros by bearer parity, a sweep pointer
       for each, and a pick taken only after 32 cycles of waiting.
     - ``test=workload``, ``test=parity``
     - open
   * - R3
     - A pick and a drop of the same head one cycle apart both read the
       old head. The handle leaves on both ports and the entry is
       released twice.
     - high
     - Drops obey the two-cycle rule and count as picks for it. Dequeue
       executes a drop only while the entry is still the head.
     - ``test=drops``, ``make model``
     - open
   * - R4
     - The last descriptor of a bearer without credit is dropped. The
       sweep then reads the stale word of the unwritten tail as expired,
       reports an old handle and releases the live tail.
     - high
     - A drop executes only if the counts show the bearer non-empty, and
       the sweep skips bearers whose non-empty flag is clear.
     - ``test=drops``, ``make model``
     - open
   * - R5
     - At full rate no count port is free, so a status read cost an
       enqueue and a pick, and counts read ten cycles apart gave an
       occupancy of 4,095.
     - medium
     - A status read takes both counts in one cycle from the macros the
       pipelines leave free, and forces a free cycle after 32 cycles of
       waiting.
     - ``test=workload``
     - open
   * - R6
     - With the discard port stalled and one place left, two drops
       already in the pipeline both reach the queue and the second handle
       is lost.
     - high
     - The sweep requests no drop while the free places are no more than
       the drops in flight.
     - ``test=drops``, ``make model``
     - open
   * - R7
     - With a tick of one cycle, a timer of 8,191 ticks and one drop per
       bearer per round, the 17th expired descriptor of a backlog looks
       fresh again and reaches RLC.
     - medium
     - After a drop the sweep stays on the bearer while its new head is
       expired. The shortest safe tick and the effect of a long discard
       stall are stated.
     - ``test=drops``
     - open
   * - R8
     - A status read or mapping write of bearer 511 just after a core
       reset returns uninitialized data with OKAY, or is overwritten by
       the initialization of row 127.
     - medium
     - Core accesses end with ERROR until the 128-cycle initialization is
       done.
     - ``test=config``, ``test=resets``
     - open
   * - R9
     - With the AHB address phase in a port register, the first data-
       phase cycle cannot be a wait state, so a read completes with stale
       data.
     - high
     - The address phase is decoded straight into the data-phase
       registers.
     - ``test=config``
     - open
   * - R10
     - A registered ``rlc_ready`` halves the output rate or takes a word
       twice, and a synchronously cleared ``pdcp_ready`` accepts a
       transfer after the reset has started.
     - high
     - The ready inputs pop their queues directly. The reset behaviour is
       replaced by S6.
     - ``test=workload``, ``test=backpressure``, ``test=resets``
     - open
   * - R11
     - Dequeue and the sweep read two banks of one quad in one cycle, but
       a quad had one read path, so the sweep's arrival field had none.
     - medium
     - Three read paths per quad (64, 14 and 12 bits), and channel width
       set from the first global route.
     - ``test=drops``, run record "first global route, congestion map"
     - open
   * - R12
     - A bearer picked at cycles 10 and 12 reads its dequeue count and
       deficit while the first pass writes them. It reports one
       descriptor left, dequeues its unwritten tail and is charged at
       half rate.
     - high
     - A repeated pass takes the dequeue count and deficit forwarded from
       the earlier pass, and a cancelled pass reloads the head register.
     - ``test=latency``, ``make model``
     - open
   * - R13
     - A queued store write to entry T is still waiting when T is
       released and pushed, and the push is issued first. Two pops of one
       bank in consecutive cycles hand out one entry twice.
     - medium
     - Writes issue oldest first within a bank, reads return the youngest
       match, a popped bank is not popped in the next cycle, and a same-
       cycle push and pop hands the entry straight out.
     - ``test=store``, ``make model``
     - open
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
     - macro model unit tests, ``test=sched``
     - open
   * - R15
     - Three figures of the architecture were wrong: the clock tree carries 32
       macro clock pins, not 24, the sweep's bank priority is second, and
       the latency was miscounted.
     - low
     - Figures corrected in the specification.
     - ``test=latency``, run record "first clock tree"
     - open
   * - S1
     - Bearer 7 on cell 3, which has no credit, is emptied by a drop but
       stays on cell 3's list. Software moves it to cell 5 and PDCP
       enqueues again, but it never joins cell 5's list. An enabled
       bearer that was disabled while holding descriptors is likewise not
       listed until its next enqueue.
     - high
     - A mapping or enable write unlinks the bearer from its old list and
       relists it under the new settings if it is enabled and non-empty,
       before the write is acknowledged. The current design relists only
       a bearer that is on no list.
     - ``test=sched``
     - open
   * - S2
     - Only cell 0 is backlogged, with bearer A in slice 0 and bearer B
       in slice 1. In slice 0's turn A is picked every other cycle and
       the other cycles are lost, because slice 1 is not tried.
     - medium
     - A blocked choice goes to another cell, then the next bearer of the
       same slice, then another non-empty slice of the cell.
     - ``test=sched``
     - open
   * - S3
     - The AHB request is loaded from the address phase and the write
       data one fabric cycle later, so the core can take the request and
       use the data before the data register is loaded.
     - high
     - A write's request is raised one fabric cycle later, after the data
       register is loaded, and the data crossing is constrained below the
       synchronizer's delay.
     - ``test=config``, sign-off crossing and timing checks
     - open
   * - S4
     - Bearers 0, 16 and so on to 496 all have their tails in bank 0.
       With reuse of released entries first, about 32 of the 38 entries
       in circulation stay in bank 0 and the block reaches about 0.6
       descriptors a cycle.
     - high
     - A released entry is reused only if its bank differs from the last
       four allocations' banks, and is otherwise pushed to its bank's
       free list.
     - ``test=store``
     - open
   * - S5
     - PDCP alternates bearers 0 and 3, which share the even table
       macros, so the macro is busy every cycle and a write to bearer 0
       waits forever, hanging the bus.
     - high
     - A configuration write that has waited 32 cycles takes one enqueue
       slot.
     - ``test=config``
     - open
   * - S6
     - An asynchronous reset pulls ``pdcp_ready`` low inside a running
       neighbour's setup window.
     - high
     - Reset assertion is synchronized as well as release, every register
       is cleared by that one synchronized reset, and its delay is
       included in the minimum reset length.
     - ``test=resets``
     - open
   * - L1
     - Registering the scheduler's decision and inputs for timing adds
       cycles that the architecture's figures did not count. The uncontended
       latency becomes 8 cycles and a cell's credit overrun five
       descriptors instead of three.
     - low
     - Both figures restated in the specification, still within the
       latency limit of 10 cycles.
     - ``test=latency``, ``test=backpressure``
     - open
   * - L2
     - A read is acknowledged, and the core is reset before the fabric
       sees the acknowledge. With the core answering ERROR while it
       initializes, it takes the still-high request again and
       acknowledges it a second time. That acknowledge reaches the fabric
       after it has gone idle, or completes the next access with a
       response not its own (handshake model).
     - high
     - The core side takes no request while in reset or initializing, and
       ERROR for a core that is not ready comes from the fabric side. The
       current design still takes requests during initialization.
     - ``make model``, ``test=resets``
     - open
   * - L3
     - A read request is raised, the core's first synchronizer flop
       captures it, and a fabric reset of two cycles drops it. The core
       still performs the read and acknowledges it after the reset has
       ended, in the idle state (handshake model).
     - high
     - The synchronized fabric reset lasts at least 3 fabric cycles, and
       the port reset at least 4.
     - ``make model``, ``test=resets``
     - open
   * - L4
     - Dequeue reads one bank in every cycle while enqueue posts writes
       and releases push entries to that bank. The writes cannot issue,
       and the posted-write queue of four overflows (queue model).
     - medium
     - Enqueue waits for ``post_ready``, and the recycle-queue hold stops
       picks before a release could find no room.
     - ``make model``, ``test=store``
     - open


2 Covers
========

A cover named ``test=NAME`` is a run of the top-level testbench with that
plusarg. ``make model`` runs the two Murphi models of the Corridor-TM
Specification, section 15, and each of their counterexamples is also a
testbench case. A layout finding is covered by the run record in ``runs/``
named in its row. The macro model unit tests check masked writes and reads of a
row written in the same cycle for both macro models.

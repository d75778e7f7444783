=========================
Corridor-TM Specification
=========================

1 Function
==========

Corridor-TM is the downlink traffic manager of the distributed-unit SoC. It
takes descriptors from PDCP, keeps them in per-bearer linked lists in a banked
descriptor store, and hands them to RLC in the order chosen by a three-level
scheduler: cell by MAC byte credit, slice by deficit round-robin, and bearer by
deficit round-robin within the slice. A background sweep removes descriptors
whose bearer timer has expired and reports their handles. Software configures
the block over AHB-Lite on the fabric clock.

The SoC carries two instances, each serving up to eight cells and 512 bearers.
A descriptor is a 24-bit buffer handle, a 14-bit length in bytes and a 9-bit
bearer number. The block sustains one enqueue and one dequeue per core cycle in
aggregate. Ports, registers and handshakes are given in the Corridor-TM
Interface document, and clocks, resets, port budgets and hand-off views in the
Corridor-TM Integration Notes.

1.1 Level, clocks and modes
---------------------------

The block is built flat as one level, ``corridor_tm``. A partition would cut
the dequeue loop or the bank crossbar, which set the clock. The names in the
following table are used by the sign-off limits and must be kept.

======================  ================================  ========================================
Item                    Name                              Value
======================  ================================  ========================================
Core clock              ``clk_core``                      1.2269 ns (815 MHz), 1.1764 ns (850 MHz),
                                                          1.0526 ns (950 MHz)
Fabric clock            ``clk_fabric``                    2.5 ns, asynchronous to ``clk_core``
Resets                  ``rst_core_n``, ``rst_fabric_n``  active low, one for each domain
Functional mode         ``func``                          both clocks at speed
Scan shift mode         ``shift``                         both clocks at 10 ns, ``scan_en`` = 1,
                                                          ``test_mode`` = 1
Sign-off configuration  ``corridor_tm``                   base revision
                        ``corridor_tm-eco``               ECO revision
                        ``corridor_tm-remap``             remap revision (850 MHz)
                        ``corridor_tm-lp``                low-power revision (850 MHz)
                        ``corridor_tm-950``               950 MHz revision
======================  ================================  ========================================

1.2 Targets
-----------

The block is signed off against the targets below. Port budgets are listed in
the Corridor-TM Integration Notes, section 4.

=================  =================================================================
Target             Value
=================  =================================================================
Setup uncertainty  35 ps on ``clk_core``, 75 ps on ``clk_fabric``
Hold uncertainty   8 ps
Corners            SS (0.63 V, 100 C) for setup and hold, FF for hold
Derates            5% on cells and nets, 10% on the SRAM macros (typical-only views)
Size               about 50,000 cells (an estimate) and 24 SRAM macros
Outline            1.4:1 rectangle at 56% utilization, fixed at RTL freeze
Routing layers     signal on M1 to M7, M8 and M9 for power only
Vt mix             LVT unrestricted, SLVT at most 28% of cells
Static IR drop     at most 3% on each rail
Throughput         one enqueue and one dequeue a cycle (section 10)
Latency            at most 10 cycles from PDCP to RLC without contention
=================  =================================================================

2 Units
=======

The block contains the units in the following table. Each unit of the core
domain has a ``clk`` input and an active-high synchronous ``reset``, and the
fabric units likewise on ``clk_fabric``.

=====================  ==================================  ======  =====================================================
Module                 Instance                            Clock   Function
=====================  ==================================  ======  =====================================================
``enqueue``            ``u_enqueue``                       core    PDCP register, tail lookup, whole-word store write
``desc_store``         ``u_store``                         core    16 banks, bank arbitration, read paths
``entry_allocator``    ``u_store.u_allocator``             core    recycle queue, per-bank free lists, fresh rows
``posted_writes``      ``u_store.u_posted``                core    posted-write queue, write issue, read forwarding
``store_quad``         ``u_store.gen_quad[0..3].u_quad``   core    first-level read muxes of one quad
``bearer_tables``      ``u_tables``                        core    eight table macros, port sharing, initialization
``scheduler``          ``u_scheduler``                     core    cell, slice and bearer choice, stage-0 bundle
``dequeue``            ``u_dequeue``                       core    head read, head forwarding, drops, charges
``output_queue``       ``u_dequeue.u_rlc_queue``           core    RLC queue and its port register
``output_queue``       ``u_dequeue.u_discard_queue``       core    discard queue and its port register
``discard_sweep``      ``u_sweep``                         core    timer sweep, drop requests
``time_base``          ``u_time_base``                     core    14-bit tick counter ``now``
``config_engine``      ``u_config``                        core    core register decode, table and scheduler access
``config_cdc_core``    ``u_cdc_core``                      core    core side of the request and acknowledge crossing
``config_cdc_fabric``  ``u_cdc_fabric``                    fabric  fabric side of the request and acknowledge crossing
``ahb_slave``          ``u_ahb``                           fabric  AHB-Lite slave, fabric registers
``reset_sync``         ``u_core_reset``                    core    core reset synchronizer
``reset_sync``         ``u_fabric_reset``                  fabric  fabric reset synchronizer
=====================  ==================================  ======  =====================================================

The SRAMs are used only through the wrappers ``desc_bank_ram`` and
``bearer_table_ram``, clock gates through ``clock_gate`` and synchronizers
through ``bit_sync``. The scheduler's round-robin choices use
``sched_rr_arbiter``. Instance names are paths below the top, ``corridor_tm``.

3 Memories
==========

3.1 Macro map
-------------

The block holds 24 macros. The 16 descriptor banks are ``fakeram_256x64``
(single port, one access a cycle) and the eight bearer tables are
``fakeregfile_128x64`` (one read and one masked write a cycle). The following
table gives each macro, its instance and what it holds.

===========================================  ======================  ==============================================
Instance                                     Macro                   Content
===========================================  ======================  ==============================================
``u_store.gen_bank[0..3].u_bank.u_macro``    ``fakeram_256x64`` x4   quad 0, descriptor entries of banks 0 to 3
``u_store.gen_bank[4..7].u_bank.u_macro``    ``fakeram_256x64`` x4   quad 1, banks 4 to 7
``u_store.gen_bank[8..11].u_bank.u_macro``   ``fakeram_256x64`` x4   quad 2, banks 8 to 11
``u_store.gen_bank[12..15].u_bank.u_macro``  ``fakeram_256x64`` x4   quad 3, banks 12 to 15
``u_tables.u_head_table0.u_macro``           ``fakeregfile_128x64``  head and dequeue count, bearers of even parity
``u_tables.u_head_table1.u_macro``           ``fakeregfile_128x64``  head and dequeue count, bearers of odd parity
``u_tables.u_tail_table0.u_macro``           ``fakeregfile_128x64``  tail, enqueue count and mapping, even parity
``u_tables.u_tail_table1.u_macro``           ``fakeregfile_128x64``  tail, enqueue count and mapping, odd parity
``u_tables.u_quantum_table0.u_macro``        ``fakeregfile_128x64``  quantum and enqueue count copy, even parity
``u_tables.u_quantum_table1.u_macro``        ``fakeregfile_128x64``  quantum and enqueue count copy, odd parity
``u_tables.u_deficit_table.u_macro``         ``fakeregfile_128x64``  bearer deficit, all bearers
``u_tables.u_timer_table.u_macro``           ``fakeregfile_128x64``  discard timer, all bearers
===========================================  ======================  ==============================================

3.2 Descriptor store
--------------------

The store holds 4,096 entries. An entry pointer is ``{bank[3:0], row[7:0]}``,
and bank ``bank`` is quad ``bank[3:2]``. Each entry is one 64-bit word with the
fields in the following table (``desc_word_t``).

=====  ===========  ==================================================
Bits   Field        Content
=====  ===========  ==================================================
63:52  ``next``     entry pointer of the next descriptor of the bearer
51:28  ``handle``   buffer handle from PDCP
27:14  ``length``   length in bytes
13:0   ``arrival``  value of ``now`` when the descriptor was enqueued
=====  ===========  ==================================================

3.3 Bearer tables
-----------------

The per-bearer state is split by field so that each table has one main writer,
and a table that two streams must read is split over two macros. In a
two-macro table the macro is the parity of the bearer number (the exclusive OR
of its nine bits), the row is ``bearer[8:2]`` and the slot is ``bearer[1]``
(slot 0 in bits 31:0, slot 1 in bits 63:32). Bearers numbered in any regular
pattern, for example by cell, therefore spread over both macros. A one-macro
table has row ``bearer[8:2]`` and a 16-bit slot ``bearer[1:0]``. The slot
layouts are given in the following table. Bits not listed are written as zero.

=================  =========  ================================  =========================
Table              Slot bits  Field                             Reset value
=================  =========  ================================  =========================
``head_table``     11:0       head entry                        bearer's reset tail entry
``head_table``     23:12      dequeue count, modulo 4,096       0
``tail_table``     11:0       tail entry                        bearer's reset tail entry
``tail_table``     23:12      enqueue count, modulo 4,096       0
``tail_table``     24         enable                            0
``tail_table``     27:25      cell                              0
``tail_table``     31:28      slice                             0
``quantum_table``  14:0       bearer quantum in bytes           2,048
``quantum_table``  26:15      copy of the enqueue count         0
``deficit_table``  15:0       bearer deficit in bytes, signed   0
``timer_table``    12:0       discard timer in ticks, 0 is off  0
=================  =========  ================================  =========================

Occupancy is the enqueue count minus the dequeue count, modulo 4,096. The
readers and writers of each table, and the cycle in which they use it, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Table
     - Read by
     - Written by
   * - ``head_table``
     - dequeue stage 0, and sweep lookups and status reads in the macro that
       dequeue stage 0 leaves free
     - dequeue stage 2
   * - ``tail_table``
     - enqueue stage 1, and status reads in the macro that enqueue stage 1
       leaves free
     - enqueue stage 2 (tail and count, by mask), and configuration (enable,
       cell and slice) in the macro that enqueue stage 2 leaves free
   * - ``quantum_table``
     - dequeue stage 0, and status reads in the macro that dequeue stage 0
       leaves free
     - enqueue stage 2 (count copy, by mask), and configuration (quantum) in
       the macro that enqueue stage 2 leaves free
   * - ``deficit_table``
     - dequeue stage 0
     - dequeue stage 3
   * - ``timer_table``
     - sweep lookups, and status reads, which win the cycle
     - configuration

3.4 Macro behaviour
-------------------

The kit ships no correct simulation model for either macro, and the project
writes its own with the behaviour below. The design never relies on the value
returned by a read of a row written in the same cycle, because it forwards in
logic.

* A read is synchronous. Its word appears after the clock edge and is held
  until the next read.
* A write replaces exactly the bits selected by its mask. The other slots of
  the row keep their values.
* A read of the row or word written in the same cycle returns the old word,
  all bits included.
* In ``test_mode`` the wrappers hold the macro enables low.

3.5 Initialization
------------------

After a core reset the tables write the reset values of section 3.3 into every
row of all eight macros, one row a cycle, which takes 128 cycles. ``init_done``
then rises. Until it does, ``pdcp_ready`` stays low, no pick, drop or sweep
lookup is made, and configuration accesses to core state end with ERROR.
The descriptor store needs no initialization pass (section 4).

4 Queue structure
=================

Every bearer owns one allocated but unwritten tail entry. An enqueue writes the
whole word, the descriptor and a pointer to a newly allocated entry, into the
current tail entry, and the new entry becomes the tail. The store therefore
sees no read-modify-write. A bearer is empty when its two counts are equal.

After a core reset bearer ``b`` has its tail entry in bank ``b[3:0]``, row
``b[8:4]``, which uses rows 0 to 31 of each bank. The other 3,584 entries are
free, which limits the block to 3,584 descriptors.

4.1 Free entries
----------------

Free entries are kept in three places:

* a recycle queue of eight entries in flops, holding entries just released by
  a dequeue or a drop,
* a free list for each bank, linked through the ``next`` field of the store,
* a fresh-row counter for each bank, which starts at row 32 and hands out rows
  never used since reset, which spares the store an initialization pass.

An entry is handed to enqueue stage 1 from the allocation register, which
allows one allocation in each cycle. The register is refilled with a recycled
entry or with one of two offers. The offers are prepared a cycle or two ahead
from the free lists and fresh rows, rotating over the banks and preferring
banks outside the last four allocations and the offers. A free list is popped
only in a bank that no read or queued write uses in that cycle (section 4.2).

An allocation reuses a recycled entry only if its bank differs from the banks
of the last four allocations and of the two prepared offers. When nothing else
can be handed out, the oldest recycled entry is reused whatever its bank, once
the allocation register has been empty for four cycles, so a lone released
entry is never stranded. Recycled entries that are not reused wait in the
queue, and once three are waiting the oldest is pushed onto its bank's free
list. Without these rules the bearers 0, 16, 32 and so on to 496, whose tails
all start in bank 0, keep most of the entries in circulation in bank 0, and the
block reaches only about 0.6 descriptors a cycle.

The recycle queue must never overflow, because the releases of three passes
can still be in flight when it fills. When five of its eight places are taken,
the allocator asserts ``store_pick_hold`` and no pass starts two cycles later.
Pushes to the free lists start two entries below that level, and the hold is
therefore raised only when pushes have been blocked.

4.2 Bank access
---------------

Each bank serves one access a cycle. Banks are granted in this order:

1. the dequeue read, which is always served,
2. the sweep read, retried in the next cycle when it loses, with a free
   cycle forced after 32 cycles of waiting (section 7.1),
3. posted writes, the oldest queued write of each bank,
4. free-list upkeep, which reads the ``next`` field of a free-list head.

Store writes and free-list pushes wait in a posted-write queue of eight
words, which takes up to two words a cycle (the store write and one push). In
every cycle the oldest queued write of each bank that no read takes is issued.
The dequeue and sweep reads search the queue, and a hit returns the youngest
queued word for that entry in place of the bank's output, including a word
posted in the cycle in which the read is addressed. Free-list reads need no
search, because they are not made to a bank that holds a queued write.

A bank whose free list was popped in one cycle is neither popped nor pushed
in the next while the popped entry's ``next`` field is awaited, because that
field arrives a cycle later. A list is not popped in a cycle in which a push
can reach it.

``post_ready`` is registered. It promises room for a store write in the next
cycle without counting the writes that issue in between, and a dequeue that
reads one bank for several cycles holds back the writes to that bank. With four
words the queue refused 60 to 87 of 8,000 PDCP offers in the sustained workload
(enqueue rate 0.990 to 0.993), and with eight the rate is 1.000 (Run 04 of the
run records).

Each quad has three read paths: 64 bits for dequeue, 14 bits (``arrival``)
for the sweep and 12 bits (``next``) for the free lists.

At each cycle boundary the free entries, the entries holding queued
descriptors and the 512 tail entries total 4,096. At the ports this shows as
the store's capacity of exactly 3,584 descriptors (Corridor-TM Interface,
section 3.1).

5 Pipelines
===========

5.1 Stages
----------

The enqueue and dequeue pipelines run side by side, and the sweep runs beside
them (section 7). A table or bank read is addressed in one stage and its word
is used in the next. The scheduler decides a pass in one cycle and registers it
as the stage-0 bundle, so dequeue stage 0 is the cycle after the decision. The
following table gives the stages.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Stage
     - Enqueue
     - Dequeue
   * - D
     -
     - The scheduler decides a pick, or takes a drop request from the sweep,
       which wins.
   * - 0
     - PDCP transfer, captured into the PDCP register or its skid entry.
     - The stage-0 bundle addresses ``head_table``, ``deficit_table`` and
       ``quantum_table``.
   * - 1
     - From the PDCP register, ``tail_table`` is addressed and the allocated
       entry taken.
     - Table words arrive and give the emptiness verdict. The bank is
       addressed at the head, or from the head register for a repeated pass.
   * - 2
     - The tail word arrives. The store write is posted, tail, count and count
       copy are written, and the scheduler is notified.
     - The bank word passes the bank mux and the forwarding mux into the head
       register. Head and count are written, the turn end is decided, the
       descriptor is pushed to the RLC or discard queue, the entry is
       released and the scheduler charged.
   * - 3
     -
     - The new bearer deficit is computed and written to ``deficit_table``.

5.2 Enqueue
-----------

``pdcp_ready`` is driven from a flop. The PDCP register and one skid entry
behind it keep one transfer a cycle, and ``pdcp_ready`` is high only when both
would have room for another transfer. Enqueue stage 1 stalls while the
tables are initializing, while no allocated entry is ready (the store is full),
while the posted-write queue cannot accept the store write, and for one cycle
when a waiting configuration access takes the slot (``enq_hold``, section 8.3).
The arrival stamp is the value of ``now`` in enqueue stage 2.

When two enqueues to one bearer follow each other, the later one takes the
tail and the enqueue count forwarded from the earlier one's stage 2, since its
own table read in stage 1 precedes that write. Forwarding compares bearer
numbers, never table rows, because four bearers share a row.

5.3 Dequeue and the dequeue loop
--------------------------------

A bearer may be in dequeue stage 0 again two cycles after its last stage 0, and
never in two consecutive cycles. This is the two-cycle rule, and drops count as
passes for it. A repeated pass addresses the bank from the head register, which
the earlier pass loads in its stage 2 from the bank output. That makes one
single-cycle path from the bank output, through the 16:1 bank mux and the
forwarding mux, into the head register. The forwarding mux replaces the bank
word with the youngest posted write to the same entry, selected by a compare
registered in stage 1.

A repeated pass also takes the dequeue count from the earlier pass, and its
deficit straight from the earlier pass's stage 3, since the deficit is needed
only from stage 1 on. The deficit is written to its table in stage 3, one cycle
after the head and count, to keep the length off the bank mux path. A pass
whose stage 0 reads the table in the cycle of that write takes the written
value from a register in its stage 1. A repeated pass behind a pass that was
cancelled, or whose drop was refused, takes the head that pass was given, so it
sees the true head.

The bearer deficit is kept by dequeue. In stage 2 the bearer's turn ends
(``charge_turn_end``) when its deficit is no more than the descriptor's length.
In stage 3 the length is subtracted, and at a turn end the bearer quantum is
added. A result at or below zero is credited with more quanta, one at a time
until it is above zero, and the number credited goes to the scheduler as the
turns that the bearer owes (``charge_owed``, section 6.2). The credit stops at
the turns that the bearer's count can still hold, seven less the turns it
owes already, so that no quantum is credited without its turn, and the rest
of the debt stays in the deficit. The scheduler sends that room in bits 3 to
1 of ``stage0_timer`` in the cycle after it sees the charge's bearer in stage
2 (a drop's timer carries none, and the credit is then not limited). Eight
quanta of 2,048 bytes cover the debt of any one descriptor taken from a
deficit above zero. The result is limited below at -32,768. When the pass leaves the bearer empty, its deficit is
set to its quantum.

A pick of a bearer whose deficit is below zero is refused in stage 1. It
takes no descriptor: the pass is cancelled, its verdict says that the bearer
is not empty, and head, count and store are left as they are. In stage 2 it
is reported to the scheduler as a charge of no bytes that ends the turn, and
in stage 3 the quantum is added and up to seven more are credited as above,
so that a refused pick pays one turn of the bearer's debt and the turns it
owes pay the rest. The scheduler marks a pick that dequeue must deliver
whatever the deficit with bit 0 of ``stage0_timer`` set (only a drop uses
the timer as a timer): a pick of a bearer that is alone on its list, and a
fill of the last resort (section 6.3). A refused
pick costs its slot (section 10.1). It needs a debt that the credit does
not cover, which comes from a ``BEARER_QUANTUM`` below 2,048 with
descriptors of up to 16,383 bytes, from two charges of a bearer in debt
before its owed turns are paid, or from owed turns lost at the count's
limit, so it occurs at every bearer quantum.

5.4 Empty bearers
-----------------

The scheduler keeps two flags for each bearer, one for being on a list and one
for holding a descriptor. In dequeue stage 1 the counts show whether the pass
leaves the bearer empty. The enqueue count is corrected for enqueues of the
same bearer that are in enqueue stage 2 in that cycle and in the cycle before,
since the count copy read in stage 0 misses them. An enqueue notification in
the cycle in which a bearer is found empty keeps it non-empty.

The scheduler registers the verdict and acts on it in the cycle after
dequeue stage 1. A bearer found empty stays on its list and leaves it when it
reaches the front, and that pick slot is lost. A pass of the bearer decided
before the verdict took effect finds it empty in stage 1 and is cancelled, and
its slot is lost too.

5.5 Drops
---------

The sweep never writes the tables. It asks the dequeue pipeline to drop, and
the drop passes through the stage-0 bundle like a pick. Dequeue executes a drop
only if all of the following hold, the first two tested in stage 1 and the
last in stage 2:

* the counts show the bearer non-empty,
* the entry is still the bearer's head,
* the word read is still expired for the timer value that the sweep used.

The last test covers an entry that was released, allocated again to the same
bearer and became its head again. An executed drop releases the entry and goes
to the discard queue, and it is not charged to the scheduler. A drop gives no
verdict, so a bearer emptied by drops keeps its non-empty flag until a pick
finds it empty. The sweep
requests no drop while the free places of the discard queue are no more than
the drops in flight (``discard_room``).

5.6 Hazards and forwarding
--------------------------

The following table lists the cases in which two operations meet on one
bearer, entry or row, and how it is resolved.

============================================  =========================================================
Case                                          Resolution
============================================  =========================================================
Repeated pass of one bearer two cycles apart  head from the head register, count and deficit forwarded
Pass cancelled before a repeated pass         repeated pass takes the head the cancelled pass was given
Deficit table read during its stage-3 write   written deficit taken from a register in stage 1
Enqueues to one bearer in consecutive cycles  tail and count forwarded from stage 2 to the next enqueue
Enqueue in stage 2 during a pass's stage 1    emptiness verdict counts it (this and the previous cycle)
Bank read of an entry with a posted write     youngest posted word replaces the bank output
Posted write and free-list push of one entry  issued oldest first within a bank
Pop of a bank in consecutive cycles           not allowed, the next pointer arrives a cycle late
Push and pop of one bank's free list          no pop while a push can reach it, no push after a pop
Drop and pick of one bearer                   two-cycle rule, drop rechecks bearer, head and expiry
Masked table write and read of the same row   read returns old slots, forwarding by bearer number
============================================  =========================================================

6 Scheduler
===========

6.1 State
---------

Slice and cell state stays in flops, because each cell's selector reads all of
its slices every cycle. The number of slices per cell is the parameter
``SLICES_PER_CELL``, accepted from 4 to 12, and it is set to 4. Built
with 12, the block loses pick slots to refused picks (section 10.1). The first
synthesis counted 76,066 cells at 8 slices per cell and 63,266 at 4, about
3,300 cells for each slice per cell, so 4 is the setting in the accepted range
nearest to the planned 50,000 cells (Run 01 of the run records). With the later
RTL changes, the copy of every bearer's mapping among them (section 6.4), and
the clock gating that Run 05 added, the frozen RTL had 67,310 standard cells
after synthesis (sign-off's figure ``synth_cells`` in Runs 13 and 14). The
owed-turn counts of the bearer round-robin (section 6.2) bring the RTL of
Release 1.4 to 80,713 (Run 18), which leaves out the 24 SRAM macros that the
synthesis log's count of 80,737 includes. The owing flags of each list's head
and second, the refused picks, the richest-slice fill and the deep rounds of
Release 1.5 (sections 5.3 and 6.2) bring the synthesis log's count to 86,429
(Run 20), and the lookup of a refilled second's owed turns and the three
fill classes of Release 1.6 (sections 6.2 and 6.3) to 88,500 (Run 21).
Cell counts are synthesis estimates. The state is given in the
following table.

============  =======================  ============================================================
State         Size                     Content
============  =======================  ============================================================
Cell credit   8 x 26 bits              signed byte credit
Slice state   8 x ``SLICES_PER_CELL``  active-list head, second and tail, list flags, owing flags
                                       of head and second, slice deficit (18 bits), slice quantum
                                       (16 bits)
Cell turn     8                        turn slice, previous turn slice, deep-round flag and the
                                       slice that began the round, head and second of the slice
                                       with the highest deficit
Bearer lists  512 entries              next-bearer pointer, on-list flag, non-empty flag, stale
                                       flag, owed turns (3 bits), copy of the enable, cell and
                                       slice
============  =======================  ============================================================

6.2 Policy
----------

The scheduler registers the grant port, the enqueue notifications, the
verdicts and the charges before using them. A grant adds ``mac_grant_bytes`` to
its cell's credit and each charge subtracts the descriptor's length. A grant
and a charge of one cell in the same cycle are both applied, and the sum is
limited to the range -2^25 to 2^25 - 1. A cell is eligible when its credit is
above zero and the front bearer of one of its slices holds a descriptor.
Eligible cells are served round-robin, one step a pick. While the front bearer
of a cell's turn slice waits for its rotation, that cell takes a pick only when
no other eligible cell can offer the front bearer of its turn slice.

Within a cell, slices are served by deficit round-robin. At the start of its
turn a slice's deficit is increased by its ``SLICE_QUANTUM``, each charge
subtracts the length, and the turn passes to the next non-empty slice when the
deficit is zero or below. A negative deficit is carried into the next turn, and
a positive one is dropped when the turn ends. The quantum is added in the cycle
in which the slice takes the turn. A slice whose deficit is still zero or below
then takes no primary pick, and the turn passes on in the next cycle.

Fill picks (section 6.3) are charged to the slice of the bearer picked. While
the turn slice is in debt, a cell's fill goes first to the listed slice with
the highest deficit, compared in steps of 256 bytes. When the slices of a cell
are all in debt, each turn adds one quantum and each fill takes from the
richest slice, so the deficits stay close together and the bytes of the slices
follow their quanta. When every listed slice of a cell is below -65,536, half
the floor of its 18-bit deficit, at a turn start, a deep round begins: each
turn start adds sixteen quanta instead of one, until the turn comes back to the
slice that began the round. No slice is served in a round in which every slice
is in debt, so a deep turn stands for sixteen such rounds, each slice gets as
many of them, and the deficits stay off their floor of -131,072.

Within a slice, bearers are served by deficit round-robin too. The bearer at
the front of the active list is picked. A charge that leaves its deficit at or
below zero ends its turn with ``charge_turn_end`` (section 5.3), adds its
``BEARER_QUANTUM`` for the next turn and moves it behind the other bearers of
its slice. Each quantum added is paired with one turn:

* a turn end whose rotation is dropped, or finds the bearer no longer at the
  front, leaves the bearer owing a turn. Such turn ends come from passes
  decided before the rotation of an earlier turn end and from fill picks of a
  bearer behind the front. A turn end of a bearer that is no longer at the
  front is owed at once, without planning a rotation;
* a charge that leaves the deficit at or below zero after the turn end's
  quantum credits more quanta at once, as many as its owed count can still
  hold, and the bearer owes a turn for each;
* a pick of a bearer whose deficit is below zero is refused (section 5.3). It
  takes no descriptor and ends the bearer's turn, which adds the quantum and
  owed turns as above. A bearer whose debt is more than its owed turns cover
  is so held back until its quanta have paid it;
* a bearer that owes a turn is passed over when it next reaches the front. A
  pop rotates it behind the others and pays one owed turn back, which takes no
  pick. On a list of two, a turn end of the front bearer while the bearer
  behind it owes, or of the bearer behind while the front owes, leaves both in
  place and pays one of the owing bearer's turns, since a pass-over and a
  rotation would give the same order. The pass is taken on the order that
  the list has when it is carried out, since a rotation planned a cycle
  before may have swapped the two. A pop candidate that loses the plan slot
  to a mapping write or a rotation is held and goes first in the next cycle.
  Until it is passed over, an owing bearer is offered only as a fill of the
  last resort.

A bearer owes at most seven turns. A turn end whose rotation is dropped while
the bearer owes seven is dropped with it. One that leaves its list owes none, since its deficit starts again from its
quantum. A bearer alone on its list, and a fill of the last resort, is never
refused, so that the scheduler stays work-conserving. The scheduler plans one
list operation a cycle, for a rotation, a pass-over, a pop of a head that is
not ready or a mapping write.

A charge leaves dequeue stage 2 three cycles after its decision and reaches the
credit and the slice deficit one cycle later. A bearer's turn end is registered
once more before its rotation, which takes one more cycle. A decision therefore
sees neither the charges nor the slice turn ends of the passes decided in the
four cycles before it, and not the bearer turn ends of those decided in the
five cycles before it. Until its rotation the bearer is offered only as the
last fill (section 6.3).

6.3 Blocked choice
------------------

The scheduler is work-conserving. When its choice is blocked by the two-cycle
rule, the front bearer of the turn slice waits for its rotation or owes a
turn, or the turn slice is in debt, the cycle goes first to the front bearer of
the turn slice of another eligible cell. Failing that, the eligible cells
offer fills, each cell's fill being the first of:

1. while its turn slice is in debt, the front bearer of the slice with the
   highest deficit (section 6.2), else the next bearer of that slice's list
   unless it owes a turn,
2. the next bearer of the turn slice's list, unless it owes a turn,
3. the front bearer of another non-empty slice of the same cell,
4. the front bearer of the slice whose turn has just ended,
5. while the turn slice is in debt, the front bearer of the slice with the
   highest deficit although its turn end is still being applied or it owes a
   turn, else the owing bearer behind it,
6. the front bearer of the turn slice although its turn end is still being
   applied or it owes a turn,
7. the owing bearer behind it.

Such out-of-turn picks are charged like any other. Fills 5 to 7 are fills of
the last resort, which dequeue delivers even to a bearer whose deficit is below
zero, as it does a pick of a bearer alone on its list (section 5.3). The
cells' fills are served round-robin in three classes, and a class is served
only when no cell offers one of the class before it:

1. the cells that have any of fills 1 to 4 free, even where their fill is
   fill 5 because it comes first,
2. the cells whose fill of the last resort takes a bearer that owes no turn,
   which is the front bearer whose turn end is still being applied,
3. every other cell with a fill.

A bearer in debt is so served out of turn only when the slot would otherwise
be lost, and the block stays work-conserving. With two backlogged bearers in
one cell, whether in one slice or two, it reaches one dequeue a cycle.

6.4 Mapping changes and disabled bearers
----------------------------------------

An enqueue notification carries the bearer's enable, cell and slice from the
``tail_table``. It sets the bearer's non-empty flag and appends an enabled
bearer that is on no list to the list of its cell and slice.

The scheduler keeps a copy of each bearer's enable, cell and slice, written by
every ``BEARER_CONFIG`` write. A write that disables a bearer on a list, or
changes the cell or slice of a bearer on a list, marks that bearer stale. A
stale bearer is not offered for any pick from its old list, whether primary,
fill or out of turn. No pass of it from the old list starts later than the
fourth cycle after the write reaches the scheduler, which is long before the
AHB-Lite write completes. Passes decided before then complete under the old
mapping, and their charges go to the old cell and slice.

A stale bearer leaves its old list when it reaches the front. This is done in
the background, in every cell whether or not the cell has credit, and takes no
pick from another cell. When it leaves, it is appended to the list of its new
cell and slice if it is enabled and holds descriptors. A disabled bearer joins
no list. It keeps accepting and holding descriptors and is still swept by its
timer, so no configuration loses or leaks an entry. A later write that enables
it lists it at once if it holds descriptors. The non-empty flag is not changed
by any of this, and a write that leaves a listed bearer enabled with the same
cell and slice has no effect. Release 1.7 does not meet this last rule: such a
write takes the scheduler's planning slot and can drop a turn-end rotation
(Corridor-TM Open Items, section 2.6).

A list is flagged when a write marks a bearer stale on it, and the flags are
cleared together in the cycle after the last stale bearer has left. A bearer
that moves up to second place from behind a removed head, on a flagged list, is
offered as a fill one cycle later, since its stale flag is looked up then. On a
list that is not flagged, and for the rotated head that becomes second on a
list of two or a bearer appended as second, the stale flag is known and the
bearer is offered at once. The owed turns of a bearer that moves up to
second from behind are looked up in the cycle of the removal, on every list.

How a stale bearer that is behind other bearers reaches the front differs
between the revisions, as the two following sections give. Everything else in
this section holds for every revision.

6.4.1 Base and ECO revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base (815 MHz) and ECO (850 MHz) revisions, a stale bearer that is
behind other bearers on its old list moves only when the bearers ahead of it
are served, passed over or leave. On the list of a cell without credit, it therefore waits
until that cell gets credit and the bearers ahead of it have been served or
have left. When software takes a cell out of service and remaps its bearers,
every remapped bearer that is not at the front stays on the dead cell's list
with its descriptors, and the sweep drops them when their timers expire. This
is the released behaviour of both revisions and stays so.

6.4.2 Remap revision
~~~~~~~~~~~~~~~~~~~~

The remap revision (850 MHz, Release 1.1) rotates, in the background, every
list that may hold a stale bearer, until the stale bearers have left. The
low-power revision has the remap revision's function (section 12.4), and this
section holds for it unchanged.

* Lists are flagged as in section 6.4, so a list that held a stale bearer
  stays flagged while any bearer is stale. A write to a bearer that is already
  stale flags the list of that bearer's previous mapping, which may not be the
  list it stands on. Such a list is only rotated for longer than it needs.
* A flagged list of two or more bearers asks for a pop at every chance,
  whatever its head. The pop rotates a head that is not stale to the tail of
  the same list (a head without descriptors leaves, as on any pop), and a
  stale head leaves as in the rule above. A pop whose head has been marked
  stale since it was chosen, or is marked in the cycle in which it is
  planned, is planned as a plain pop, so that the stale head leaves and is
  never carried to another list. The list pipeline's existing pop, rotation
  and append operations do this work. No pick is taken, and no credit,
  grant or deficit is charged or changed.
* A pop candidate that loses its slot to a mapping write or to a turn-end
  rotation is held, with its rotation, and goes first in the next cycle, as
  in every revision (section 6.2), unless the plan or the charge of that cycle is on its own
  list, which then moves its head anyway. While any bearer is stale, a list
  under a mapping write is not kept out of the choice. Each requesting list is
  then chosen once in every round of the requesting lists.
* From the fourth cycle after the last stale bearer has left, the remap
  revision behaves cycle for cycle as the released revisions do. The pop
  path sees the stale flags one cycle late, and pops already chosen finish.

The bound on the move counts core cycles from cycle 0, the cycle in which the
``BEARER_CONFIG`` write reaches the scheduler (``map_valid`` at the
scheduler's input). Let n be the number of bearers on the old list in cycle 0
(at most 512), M the number of further writes that mark a bearer of the same
list stale, and W the number of other mapping writes that reach the
scheduler before the bearer leaves. Then by the end of cycle

    B = 66 x (n + 13 + M) + 2 x W

the bearer is off its old list, and on the list of its new cell and slice if
it is enabled and holds descriptors (it is appended in the cycle it leaves).
The factor 66 is 2 x 32 + 2 for the 32 lists that 4 slices a cell give. With
L lists, which is 8 x ``SLICES_PER_CELL``, the factor is 2 x L + 2, so 194 at
12 slices a cell.
With n = 512 and no further writes, B is 34,650 cycles, 40.8 us at 850 MHz.
The bound holds whatever the credit and grants of the old cell, and whatever
the enqueues, the traffic of every cell and the mapping writes to bearers of
other lists:

* each pop of the old list, from its flag or from a head that is not ready,
  removes or rotates the bearer at its front, so the stale bearer moves up one
  place. It stands behind at most n - 1 others, plus at most 12 bearers that
  can come in front of it in its first cycles: those ahead of it when a pick
  decided before the write ends its turn, and those appended before that
  turn-end rotation;
* a requesting list is chosen by the round-robin pop arbiter at least once in
  every L - 1 choices of the others (31 at 4 slices a cell), a choice is planned within two cycles (one
  lost slot to a turn-end rotation, then it goes first), and the list's own
  candidate and plan take two more cycles, so the old list gets a pop at least
  once in 2 x L + 2 cycles. One pop more is counted for a pop that is dropped because
  a bearer was appended behind the stale bearer while it stood alone on the
  list, so that the plan's second no longer matches;
* a write that marks a bearer of the old list in the cycle in which that
  list's pop is planned turns the pop into a plain pop, which can cost the
  list one round, and any other mapping write takes one planning slot and
  can cost a waiting candidate one more lost slot, so two cycles a write.

RLC backpressure does not delay the move: background pops take no pick, and
backpressure only stops picks and so the turn-end rotations, which can only
delay a pop. A core reset empties every list and clears every stale bearer and
flag, as it does in the released revisions.

The remap revision's bench measures the move (``test=remap``); the list model
of section 15 checks the same rule at two lists and three bearers, with the
bound counted in that model's own terms.

6.5 Shares and bounds
---------------------

The policy gives the shares and bounds in the following table, in which a
maximum-length descriptor is 16,383 bytes. The lengths are assumed non-zero. A
zero-length descriptor is delivered but charges nothing, and the byte shares
do not hold for it.

==================================  ====================================================================
Case                                Result
==================================  ====================================================================
Two or more cells eligible          each eligible cell gets an equal number of picks, except for those
                                    that a cell passes to other cells while a rotation in its turn slice
                                    is pending (section 6.2) or while its only fills are of the last
                                    resort (section 6.3), and no pick is blocked by the two-cycle rule
Bearers of one slice (a)            bytes of each backlogged bearer in proportion to its quantum, within
                                    one quantum and five maximum-length descriptors per bearer (b)
Slices of one cell (a)              bytes of each backlogged slice in proportion to its
                                    ``SLICE_QUANTUM``, within one quantum and five maximum-length
                                    descriptors (c)
One cell eligible, one bearer       one dequeue every other cycle
One cell eligible, several bearers  one dequeue a cycle, and the front bearer gets every other pick, so
                                    bearer quanta of 9:1 give about 1:1
Cell credit                         never below 1 - 5 x 16,383 = -81,914 bytes
Bytes of a cell over an interval    at most its credit at the start, plus its grants, plus 5 x 16,383
==================================  ====================================================================

(a) With two or more cells eligible throughout.

(b) Where the bearer quanta are below the descriptor lengths, the row is
not met when a bearer's debt needs more owed turns than its count of seven
holds, more than its deficit floor of -32,768 keeps, or more list
operations than the one a cycle that the scheduler plans (section 6.2). It
is missed by a list of two at the reset quanta with 16,383- and 1,000-byte
descriptors, by lists of three and five bearers at quanta of 300 to 2,048
with 8,000-byte descriptors, whose bytes then follow the descriptor counts,
and with every cell backlogged. Corridor-TM Open Items, section 2.3, gives
the runs that meet it and those that miss it.

(c) The row is not met while another eligible cell offers only fills of
the last resort and the slices of the cell are in debt. The cell then takes
nearly every fill, each charged to a slice in debt, and the slice deficits
reach their floor of -131,072, so that the slice with the smallest quantum
gains the most (Corridor-TM Open Items, section 2.7).

The credit bound follows from the decision cycle, the three dequeue stages and
the scheduler's input register. Five picks of one cell can be decided on a
credit of one byte before the first charge arrives.

In the remap revision (section 6.4.2) the table holds while no bearer is
stale. While a bearer is stale, the flagged lists are rotated in the
background, at most once every three cycles each, so that the order of the
bearers of a flagged list no longer follows their turn ends:

* the rows on bearers of one slice and on the front bearer's share of picks do
  not hold for a flagged list. Each bearer keeps its deficit when it is
  rotated, and its next turn starts only when that deficit is spent, so the
  quantum shares hold again, within the bound of the table, once the list is
  no longer flagged;
* the rows on cells, slices, credit and bytes of a cell hold unchanged,
  because background pops take no pick and charge nothing;
* a flagged list's head under a pop is offered only as the last fill in the
  pop's cycle, as for any removal (section 6.3), and after each pop the new
  second bearer is offered one cycle late (section 6.4). A cell whose only
  backlogged list is flagged can therefore lose up to one pick in three while
  the list stays flagged. Cells whose lists are not flagged keep one dequeue
  a cycle.

7 Discard sweep
===============

7.1 Sweep order
---------------

The sweep has two bearer pointers, one for each ``head_table`` macro. Pointer
``p`` visits the 256 bearers of parity ``p`` in increasing bearer number and
wraps, and it uses only ``head_table`` macro ``p``. Both pointers start at
their lowest bearer in the cycle in which ``init_done`` rises (section 3.5),
and then work independently. When both need the timer table's read port or the
sweep's bank read path in one cycle, a pointer that has waited 32 cycles
(below) goes first, pointer 0 if both have, and otherwise the pointer that did
not use it last. Disabled bearers are swept like any other. A visit goes
through the steps in the following table.

======  ======  ==========================================================
Step    Cycles  Action
======  ======  ==========================================================
Scan    1       move on if the bearer's non-empty flag is clear, otherwise
                look up its head and timer once macro ``p`` is free
Head    1       head and timer arrive
Read    1       move on if the timer is 0, or after a drop if the head is
                unchanged, otherwise read the head entry's ``arrival``
                once the bank is free
Arrive  1       ``arrival`` arrives
Test    1       move on if the head is not expired
Drop    1 or    request a drop of (bearer, entry, timer) until the
        more    scheduler takes it
Done    3 or    wait for the drop pass to finish, then look the bearer up
        more    again
======  ======  ==========================================================

The head is expired when

    timer != 0  and  ((now - arrival) mod 2^14) >= timer

The sweep registers its decision to move on in the Head step, so a visit with
the timer off takes 3 cycles. It registers the age as the arrival comes in, so
its age can lag by one tick, which only keeps a head a little longer. Dequeue
tests expiry again with the current ``now`` before it executes a drop.

The lookup waits while dequeue stage 0 uses macro ``p`` or a status read takes
the tables, and the bank read waits while the bank serves dequeue. A pointer
that has waited 32 cycles for either asserts ``sweep_pick_hold``, so no pass
starts in the next cycle, and its macro is free one cycle after the hold and
its bank one cycle later. Each wait therefore lasts at most 34 cycles and costs
at most one pick slot. The sweep requests no drop while the free places of the
discard queue are no more than the drops in flight.

The non-empty flags are sampled a cycle early, so a bearer that receives its
first descriptor just as its pointer passes is visited one round later. After
a drop pass finishes, whether executed or not, the sweep looks the same bearer
up again. It moves on when the head is unchanged or the timer is off, and
otherwise tests the new head. A backlog of expired descriptors therefore leaves
at one drop per drop loop of ``L`` cycles, 9 without waits, rather than one
per sweep round.

7.2 Sweep round
---------------

A sweep round is the time in which a pointer visits all 256 bearers of its
parity. The following table gives its length, in core cycles, for the cases
that bound it.

==============================================  ============================
Case                                            Round of one pointer
==============================================  ============================
No bearer of the parity holds a descriptor      256
Every bearer holds a descriptor, timers off     256 x 3 = 768
Every bearer holds a descriptor, no waits       256 x 5 = 1,280
Every bearer holds a descriptor, macro busy     about 256 x (5 + 34) = 9,984
Bound, both waits of each visit at their limit  256 x (5 + 2 x 34) = 18,688
Added for each drop of a backlog                ``L``
==============================================  ============================

The third case arises when every backlogged bearer has the same parity, so
that dequeue stage 0 addresses macro ``p`` in every cycle. One pick slot is
then lost in every visit of about 39 cycles, which gives about 0.97 dequeues a
cycle. The figures measured for both cases are given in section 10.3.

7.3 Tick and age window
-----------------------

The tick counter ``now`` is 14 bits and advances once every
``TICK_DIVIDER + 1`` core cycles. The default divider of 814 gives a tick of
815 cycles, which is 1.0 us at 815 MHz (software writes 849 for 1.0 us at
850 MHz and 949 at 950 MHz). A divider written below the running count ends the current tick at
once. Timers are at most 2^13 - 1 = 8,191 ticks.

Ages are known only modulo 2^14 ticks, so an expired head must be seen before
its age reaches 2^14. The head becomes expired at an age of at most 8,191
ticks, which leaves 2^14 - 8,191 - 1 = 8,192 ticks for the sweep to reach it.
With a round of ``R`` cycles, the shortest safe tick is

    (TICK_DIVIDER + 1)  >=  R / 8,191

For the bound of 18,688 cycles this is 3 cycles. The register stores any value
below 3 as 3, a tick of 4 cycles, which tolerates rounds up to 32,764 cycles. A
round that also drops a backlog of ``N`` expired descriptors needs a tick of at
least (18,688 + N x L) / 8,191 cycles. The default tick tolerates any round the
block can produce.

Every descriptor whose age reaches its timer is dropped within one round plus
the drop loops of the expired descriptors ahead of it on its bearer, unless it
is delivered to RLC first or the discard port stalls. The scheduler does not
test expiry, and an expired descriptor picked before the sweep reaches it goes
to RLC. While the discard queue is full the sweep requests no drop. A stall of
the discard port longer than the age window lets a descriptor's age pass 2^14
ticks, after which it is taken for fresh and can be delivered to RLC. No
descriptor is lost or duplicated in either case.

8 Configuration path
====================

8.1 AHB-Lite slave
------------------

The AHB-Lite slave runs on ``clk_fabric``. The address phase is decoded
straight into the data-phase registers (``ahb_hreadyout``, ``ahb_hresp`` and
the request to the core), so that the first data-phase cycle can already be a
wait state. The registers ``ID`` and ``CORE_STATUS`` live in the fabric domain
and answer without wait states. All other addresses belong to the core domain
and are passed to it by a request and acknowledge handshake. Only aligned word
accesses are accepted, and any other access ends with ERROR and has no effect.

8.2 Crossing to the core
------------------------

Each core access crosses as a four-phase handshake. The request and the
acknowledge pass through two-flop synchronizers, while the address, the write
data and the response words are held stable in registers and cross without
synchronizers. The held words are loaded at the end of the first data-phase
cycle in which the crossing is idle, when the write data is valid, and the
request rises one fabric cycle later, for reads and writes alike. Without that
delay the core could sample the request and use the write data before it was
loaded. The held words are constrained to three quarters of a period of the
receiving clock, well below the two cycles that the request or the acknowledge
needs through its synchronizer.

The slave holds ``ahb_hreadyout`` low from the first data-phase cycle until the
acknowledge returns. The fabric side raises no new request until it has seen
the acknowledge of the last one fall. Without that wait the next access could
be answered with the response of the previous one.

The ERROR for a core that is not ready comes from the fabric side, from the
synchronized core-ready status that ``CORE_STATUS`` also shows. An access
waiting for its acknowledge ends with ERROR when core-ready is seen low, and
after that the slave answers core accesses with ERROR until it sees core-ready
high and the acknowledge low again. An access that arrives in the short window
between the two waits with ``ahb_hreadyout`` low.

The core side takes no request while its domain is in reset or its tables are
initializing, because its capture of a request also needs ``init_done``. A
request that the core acknowledged just before a core reset can still be high
at the core when the reset ends. Taken again, it would be acknowledged a
second time, and that acknowledge could complete a later access. ERROR for a
core that is not ready therefore comes from the fabric side alone.

The initialization must keep core-ready low for longer than the fabric side
takes to react to it plus the fall of a request through the core synchronizer,
about 20 core cycles. The 128 cycles of the table initialization meet this with
a wide margin, and core-ready rises only after them.

8.3 Table access
----------------

A configuration access to a bearer uses the table ports that the pipelines
leave free, as given in section 3.3. A status read takes both counts, the
mapping, the quantum and the timer of the bearer in one cycle, so the
occupancy it returns is consistent. The counts are registered before the
occupancy is formed, and the read completes two cycles after it takes its
ports. A ``BEARER_CONFIG`` or ``BEARER_QUANTUM``
write uses the write port of the macro that enqueue stage 2 leaves free, and a
``BEARER_TIMER`` write uses the timer table's own write port.

An access that has waited ``WAIT_LIMIT`` = 32 cycles for its ports forces a
free cycle. A write asserts ``enq_hold`` so that no enqueue reaches stage 2 in
the cycle it needs. A status read first asserts ``table_pick_hold``, so that no
pass starts in the next cycle, and then ``enq_hold`` if enqueue stage 1 still
needs its macro. A configuration access therefore completes in the tables
within 36 core cycles, at the cost of at most one enqueue slot and one pick
slot. Without the limit, PDCP sending bearers 0 and 3 alternately, which share
the even macros, would keep a write to bearer 0 waiting and hang the bus.

9 Resets
========

9.1 Reset synchronization
-------------------------

Each port reset is synchronized in its own domain by a three-flop synchronizer
into an active-high synchronous reset, with assertion and release both
synchronous. No flop of the block has an asynchronous reset, because the kit's
scan flops have none, and an asynchronously cleared handshake output could
change inside a neighbour's setup window. The handshake outputs ``pdcp_ready``,
``rlc_valid`` and ``discard_valid`` are flops cleared by the synchronized core
reset and change only on a clock edge. In ``test_mode`` the synchronizers
are bypassed and the internal reset follows the port directly.

The synchronized reset is asserted after the third clock edge that samples the
port reset low, and all registers of the domain are cleared at the fourth. The
domain is in reset from that fourth edge until the first edge at which the
synchronized reset is released again, three edges after the port reset is
sampled high. Both clocks must run while either reset is asserted.

The fabric synchronizer has a second chain of two flops on the same port
reset, whose output warns the AHB slave of a coming reset after the second
edge that samples the port reset low, one edge before the domain enters
reset. The slave ends a wait state under the warning (section 9.2), so that
no data phase is in its wait states at the edge at which the domain enters
reset, whatever state the slave powered up in. No stage of the three-flop
chain feeds anything but the next stage, and the warning is a synchronizer
output of its own. In ``test_mode`` the warning is held low.

9.2 Reset of one domain
-----------------------

The following table gives what a reset of each domain alone does. The state
seen at each port after a reset is given in the Corridor-TM Interface document,
section 6.

==================  ================================================  =============================================
Effect              Core reset alone                                  Fabric reset alone
==================  ================================================  =============================================
State cleared       every queue, list, credit, deficit, pipeline and  AHB slave and the fabric side of the crossing
                    the core side of the crossing
Descriptors held    lost without a report, including those accepted   kept, traffic continues
                    in the cycles before the domain entered reset
Tables              reinitialized to the reset values in 128 cycles   unchanged
Core registers      ``TICK_DIVIDER``, ``SLICE_QUANTUM`` and every     unchanged
                    bearer register return to reset values
PDCP, RLC, discard  ``pdcp_ready`` low until ``init_done``,           unaffected
                    ``rlc_valid`` and ``discard_valid`` low
MAC grant           grants while in reset are lost                    unaffected
AHB access          ERROR while in reset or initializing, an access   ERROR for an access whose data phase is in
                    in flight ends with ERROR, or OKAY if the core    its wait states under the warning of section
                    acknowledged it before the reset                  9.1 or open when the domain enters reset, and
                                                                      the core side still completes it if it had
                                                                      taken the request
==================  ================================================  =============================================

Resets of the two domains may start and end in any order and at any cycle of a
configuration transfer. The handshake returns to idle, and no access is done
twice or lost without an ERROR response. Around a fabric reset, the slave
answers an address phase as the following table gives, with the edges counted
as in the Corridor-TM Interface document, section 6.1. ERROR there means that
the access may or may not have taken effect.

================================================  ==========================================
Address phase                                     Response
================================================  ==========================================
before the second edge that samples the port      as usual if its data phase ends at that
reset low                                         edge or before, or if the core's answer
                                                  arrives in the cycle after it, else the
                                                  two-cycle ERROR from that edge
at the second or third edge that samples the      as usual for an access that needs no wait
port reset low                                    state, else the two-cycle ERROR in its
                                                  first two data-phase cycles, no access
at the edge at which the domain enters reset,     two-cycle ERROR, no access
or at any later edge while it is in reset
at the edge at which the domain runs again, or    as usual
later
================================================  ==========================================

The warning of section 9.1 rises after the second edge that samples the port
reset low. From then on, a data phase in its wait states shows the first
ERROR cycle at once and the second at the next edge, and the slave starts no
request to the core, so the two-cycle ERROR is over by the edge at which the
domain enters reset. With ``test_mode`` high the warning stays low, and a
data phase open at the first edge of the reset ends with the two-cycle ERROR
from that edge.

9.3 Minimum reset lengths
-------------------------

Each reset must be long enough for its synchronizer to act, for one clearing
edge of the registers in its domain, and for the handshake to be cleared on
both sides. The synchronizer passes each cycle in which the port reset is
sampled low, so a reset that is sampled low once clears its whole domain.

The handshake sets a longer rule for the fabric reset. A request that the
fabric side drops in its reset can still be taken by the core, which then
performs it once and acknowledges it. The synchronized fabric reset must last
until that acknowledge can no longer arrive after the reset has ended, which
the handshake model shows to be 3 fabric cycles (it fails at 2). One more cycle
covers the uncertainty of the first synchronizer flop. The core reset needs no
such time, because the fabric side sees the core leave the ready state during
the initialization that follows a core reset. The following table gives the
rules and the resulting lengths, with both clocks running.

================  =======================================================  ============================
Reset             Rule                                                     Minimum length
================  =======================================================  ============================
``rst_core_n``    one synchronized cycle, plus one cycle for the first     2 core cycles
                  synchronizer flop
``rst_fabric_n``  three synchronized cycles, plus one cycle for the first  4 fabric cycles (10 ns)
                  synchronizer flop
================  =======================================================  ============================

The testbench applies each reset at exactly its minimum length, alone and
together with the other. After the core reset is released, ``CORE_STATUS``
bit 0 rises once the tables are initialized, at least 128 core cycles later.

10 Throughput and latency
=========================

10.1 Rates
----------

With RLC ready and credit in every cell, the block accepts one enqueue and
issues one dequeue a cycle. The following table lists the conditions that take
a slot.

===================================================================  ========================================
Condition                                                            Cost
===================================================================  ========================================
One eligible bearer                                                  one dequeue every other cycle
Bearer found empty at the front of its list                          one pick slot
Pass of a bearer emptied by an earlier pass                          one pick slot
Pick refused, its bearer's deficit below zero (section 5.3)          one pick slot, at every bearer quantum
                                                                     (Corridor-TM Open Items, section 2.8)
Sweep pointer waiting 32 cycles                                      one pick slot (one in about 39 at worst)
Configuration access waiting 32 cycles                               one enqueue slot, one pick slot or both
Recycle queue at five entries                                        one pick slot for each cycle of hold
Posted-write queue without room (``post_ready`` low)                 one enqueue slot for each cycle
Store nearly full, every free entry in a recent or offered bank      enqueue waits up to four cycles
Store full (3,584 descriptors held)                                  enqueue stops until an entry is released
RLC queue full or no credit                                          no picks, drops continue
===================================================================  ========================================

10.2 Latency
------------

An enqueue to an empty bearer of an eligible cell is transferred on the RLC port
8 cycles after its PDCP transfer without contention, against the limit of 10.
The following table counts the cycles from the PDCP transfer as cycle 0.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
0      PDCP transfer (``pdcp_valid`` and ``pdcp_ready`` high), enqueue stage 0
1      enqueue stage 1, tail lookup and allocation from the PDCP register
2      enqueue stage 2, store write posted, counts written, scheduler notified
3      scheduler registers the notification and lists the bearer
4      scheduler decision, registered as the stage-0 bundle
5      dequeue stage 0, table lookup
6      dequeue stage 1, bank read addressed at the head
7      dequeue stage 2, word forwarded from the posted write and pushed to RLC
8      ``rlc_valid`` high from the output register, transfer with ``rlc_ready``
=====  ========================================================================

An emitted descriptor is loaded straight into the RLC output register when the
queue behind it is empty. Counted inclusively, from the PDCP cycle to the RLC
cycle, the latency is 9 cycles.

10.3 Measured figures
---------------------

The top-level testbench prints the figures in the following table. Every
random choice of its stimulus is drawn from a stream of its own: PDCP traffic,
RLC ready, discard ready, random grants, periodic register reads, core reset
offsets, fabric reset offsets and the sweep probes. Each stream is a xorshift
generator seeded from the run's ``+seed`` and the stream's number, so the seed
changes every stream and no draw depends on the simulator's own random
generators. A run ends with a line that gives the digest and the number of
draws of each stream. The runs were tried with seeds 1 to 8, and a figure that
varies with the seed is given as about. The figures are cycle counts of the RTL
with the project's own macro models, which are functional only and carry no
timing.

==============================  ===============================  ==================
Figure                          Value                            Run
==============================  ===============================  ==================
``enqueue_rate``                1.000 a cycle                    ``test=workload``
``dequeue_rate``                1.000 a cycle                    ``test=workload``
``sweep_round``                 about 630 cycles                 ``test=workload``
``empty_bearer_latency``        8 cycles                         ``test=latency``
``group_latency_max``           10 cycles                        ``test=latency``
``parity_dequeue_rate``         0.978 a cycle                    ``test=parity``
``parity_sweep_round``          about 1,810 cycles               ``test=parity``
``store_capacity``              3,586 descriptors                ``test=store``
``bank_pattern`` rates          1.000 enqueues, 1.000 dequeues   ``test=store``
``two_slice_dequeue_rate``      1.000 a cycle                    ``test=sched``
``busy_write_wait``             24 wait states (fabric cycles)   ``test=config``
==============================  ===============================  ==================

The two sweep figures are the longest time by which an expired head outlived
its timer before the sweep dropped it, with 128 bearers backlogged, half of
each parity, and with 32 bearers of one parity. The grouped latency is the
longest of the descriptors sent to one bearer in pairs and triples a few cycles
apart, and it reaches the limit of 10 cycles exactly. The store capacity counts the 3,584 entries of the store
and the PDCP register and its skid entry. The bank pattern uses bearers 0, 16
and so on to 496, whose tails all start in bank 0.

11 Floorplan
============

11.1 Outline
------------

The outline is a 1.4:1 rectangle at 56% utilization, computed from a
synthesized cell area and fixed at RTL freeze. The frozen outline was written
by ``make outline`` from the netlist of the frozen RTL (Corridor-TM Releases,
section 11), and it is derived in the following table.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Bank, ``fakeram_256x64``           16.72 x 42.00 um, 702.2 um2
Table, ``fakeregfile_128x64``      8.36 x 33.60 um, 280.9 um2
Macros, 16 banks and 8 tables      13,483.0 um2
Standard cells, frozen netlist     10,760.1 um2 (estimate)
Core at 56%, on whole rows/sites   246.078 x 175.770 um (43,253.1 um2)
Core margins                       1.512 um (28 sites), 1.080 um (4 rows)
Die                                249.102 x 177.930 um (44,322.7 um2)
=================================  ===========================================

The first outline, from the first synthesis at four slices per cell (8,955
um2 of standard cells, a die of 240.03 x 171.45 um), was used up to Run 05 of
the run records, and its placement in Run 03 reached 62.0% utilization. The
frozen RTL had 67,310 standard cells after synthesis (sign-off's
``synth_cells``, Runs 13 and 14), and the RTL of Release 1.4 has 80,713 on
the same outline (Run 18), which starts it at 59.9% of the core. Cell counts
and areas are synthesis estimates.

11.2 North band
---------------

The sixteen banks, whose pins lie on one vertical edge on M4, form a block of
four quads along the north edge, quad 0 in the west. A quad is two banks high
and two wide. Its left column is mirrored (MY) so that the pins of both columns
face a shared vertical channel, and the quad's first-level 4:1 read muxes and
write drivers sit in that channel and at its south mouth.

Each channel carries the quad's three read paths (90 bits), its write data and
the addresses of its four banks, about 260 signals. The vertical layers M3, M5
and M7 give about 64 tracks per um together. At half of them usable the channel
is about 9 um wide. The final width is set from the first global route's
congestion map.

The table macros are stacked two high at the ends of the band, 67.2 um of its
84 um height, in five columns. The two ``tail_table`` macros form one column at
the west end, mirrored so that their pins face the ``timer_table`` across a
6 um channel, next to enqueue and the sweep. At the east end, next to dequeue,
the ``deficit_table`` faces the last quad, and the column of the two
``head_table`` macros, mirrored, faces the column of the two ``quantum_table``
macros across a second 6 um channel. The following table gives the widths
along the north edge.

==================================  ==========
Item                                Width (um)
==================================  ==========
Eight bank columns, 8 x 16.72       133.8
Five table columns, 5 x 8.36        41.8
Three table channels, 3 x 6         18.0
Snapping to the manufacturing grid  1.3
Four quad channels, about 4 x 12.9  51.6
Total                               246.8
==================================  ==========

The quad channels take what the rest leaves, about 12.9 um each on the core of
246.834 um (Run 08) against the 9 um estimated above, less the M4 wide-metal
spacing kept at quad seams (0.128 um) and between stacked banks (0.096 um), and the floorplan stops if less than 5 um would remain. In a
single row the tables would need three more columns (25 um), which the channels
cannot spare. Macros are placed R0 or MY only, on the manufacturing grid, with
halos and soft blockages in the channels.

11.3 South band
---------------

The south band holds the logic in the order of the data flow. Enqueue and the
sweep are in the west, the posted-write queue and crossbar under the bank
block, dequeue in the centre-east and the scheduler in the east, next to the
grant and RLC ports. The second-level bank mux, the forwarding mux and the head
register sit centrally below the bank block, so that each bank is within about
100 um of the loop. The AHB slave and its synchronizers are in the south
centre.

11.4 Pins
---------

Pins are placed by edge as in the following table.

=====  ==========================================================
Edge   Pins
=====  ==========================================================
West   ``pdcp_*``, ``discard_*``
East   ``rlc_*``, ``mac_grant_*``
South  ``ahb_*``, ``clk_core``, ``clk_fabric``, ``rst_core_n``,
       ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
North  none
=====  ==========================================================

12 Power and clocks
===================

12.1 Power grid
---------------

Signal routing stays on M1 to M7. The grid is built from the layers in the
following table, with the block's supply pins on M9.

======  =============================================
Layer   Use
======  =============================================
M1, M2  standard-cell rails
M5, M6  straps over the standard cells
M5      macro grid joining the macros' M4 supply pins
M7      straps joining M6 to M8, a supply pair inside every macro column
M8, M9  block straps, supply pins on M9
======  =============================================

12.2 Power and IR-drop budget
-----------------------------

Sign-off computes the block's power from the final netlist and its parasitics,
on the sustained workload (``test=workload``) in mode ``func`` at TT. A macro's
figure has two parts. Its Liberty power is almost all the energy of its clock
pins, 2.69 pJ a cycle on each of the 32, with the macro's leakage. Sign-off
then adds to each macro instance the fixed figure that the block's limits give
with the IR-drop target, 3.5 mW for a bank and 2.5 mW for a table macro at 850
MHz, 76.0 mW for the 24 macros. The following table gives the figures of the
released revisions from their sign-off runs of Run 15. The standard-cell rows
are sign-off's clock, sequential and combinational figures, and the Liberty row
is the sum of the 24 macros in the power check's instance table, which is the
check's macro figure less the added 76.0 mW. The macro figures rest on
typical-only views and are estimates.

=============================  =====  =====  =====
Power (mW, workload at TT)     Base   ECO    Remap
=============================  =====  =====  =====
Core clock (MHz)               815    850    850
Macros, Liberty                73.5   76.5   76.5
Macros, added by sign-off      76.0   76.0   76.0
Standard cells, clock          7.8    8.1    8.1
Standard cells, sequential     4.8    4.9    5.0
Standard cells, combinational  5.4    5.6    5.6
Standard cells in all          17.9   18.6   18.7
Block                          167.4  171.1  171.2
=============================  =====  =====  =====

On the RTL of Release 1.4 the block figures are 170.3, 174.2 and 174.4 mW
(Run 18). Its breakdown was not taken again.

The three parts move with activity in different ways:

* The macros' Liberty power follows the clock edges that reach their clock
  pins. In the base, ECO and remap revisions every macro clock runs in every
  cycle, and the wrappers stop only the enable pins, so this part is fixed per
  cycle whatever the traffic: 32 x 2.69 pJ a cycle is 70.2 mW at 815 MHz and
  73.2 mW at 850 MHz, and leakage adds 3.1 mW and the other pins about
  0.2 mW. In the low-power revision a clock pin is charged only in the cycles
  in which its port is enabled (section 12.4), so this part follows each
  port's access rate. On the remap revision's workload in Run 15 a bank's
  enable is high 10% to 13% of the time, and a table port's from 1% (the
  timer table's write port) to 65% (both ports of the deficit table).
* The added figure is fixed per instance. It does not change with the clock,
  the activity or the revision.
* The standard cells' power follows their activity and the clock frequency.

The low-power revision's figures are recorded with its sign-off run.

Static drop is held to 3% of the supply on each rail, which is 21 mV at the
nominal 0.7 V. The drop of the SoC grid to the block's M9 pins adds to the
block's own, and the limit is shared. The block is designed for 1.5% (10.5 mV)
from its M9 pins to any cell or macro pin, and the SoC grid is given the
other 1.5%. The drop is computed from each instance's whole figure, its
Liberty power on the workload and, for a macro, the added figure on top. The
3.5 and 2.5 mW that the target names for each macro therefore enter the drop
in addition to the macros' Liberty power, which is more macro power than the
target states. The following table derives the block's current at 0.7 V from the
remap revision's figures, the highest of the released revisions.

=================  ============  ==========  ==========  ========
Load at 850 MHz    Liberty (mW)  Added (mW)  Power (mW)  Current
=================  ============  ==========  ==========  ========
16 banks           38.8          56.0        94.8        135.4 mA
8 tables           37.7          20.0        57.7        82.5 mA
Standard cells     18.7          0.0         18.7        26.7 mA
Block              95.2          76.0        171.2       244.6 mA
=================  ============  ==========  ==========  ========

The bank block carries 94.8 mW on about 38% of the die, and the M5 macro grid
and the M8 and M9 straps over the north band are the densest of the grid.

The drop is computed with the supply fed at the block's own pins, 12 VDD and
12 VSS pin shapes on the M9 straps, each taken as an ideal source. The drop of
the SoC grid up to those pins is the SoC's share of the budget. The measured
drop is recorded with each routed run. In Run 15 it was 0.97% on VDD and 1.10%
on VSS in the base revision and 1.00% and 1.13% in the ECO and remap
revisions, all at the head table macro in the north-east corner. The
low-power revision's drop is computed in the same way from its own figures
and recorded with its sign-off run.

12.3 Clocks
-----------

The core clock enters in the south centre and is built as one tree, which also
carries the 32 macro clock pins (one on each bank, two on each table macro).
Each macro is fed by a buffer of its own beside its clock pins, from a tree net
chosen so that the pins land near the registers' mean arrival. In the base, ECO
and remap revisions the macro clock pins hang on that buffer's net and are
clocked in every cycle. In the low-power revision each pin is driven by a
clock gate of its own between the buffer and the pin (section 12.4). The
fabric clock has its own small tree around the AHB slave. Clock gates are
inserted by synthesis on register enables, and instantiated through the
``clock_gate`` wrapper where a whole unit or a macro clock pin is gated. In
``test_mode`` all clock gates are enabled.

12.4 Macro clock gating
-----------------------

In the low-power revision every macro clock pin is driven by a clock gate of
its own, so that a macro's clock-pin energy (section 12.2) is spent only in
the cycles in which its port is used. Each gate is a ``clock_gate``, the kit's
integrated clock gate, with ENA on the port's enable and SE on ``test_mode``.
The revision's copies of the macro wrappers hold the gates, one in
``desc_bank_ram`` (``u_clock_gate`` on ``clk``) and two in
``bearer_table_ram`` (``u_read_gate`` on ``rclk``, ``u_write_gate`` on
``wclk``), and drive the macros' enable pins as the released wrappers do. The
layout swaps the wrapper's ``ICGx1_ASAP7_75t_R`` for ``ICGx5_ASAP7_75t_SL``,
which drives the macro pin in about 45 ps at SS against about 65 ps for
``ICGx3_ASAP7_75t_L``, and places each gate beside its macro's clock pin. The
tree feeds the gates of one macro through one buffer. Its feed is the tree net,
one to four levels above the macro's nearest leaf buffer, that brings the
macro's clock pins nearest the mean clock arrival of the registers at the slow
corner on the clock-tree stage's estimated wires, so that each gated macro is
balanced against the registers as the ungated macros of the released revisions
are. The levels are coarse steps of about 30 ps of buffer and wire, and the
arrivals reached are recorded with the revision's sign-off run. The revision
keeps the released outline, macro places, pins and power grid, and in
everything else it is the remap
revision.

12.4.1 Enables
~~~~~~~~~~~~~~

A gate takes the enable that its macro port takes, before the ``test_mode``
qualifier. The enable is formed in the cycle of the access from that cycle's
stage registers, and the gate passes the clock edge that ends the cycle, at
which the macro samples the access. A bank's enable is the OR of the four
accesses of section 4.2, and it is high in the cycles in which the bank is read
or written. A bank that holds a queued write is enabled in every cycle until
the write issues, for the write or for the read that takes the bank. The
following table gives the accesses that enable each of the 32 pins and the
cycle in which each enable is high, in the terms of sections 3.3, 4, 5, 7
and 8.3.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Pins (gate)
     - Accesses
     - Cycle
   * - ``clk`` of banks 0 to 15 (``u_clock_gate``), 16 pins
     - dequeue read, sweep read, queued write (issued, or waiting behind a
       read of the bank), free-list upkeep read
     - dequeue stage 1, sweep Read step when granted, every cycle from the one
       after the post (enqueue stage 2) or push until the write issues, the
       allocator's pop of the bank's free list (section 4.1)
   * - ``rclk`` of ``head_table`` 0 and 1 (``u_read_gate``)
     - dequeue lookup, status read and sweep lookup of a bearer of the macro's
       parity
     - dequeue stage 0, the status read's grant, sweep Scan step when the
       lookup is taken
   * - ``wclk`` of ``head_table`` 0 and 1 (``u_write_gate``)
     - head and count write of every pass not cancelled, pick or drop,
       initialization
     - dequeue stage 2, initialization (section 12.4.4)
   * - ``rclk`` of ``tail_table`` 0 and 1
     - tail lookup of an enqueue, status read
     - enqueue stage 1, the status read's grant
   * - ``wclk`` of ``tail_table`` 0 and 1
     - tail and count write of an enqueue, ``BEARER_CONFIG`` write in the
       macro that enqueue stage 2 leaves free, initialization
     - enqueue stage 2, the write's grant, initialization
   * - ``rclk`` of ``quantum_table`` 0 and 1
     - dequeue lookup, status read
     - dequeue stage 0, the status read's grant
   * - ``wclk`` of ``quantum_table`` 0 and 1
     - count copy write of an enqueue, ``BEARER_QUANTUM`` write in the macro
       that enqueue stage 2 leaves free, initialization
     - enqueue stage 2, the write's grant, initialization
   * - ``rclk`` of ``deficit_table``
     - dequeue lookup of every pass, pick or drop
     - dequeue stage 0
   * - ``wclk`` of ``deficit_table``
     - deficit write of every pick, initialization
     - dequeue stage 3, initialization
   * - ``rclk`` of ``timer_table``
     - sweep lookup, status read
     - sweep Scan step when the lookup is taken, the status read's grant
   * - ``wclk`` of ``timer_table``
     - ``BEARER_TIMER`` write, initialization
     - the write's grant, initialization

12.4.2 Enable timing
~~~~~~~~~~~~~~~~~~~~

The gate's latch is open while its clock is low and closed while it is high.
Its enable may therefore change while the clock is high, and must be settled
before the rising edge at the gate's own clock pin. That pin lies earlier in
the tree than the macro pin, by the gate's delay, so the enable has less time
than the macro's own enable pin had in the released revisions. With T the
core period, U the setup uncertainty of 35 ps, C_gate and C_macro the clock
arrivals at the gate's clock pin and at the macro's clock pin, D_gate =
C_macro - C_gate, and S_gate and S_macro the setup of the gate and of the
macro's enable pin, the two rules are

    enable at the gate's ENA    <=  C_gate + T - U - S_gate

    enable at the macro's pin   <=  C_macro + T - U - S_macro

The gate's enable thus has D_gate + S_gate - S_macro less time than the
macro's enable. The kit's slow-corner Liberty (SS, 0.63 V, 100 C) gives the
values in the following table for ``ICGx5_ASAP7_75t_SL`` and the macros, before
derates, with the transitions of both pins as given.

====================================================  ==========================
Item                                                  Value (ps)
====================================================  ==========================
S_gate, enable rising, transitions 10, 20, 40 ps      39.3, 39.9, 42.3
S_gate, enable falling, transitions 10, 20, 40 ps     32.4, 31.0, 37.5
D_gate, rising, 20 and 40 ps clock, 23 fF load        40.5, 43.5
S_macro, ``ce_in``, ``ren_in``, ``wen_in``            50.0
====================================================  ==========================

At 20 ps transitions the gate's enable has about 30 ps less than the macro's
enable. The bank enables are the tightest, because the dequeue read's bank
comes from the ``head_table`` word in dequeue stage 1 (the second path of
section 13.1), and the sweep read's grant and the allocator's choice of the
bank to pop both wait for the compare against that bank. Every other enable
is formed from stage registers, grants and bearer parities, with no macro
output in its path. In the low-power revision the hold check at the gate gains
the gate's delay, because the registers that launch the enable are clocked
near the macro pin's arrival. In the 950 MHz revision a macro may be clocked
up to 60 ps after the registers' mean (section 13.3.4), which puts its gates'
clock pins after the registers too, and the gates may take the L or R Vt of
``ICGx5``, whose delay is longer than the SL cell's above. The enable checks
at every gate are then timed as they stand by sign-off, and the macro clock
report lists each gate's worst enable path. The measured slacks are recorded
with each revision's sign-off run.

12.4.3 Stopped clocks
~~~~~~~~~~~~~~~~~~~~~

Each gate's enable is the net that drives its macro's enable pin before the
``test_mode`` qualifier. In a cycle in which its gate holds the clock low, a
port therefore behaves as a port with its enable low in the released
revisions: nothing is written, and the
read port's output holds the word of its last read (section 3.4). In a cycle
whose enable it took, the gate passes a whole clock pulse with the same delay
whatever the cycles before it, so the first access after a reset or after any
number of stopped cycles sees a normal clock edge. The two gates of a table
macro are of one cell on one buffer net, so its read and write clocks keep one
edge, as on the single net of the released revisions, and a read of a row
written in the same cycle still returns the old word.

The logic uses a macro's output only in the cycle after the read that produced
it (section 5.1). Where a later cycle needs an earlier word, as the repeated
pass and the forwarding of sections 5.3 and 5.6 do, it takes the word from its
own registers. Head forwarding and the rules of sections 3.4 and 5.6
therefore hold unchanged.

12.4.4 Test modes and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SE is tied to ``test_mode``. In ``shift`` mode, and in any cycle with
``test_mode`` high whatever ``scan_en``, every gate passes the clock in every
cycle, and the wrappers hold the macros' enables low (section 3.4). The
macros therefore stay idle and keep their contents, as in the released
revisions (section 14). In functional operation ``test_mode`` is low and the
gates follow their enables. The gates' own faults (enable, test enable and latch)
cannot be tested by scan, because SE is high in every test pattern. ``test_mode``
must change only while the core domain is held in reset, and a core reset must
follow test mode before functional operation, so that no access starts from the
register values that the chains left.

The gates have no reset and need none, because each latch takes its enable in
every low phase of the clock. Their enables come from registers with a
synchronous reset (section 9.1). After the edge at which the core domain enters
reset, the bank enables and all table read enables are low, so no bank clock
and no table read clock reaches a macro while the domain is in reset, or
after it until the first access. The table write clocks are the exception.
The initialization strobe of section 3.5 is a register that the reset sets, so
the eight write clocks run in every cycle of the reset, writing row 0 with its
reset value, and in the 128 cycles of the initialization that follows. They
stop when ``init_done`` rises, until the first table write. Before the edge at
which the domain enters reset, the enables act as in operation. A fabric reset
does not reach the gates.

13 Timing budgets
=================

13.1 Dequeue loop
-----------------

The path from a bank output through the two levels of the bank mux and the
forwarding mux into the head register must close in one core cycle. The
following table derives the time left for its wires and muxes at the three
clock frequencies. The macro figures rest on the kit's typical-only SRAM views
and are estimates.

============================================  =======  =======  =======
Item (ps)                                     815 MHz  850 MHz  950 MHz
============================================  =======  =======  =======
Clock period                                  1,226.9  1,176.4  1,052.6
Setup uncertainty                             -35.0    -35.0    -35.0
Bank clock to output, 218 ps with 10% derate  -239.8   -239.8   -239.8
Head register setup (estimate)                -30.0    -30.0    -30.0
Skew allowance, macro clock pin to register   -30.0    -30.0    -30.0
Left for wires and muxes                      892.1    841.6    717.8
Same, before the 5% derate                    849.6    801.5    683.6
============================================  =======  =======  =======

That time is allotted as in the following table. The allotment is the same at
every frequency, so the 850 MHz revisions keep 151.5 ps of margin on this
path and the 950 MHz revision 33.6 ps.

==========================================  ======
Allotment (ps, before derate)               Budget
==========================================  ======
Channel wire and first-level 4:1 mux        200
Buffered route to the centre, up to 100 um  200
Second-level 4:1 mux                        150
Forwarding mux, registered selects          100
Margin at 815 MHz                           199.6
Margin at 850 MHz                           151.5
Margin at 950 MHz                           33.6
==========================================  ======

The bank launches this path, so a bank clocked early adds to the margin and a
bank clocked late spends it. The skew allowance covers a bank clock up to
30 ps after the head register's, and the 950 MHz revision's clock plan
(section 13.3.4) therefore places no bank later than 30 ps after the
registers' mean.

Two paths follow the loop closely. The head register drives the bank address
of a repeated pass, and a ``head_table`` word drives the bank address of a new
pass in stage 1. Both end at a bank's address pins (50 ps setup, 55 ps with
derate), and the second starts at a table macro's output. Both get the
registered-select treatment of the loop.

13.2 ECO headroom
-----------------

The 850 MHz revision is reached by timing ECO rounds on the routed base
database. Each round touches at most 4% of the standard-cell instances and
moves none by more than 5 um, keeping macros, pins, grid and clock tree. The
base is placed with whitespace along the loop and the port paths, and keeps its
SLVT share well under the 28% cap. The slack histogram at 1.1764 ns is recorded
with each routed run, in the log of the ECO round that starts from it. A round
repairs only where setup or hold at the revision's clock is under 5 ps, on the
base's own extraction, and holds the clock tree's nets and cells.

Each round is proved equal to the frozen netlist by the checks in the
following table, which run on the round's routed DEF. The revision has one
round, so its sign-off covers every round. A second round would start from the
first round's database and need its own run of these checks.

=====================================  ===========================================================
Check                                  What it holds to the frozen design
=====================================  ===========================================================
Sign-off ``equiv``                     ports, outputs, register next states, clocks, resets and
                                       macro inputs of the routed netlist against the frozen
                                       synthesized netlist, with ``scan_en`` at 0
Sign-off ``rtl``                       the frozen synthesized netlist against the RTL
Sign-off ``frozen``                    ports, logic, clock tree, placement, pins, pin order and
                                       outline against the base DEF
``scripts/check_eco.py``               cells touched (at most 4%) and moved (at most 5 um), each
                                       macro's master, place and orientation, and the ``VDD`` and
                                       ``VSS`` wiring shape for shape, against the base DEF
``scripts/check_vt_mix.py``            SLVT share of the revision's cells (at most 28%)
=====================================  ===========================================================

The remap revision is a functional ECO of the ECO revision's routed
database, so its function differs by design and ``frozen`` does not keep
``logic``. Its patch is proved by sign-off's ``equiv`` against the
revision's own synthesized netlist and by ``rtl`` against the patched RTL.
``frozen`` keeps ports, clock tree, placement, pins, pin order and outline
against the ECO revision's DEF, with the removed cells and the new registers'
clock pins as its exceptions, and ``scripts/check_eco.py`` bounds the cells
touched and moved against the same DEF.

13.3 950 MHz revision
---------------------

The 950 MHz revision (``corridor_tm-950``) is the low-power revision's RTL
built anew from synthesis at a core clock of 1052.6 ps, on the released
outline, pins, macro places and power grid. The fabric clock, scan shift at
100 MHz, the port budgets and the uncertainties and derates are those of the
other revisions. For the SoC only the clock frequency and the timing views
differ.

13.3.1 Timing at 1052.6 ps and the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed low-power database of Run 16, timed by sign-off at 1052.6 ps at SS
on its own extraction, misses on 148 of 36,069 setup endpoints, by
-54.9 ps at worst. The following table gives the classes of those endpoints,
with the port paths (Run 17, first look).

==============================================  =========  ========
Endpoints at 1052.6 ps, low-power layout        Endpoints  Worst ps
==============================================  =========  ========
``deficit_table`` write data                    35         -54.9
``rlc_queue`` output data, from ``rlc_ready``   38         -45.9
``head_table0`` write data                      18         -29.9
``rlc_queue`` stored flags                      3          -25.0
``head_table0`` read enable                     1          -24.1
scheduler ``candidate_bearer``                  7          -20.5
allocator ``crowded``                           1          -20.4
scheduler ``slice_positive``                    11         -20.2
13 other classes                                34         -18.3
==============================================  =========  ========

The layout was placed, clocked and repaired for 1176.4 ps. Synthesized,
placed and repaired for 1052.6 ps, the same RTL meets the period: the first
trial of Run 17, with the low-power clock tree, ended at +29.8 ps at SS with
no failing endpoint, its worst classes the scheduler's ``credit_positive``
(+29.8 ps) and ``slice_positive`` (+35.7 ps), and every port path above
+65 ps. The revision therefore changes no RTL. Its registers, pipelines and
cycle behaviour at every port are the low-power revision's, its sources are
a copy of that revision's, and the equivalence tool proves its placed netlist
equal to that RTL (``make r950-equivalence``).

13.3.2 Port budgets
~~~~~~~~~~~~~~~~~~~

The port budgets keep their absolute values (Corridor-TM Integration Notes,
section 4), counted from the mean clock arrival at the core registers, so the
time left inside the block shrinks with the period. The following table gives
it at 950 MHz, the period less the setup uncertainty and the budget.

============================  ===========  ================
Ports                         Budget (ps)  Left inside (ps)
============================  ===========  ================
``pdcp_*``, in and out        530          487.6
``discard_*``, in and out     470          547.6
``rlc_*``, in and out         590          427.6
``mac_*``, in                 640          377.6
``ahb_*`` (fabric clock)      1,250        1,175.0
============================  ===========  ================

``rlc_ready`` acts on the RLC output queue in its own cycle and has the
least time of the inputs that reach a register through logic. The registers
at the ports must lie within 5% of the period (52.6 ps) of the mean arrival.

13.3.3 Dequeue loop
~~~~~~~~~~~~~~~~~~~

The loop of section 13.1 keeps 33.6 ps of its allotment at 950 MHz. The
allotment is a planning figure. Sign-off times the loop's paths as laid out,
with the clock paths' derates and the banks' planned arrivals, and the macro
clock report gives the worst path out of each bank.

13.3.4 Clock plan
~~~~~~~~~~~~~~~~~

The core clock is one tree from the south-centre pin, of ``BUFx12f_ASAP7_75t_L``
buffers, built with a skew bound of 30 ps and its wires estimated on M5. The
plan is an insertion delay of about 300 ps at SS to the registers, skew at the
port registers within the 52.6 ps of section 13.3.2, and a clock slew at
every register within sign-off's limit. The 32 macro clock pins are taken off
the tree before it is built, and each macro gets a buffer of its own beside
its clock pins, with a clock gate between the buffer and each pin, as in the
low-power revision. A table macro's read and write clock pins share the
buffer and so share the target below.

Each gated macro gets a target arrival, an offset from the registers' mean at
SS, from its worst setup path in and its worst path out, measured once the
tree is built, on estimated wires, before timing repair:

* a macro whose worst paths in and out both keep 60 ps of slack stays at the
  mean,
* any other macro is moved to where its worst path in and its worst path out
  have equal slack, by at most 60 ps either way,
* no bank is planned more than 30 ps after the mean, the skew allowance of
  section 13.1, because a bank launches the dequeue loop.

The macro is then landed on its target in three steps: by the tree net that
feeds its buffer and the buffer's size and Vt once the tree is built, by the
buffer's size and Vt on the global routes, and, after detailed routing and
its repair, by the Vt of its buffer and gates on extracted wires. On the
global routes, a macro that the buffer alone leaves more than 8 ps from its
target is fed again from the tree net, among the 12 nearest within 120 um of
its buffer, that lands it nearest on its own incremental global route, since
the feed chosen after the tree rests on placement estimates, which misjudged
one tree net by about 50 ps in Run 20. The last
step keeps every footprint and wire, gives a table's two gates one Vt, and
passes over a choice that leaves any path in or out of the macro under 2 ps
of hold slack. At SS on the final extraction each macro must lie within
10 ps of its target, which the macro clock report checks
(``make r950-macro-clocks``).

Every useful skew is paid for at FF. A macro clocked after the mean takes
hold slack from its input paths (addresses, data, masks and enables launched
by registers) and one clocked before the mean from its read data into
registers, which starts with the macro's 218 ps of clock to output. The hold
repair at FF adds delay where that slack runs out. The following table gives
each macro's measured paths, its target and where it landed, the worst hold
slack at FF of its paths in, and the hold buffers in front of its inputs,
from the revision's macro clock report of Run 17.

.. include:: ../runs/excerpts/17_macro_clock_plan.rst

The plan sets each target from one measurement, so the two ends of a path
between two macros can both move against it. The measured slacks of those
paths are in the table above.

13.3.5 Vt plan
~~~~~~~~~~~~~~

Synthesis maps to the LVT, RVT and SLVT cells at SS, and the repairs size and
swap among the three. Flops and the tree's buffers are LVT. The macro clock
buffers and gates may take any of the three flavours, since their Vt is a
landing step. SLVT is held to 28% of the standard cells by sign-off's limit
and by ``scripts/check_vt_mix.py``. The low-power revision used 5.1%, and the
shorter period is expected to add SLVT cells on the few paths of section
13.3.1 only.

13.3.6 Power and drop
~~~~~~~~~~~~~~~~~~~~~

The limits scale the fixed macro figures that sign-off adds to 950 MHz,
3.92 mW a bank and 2.80 mW a table macro, 85.1 mW for the 24 macros, and
hold the block's workload power at TT to 140 mW. Scaled by 950/850 from the
low-power revision's Run 16 figures, the estimate is 22.5 mW of macro
Liberty power and 20.2 mW of standard cells, 127.8 mW in all. The drop scales
with the power, from 0.74% to about 0.83%, well inside the block's 1.5% share
of the 3% limit (section 12.2). The measured figures are given by the
revision's sign-off run.

14 Test
=======

Full scan uses the kit's scan flops, which have no asynchronous reset, and all
functional registers therefore have a synchronous reset. Eight chains are
stitched by location after global placement, with chains 0 to 6 in the core
domain and chain 7 in the fabric domain, and no chain mixes clocks or ends on a
synchronizer's first stage. The chains shift at 100 MHz with ``scan_en`` high.
In ``test_mode`` the reset synchronizers are bypassed, the clock gates are
enabled and the macros' enables are held low.

15 Protocol models
==================

15.1 Scope
----------

Three Murphi models check the block's protocols at the smallest size at which
requests collide, and ``make model`` runs them, each cut at five minutes.

The handshake model covers the fabric side of the configuration path as a state
machine, the AHB master with one access at a time, the core side with its
response registers and initialization, and the three two-flop synchronizers. A
first synchronizer flop may keep the old value for one extra edge, so each
crossing takes two or three edges, and the clocks interleave with one to three
core edges between two fabric edges. Either reset can be asserted at any time,
synchronously in its own domain. Each level change that crosses a synchronizer
is a message, and a state that sees a message it does not expect is an error.

The queue model steps the enqueue, dequeue and sweep pipelines one core cycle
at a time, with two bearers of different parity, two banks of three rows (six
entries), a recycle queue of one, a posted-write queue of two, a discard queue
of one and three handles. It has the head, tail and count-copy tables, the
allocator with its free lists linked through the store, the posted writes with
forwarding, the registered stage-0 bundle, drops, and the on-list and non-empty
flags. Its state space does not close within five minutes, so ``make model``
checks it to 18 cycles from reset, which contains every counterexample found.

The list model steps the scheduler's list pipeline of the remap revision
(section 6.4.2) one core cycle at a time, with three bearers and two lists,
list 0 in a cell with credit and list 1 in a cell without. It has the
next-bearer pointers, the on-list, non-empty and stale flags, the mapping copy,
each list's head, second, tail and flags, the round-robin pop arbiter and its
candidate, the plan registers with the ``plan_match`` test, the registered turn
end, the late stale lookup of a new second, the registered inputs, and the
remap revision's list flags, background rotation and second grant of a denied
candidate with its planning guard (a pop planned as a plain pop when its
head was marked since it was chosen), and the registered copy of the stale
reduction. Picks of list 0 take the head, or the second as a fill, and each
pass gives a verdict and a turn end of either value. A run starts from idle
lists, with every bearer enabled, holding descriptors and on either list, and
has at most two mapping writes, two enqueue notifications and two picks.
Mapping writes reach the scheduler at least two cycles apart. The run is not
bounded in depth and ends at the first error.

15.2 Properties
---------------

The models check the properties in the following table.

=========  ======================================================================
Model      Property
=========  ======================================================================
Handshake  no access performed twice, or after it was answered
Handshake  a write performed with the master's data
Handshake  OKAY only for an access performed once, with its own response
Handshake  ERROR only for an access not performed, or undone by a core reset
Handshake  no acknowledge while none is expected
Handshake  after any reset sequence, every access ends and the handshake is idle
Queue      every handle leaves exactly once, the oldest of its bearer first
Queue      no entry handed out that was never written or already released
Queue      free, queued and tail entries account for every entry exactly once
Queue      a bearer holding descriptors is listed with its flag set, or in flight
Queue      no overflow of the posted-write queue or the discard queue
List       each list runs from its head through its second and the pointers to
           its tail, its flags match its bearers, and no bearer is on two lists
List       a listed bearer that is not stale stands on its mapped list
List       an enabled bearer holding descriptors is listed, or its mapping write
           is registered or planned at the scheduler
List       no stale bearer picked, and no removal on a list whose new second is
           still being looked up
List       while a stale bearer is on its old list, a head of that list is
           removed or rotated at least once in 6 cycles, with one period of
           twice that, 6 more for each further mark on that list and 2 more
           for each other mapping write, and the bearer leaves after at most
           4 such removals more than the bearers ahead of it at its mark
=========  ======================================================================

15.3 Decisions
--------------

Writing the models fixed the rules below, which the RTL must follow. Most are
stated in their own sections, and the others are given here.

* The handshake is four-phase on levels, and no request starts before the last
  acknowledge has been seen low (section 8.2).
* A write request rises no earlier than one fabric cycle after the address
  phase, once the write data register is loaded (section 8.2).
* The core side takes no request while in reset or initializing, and ERROR for
  a core that is not ready comes from the fabric side (section 8.2).
* A core reset during an access ends it with ERROR, or OKAY if its acknowledge
  had arrived. A write may have been performed just before the reset, which
  then returns the register to its reset value, so ERROR means that no effect
  outlives the reset.
* A fabric reset during an access abandons it, and the core may perform it once
  but never twice.
* The fabric reset lasts at least 4 fabric cycles at the port, and the core
  stays not ready for at least 20 core cycles after a core reset (section 9.3).
* The emptiness verdict, the two-cycle rule for drops, the drop conditions and
  the discard room are as in sections 5.4 and 5.5.
* A repeated pass takes the dequeue count with the head, and a cancelled pass
  or a refused drop reloads what it was given (section 5.3).
* A push in the cycle after a pop of the same bank must link to the next
  pointer that arrives in that cycle, and a push in the cycle of a pop to the
  popped entry's next pointer. The design avoids both cases instead (section
  4.2).
* Posted writes to a bank that dequeue reads in every cycle can wait, so the
  posted-write queue needs a hold. Enqueue waits for ``post_ready``, and the
  recycle-queue hold stops picks before a release could find no room (section
  4.1).
* A bearer emptied by a drop stays flagged non-empty, so the sweep can request
  a drop of its unwritten tail entry, which dequeue refuses. Such passes are
  not seen at the ports.

15.4 What the models leave out
------------------------------

The handshake model reduces the 128-cycle initialization to a short count. The
queue model, to stay within its time limit, leaves out:

* deficits, quanta, cells, slices and credit amounts (credit is present or
  absent in each cycle, and a turn ends after each pick),
* RLC back-pressure, the RLC queue and the skid entry behind ``pdcp_ready``,
* mapping changes, status reads and configuration writes with their waits,
* the sweep pointers' order and waits (the sweep takes any non-empty bearer),
  and the bank spreading of the allocator,
* arrival stamps, ticks and stamp wrap (expiry is a property that a written
  word takes on at any time and keeps),
* table initialization and core reset,
* the liveness that every handle leaves, which holds only once the state space
  closes.

The list model leaves out:

* core reset, slice turns, deficits, credit amounts and cell arbitration (one
  slice per cell, and a pick of list 0 can come in any cycle),
* drops, which change the lists only through the two-cycle rule,
* mapping writes that disable a bearer and change its cell or slice at once,
* the old bearer that a plan's second register holds after a list of one
  bearer was chosen, which is taken never to match.

These parts are covered by the testbench runs of the Corridor-TM Design Review.

15.5 Counterexamples
--------------------

With one fix removed, each model fails as in the following table. Each
counterexample is also a testbench case.

======================================  ==========================================  ================
Fix removed                             Failure found                               Testbench
======================================  ==========================================  ================
write request after the data register   write performed with the old data           ``test=config``
fabric reset of 3 cycles (2 used)       acknowledge of an orphan access in idle     ``test=resets``
wait for the acknowledge to fall        next access answered with the last          ``test=config``
                                        response
no request taken while initializing     second acknowledge after a core reset       ``test=resets``
initialization of 20 cycles (16 used)   write performed after its ERROR             ``test=resets``
enqueue correction of the verdict (R1)  descriptor stranded off its list            ``test=latency``
two-cycle rule for drops (R3)           handle on both ports, entry freed twice     ``test=drops``
non-empty check of a drop (R4)          unwritten tail entry handed out             ``test=drops``
drops in flight against the room (R6)   discard queue overflow                      ``test=drops``
dequeue count forwarding (R12)          count written one low, entry counted twice  ``test=latency``
no pop in the cycle after a pop (R13)   one entry allocated twice                   ``test=store``
remap fix (flags, rotation, re-grant)   stale bearer left behind a ready head       ``test=remap``
======================================  ==========================================  ================

Without the remap fix and without picks, a bearer marked stale behind a ready
head is never popped, and the list model stops when its list has gone 6
cycles without a removal: list 0 holds bearers A and B, a write disables B,
B is marked stale as second in cycle 2, and no pop is requested from then on.

The first draft of the remap revision failed the list model in the two
cases of the following table. The first is the fault that the design review
found as row M2, whose guard the revision now has. The second is a pop lost
in any revision, which the bound of section 6.4.2 now counts as one more pop.
With both, the model closes without an error. ``make model-variants`` runs
the variant without the guard, which fails as in the first case.

======================================  ============================================  ====================
Case                                    Failure found                                 Test
======================================  ============================================  ====================
head marked stale between the choice    background rotation appends the head to the   ``make remap-unit``
of a background rotation and its plan   list of its new mapping, where it stands      (front, three
                                        ready, not flagged stale, and can be picked   offsets)
stale bearer alone on its list, a       pop chosen for the list of one bearer is not  ``make remap-unit``
bearer appended behind it               carried out, so 8 cycles pass between         (misc, random)
                                        removals against 6
======================================  ============================================  ====================

In the first case, list 0 holds A, B and C and every bearer is enabled. A
write disables B, which is marked stale as second in cycle 2 and flags list 0.
A write that remaps A to list 1 reaches the scheduler in cycle 2. List 0 is
granted a background rotation with A not yet stale in cycle 3, A is marked in
cycle 4 while the candidate is planned with A's new list as its append list,
and in cycle 5 A is rotated onto the empty list 1 as a ready head whose list
flag says it is not stale.

In ``test=resets`` core resets of minimum length are placed around the core's
acknowledge of a read, so that the request is still high at the core while the
tables initialize. The second acknowledge does not show at the ports, because
it would fall early in the 128-cycle initialization while the fabric side
still answers ERROR. The testbench probe of ``make bench-probe`` therefore
checks the rule inside the design and fails the run if the core side takes a
request in reset or while initializing.
A variant that issued the youngest write of a bank first did not fail within
100 s. With a posted-write queue of two and its hold, a write never waits long
enough for its entry to be released, so the write-order rule of R13 is not shown
by the model at this size and rests on ``test=store``.

15.6 Results
------------

The runs of ``make model`` gave the results in the following table, with two
threads for the handshake and queue models and four for the list model. The
handshake and queue models took 4 min 27 s together, and their variant runs
51 s. Each model runs alone within the five-minute cut.

=========  ===============================  =========  =====  ==============
Model      Settings                         States     Time   Result
=========  ===============================  =========  =====  ==============
Handshake  full state space, liveness       2,217,280  89 s   no error found
Queue      bounded to 18 cycles from reset  3,443,325  169 s  no error found
List       remap revision, no bound,        3,498,809  182 s  no error found
           4 threads
List       without the fix, no picks        45,854     4 s    error found
List       without the planning guard,      12,326     0 s    error found
           no picks
=========  ===============================  =========  =====  ==============

16 Verification
===============

16.1 Testbench
--------------

The top-level testbench drives and observes only the ports. Its reference
model judges every transfer, register access and response, and its runs are
the covers of the Corridor-TM Design Review. ``test=sched`` measures the
bytes of two slices with quanta of 3,000 and 1,000 bytes, and of the two
bearers of equal quantum in each, and holds each to its exact share within
its quantum and five of the run's descriptors (section 6.5). Two runs also
check orders and answers that the ports show only in a case set up for them.

``test=config`` presents address phases with ``ahb_hready`` held high while the
slave holds ``ahb_hreadyout`` low, in a core write that waits behind a core
read, in a core read and in the first cycle of an ERROR. It checks the answer
given in the Corridor-TM Interface, section 2.6, and that neither register
involved changes other than by the access in progress.

``test=turns`` starts from the core reset at the beginning of the run, while
every bearer is empty and both sweep pointers still keep in step. Bearer 501
makes pointer 1 the last to read, and four picks of descriptors in bank 10 then
hold pointer 0 at its read of bearer 10 until pointer 1 reaches its read of
bearer 7. The run checks that the read path goes to pointer 0 first (section
7.1). It then enables a bearer four times while its enqueues arrive every
fourth cycle and those of two bearers of the same parity fill two of the
other cycles. The write then finds its table port free only in the cycle that
brings it to the scheduler together with an enqueue notification of the
bearer (section 8.3). The bearer must be listed once, so a second bearer of
the same slice and quantum, backlogged behind it, must get the next turn, and
neither may lead the other by more than one quantum and five of the run's
descriptors (section 6.5).

16.2 Mutants that no run catches
--------------------------------

The sign-off mutant check changes one bit of an operator, condition, constant
or register of the RTL and repeats every run on each mutant. The mutants in
the following table survive every run. Each changes only an order that this
specification leaves free, or moves an internal step by one cycle that no port
shows.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Place
     - Change
     - Reason
   * - ``rtl/scheduler.sv``, line 850, ``u_scheduler.mapped_list`` of bearer
       405
     - After a core reset the mapping copy of bearer 405 holds list 4 (cell 1,
       slice 0) in place of list 0.
     - The copy is read with its reset value only by the first
       ``BEARER_CONFIG`` write of the bearer after the reset, and the bearer
       is then on no list, because no earlier write enabled it (section 6.4).
       That write keeps pops off the bearer's old list for one cycle. The
       mutant holds back a pop of list 4 in place of list 0 in that cycle,
       which can move the removal of an empty or stale head from one of those
       lists, and so the order of removals from different lists. Sections
       5.4 and 6.4 give neither the cycle of a removal nor that order, and
       the ports show them only through the timing of later picks.
   * - ``rtl/entry_allocator.sv``, line 73, ``u_store.u_allocator.first_candidate``
     - The search for the next bank after the last candidate skips bank 3
       unless it wraps.
     - The bank of an entry never shows at the ports. The rotation of
       section 4.1 serves the rates of section 10.1 and the capacity of
       section 4, and with the mutant every run still measures them, with
       enqueue and dequeue rates of 1.000 in ``test=workload`` and in the bank
       pattern of ``test=store``.
   * - ``rtl/discard_sweep.sv``, line 204, ``u_sweep.read_turn``
     - A core reset leaves the read turn of the sweep as it was.
     - Which pointer the read path serves first after a core reset is left
       free. From the first sweep read on the turn follows the rule of
       section 7.1 again.
   * - ``rtl/discard_sweep.sv``, line 217, ``u_sweep.drop_owner_last``
     - After a drop request is taken, pointer 0 has the next one in place of
       the other pointer.
     - The order in which the scheduler takes drop requests that both
       pointers raise in the same cycle is left free. A request that waits is
       never passed over, and a pointer whose request was taken raises none
       until its drop pass has finished, so the mutant changes only that
       order.

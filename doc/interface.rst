=====================
Corridor-TM Interface
=====================

1 Ports
=======

Corridor-TM connects to PDCP and the discard handler on its west edge, to RLC
and MAC on its east edge, and to the configuration fabric, clocks, resets and
scan on its south edge. All ports are sampled and launched on the rising edge
of their clock. All functional outputs are driven from registers. The only
inputs that act in the cycle in which they arrive are ``rlc_ready`` and
``discard_ready``, which pop their output queues, and the AHB-Lite address
phase, which is decoded straight into the data-phase registers.

Every revision of the Corridor-TM Specification, section 1.1, has the ports,
handshakes and registers of this document. The ECO revision behaves at them as
the base revision does, and the low-power revision as the remap revision does.
Where the revisions differ, section 5 gives each outcome.

1.1 Core-clock ports
--------------------

The ports in the following table are timed on ``clk_core``.

===================  ===  =====  ====  ===============================================
Name                 Dir  Width  Edge  Description
===================  ===  =====  ====  ===============================================
``pdcp_valid``       in   1      west  descriptor offered by PDCP
``pdcp_ready``       out  1      west  the block accepts a descriptor in this cycle
``pdcp_handle``      in   24     west  buffer handle, returned unchanged
``pdcp_length``      in   14     west  length in bytes, 0 to 16,383
``pdcp_bearer``      in   9      west  bearer number, 0 to 511
``discard_valid``    out  1      west  a discarded descriptor is reported
``discard_ready``    in   1      west  the discard handler takes the report
``discard_handle``   out  24     west  handle of the discarded descriptor
``discard_bearer``   out  9      west  bearer of the discarded descriptor
``rlc_valid``        out  1      east  a descriptor is offered to RLC
``rlc_ready``        in   1      east  RLC takes the descriptor
``rlc_handle``       out  24     east  buffer handle
``rlc_length``       out  14     east  length in bytes
``rlc_bearer``       out  9      east  bearer number
``rlc_cell``         out  3      east  cell of the list the descriptor was picked from
``mac_grant_valid``  in   1      east  a byte grant is present
``mac_grant_cell``   in   3      east  cell that receives the grant
``mac_grant_bytes``  in   24     east  granted bytes
===================  ===  =====  ====  ===============================================

1.2 Fabric-clock ports
----------------------

The AHB-Lite ports in the following table are timed on ``clk_fabric``. The
slave has no ``HBURST``, ``HPROT`` or ``HMASTLOCK`` inputs, and treats every
transfer as a single access.

=================  ===  =====  =====  ==============================================
Name               Dir  Width  Edge   Description
=================  ===  =====  =====  ==============================================
``ahb_hsel``       in   1      south  slave select
``ahb_haddr``      in   16     south  byte address
``ahb_htrans``     in   2      south  transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``     in   1      south  write when high
``ahb_hsize``      in   3      south  transfer size, only 3'b010 (word) is accepted
``ahb_hwdata``     in   32     south  write data, in the data phase
``ahb_hready``     in   1      south  bus ready, the previous transfer has completed
``ahb_hreadyout``  out  1      south  the slave completes its data phase
``ahb_hresp``      out  1      south  ERROR response when high
``ahb_hrdata``     out  32     south  read data
=================  ===  =====  =====  ==============================================

1.3 Clocks, resets and test
---------------------------

The ports in the following table have no clock of their own or serve both
domains.

================  ===  =====  =====  =======================================================================
Name              Dir  Width  Edge   Description
================  ===  =====  =====  =======================================================================
``clk_core``      in   1      south  core clock, 815 MHz (850 MHz in the ECO, remap and low-power revisions, 950 MHz in the 950 MHz revision)
``clk_fabric``    in   1      south  fabric clock, 400 MHz, asynchronous to the core
``rst_core_n``    in   1      south  core-domain reset, active low, asynchronous input
``rst_fabric_n``  in   1      south  fabric-domain reset, active low, asynchronous input
``scan_en``       in   1      south  scan shift enable
``test_mode``     in   1      south  test mode, low in functional operation
``scan_in``       in   8      south  scan chain inputs, chain 7 in the fabric domain
``scan_out``      out  8      south  scan chain outputs
================  ===  =====  =====  =======================================================================

In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` must be held
low. ``scan_out`` is driven low until the chains are stitched in the layout.
While ``test_mode`` is high the functional ports have no specified behaviour.
The core reset that must follow test mode (Corridor-TM Specification, section
12.4.4) restores them.

2 Handshakes
============

2.1 Valid and ready ports
-------------------------

The PDCP, RLC and discard ports transfer a word on each rising edge of
``clk_core`` at which valid and ready are both high.

``pdcp_ready`` comes from a flop and does not depend on ``pdcp_valid`` in the
same cycle. The block takes whatever PDCP presents in a cycle with both high,
and it places no rule on ``pdcp_valid`` or the data between transfers. A
high ``pdcp_ready`` promises room for the transfer of that cycle only.

``rlc_valid`` and ``discard_valid`` come from the output registers of their
queues. Once valid is high, it and the data stay unchanged until the transfer.
The ready inputs pop the queue and load the output register directly, and a
word can leave in each cycle. Ready may be held low for any time, and the block
then stops picks (RLC) or drop requests (discard) before its queue overflows.
The data outputs are undefined while their valid is low.

2.2 PDCP enqueue
----------------

Every bearer number from 0 to 511 is accepted, whether the bearer is enabled
or not. The handle is opaque to the block. A length of 0 is accepted and
delivered, but it charges nothing to the scheduler.

``pdcp_ready`` is low while the core domain is in reset or initializing, while
the store is full and the PDCP register and its skid entry are occupied, and in
cycles in which enqueue stage 1 stalls (Corridor-TM Specification, section
5.2). Those stalls are short and rare, and a PDCP source with a descriptor in
every cycle sees a sustained rate of one a cycle.

2.3 RLC dequeue
---------------

Each descriptor is offered once, with the handle, length and bearer that PDCP
gave it. ``rlc_cell`` is the cell of the list from which the descriptor was
picked, which is the bearer's cell at the time of the pick. Descriptors of one
bearer leave in the order in which they were enqueued. The order between
bearers is set by the scheduler (Corridor-TM Specification, section 6).

2.4 Discard report
------------------

A descriptor removed by the discard-timer sweep is reported once, with its
handle and bearer. Every accepted descriptor leaves exactly once, on the RLC
port or on the discard port, unless a core reset loses it. A discarded
descriptor satisfied, when its drop was executed,

    timer != 0  and  ((now - arrival) mod 2^14) >= timer

where ``now`` is the tick counter, ``arrival`` the value of ``now`` when the
descriptor was written to the store (two cycles after its PDCP transfer), and
``timer`` the bearer's ``BEARER_TIMER`` value read by the sweep. Discards of
one bearer also leave in enqueue order, and a descriptor is discarded only when
all earlier descriptors of its bearer have left the store. An earlier
descriptor can therefore still wait in the RLC queue (section 3.1) when the
discard is reported.

2.5 MAC grant
-------------

The grant port is valid only and has no ready. In each cycle with
``mac_grant_valid`` high, ``mac_grant_bytes`` is added to the credit of cell
``mac_grant_cell``. A grant can arrive in every cycle. The credit is limited to
the range -2^25 to 2^25 - 1, and bytes beyond the upper limit are lost. A
grant is registered at the port. Counted as in the Corridor-TM Specification,
section 10.2, a grant on the port in cycle 0 takes part in the choice of cell
in cycle 2, and a descriptor that waits only for that credit is transferred on
the RLC port in cycle 6. Grants that arrive while the core domain is in reset
are lost, and grants during table initialization are kept.

2.6 AHB-Lite
------------

The slave follows AHB-Lite for a single 32-bit slave. A transfer starts in an
address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or
SEQ. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get a zero-wait
OKAY. The responses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero
     - two-cycle ERROR, no effect
   * - Address 0x0000 to 0x000F (fabric registers)
     - zero-wait OKAY, read data in the first data-phase cycle, writes ignored
   * - Core address while the core domain is in reset or initializing
     - two-cycle ERROR, no effect
   * - Core address, core ready
     - wait states until the core answers, then OKAY, or the two-cycle ERROR
       of section 4.2
   * - Any address while the fabric domain is in reset
     - two-cycle ERROR
   * - Address phase with ``ahb_hready`` high in a wait state or in the
       first cycle of an ERROR, which AHB-Lite does not allow
     - ignored, with no access and no response of its own and
       ``ahb_hrdata`` not loaded for it, and the access in progress completes
       with its own address, write data and response

A two-cycle ERROR drives ``ahb_hresp`` high with ``ahb_hreadyout`` low in its
first cycle and high in its second. ``ahb_hrdata`` is loaded only when a read
completes with OKAY and holds its value otherwise.

A core access goes through a request and acknowledge handshake to the core
domain. ``ahb_hreadyout`` is low from the first data-phase cycle until the
answer returns. The write data is taken in the data phase, one fabric cycle
after the address phase. The number of wait states depends on the clock ratio
and on the table access (Corridor-TM Specification, section 8.3). At 815 MHz a
status read that waits the longest for its tables takes about 28 wait states,
and a core access that follows another one back to back about 5 more. Every core
access completes within 40 wait states when the core clock runs at 815 MHz or
more. The exception is the first access after a fabric reset, which also waits
for the abandoned one (section 6.3). A write takes effect in the core before
its OKAY response.

3 Capacity and throughput
=========================

3.1 Capacity
------------

The store holds at most 3,584 descriptors, shared by all bearers. With nothing
leaving, PDCP can therefore transfer 3,584 descriptors into the store and two
more that wait in the PDCP register and its skid entry, after which
``pdcp_ready`` stays low until an entry is released. A descriptor accepted at
the port is never dropped for lack of space. The RLC and discard queues hold
eight descriptors each, plus the one in the output register.

3.2 Rates and latency
---------------------

With ``rlc_ready`` high, credit in every cell and at least two bearers
backlogged, the block accepts one descriptor and delivers one descriptor a
cycle. The exceptions and the uncontended latency of 8 cycles, from the PDCP
transfer to the RLC transfer, are given in the Corridor-TM Specification,
section 10.

4 Registers
===========

4.1 Register map
----------------

Registers are 32 bits wide and word aligned. The register map is given in the
following table, in which ``cell`` runs from 0 to 7, ``slice`` from 0 to 15
and ``bearer`` from 0 to 511. Reserved bits read 0 and ignore writes. A write
to a read-only register and any access to an unmapped address end with OKAY,
read 0 and have no effect.

================================  ==================  ======  ======  ==========
Address                           Name                Access  Domain  Reset
================================  ==================  ======  ======  ==========
0x0000                            ``ID``              RO      fabric  0x43544D01
0x0004                            ``CORE_STATUS``     RO      fabric  0x00000000
0x0010                            ``TICK_DIVIDER``    RW      core    0x0000032E
0x0100 + 4 x (16 x cell + slice)  ``SLICE_QUANTUM``   RW      core    0x00000800
0x0300 + 4 x cell                 ``CELL_CREDIT``     RO      core    0x00000000
0x2000 + 16 x bearer              ``BEARER_CONFIG``   RW      core    0x00000000
0x2004 + 16 x bearer              ``BEARER_QUANTUM``  RW      core    0x00000800
0x2008 + 16 x bearer              ``BEARER_TIMER``    RW      core    0x00000000
0x200C + 16 x bearer              ``BEARER_STATUS``   RO      core    0x00000000
================================  ==================  ======  ======  ==========

Addresses from 0x0010 up belong to the core domain, so even an unmapped one
waits for the core and ends with ERROR while the core domain is in reset.

4.2 Fields
----------

The register fields are given in the following table.

==================  ====  ==========  ======  =====================================================
Register            Bits  Field       Access  Description
==================  ====  ==========  ======  =====================================================
``ID``              31:0  id          RO      block identifier
``CORE_STATUS``     0     core_ready  RO      core domain out of reset and its tables initialized
``TICK_DIVIDER``    15:0  divider     RW      one tick is divider + 1 core cycles, writes below 3
                                              are stored as 3
``SLICE_QUANTUM``   15:0  quantum     RW      slice quantum in bytes, 1 to 65,535; 0 is not
                                              allowed. For a slice at or above
                                              ``SLICES_PER_CELL`` it reads 0 and ignores writes
``CELL_CREDIT``     25:0  credit      RO      signed byte credit, bits 31:26 repeat bit 25
``BEARER_CONFIG``   0     enable      RW      the bearer is scheduled
``BEARER_CONFIG``   6:4   cell        RW      cell of the bearer
``BEARER_CONFIG``   11:8  slice       RW      slice of the bearer, a write of a value at or above
                                              ``SLICES_PER_CELL`` ends with ERROR and has no effect
``BEARER_QUANTUM``  14:0  quantum     RW      bearer quantum in bytes, 1 to 32,767; 0 is not
                                              allowed
``BEARER_TIMER``    12:0  timer       RW      discard timer in ticks, 0 is off
``BEARER_STATUS``   11:0  occupancy   RO      descriptors held by the bearer
==================  ====  ==========  ======  =====================================================

``BEARER_STATUS`` counts a descriptor from the cycle in which it is written to
the store (enqueue stage 2) to the cycle in which it leaves the store (dequeue
stage 2). Descriptors waiting in the PDCP register or in an output queue are
not counted in the first case and no longer counted in the second. All four
registers of a bearer are read from one table access, and the fields are
consistent with each other.

5 Concurrent requests
=====================

Where two requests meet on one bearer, cell, address or table, the outcome is
as given in the following table. "Order free" means that either order can be
seen, and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - ``BEARER_STATUS`` read and an enqueue or a dequeue of the same bearer
     - order free, the occupancy is that of one core cycle between the
       address phase and the response
   * - ``CELL_CREDIT`` read and a grant or a charge of the same cell
     - order free, the credit of one core cycle of the access
   * - Grant and charge of one cell in one cycle
     - both applied, the sum limited to the credit range
   * - ``BEARER_CONFIG`` write while the bearer is backlogged
     - after the OKAY no new pick from the old cell and slice; descriptors
       already picked keep the old ``rlc_cell``, and the bearer is served
       under the new mapping once it has reached the front of its old list.
       Base and ECO revisions: on a cell without credit that waits for that
       cell's credit if other bearers are ahead of it. Remap and low-power
       revisions: it comes within the bound of the specification, section
       6.4.2, whatever the old cell's credit, and its descriptors then leave
       on ``rlc_cell`` of the new cell
   * - ``BEARER_CONFIG`` write that disables a backlogged bearer
     - after the OKAY no new pick of the bearer, and its descriptors stay
       held and are still swept. Remap and low-power revisions: the bearer
       also leaves its old list within the same bound
   * - ``BEARER_CONFIG`` write that enables a bearer holding descriptors
     - the bearer is listed and served without waiting for an enqueue
   * - ``BEARER_CONFIG`` write and an enqueue of the same bearer in the same
       cycle
     - the enqueue's notification carries the new mapping, so the bearer is
       never listed under the old one after the write
   * - ``BEARER_QUANTUM`` write while the bearer is backlogged
     - the new quantum is used from the bearer's next turn end, or when it
       empties
   * - ``BEARER_TIMER`` write while descriptors are held
     - the new timer applies from the next sweep visit, and at most one drop
       already requested with the old timer completes
   * - ``SLICE_QUANTUM`` write
     - the new quantum is added at the slice's next turn start
   * - ``TICK_DIVIDER`` write
     - applies at once, ``now`` keeps its value, and a divider below the
       running count ends the current tick at once
   * - Drop and pick of one bearer
     - order free, each descriptor leaves once: the pick takes the head and
       the drop is refused, or the drop takes it and the pick takes the next
       descriptor
   * - Enqueue to a bearer emptied by a pick in flight
     - the new descriptor is delivered within the latency limit
   * - Configuration write while enqueues keep its macro busy
     - the write completes within 36 core cycles of reaching the tables, and
       one enqueue slot is lost
   * - Status read while picks and enqueues keep its macros busy
     - the read completes within 36 core cycles of reaching the tables, and
       one pick slot and one enqueue slot are lost
   * - Two AHB accesses back to back
     - done in bus order, the second waiting in its address phase while the
       first has wait states
   * - Write followed by a read of the same register
     - the read returns the written value, masked to its fields and with a
       ``TICK_DIVIDER`` below 3 read as 3

6 Behaviour at reset
====================

6.1 Reset timing
----------------

Each reset is synchronized in its domain by three flops. Counting the first
rising edge of its clock that samples the port reset low as the first, a domain
enters reset at the fourth edge, which clears all of its registers. Counting
likewise from the first edge that samples the port reset high, the domain runs
again from the fourth edge. Both clocks must run while either reset is low. The
minimum length of each reset is given in the Corridor-TM Specification, section
9.3. In ``test_mode`` the synchronizers are bypassed. The fabric domain has a
two-flop warning of its own, up from the second edge, that ends the AHB
slave's wait states before the domain enters reset (section 6.3).

6.2 Ports during and after a reset
----------------------------------

The following table gives what is seen at the ports while a reset is applied
and when it ends. A reset of one domain leaves the ports of the other domain
working.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset
     - Fabric reset
   * - ``pdcp_ready``
     - low from the edge at which the core domain enters reset, and rises
       with the end of table initialization at the 128th core edge after
       the edge at which the core domain runs again (section 6.1)
     - unaffected
   * - ``rlc_valid``, ``discard_valid``
     - low from the edge at which the core domain enters reset, until
       descriptors arrive again
     - unaffected
   * - MAC grant
     - grants lost while in reset
     - unaffected
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - core accesses end with ERROR until ``CORE_STATUS`` reads 1
     - a data phase still in its wait states after the second edge that
       samples the port reset low ends with the two-cycle ERROR from that
       edge, which is over by the edge at which the domain enters reset; an
       address phase in reset ends with ERROR, and the slave is high and
       OKAY while idle
   * - ``ahb_hrdata``
     - unaffected
     - 0 after the reset
   * - ``CORE_STATUS``
     - 0, and 1 once the tables are initialized and the fabric side has seen
       it
     - follows the core without delay

Descriptors transferred on the PDCP port up to and including the edge at which
the core domain enters reset are lost with the descriptors held, without a
report. Transfers on the RLC and discard ports up to that edge are complete.
The first transfer after a core reset can complete in the cycle in which
``pdcp_ready`` first rises again, and the first core register access after a
core reset completes with OKAY once ``CORE_STATUS`` reads 1.

6.3 Configuration access across a reset
---------------------------------------

An access in flight when the core domain is reset ends with the two-cycle
ERROR, unless the core had already answered it. Its effect, if any, is undone
by the reset, because the reset returns the core registers to their reset
values. An access whose data phase is still in its wait states after the second
edge that samples the fabric port reset low is abandoned, unless the core's
answer arrives in the cycle after that edge, and it ends with the two-cycle
ERROR from that edge; the ERROR is over by the fourth edge, at which the domain
enters reset. The core still completes an abandoned access if it had taken the
request, so it may or may not take effect. An address phase at the second or
third edge that needs the core ends with the two-cycle ERROR and no access. One
at the edge at which the domain enters reset, or while the domain is in reset,
ends with the two-cycle ERROR and no access. One at the edge at which the
domain runs again is served as usual (Corridor-TM Specification, section 9.2).
An abandoned write that takes effect writes whatever was on ``ahb_hwdata`` in
the cycle in which the slave loaded it, normally its first data-phase cycle,
and that data is undefined when the master was already in reset then. The first
core access after the fabric reset waits until the core has finished the
abandoned one.

.. ----------------------------------------------------------------------------
.. 05_clock_gating.rst : clock gates on registers with a synchronous reset
.. ----------------------------------------------------------------------------

Run 05: clock gates on registers with a synchronous reset
=========================================================

The synthesis of the current RTL gave 81,793 cells and 15,661 registers, of
which 13,955 have an enable. Only 159 clock gates were inferred, for 1,021
bits, and every gated register was one without a reset (the output queues'
storage, the enqueue payload and the status registers). Every register with a
synchronous reset kept its hold multiplexer, the scheduler's bearer lists and
slice state and the posted-write queue among them. The scheduler synthesized
alone, with its reset on a port, had received about 1,960 gates.

The cause is the delay bound on the port resets in the crossing constraints.
The core reset that every unit reads is the synchronizer output in functional
mode and ``rst_core_n`` itself in test mode. Synthesis does not carry the
``test_mode`` case analysis through that bypass multiplexer, so it took the
bound from ``rst_core_n`` to cover the enable logic of every register with a
synchronous reset, and it gives no clock gate to an enable on a path under a
timing exception. Its gating report did not count these enables as late or
untimed. The far-missed unbuffered nets into the table macros' mask and
address pins were not the cause: with those nets buffered in synthesis the
gate count stayed at 159.

The fix drops the bound inside the synthesis script only (``tools/``). The
first synchronizer stages stay timed by the ports' input delays, which is
tighter than the bound, and the layout stages and sign-off read the
constraints unchanged. Limiting the bound to the first synchronizer stage
in synthesis did not help, so the constraint is taken away there whole.

The following table gives the figures before and after, from the same RTL.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Synthesized cells              81,793      69,174
Registers                      15,661      15,661
Inferred clock gates           159         2,371
Gated bits                     1,021       12,374
Synthesized area (um2)         24,923      24,091
Placed cells                   91,846      77,267
Placed utilization             68.2%       65.8%
Placed WNS (ps)                0           0
Worst placed slack (ps)        +24.4       +59.6
Equivalence                    proved      proved
=============================  ==========  ==========

The worst placed endpoints after the change are the allocator's second
candidate and ``post_ready``::

  u_store.u_allocator.second_candidate[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1167.88 1108.28   59.59 (MET)
  u_store.u_posted.post_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1166.71 1104.35   62.36 (MET)

Two further settings were measured by synthesis and placement and not kept.
Gating sets of two and three bits added 6 gates and saved about 1,000 cells,
but placement then missed by 119 ps on one write address of
``u_quantum_table0``. Buffering the high-fanout nets in synthesis saved about
900 cells and placed at -17 ps. The 1,536 one-bit flags of the scheduler
(on-list, stale, non-empty) are left without gates, because a gate would not
save the multiplexer's area. Keeping the registers by name costs about 2,400
cells (3.5%) and does not block gating.

The placement checks and the floorplan checks passed. The clock tree, hold,
routing, the early sign-off run, power and the netlist testbench were not run
in this record. The clock tree now has 2,371 gated branches, which the tree
builder balances against the free ones.

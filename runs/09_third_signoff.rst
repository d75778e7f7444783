.. ----------------------------------------------------------------------------
.. 09_third_signoff.rst : frozen RTL and outline, third whole sign-off
.. ----------------------------------------------------------------------------

Run 09: frozen RTL and outline, third whole sign-off
====================================================

The sign-off rtl check could not read the RTL in Run 08. Its reader took the
scheduler's per-bearer, per-list and per-cell state, declared as unpacked
arrays, as memories with up to 1,536 write ports (``next_bearer``) and 1,024
(``mapped_list``), and its memory mapping grew past 28 GB until the kernel
ended it. The state is now declared as packed arrays with the same elements
and indexing, and the reader takes the whole RTL in 12 s and 0.7 GB. All nine
testbench runs pass unchanged. This is the last RTL change before the freeze.

Synthesis of that RTL gives 67,509 cells (10,760.1 um2 of cells and 13,483.0
um2 of macros), so the outline was sized again to 56% and 1.4:1. The layout
was rebuilt from synthesis on the new outline. Two flow changes came from it.
The routed design first missed hold by 4.7 ps at FF on ``scan_in[3]`` into the
first flop of chain 3, which global routing had shown at +20 ps, because the
port delays count from the mean clock arrival and that arrival moves once the
clock nets are routed. The route stage now repairs setup and hold on extracted
wires after detailed routing, which added 13 hold buffers. A views stage writes
the abstract, the Liberty models at SS, TT and FF and the mode SDCs. A second
rebuild from synthesis in another folder gave the same final DEF (sha256
``b9183d43...``), so the stages repeat exactly at the fixed thread count.

The following table gives the figures of the second and third whole runs.
Setup and hold are sign-off's, except where marked as the flow's.

==============================  ====================  ====================
Figure                          Run 08                Run 09
==============================  ====================  ====================
Cells after synthesis           69,174                67,509
Die                             249.858 x 178.470 um  249.102 x 177.930 um
Utilization of the core         55.99%                56.05%
Cells in the routed design      not recorded          80,513
Setup at SS, func               passes (+37.2 flow)   +142.6 ps
Hold at FF                      +12.7 ps              +14.3 ps
Port-register skew, clk_core    not recorded          33.9 ps (limit 61.3)
Static drop, VDD / VSS          0.94% / 1.07%         0.97% / 1.10%
Power, workload at TT           167.3 mW              166.9 mW
Router violations, LVS          0, pass               0, pass
==============================  ====================  ====================

The worst setup path now runs from ``rlc_ready`` into the RLC output queue,
and the worst internal path (``u_scheduler.plan_cleared``) has +139.8 ps in
the flow's extraction. Run 08 had 37.2 ps on the same RTL function with a
different placement, so about 100 ps of the gain is placement variation and is
not relied on for the 850 MHz revision.

The whole sign-off ran with four jobs in 49 minutes, with ``--record``, which
wrote ``runs/signoff.csv``. Every check that judges the design passed except
the mutants' control draw. The lines of the report are kept in
``excerpts/09_signoff.txt``, and its verdict read::

  SIGNOFF FAIL corridor_tm (not signed off): 26 passed; failed: rtl, record;
  open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl and record checks failed only on their pending rows, under which
nothing failed any more: rtl proved all 15,661 registers and 120 outputs equal
to the RTL, and record wrote its first figures. Both rows were removed. The
control draw of the mutants caught 13 of 20 (65%, bar 70%) and stays open.

The following items were not judged by this run. The DRC deck ran on 90 of the
die's 450 windows, and 99,021 markers in 12 rules that stock blocks also break
were not judged. The macros have typical views only, so paths through them,
their power and the drop figures are estimates. Mode ``shift`` was not searched
for crossings. The block is flat, so sign-off's timing is already the flat
timing of the whole block, and no separate flat analysis exists.

The pictures ``images/routed_09.png`` and ``images/congestion_09.png`` are drawn
from this database by the flow's layout-picture and congestion-map stages and
scaled down.

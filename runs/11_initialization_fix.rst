.. ----------------------------------------------------------------------------
.. 11_initialization_fix.rst : crossing fix, base signed off, first real ECO
.. ----------------------------------------------------------------------------

Run 11: initialization fix, base signed off, first ECO round
============================================================

The core side of the configuration crossing took requests while the tables
initialized after a core reset, against the rule of the Corridor-TM
Specification, section 15.3 (review row L2). Its capture now also needs
``init_done``, and the configuration engine lost its ERROR branch for a core
that is not ready, which could no longer be reached. The change is three
lines of RTL. The testbench gained a directed case for the rule and the
probe check of ``make bench-probe``, which the previous RTL failed on seeds 1
to 3 while passing at the ports.

The layout was rebuilt from synthesis, and the new netlist was placed
differently. The worst setup path of the base moved from the RLC output
queue to the deficit arithmetic of dequeue stage 3, a 13-bit carry chain of
full adders that ends at the write data of the deficit table. Its clock
arrives at the macro 39 ps before it reaches the launching flop. In the
flow's extraction the path had +27.3 ps at 1226.9 ps and -23.2 ps at the ECO
revision's 1176.4 ps. The global route left an overflow of one track on one
edge, which detailed routing absorbed with no violation.

The ECO round repaired the revision on the base's own extraction, with the
clock tree held. It resized 22 cells and added 15 buffers (0.05% of the
standard cells, no cell moved), and the flow's setup at 1176.4 ps went to
+8.2 ps. Sign-off read the same paths 10 to 13 ps better than the flow.

The following table gives the sign-off figures of both revisions, from
``make signoff`` and ``make eco-signoff`` in clean checkouts at commit
``42d539d``, each with four jobs and ``--record``.

==============================  ====================  ====================
Figure                          Base, 815 MHz         ECO, 850 MHz
==============================  ====================  ====================
Cells after synthesis           67,310                67,310
Cells in the routed design      81,199                81,214
Setup at SS, func               +40.5 ps              +18.6 ps
Hold at FF                      +12.5 ps              +14.2 ps
Port-register skew, clk_core    26.9 ps (limit 61.3)  26.9 ps (limit 58.8)
Clock latency at SS             253.2 ps              253.2 ps
Static drop, VDD / VSS          0.97% / 1.10%         1.00% / 1.13%
Power, workload at TT           167.4 mW              171.1 mW
Coverage, lines and branches    99.5%, 97.3%          99.5%, 97.3%
Mutants, all and control        28 of 30, 15 of 20    28 of 30, 15 of 20
Router violations, LVS, DRC     0, pass, pass         0, pass, pass
ECO cells added, resized        none                  15, 22
==============================  ====================  ====================

The base run ended with the verdict::

  SIGNOFF PASS corridor_tm: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and the project's own checks passed on its layout, each failing on its bad
input. This is the first sign-off of the base revision.

The ECO run failed in its rtl check. The RTL reader was ended by a
segmentation fault after 12 minutes without output, while the two sign-off
runs, a CI run and the views stages shared the machine and its free memory
had fallen to 1 GB. The same command repeated by hand afterwards read the
RTL in 16.5 s with 0.7 GB. Every other check of the run passed, the frozen
check included (ports, logic, clock tree, placement, pins and outline
unchanged against the routed base). The run is therefore not a sign-off,
and both revisions were run again from a clean checkout with nothing else on
the machine (below).

The report lines of both runs are kept in ``excerpts/11_signoff.txt``, taken
from their reports by ``scripts/signoff_excerpt.py``. The ECO round's log
holds the setup histogram of the base at 1176.4 ps, which had 2,053 of
36,099 endpoints in its lowest bin, from -23.2 to +184.0 ps.

The following items were not judged. The DRC deck ran on 90 of the die's 450
windows, and the markers in 12 rules that stock blocks also break were not
judged. Paths through the macros, their power and the drop figures are
estimates, because the macros have typical views only. Mode ``shift`` was not
searched for crossings.

The pictures ``images/routed_11.png`` and ``images/congestion_11.png`` are
drawn from this layout by the flow's layout-picture and congestion-map stages
and scaled to 468 pixels wide.

===============================
Corridor-TM Integration Notes
===============================

1 Block
=======

Corridor-TM is delivered as one hardened block, ``corridor_tm``, with 24 SRAM
macros inside. Its outline was fixed at RTL freeze at 249.102 um by 177.930
um. The SoC places two instances, each serving up to eight cells. The block
has two clocks, two resets, four core-clock interfaces, one AHB-Lite slave and
eight scan chains. It has 80,713 standard cells after synthesis (sign-off's
``synth_cells``, macros not counted), and 95,789 placed standard cells in the
routed base revision and 95,795 in the ECO revision (sign-off's
``placed_cells``), all from Run 18. The remap revision has 80,842 standard
cells after synthesis and 98,031 placed (Run 18). Its function, ports and registers are
given in the Corridor-TM Specification and the Corridor-TM Interface
document. Five revisions share one floorplan: the base revision at 815 MHz,
the ECO revision at 850 MHz, the remap revision at 850 MHz, a functional ECO
of the ECO revision's routed database (section 8.4), the low-power
revision at 850 MHz, built from the RTL with the remap revision's function
and a clock gate on every macro clock pin (section 8.5), and the 950 MHz
revision, the low-power revision's RTL built anew for a faster clock
(section 8.6).

2 Clocks
========

The block needs the clocks in the following table. The two functional clocks
are asynchronous to each other, and all crossings between them are inside the
block. The SoC must treat them as unrelated. Both clocks must run whenever
either reset is asserted. ``clk_fabric`` may stop while no AHB-Lite transfer to
the block is in progress and neither reset is asserted.

==============  ====================  ============  ==========  =========
Clock           Functional period     Shift period  Setup unc.  Hold unc.
==============  ====================  ============  ==========  =========
``clk_core``    1.2269 ns (815 MHz),  10 ns         35 ps       8 ps
                1.1764 ns (850 MHz),
                1.0526 ns (950 MHz)
``clk_fabric``  2.5 ns (400 MHz)      10 ns         75 ps       8 ps
==============  ====================  ============  ==========  =========

Both clocks enter in the south centre. Each drives its own tree inside the
block, and the core tree also drives the 32 clock pins of the macros, in the
low-power and 950 MHz revisions each through a clock gate beside the pin. No clock is
divided or forwarded.

3 Resets
========

``rst_core_n`` and ``rst_fabric_n`` are active-low asynchronous inputs. Each is
synchronized inside the block by three flops of its own clock, for assertion
and release alike. The resets may be asserted and released in any order and at
any time, and a reset of one domain leaves the other domain working.

The following table gives the minimum length of each reset, counted in cycles
of its own clock while both clocks run.

================  =======================  ======================================
Reset             Minimum length           Rule
================  =======================  ======================================
``rst_core_n``    2 core cycles            Corridor-TM Specification, section 9.3
``rst_fabric_n``  4 fabric cycles (10 ns)  Corridor-TM Specification, section 9.3
================  =======================  ======================================

After power-up both resets are asserted together. Software waits until
``CORE_STATUS`` bit 0 reads 1, at least 128 core cycles after the core reset
ends, before it writes any core register. Bearers are then configured and
enabled, and PDCP traffic can start as soon as ``pdcp_ready`` is high. Grants
can be given at any time outside a core reset.

A core reset loses the descriptors held in the block without a discard
report. The SoC must therefore return to its buffer pool the handles that the
block held when it reset the core domain. A fabric reset loses no descriptor.

4 Port timing budgets
=====================

Each interface has the external budget in the following table, as input and
output delays counted from the mean clock arrival at the block's port
registers. The minimum delays are 0. The budgets are the same at every clock
frequency, and the block's share shrinks at 850 and 950 MHz. The share is
the period less the external delay and the setup uncertainty.

==============  =========  ==========  ==============  ==============  ==============
Interface       Direction  Delay (ps)  Share, 815 MHz  Share, 850 MHz  Share, 950 MHz
==============  =========  ==========  ==============  ==============  ==============
PDCP enqueue    both       530         661.9           611.4           487.6
Discard report  both       470         721.9           671.4           547.6
RLC dequeue     both       590         601.9           551.4           427.6
MAC grant       in         640         551.9           501.4           377.6
AHB-Lite        both       1,250       1,175.0         1,175.0         1,175.0
==============  =========  ==========  ==============  ==============  ==============

Each input is modelled as driven by a ``BUFx2_ASAP7_75t_R`` and each output as
loaded with 5 fF. The SoC's wiring to the block must fit inside these delays.
``rlc_ready`` and ``discard_ready`` steer the output queues within the cycle in
which they arrive, which makes the RLC ready path the tightest port path of the
block. All other inputs are captured in a register at the edge, and all outputs
are driven from registers at the edge. The registers on port paths are clocked
within the skew that the sign-off limits allow (5% of the period or 30 ps of
the mean arrival).

5 Pins
======

Pins are placed by edge as in the following table, on M4 on the west and east
edges and on M5 on the south edge. The north edge has no pins.

=====  ===================================================================
Edge   Pins
=====  ===================================================================
West   ``pdcp_*``, ``discard_*``
East   ``rlc_*``, ``mac_grant_*``
South  ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n`` in a
       20 um window at the centre, ``ahb_*``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
=====  ===================================================================

The exact pin positions are written by the floorplan and are read from the
block's LEF view.

6 Test
======

The block has full scan in eight chains, stitched by location in the layout.
Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_fabric``, and
each chain runs from ``scan_in[n]`` to ``scan_out[n]``. The chain lengths are
set at RTL freeze. The chains shift at 100 MHz on both clocks with ``scan_en``
and ``test_mode`` high.

``test_mode`` bypasses the reset synchronizers, and each reset port then acts
on its domain directly. It also enables all clock gates and holds all macros
disabled, so the macros are not tested by scan and keep their contents. In
functional operation ``test_mode``, ``scan_en`` and ``scan_in`` must be held
low.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9. It has no
power domains or retention. Sign-off counts each macro's Liberty power on the
sustained workload, which is mostly the energy of its clock pins, and adds
3.5 mW for each bank and 2.5 mW for each table macro, 76 mW for the block's 24
macros. The remap revision takes 174.4 mW in all at 850 MHz on that workload
at TT (Run 18). The figures of each revision, and how each part follows the
activity, are given in the Corridor-TM Specification, section 12.2.

The static IR-drop limit is 3% of the supply on each rail. The drop of the SoC
grid to the block's M9 pins and the drop inside the block add, and the limit is
shared. The block is designed for 1.5% from its M9 pins to any cell or macro
pin, and the SoC grid must deliver the supply to those pins within the other
1.5%.

8 Revisions
===========

The base, ECO and remap revisions have one outline, one pin placement, one
power grid and one clock tree. The ECO revision differs from the base in the
core clock and in 21 cells that the ECO round resized or added. The remap
revision is the ECO revision with the scheduler change of the Corridor-TM
Specification, section 6.4.2: 1,140 cells added, 653 removed, 2 new registers
on existing leaf clock nets, and the nets routed again. Each revision is
integrated with its own constraints and views, as in the following table. The
figures in this section come from the sign-off runs of Run 18 where they give
cells, slack or power, and from earlier runs where the section names them. The
low-power revision has its own placement and clock tree on the same floorplan,
and is given in section 8.5.

======================  =======================================  =====================================  =====================================
Item                    Base, 815 MHz                            ECO revision, 850 MHz                  Remap revision, 850 MHz
======================  =======================================  =====================================  =====================================
Core clock period       1.2269 ns                                1.1764 ns                              1.1764 ns
Source SDC, ``func``    ``constraints/corridor_tm_func.sdc``     ``eco/corridor_tm_eco_func.sdc``       ``eco/corridor_tm_eco_func.sdc``
Source SDC, ``shift``   ``constraints/corridor_tm_shift.sdc``    ``constraints/corridor_tm_shift.sdc``  ``constraints/corridor_tm_shift.sdc``
Setup corner            SS 0.63 V 100 C, ``corridor_tm_ss.lib``  SS, ``corridor_tm_ss.lib``             SS, ``corridor_tm_ss.lib``
Hold corners            SS, TT 0.70 V 25 C and FF 0.77 V 0 C     SS, TT and FF                          SS, TT and FF
Worst setup, SS         +39.0 ps                                 +15.8 ps                               +20.3 ps
Worst hold              +14.9 ps                                 +14.9 ps                               +15.5 ps
Sign-off configuration  ``signoff/corridor_tm.toml``             ``signoff/corridor_tm_eco.toml``       ``signoff/corridor_tm_remap.toml``
======================  =======================================  =====================================  =====================================

Setup is closed at SS and hold at all three corners. The SoC must time the
block with the SS view for setup and with each of the three views for hold,
in the same mode as the block's SDC.

8.1 Hand-off views
------------------

The Makefile builds the views from a clean checkout. ``make final views``
writes the base revision's, ``make eco eco-views`` writes the ECO
revision's from the same script with the core clock at 1.1764 ns, and ``make
remap remap-views`` the remap revision's. ``make signoff`` builds all three.
The following table gives each view's folder and files.

=======  ================================  ====================  ====================  =======================  ===================================================
View     Content                           Base                  ECO revision          Remap revision           Files
=======  ================================  ====================  ====================  =======================  ===================================================
GDS      the whole block, macros merged    ``build/flow/final``  ``build/eco/round1``  ``build/remap/eco``      ``corridor_tm.gds``
LEF      outline, pins and obstructions    ``build/flow/views``  ``build/eco/views``   ``build/remap/views``    ``corridor_tm.lef``
Liberty  port timing at SS, TT and FF      ``build/flow/views``  ``build/eco/views``   ``build/remap/views``    ``corridor_tm_ss.lib``, ``_tt.lib``, ``_ff.lib``
Netlist  routed Verilog netlist with scan  ``build/flow/final``  ``build/eco/round1``  ``build/remap/eco``      ``corridor_tm.v``
SPEF     parasitics of the routed block    ``build/flow/final``  ``build/eco/round1``  ``build/remap/eco``      ``corridor_tm.spef``
SDC      modes ``func`` and ``shift``      ``build/flow/views``  ``build/eco/views``   ``build/remap/views``    ``corridor_tm_func.sdc``, ``corridor_tm_shift.sdc``
DEF      routed database                   ``build/flow/final``  ``build/eco/round1``  ``build/remap/eco``      ``corridor_tm.def``
=======  ================================  ====================  ====================  =======================  ===================================================

The kit has one set of extraction rules, so a single SPEF serves every
corner. The Liberty views are written one corner to a session, from the
clocks, case analysis and crossing constraints alone, to avoid counting the
SoC's drivers and port budgets into the block's arcs. The written SDCs hold
the port delays resolved against the routed clock tree, with reference pins
on the registers at the mean clock arrival. Each view thus carries its own
corner's delays: the clock-to-output arc of ``rlc_valid``, for instance,
starts at 501.6 ps in the SS view, 356.3 ps in the TT view and 275.1 ps in
the FF view (smallest slew and load, base revision, Run 14).

8.2 Clock insertion delay
-------------------------

The SoC must balance its clock tree against the mean arrival at the block's
port registers, which is given in the following table for all revisions. The
ECO round held every clock net and clock cell, so the figures are the same in
the base and ECO revisions. The remap revision also held them and added 34
registers to leaf nets; its mean core-clock arrival at SS is 253.3 ps with a
spread of 26.3 ps (Run 15). They are the sign-off clocks check's means over the port registers
(244 on the core clock and 68 on the fabric clock), with their spread.

==============  ========  ========  ========  ==================
Clock           SS        TT        FF        Spread at SS
==============  ========  ========  ========  ==================
``clk_core``    253.2 ps  189.1 ps  153.4 ps  26.9 ps
``clk_fabric``  115.0 ps  84.3 ps   67.0 ps   2.7 ps
==============  ========  ========  ========  ==================

8.3 IR drop and feed points
---------------------------

The supply enters the block on 12 pin shapes of ``VDD`` and 12 of ``VSS`` on
M9. The static drop was computed from those pins as ideal sources, with each
macro at its Liberty power on the workload plus 3.5 mW for each bank and 2.5 mW
for each table macro (Corridor-TM Specification, section 12.2). The following
table gives the worst drop on each rail against the block's share of 1.5% of
the 3% limit (section 7). Both worst points lie at the north-east table macro
``u_tables.u_head_table0``.

==============  ============  ============  ===========
Revision        VDD           VSS           Block share
==============  ============  ============  ===========
Base            0.97%         1.10%         1.5%
ECO revision    1.00%         1.13%         1.5%
Remap revision  1.00%         1.13%         1.5%
==============  ============  ============  ===========

The SoC grid must hold its own drop to the block's M9 pins within the other
1.5%.

8.4 Remapped and disabled bearers
---------------------------------

Software that takes a cell out of service, or moves bearers between cells,
sees the revisions differ as in the following table, in which the low-power
revision behaves as the remap revision. The rules are those of the
Corridor-TM Specification, section 6.4, and the interface document's table of
same-cycle outcomes.

===================================  ==========================================  ==========================================
Case                                 Base and ECO revisions                      Remap revision
===================================  ==========================================  ==========================================
Picks of the bearer from its old     none from the fourth cycle after the write  the same
cell and slice                       reaches the scheduler
Bearer at the front of its old list  leaves in the background, in any cell       the same
Bearer behind others on the list of  waits until that cell gets credit and the   leaves within 66 x (n + 13 + M) + 2 x W
a cell without credit                bearers ahead of it are served or leave     core cycles, 40.8 us at most at 850 MHz
                                                                                 with no further writes
Other bearers of a flagged list      served in turn-end order                    rotated in the background while any
                                                                                 bearer is stale (specification 6.5)
===================================  ==========================================  ==========================================

On the base and ECO revisions software can avoid the wait by remapping or
disabling every listed bearer of the cell it takes out of service, since a
stale bearer at the front leaves without credit and the next stale bearer
then stands at the front, or by granting that cell credit until its lists
have drained. The first follows from the rules of section 6.4 of the
specification; no test of the project runs that sequence on the released
revisions.

8.5 Low-power revision
----------------------

The low-power revision, ``corridor_tm-lp`` at 850 MHz, is built from the RTL
through synthesis, placement, clock tree and routing to GDS, with the remap
revision's function. For the SoC nothing changes at the pins. The revision
keeps the released outline, pin placement, macro places and power grid, and it
has the remap revision's ports, registers and function (Corridor-TM Interface,
section 1) with the same clocks, resets, port budgets and test modes. Inside,
the design differs only in its clock structure: each of the 32 macro clock pins
is driven by a clock gate of its own, placed beside the pin, which passes the
clock only in the cycles in which that macro port is accessed (Corridor-TM
Specification, section 12.4). The macros' clock pins then draw no energy in the
cycles in which their ports are idle.

The revision is integrated as the others are, with its own constraints and
views, as in the following table. Its corners are those of section 8, and its
views have the file names of section 8.1.

=======================  =====================================================
Item                     Low-power revision, 850 MHz
=======================  =====================================================
Core clock period        1.1764 ns
Source SDC, ``func``     ``eco/corridor_tm_eco_func.sdc``
Source SDC, ``shift``    ``constraints/corridor_tm_shift.sdc``
Sign-off configuration   ``signoff/corridor_tm_lp.toml``
GDS, netlist, SPEF, DEF  ``build/lp/flow/final``, written by ``make lp``
LEF, Liberty, SDC        ``build/lp/flow/views``, written by ``make lp-views``
=======================  =====================================================

The macro clock gates and the insertion delay of the macro clocks lie inside
the block, and the block's timing views include them. The SoC balances its
tree against the mean arrival at the port registers, as for the other
revisions (section 8.2). Because the revision has its own placement and
clock tree, its cell counts, worst setup and hold, clock arrival, power and
drop are recorded with its sign-off run. In ``test_mode`` the gates pass the
clock and the macros are held disabled, as in every revision (section 6).

8.6 950 MHz revision
--------------------

The 950 MHz revision, ``corridor_tm-950``, is the low-power revision's RTL
built anew from synthesis at a core clock of 1.0526 ns, for a faster SKU.
For the SoC only the clock frequency and the timing views differ. The pins,
the LEF, the outline, the power grid and the port budgets of section 4 are
those of the other revisions, and the frame check holds the revision's DEF
and LEF to the base and remap revisions'. Its function, registers, clock
gates and test modes are the low-power revision's (section 8.5).

Inside, each macro clock is placed at a planned arrival, up to 60 ps before
or after the registers' mean, where its worst paths in and out have the most
slack (Corridor-TM Specification, section 13.3.4). That skew lies inside the
block and its views include it. The SoC balances its tree against the mean
arrival at the port registers, as for the other revisions (section 8.2).

The revision is integrated with its own constraints and views, as in the
following table. Its corners are those of section 8, and its views have the
file names of section 8.1. The figures come from its sign-off runs named in the table.

=======================  =====================================================
Item                     950 MHz revision
=======================  =====================================================
Core clock period        1.0526 ns
Source SDC, ``func``     ``r950/corridor_tm_950_func.sdc``
Source SDC, ``shift``    ``constraints/corridor_tm_shift.sdc``
Sign-off configuration   ``signoff/corridor_tm_950.toml``
GDS, netlist, SPEF, DEF  ``build/r950/flow/final``, written by ``make r950``
LEF, Liberty, SDC        ``build/r950/flow/views``, written by ``make r950-views``
Worst setup, SS          +45.8 ps (Run 19)
Worst hold               +12.1 ps at FF (Run 19)
Mean core clock arrival  272.2 ps SS, 201.7 ps TT, 163.0 ps FF, spread
                         25.0 ps at SS over the 244 port registers (Run 17)
Power, workload at TT    130.9 mW (limit 140 mW, Run 19)
Static drop, worst rail  0.82% (VSS), 0.68% (VDD) (Run 17)
=======================  =====================================================

The setup, hold and power figures above are those of Run 19's record run,
on the RTL and layout of Release 1.4; the clock arrival and drop figures are
those of Run 17, on the RTL of Release 1.3.

The tick's default of 815 core cycles gives 0.858 us at 950 MHz.
Software sets the divider to 949 for a tick of 1.0 us (Corridor-TM
Specification, section 7.3).

9 Caveats
=========

- The SRAM macros have typical timing views only. Sign-off derates them by
  10%, and every figure that depends on them (their paths, the macro power and
  the IR drop) is an estimate.
- The kit has no sign-off DRC deck. Sign-off runs the flow's KLayout deck on
  90 of the die's 450 windows of 10 um, and does not judge the markers of the
  12 rules that stock blocks also break. No deck has been run on the whole
  die.
- LVS holds each cell to its library layout and traces metal and vias to
  every pin, but extracts no devices.
- The IR drop is static, from ideal sources on the block's pins.

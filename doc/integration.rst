===============================
Corridor-TM Integration Notes
===============================

1 Block
=======

Corridor-TM is delivered as one hardened block, ``corridor_tm``, with 24 SRAM
macros inside. Its outline was fixed at RTL freeze at 249.102 um by 177.930
um. The SoC places two instances, each serving up to eight cells. The block
has two clocks, two resets, four core-clock interfaces, one AHB-Lite slave and
eight scan chains. Its function, ports and registers are given in the
Corridor-TM Specification and the Corridor-TM Interface document. Two
revisions share one floorplan, the base revision at 815 MHz and the ECO
revision at 850 MHz.

2 Clocks
========

The block needs the clocks in the following table. The two functional clocks
are asynchronous to each other, and all crossings between them are inside the
block. The SoC must treat them as unrelated. Both clocks must run whenever
either reset is asserted.

==============  ====================  ============  ==========  =========
Clock           Functional period     Shift period  Setup unc.  Hold unc.
==============  ====================  ============  ==========  =========
``clk_core``    1.2269 ns (815 MHz),  10 ns         35 ps       8 ps
                1.1764 ns (850 MHz)
``clk_fabric``  2.5 ns (400 MHz)      10 ns         75 ps       8 ps
==============  ====================  ============  ==========  =========

Both clocks enter in the south centre. Each drives its own tree inside the
block, and the core tree also drives the 32 clock pins of the macros. No clock
is divided or forwarded.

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
registers. The minimum delays are 0. The budgets are the same at both clock
frequencies, and the block's share shrinks in the ECO revision. The share is
the period less the external delay and the setup uncertainty.

==============  =========  ==========  ==============  ==============
Interface       Direction  Delay (ps)  Share, 815 MHz  Share, 850 MHz
==============  =========  ==========  ==============  ==============
PDCP enqueue    both       530         661.9           611.4
Discard report  both       470         721.9           671.4
RLC dequeue     both       590         601.9           551.4
MAC grant       in         640         551.9           501.4
AHB-Lite        both       1,250       1,175.0         1,175.0
==============  =========  ==========  ==============  ==============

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
power domains or retention. The power of the macros is taken as 3.5 mW for
each bank and 2.5 mW for each table macro at 850 MHz, which is 76 mW for the
block's 24 macros. The power of the standard cells, from the sustained
workload's activity, is set at RTL freeze.

The static IR-drop limit is 3% of the supply on each rail. The drop of the SoC
grid to the block's M9 pins and the drop inside the block add, and the limit is
shared. The block is designed for 1.5% from its M9 pins to any cell or macro
pin, and the SoC grid must deliver the supply to those pins within the other
1.5%.

8 Hand-off views
================

The Makefile builds the views in the following table from a clean checkout,
once for each revision. Figures that depend on the SRAM macros rest on the
kit's typical-only models and are estimates.

=======  ===============================================  =====================
View     Content                                          Corners
=======  ===============================================  =====================
GDS      the whole block, macros merged                   none
LEF      outline, pins and routing obstructions           none
Liberty  timing model of the block's ports                SS 0.63 V 100 C, TT,
                                                          FF
Netlist  routed Verilog netlist with scan                 none
SPEF     parasitics of the routed block                   one extraction for
                                                          every corner
SDC      constraints of the modes ``func`` and ``shift``  none
=======  ===============================================  =====================

``make final views`` writes the base revision's views to ``build/flow/final``
(GDS, DEF, netlist, SPEF) and ``build/flow/views`` (LEF, Liberty, SDC).
``make eco eco-views`` writes those of the ECO revision to
``build/eco/round1`` and ``build/eco/views``, from the same script, with the
core clock at 1.1764 ns. The kit has one set of
extraction rules, so a single SPEF serves every corner. The Liberty views are
written one corner at a time, from the clocks, case analysis and crossing
constraints alone, to avoid counting the SoC's drivers and port budgets into
the block's arcs. The written SDCs hold the port delays resolved against the
routed clock tree, with reference pins on the registers at the mean clock
arrival.

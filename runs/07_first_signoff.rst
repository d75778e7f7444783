.. ----------------------------------------------------------------------------
.. 07_first_signoff.rst : first routed database and whole sign-off
.. ----------------------------------------------------------------------------

Run 07: first routed database and whole sign-off
================================================

The clock tree, routing and final stages were added after placement and run
on the RTL of Runs 03 and 04 with the allocator's reuse fix (67,876 cells),
before the stale-bearer scheduler and the clock-gating fix of Run 05, on the
first outline of 240.03 x 171.45 um. The database was then
judged by the sign-off command, first with the timing and electrical checks
alone and then whole, with four parallel jobs. The whole run took 70 minutes.

The clock tree holds 11,453 sinks on ``clk_core``, with 245 to 263 ps of
insertion delay and 18 ps of skew, and 116 to 121 ps on ``clk_fabric``. Global
routing used 21.4% of the resources with no overflow, its busiest tile at
116%. The following table gives the timing of that database at each stage.

================================  ============  ===========  =======  ===========
Stage                             Setup at SS   Hold at FF   TNS      Router DRC
================================  ============  ===========  =======  ===========
placed, estimate                  -24.3 ps      -46.0 ps
after tree and repair, estimate   +37.0 ps      +15.0 ps     0
global route after repair         +67.1 ps      +12.9 ps     0
routed, flow extraction           +80.8 ps      +11.7 ps     0        794
routed, sign-off                  +102.3 ps     +12.2 ps     0        767
================================  ============  ===========  =======  ===========

The first timing-only run failed ``electrical`` on one leaf of the scan-enable
tree, whose slew the flow's repair never saw because case analysis holds
``scan_en`` constant::

  fail slew/func/SS: 15 pins over; worst u_enqueue.head[31]$_DFFE_PP_/SE 0.3678 ns (at most 0.32)

The repair now runs with the case analysis on ``scan_en`` lifted and a slew
margin, and ``electrical`` passed in the whole run. The whole run passed lock,
placement, size, grid, design, equiv, macros, electrical, slack, corners,
power, coverage, exceptions, clocks, constrained, sdc and drc. Its failing
lines, shortened, read as follows::

  FAIL  structure  fail unread_input: 17 unread inputs ... ahb_htrans[0], ahb_hwdata[16] ...
  FAIL  crossings  fail other/rst_core_n: matches no crossing that an earlier entry has not taken
  FAIL  lvs        fail shorts: 1 shorts: VDD to VSS to _013165_ to _013168_
                   fail opens: 2 of 79781 nets open: _009921_ ..., net1438 ...
  FAIL  ir         fail drop/VDD: 7.2173 % (at most 3), 50.5 mV at u_tables.u_quantum_table0.u_macro
                   fail drop/VSS: 7.0073 % (at most 3), 49.1 mV at u_tables.u_quantum_table0.u_macro
  FAIL  routing    fail rules/Metal_Spacing/M4: 399 ..., rules/Short/M4: 170 ..., and 11 more rules
  ERROR rtl        error run: read_slang: yosys exited with -9: no output

The causes found are these. Of the router's markers, 766 lie on the west pin
edge of the three table macros placed R0, whose origin puts an M5 track
through the middle of each 24 nm pin, so the via's M4 enclosure reaches the
macro's supply stripe 48 nm inside the edge (the LVS short is one of them). A
trial with those tables 28 nm east left 26 markers, at bank abutments. The
two open nets were left by the detailed router without a marker, and are now
routed again after detailed routing. The IR drop is local: the average on VDD
is 3.3 mV, and the east tables and bank 1 have no V6, V7 or V8 via over them,
because the upper straps leave the east end of the north band uncovered. The
unread inputs and the crossing entry are configuration items. The rtl check's
reader was ended for lack of memory at 20.9 GB and, in a later recheck, at
36.2 GB, so the check has not been judged. The bench, gatesim and mutants
items of that run were judged on older RTL and are superseded by CI.

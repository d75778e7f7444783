.. ----------------------------------------------------------------------------
.. index.rst : table of layout and sign-off runs
.. ----------------------------------------------------------------------------

Corridor-TM runs
================

Every run that decided something is listed below, with the stage it reached.
Timing is at the slow corner (SS, 0.63 V, 100 C) on the 1226.9 ps core clock,
with scan flops, clock gates, 5% derates (10% on the SRAM macros) and setup
uncertainty in. Placed runs use ideal clocks and estimated wires. A dash means
that the stage was not reached, so the figure does not exist.

====  ==========================  ==========  ========  =========  ========  =========  =====  ========  ======
Run   Design                      Stage       WNS (ps)  TNS (ps)   Hold      Overflow   DRC    Area      Cells
                                                                   (ps)                        (um2)
====  ==========================  ==========  ========  =========  ========  =========  =====  ========  ======
01    8 slices, first draft       synthesis   -         -          -         -          -      -         89,418
01    8 slices                    synthesis   -         -          -         -          -      24,065    76,066
02    8 slices                    placement   -198.4    -87,316    -         -          -      -         76,066
02    4 slices                    placement   +6.3      0          -         0 (trial)  -      22,185    63,266
03    4 slices, integration       placement   -186.9    -66,248    -         -          -      -         62,212
03    timing fixes, queue of 4    placement   -14.2     -14.2      -         -          -      -         62,855
03    timing fixes, queue of 8    placement   +34.7     0          -         -          -      24,779    67,342
05    stale bearers, no gates     placement   +24.4     0          -         -          -      24,923    81,793
05    stale bearers, gates        placement   +59.6     0          -         -          -      24,091    69,174
06    outline resized             placement   +10.7     0          -         -          -      24,091    69,174
07    first routed database       sign-off    +102.3    0          +12.2     0          767    22,861    67,876
08    floorplan and grid fixes    sign-off    +37.2     0          +12.7     0          0      24,091    69,174
09    frozen RTL and outline      sign-off    +142.6    0          +14.3     0          0      23,969    67,509
10    clean checkout, both revs   sign-off    +142.6    0          +14.3     0          0      23,969    67,509
10    ECO at 850 MHz, no change   sign-off    +92.1     0          +14.3     0          0      23,969    67,509
11    initialization fix (L2)     sign-off    +40.5     0          +12.5     1          0      23,964    67,310
11    ECO at 850 MHz, 37 cells    sign-off    +18.6     0          +14.2     1          0      23,964    67,310
12    both revisions, record      sign-off    +40.5     0          +12.5     1          0      23,964    67,310
12    ECO at 850 MHz, record      sign-off    +18.6     0          +14.2     1          0      23,964    67,310
13    release 1.0, base           sign-off    +40.5     0          +12.5     1          0      23,964    67,310
13    release 1.0, ECO            sign-off    +18.6     0          +14.2     1          0      23,964    67,310
14    release 1.0.1, base         sign-off    +40.5     0          +12.5     1          0      23,964    67,310
14    release 1.0.1, ECO          sign-off    +18.6     0          +14.2     1          0      23,964    67,310
15    release 1.1, base           sign-off    +40.5     0          +12.5     1          0      23,964    67,310
15    release 1.1, ECO            sign-off    +18.6     0          +14.2     1          0      23,964    67,310
15    remap at 850 MHz, 2,108     sign-off    +49.3     0          +13.8     1          0      24,027    68,104
16    release 1.2, base           sign-off    +40.5     0          +12.5     1          0      23,964    67,310
16    release 1.2, ECO            sign-off    +18.6     0          +14.2     1          0      23,964    67,310
16    release 1.2, remap          sign-off    +49.3     0          +13.8     1          0      24,027    68,104
16    low-power at 850 MHz        sign-off    +68.9     0          +15.1     0          0      24,000    67,663
17    low-power layout at 950     timing      -54.9     -2,212     +15.1     -          -      24,000    67,663
17    950 MHz, trial 0            placement   -33.1     -63.2      -         -          -      24,083    69,103
17    950 MHz, trial 0            timing      +29.8     0          +14.4     0          -      24,083    69,103
17    trial 1, macro clock plan   timing      +30.4     0          +11.6     0          -      24,083    69,103
17    trial 2, wider feed choice  timing      +30.3     0          +6.9      0          -      24,083    69,103
17    trial 5, record run         sign-off    +34.7     0          +2.5      0          0      24,083    69,103
17    release 1.3, base           sign-off    +40.5     0          +12.5     1          0      23,964    67,310
17    release 1.3, ECO            sign-off    +18.6     0          +14.2     1          0      23,964    67,310
17    release 1.3, remap          sign-off    +49.3     0          +13.8     1          0      24,027    68,104
17    release 1.3, low-power      sign-off    +68.9     0          +15.1     0          0      24,000    67,663
17    release 1.3, 950 MHz        sign-off    +34.7     0          +2.5      0          0      24,083    69,103
18    release 1.4, base, record   sign-off    +39.0     0          +14.9     -          -      25,632    80,713
18    ECO, record                 sign-off    +15.8     0          +14.9     -          -      25,632    80,713
18    remap, record               sign-off    +20.3     0          +15.5     -          -      25,765    80,842
18    low-power, record           sign-off    +58.8     0          +13.0     -          -      25,636    80,818
18    950 MHz, flow only          route       +40.2     0          +12.1     -          -      25,874    83,487
19    950 MHz, record             sign-off    +45.8     0          +12.1     -          -      25,874    83,463
20    release 1.5, base, record   sign-off    +47.1     0          +13.1     -          0      26,247    86,405
20    ECO, record                 sign-off    +15.7     0          +16.4     -          0      26,247    86,405
20    remap, record               sign-off    +20.6     0          +12.9     -          0      26,427    87,017
20    low-power, record           sign-off    +45.1     0          +9.4      -          0      26,253    86,239
20    950 MHz, record             sign-off    +35.9     0          +15.8     -          0      26,282    84,645
21    release 1.6, base, release  sign-off    +36.2     0          +13.4     -          0      26,537    88,476
21    ECO, release                sign-off    +15.3     0          +13.4     -          0      26,537    88,476
21    remap, flow only            route       +6.3      0          +13.7     -          -      -         -
21    low-power, flow only        route       +25.2     0          +17.2     -          -      26,603    -
21    950 MHz, flow only          route       +5.6      0          +9.1      -          -      26,511    -
22    release 1.7, base, record   sign-off    +65.6     0          +15.8     -          0      26,462    87,422
22    ECO, record, no change      sign-off    +15.1     0          +15.8     -          0      26,462    87,422
22    remap, flow only            route       +6.2      0          +16.3     -          -      -         -
22    remap, record               sign-off    +24.5     0          +15.7     -          0      -         88,194
22    low-power, flow only        route       +29.4     0          +16.7     -          -      26,467    -
22    low-power, record           sign-off    +40.9     0          +15.7     -          0      26,467    88,095
22    950 MHz, flow only          route       +0.1      0          +12.9     -          -      26,550    -
23    release 1.7, base, signed   sign-off    +65.6     0          +15.8     -          0      26,462    87,422
23    ECO, sign-off not ended     sign-off    +15.1     0          +15.8     -          -      26,462    87,422
23    950 MHz, record             sign-off    -1.7      -1.8       +12.4     -          0      26,550    88,351
23    trial, debt flags, base     route       +1.6      0          +14.9     -          -      26,886    -
24    trial change, synthesis     synthesis   -         -          -         -          -      26,488    89,361
24    950 MHz, margin 25 ps       route       -2.3      -3.1       +6.9      0          -      26,550    -
24    950 MHz, grant budget +20   route       -4.1      -9.2       +13.0     0          -      26,550    -
24    release 1.7, base, release  sign-off    +65.6     0          +15.8     -          0      26,462    87,422
24    ECO, release, fails         sign-off    +15.1     0          +15.8     -          0      26,462    87,422
24    low-power, release, fails   sign-off    +40.9     0          +15.7     -          0      26,467    88,095
====  ==========================  ==========  ========  =========  ========  =========  =====  ========  ======

Area is the synthesized cell and macro area. Cells is the count after
synthesis: up to Run 10 the synthesis log's count, which includes the 24 SRAM
macros, and from Run 11 on sign-off's ``synth_cells``, the standard cells alone
(67,310, where the synthesis log counts 67,334 with the macros). Overflow is
that of a trial global route, and of the router's global route from Run 07 on.
The setup figure of Run 08 is the flow's own extraction; its sign-off slack
check passed. From Run 09 on, setup and hold are sign-off's. The ECO and remap rows are
timed on the 1176.4 ps clock of the 850 MHz revision. Each run has a record of
its own in this folder: Run 01, first synthesis and the slice setting; Run 02,
first placements; Run 03, RTL timing closure at 815 MHz; Run 04, posted-write
queue depth; Run 05, clock gates on registers with a synchronous reset; Run 06,
outline resized to the current netlist; Run 07, first routed database and whole
sign-off; Run 08, floorplan and grid fixes and the second whole sign-off; Run
09, frozen RTL and outline and the third whole sign-off; Run 10, both revisions
from a clean checkout; Run 11, the crossing's initialization fix, the first
sign-off of the base and the first ECO round, whose figures are recorded in
``signoff.csv``; Run 12, both revisions signed off again from a clean checkout
with the record checked; Run 13, Release 1.0, both revisions with the release
bars, the base revision only outside ``make signoff``; Run 14, Release 1.0.1,
both revisions passing in one clean ``make signoff`` with the release bars,
with the sign-off command's RTL reader on one thread; Run 15, Release 1.1,
the remap revision built as a functional ECO of the routed ECO revision, and
all three revisions in one clean ``make signoff`` with the release bars; Run
16, Release 1.2, the low-power revision built from the RTL with gated macro
clocks, and all four revisions in one clean ``make signoff`` with the release
bars; Run 17, Release 1.3, the 950 MHz revision built from the low-power RTL
with a macro clock plan, its trials, and all five revisions in one clean
``make signoff`` with the release bars; Run 18, Release 1.4, four RTL faults
mended, all five revisions laid out anew, their records renewed by runs of
sign-off's figure checks (``record`` rows, overflow and DRC not judged), and
the release runs of section 4 of its record; Run 19, the share bench in the
sign-off's coverage and mutants checks, a bearer starvation of the Release
1.4 scheduler that it found, the 950 MHz record renewed, and release runs of
the remap, low-power and 950 MHz revisions; Run 20, Release 1.5, three
faults of the Release 1.4 scheduler and dequeue mended, all five revisions
laid out anew and their records renewed, the remap and 950 MHz records
without the constrained and exceptions checks (its DRC column gives the
router's violations); Run 21, Release 1.6, the faults of the Release 1.5
scheduler, dequeue and remap patch mended, all five revisions laid out
anew, and release runs of the base and ECO revisions (the rows of the
other three give the flow's own figures); Run 22, Release 1.7, the AHB
slave's answer to a fabric reset in a wait state mended, all five
revisions laid out anew, and record runs of the base and ECO revisions
without the release bars, whose four audit checks ran past their time-out
and were run again alone (the rows of the other three give the flow's own
figures); Run 23, the base revision of Release 1.7 signed off on the layout
of Run 22 with patience 6, the ECO revision's sign-off run again, and two
trial mends of the scheduler, the second laid out as a base revision (the
flow's own figures); Run 24, the share bench's runs of the scheduler
faults, a trial change of the scheduler and dequeue (synthesis only), two
950 MHz routing trials (the flow's own figures), and release runs of the
Release 1.7 revisions on their layouts built again from the checkout. The Run 18 950 MHz row gives the
flow's own extraction and the synthesis log's count, macros included. Rows
named ``timing`` ran sign-off's
timing groups alone (``--only timing``); the first of them times Run 16's
low-power layout at 1052.6 ps, and its TNS sums the failing endpoints.

The layout picture in ``images/placed.png`` is drawn by the flow's picture
stage (``make picture``) from the placement of Run 06 and scaled to 60%, and
``images/routed_09.png`` and ``images/routed_11.png`` by the layout-picture
stage from the routed databases of Runs 09 and 11. From Run 13 on that stage
leaves out wires, straps and fill, and ``images/layout_13.png`` shows the
macros, the placed cells and the pins of the routed base of Run 13.
``images/layout_14_small.png``, the README's copy, holds the same picture drawn
from Run 14's routed base (byte-equal to Run 13's) and reduced to 32 colours
by ``make layout-picture-small``. ``images/remap_patch_15.png`` and
``images/remap_die_15.png`` mark the cells that the remap revision added and
removed, in the patch's region and over the whole die (``make
remap-picture``, Run 15). ``images/layout_lp_16.png`` shows the routed low-power
revision of Run 16 (``make lp-picture``, reduced to 32 colours). ``images/layout_950_17.png`` shows the routed 950 MHz revision of Run 17
(``make r950-picture``, reduced to 32 colours). ``images/layout_18_small.png`` shows the routed base
revision of Run 18 (``make layout-picture-small``), ``images/layout_20_small.png``
that of Run 20, ``images/layout_21_small.png`` that of Run 21, and
``images/layout_22_small.png`` that of Run 22.

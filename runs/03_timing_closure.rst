.. ----------------------------------------------------------------------------
.. 03_timing_closure.rst : RTL timing closure at 815 MHz
.. ----------------------------------------------------------------------------

Run 03: RTL timing closure at 815 MHz
=====================================

The committed RTL of the first integration, placed at four slices per cell,
missed the clock by 187 ps with 66 ns of TNS. The paths fell into six groups,
and each was fixed in the RTL.

The following table gives each group, its worst slack and the change.

=====================================  =========  ==========================================
Path                                   Slack      Change
=====================================  =========  ==========================================
scheduler ``list_second`` to itself    -177 ps    planned removal's second bearer registered
bank word, length, deficit table       -187 ps    deficit charged in a new dequeue stage 3
head table to bank address             -135 ps    bank enable no longer waits for the
                                                  posted-write issue decision
allocator recycle queue to candidate   -132 ps    both candidates built from registers
status read counts to read data        -98 ps     counts registered before the subtraction
cell credit and flag lookups           -121 ps    sign of credit from the registered sum
=====================================  =========  ==========================================

The changes keep every signal between units and the uncontended latency of
eight cycles. They add about 640 cells. The posted-write queue then grew from
four to eight words (run 04), which adds about 4,500 cells.

Placement proved sensitive to small netlist changes. A rename of scheduler
registers, with the same logic and the same cell count, moved the worst slack
from +51.6 ps to -32.6 ps, while the same netlist placed twice gave the same
result. The figures are judged by the spread of the worst endpoints rather than
by one number.

The following table gives the placed figures at the slow corner with ideal
clocks.

===============================  ========  ========  ======  =========
RTL                              WNS (ps)  TNS (ps)  Cells   Util.
===============================  ========  ========  ======  =========
first integration                -186.9    -66,248   62,212
timing fixes, queue of four      -14.2     -14.2     62,855
timing fixes, queue of eight     +34.7     0         67,342  62.0%
===============================  ========  ========  ======  =========

The worst endpoints of the last run are the allocator's list count to a bank
address (+34.7 ps), the head table to ``post_ready`` (+35.6 ps) and gated
clocks into the timer table and the configuration read data (about +50 ps).
Hold, the clock tree and routing were not run in this record.

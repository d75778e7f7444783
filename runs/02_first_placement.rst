.. ----------------------------------------------------------------------------
.. 02_first_placement.rst : first placements at eight and four slices
.. ----------------------------------------------------------------------------

Run 02: first placements
========================

The first placement ran at eight slices per cell on the outline sized from the
first synthesis, with scan flops, clock gates, derates and uncertainty in, and
ideal clocks. It missed the clock by 198 ps. Every one of the worst paths ran
inside the scheduler, from the registered second bearer of one slice list
(``u_scheduler.list_second``) through the 64-way list choice back into the
same array, about 30 levels of logic.

The report of the worst path, shortened, reads as follows::

  Endpoint: u_scheduler.list_second[40][8]$_DFFE_PP_
     63.09   63.09 v u_scheduler.list_second[2][8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     ...
     33.73 1370.78 v _138233_/Y (AO32x1_ASAP7_75t_SL)
           1172.60   data required time
           -198.41   slack (VIOLATED)

With four slices per cell (run 01) and the RTL of that hour, the same flow
gave -17.5 ps, then +6.3 ps. The following table gives the figures.

==========  =====  ==========  =========  ==========  ============
Slices      Cells  WNS (ps)    TNS (ps)   Placed      Placement
                                          util.       overflow
==========  =====  ==========  =========  ==========  ============
8           76066  -198.4      -87,316    59.2%       0.0995
4           63266  +6.3        0          60.2%       0.0995
==========  =====  ==========  =========  ==========  ============

A trial global route of the four-slice placement left no overflow after its
extra iterations. Its busiest tile, at 114%, lies where a quad channel opens
below the bank band. Routing, hold and the clock tree were not run.

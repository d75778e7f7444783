.. ----------------------------------------------------------------------------
.. 06_outline_resize.rst : outline resized to the current netlist
.. ----------------------------------------------------------------------------

Run 06: outline resized to the current netlist
==============================================

The outline had been sized from the first synthesis at four slices per cell,
8,955 um2 of cells. The stale-bearer state of the scheduler and the
clock-gating fix of Run 05 left 10,882 um2, so the placement of Run 05 started
above the specification's 56%. The outline was computed again from that
synthesis, at 56% and 1.4:1, and the placement repeated on it.

The following table gives the outline and the placed figures before and after.

===========================  ===================  ===================
Figure                       Before               After
===========================  ===================  ===================
Die                          240.03 x 171.45 um   249.858 x 178.470 um
Core area                    40,123 um2           43,519 um2
Starting utilization         60.7%                55.99%
Placed utilization           65.8%                60.7%
Worst placed slack at SS     +59.6 ps             +10.7 ps
TNS                          0                    0
SLVT share of cells          5.8%                 7.0%
===========================  ===================  ===================

The worst endpoints are now the scheduler's cell credit registers, on the
path from the registered grant through the 26-bit saturating add and the
charge subtraction::

  u_scheduler.credit[1][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1157.52 1146.81   10.71 (MET)
  u_scheduler.credit[1][23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1157.61 1146.44   11.17 (MET)

That path leaves 10.7 ps at 815 MHz and would miss by about 40 ps at the
850 MHz of the ECO revision, so it is the first path for the ECO rounds to
resize. The flow checks and every floorplan and scan check passed (eight
chains, seven of 2,224 flops on the core clock and one of 93 on the fabric
clock). The clock tree, routing and sign-off were not run in this record.

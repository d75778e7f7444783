.. ----------------------------------------------------------------------------
.. 08_second_signoff.rst : floorplan and grid fixes, second whole sign-off
.. ----------------------------------------------------------------------------

Run 08: floorplan and grid fixes, second whole sign-off
=======================================================

The causes found in Run 07 were fixed in the floorplan, the power grid and the
sign-off configuration, and the layout was rebuilt from the committed RTL of
69,174 cells on the outline of Run 06. Every table macro is now moved east by
less than one M5 pitch, so that its pin column sits midway between two M5
tracks, and a V4 obstruction covers the strip between its pins and its M4
obstruction. Banks keep the M4 wide-metal spacing at quad seams (0.128 um) and
between stacked banks (0.096 um). The M7 straps fit a whole supply pair inside
the narrowest macro column (38 pairs at 6.575 um), and the M8 and M9 straps are
spread evenly over the die. The unread AHB inputs are listed with their reasons,
and each port reset has a crossing entry of its own in the functional mode.

The following table gives the figures of the first and second routed
databases.

============================  ===================  ===================
Figure                        Run 07               Run 08
============================  ===================  ===================
Router markers                767                  0
LVS                           1 short, 2 opens     pass
Static drop, VDD / VSS        7.22% / 7.01%        0.94% / 1.07%
Setup at SS, flow extraction  +80.8 ps             +37.2 ps
Hold at FF, flow extraction   +11.7 ps             +12.8 ps
Hold at FF, sign-off          +12.2 ps             +12.7 ps
============================  ===================  ===================

The drop figures are sign-off's, on the same layout in a trial folder, and rest
on the macro powers of the specification and the typical-only macro views, so
they are estimates. The setup figure fell by 45 ps with the new M8 pitch on the
same macro placement, which is taken as run-to-run variation of placement and
repair, and is to be watched for the 850 MHz revision.

The whole sign-off ran with four jobs. The lines that had come when this
record was written read as follows::

  PASS  placement, size, structure, grid, design, crossings, lvs, equiv,
        parasitics, electrical, slack (36 of 36), corners, bench, power
  N/A   rebuilt, frozen, antenna
  ERROR rtl          error run: read_slang: yosys exited with -9: no output; ...
                     read_verilog: yosys exited with 1: rtl/corridor_tm_pkg.sv:67: ERROR: syntax error

The rtl check's reader was ended by the kernel for lack of memory at 28.2 GB,
while the same run's mutant proofs held another 11.8 GB, and a separate attempt
was ended at 36.2 GB. Its second reader does not take the reduction operator in
the package's parity function. The check therefore has not been judged, and
the block is not signed off. Coverage, mutants, gatesim, macros, routing, ir,
drc, clocks, sdc, constrained, exceptions, goals, faults and record were still
running when this record was written; their separate runs are: routing passed
with 0 violations (``--only routing``), grid, power and ir passed on the same
layout, and coverage, bench and the mutants' control draw are in CI.

The pictures ``images/routed_08.png`` and ``images/congestion_08.png`` are drawn
from this database by the flow's layout-picture and congestion-map stages and
scaled down. The congestion map is a global route of the same placement and
clock tree by the open router on the same layers, because the router's own
guides do not fill its heat map.

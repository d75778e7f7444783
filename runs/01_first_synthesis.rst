.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst : first synthesis and the slice setting
.. ----------------------------------------------------------------------------

Run 01: first synthesis and the slice setting
=============================================

The first synthesis of the full RTL at the slow corner counted the cells at
the planned eight slices per cell. The scheduler's state dominates the count,
because every slice of every cell keeps its list head and tail, its deficit
and its quantum in flops, and each cell's selector reads all of its slices.

The following table gives the counts that set ``SLICES_PER_CELL``.

====================  ================  ========  ============================
``SLICES_PER_CELL``   Cells             Flops     Note
====================  ================  ========  ============================
8                     89,418            n/r       first draft of the RTL
8                     76,066            13,823    RTL of the first placement
4                     63,266            11,546    same RTL, placed as run 02
12 (scheduler only)   63,905            13,477    scheduler alone, for slope
====================  ================  ========  ============================

The flop count of the first draft was not recorded (n/r). Each slice per cell
costs about 3,300 cells. The accepted range is 4 to 12,
and 4 is the setting nearest to the planned 50,000 cells, so the top's
default is 4. The design stays about 13,000 cells above the estimate. Nothing
was removed or added to reach a size.

Placement 1: first placement of the full RTL
============================================

Run ``make place`` at commit 0327979 with three lanes (the default then), 156,917 logic cells, die
3,368 x 2,245 um. Global placement with timing at the slow and fast corners, scan flops swapped in and
stitched, then ``repair_design`` and legalization.

::

    worst slack max -4.91
    worst slack min -0.70
    tns max -2192.95
    u_solver.u_mac.acc_im[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.76   11.67   -4.91 (VIOLATED)

The worst paths all ended in the solver's 66-bit accumulators, which added a full product in one cycle.
The solver was rebuilt with the product reduced to two rows in one cycle and added in the next, and the lanes
were reworked for area (see ``synth-lanes.rst``). Hold is reported before the clock tree, so it says nothing
yet.

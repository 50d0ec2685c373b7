Route 5: the two-pass ECO, to sign-off
=======================================

Commit 140e16a, in a second work tree with its own build folder. Synthesis to detailed routing were taken
from route-4's build (``route-4.rst``): the inputs of those stages have the same content at 140e16a, which
changes only ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/finish.tcl`` and the Makefile's ECO rules.
The stamps from route-4 were kept for those stages, so ``make`` began at the ECO. The ECO's two passes,
the final views and the GDS ran by ``make gds THREADS=6``; sign-off by ``make signoff RECORD=1 THREADS=8``,
which reran no stage. The RTL is that of commit d9482fd (RTL freeze).

Stage times at 6 threads (end of each stage's log): extraction 1 minute, first ECO pass 3, its routing 36,
extraction 1, second pass 3, its routing 38, final views 1, GDS 2.

What changed against route-4
----------------------------

- Net repair in the ECO takes its buffers from ``sg13g2_buf_4`` up.
- A second ECO pass (``make eco2``) on the first pass's routed result and its own extraction: clock-pin
  buffers, net repair, sizing and hold rounds again; the reset delay cells are not repeated.
- The final views read the second pass's database.

First ECO pass
--------------

On route-4's routed extraction (``eco_timing.txt``): setup -1.92 ns, total -106.0 ns, hold -0.17 ns.
15 register clock pins got a buffer each. Net repair: -1.95 ns, -135.4 ns. Sizing resized 259 cells:
-0.61 ns, -47.9 ns. One delay cell before each reset synchronizer's two stages; hold rounds put in 309, 60
and 15 delay cells. 446 new cells, 265 resized; 1,456 nets routed again. Detailed routing ended with no
violation; the antenna round found 29 nets and put in 68 diodes; detailed routing again ended with no
violation, with 2 antenna nets left.

Second ECO pass
---------------

On the first pass's routed extraction (``eco2_timing.txt``): setup -1.30 ns, total -78.0 ns, hold
-0.10 ns. The worst path is route-4's ``u_white_mem.u_bank_s2.wdata_q[18]``, which the first pass had
timed at about -0.6 ns on global-route estimates; the worst hold is again
``u_burst_mem.u_bank_a0_s3.u_macro/A_DIN[11]``. 4 register clock pins got a buffer each. Net repair:
-1.37 ns, -97.5 ns. Sizing resized 72 cells: -0.62 ns, -47.5 ns. Hold rounds put in 67 and 4 delay
cells. 82 new cells, 61 resized; 259 nets routed again. Detailed routing ended with no violation; the
antenna round found 7 nets and put in 29 diodes; detailed routing again ended with no violation, and no
antenna net was left (``eco2_antennas.txt``).

Final views
-----------

From the final extraction with sign-off's scaling (``final_timing.txt``): setup -0.62 ns, total -47.7 ns,
all of the ten worst endpoints in the whitening unit (``sweep_y_flat``, ``a_v_re``, ``b_v_re``,
``c_v_first``, ``c_v_second``, ``a_v_im``); hold -0.03 ns on ``u_eq_port.fifo_data[153]``, the only
endpoint under zero. Design area 3,387,936 um2, 52% of the core.

The whitening paths are logic, not wire: from ``u_whiten.sample_gate`` through the derotation's sample
select and its two Booth-recoded products, 48 cells deep, most of them ``nand2_2`` on small loads (route-4's
path through ``sweep_y_flat[25]`` is the same). The RTL keeps the derotation without a pipeline register
so that the read-to-write loop fits ten cycles (``rtl/cfe_whiten.sv``, derotation); sizing cannot take
0.6 ns out of it.

.. image:: route-5.png

The final layout (``make picture-final``).

Sign-off
--------

``make signoff RECORD=1 THREADS=8`` started ``signoff run`` at 06:31 UTC, with no other build running.
Results as printed (``build/signoff/cfe.log``):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock, design, coverage, mutants, grid, placement, corners, macros, exceptions, constrained, sdc
     - pass
   * - structure, bench, equiv, crossings, gatesim, power, rtl, ir
     - pass: 7 of 7, 13 of 13, 6 of 6, 9 of 9, 18 of 18, 4 of 4, 7 of 7, 2 of 2
   * - size
     - open: 123,961 logic cells against 93,000
   * - antenna
     - no net over the ratio; fails only on its stale pending row from route-3
   * - clocks
     - 24 of 25: clock-pin slew now passes; fails only on its stale pending row from route-3
   * - slack
     - open, 58 of 63: setup -0.624 ns in ``func`` and ``mbist`` at the slow corner, from
       ``u_whiten.sample_gate`` to ``u_whiten.sweep_y_flat[25]``, 180 of 29,753 endpoints, -47.69 ns in
       all; hold -0.025 ns at the fast corner in every mode, from ``u_white_mem.rd_data[25]`` to
       ``u_eq_port.fifo_data[153]``, one endpoint. No removal miss in ``shift``: the reset delay cells
       mend route-3's.
   * - electrical
     - open, 13 of 28: slew on 36 pins at the slow corner, worst 1.034 ns on burst bank a0_s3's
       ``A_ADDR[1]`` against 0.595 ns; capacitance on 39 pins, worst 148.1 fF on the same bank's
       ``A_DOUT[14]`` against 64 fF (route-3: 94 and 50 pins)
   * - lvs
     - open, 11 of 12: ``clk_trunk`` is in 3 pieces and ``clk_trunk_burst`` in 4
   * - parasitics
     - fail, 0 of 3: the same two nets have partial parasitics at every corner
   * - routing
     - fail, 4 of 7: opens on ``clk_trunk_burst`` (``clk_macro_buf_142323/A`` does not reach
       ``clk_macro_buf_141993/A``) and ``clk_trunk`` (``clk_trunk_buf_train/A`` does not reach
       ``clk_trunk_root/X``); minimum area on Metal4 3 and Metal5 3, all on those two nets
   * - drc
     - not printed when this part of the record was written: two of the nine deck runs (``extra0``,
       ``extra4``, the well, active-area and latch-up rules) were still going after 100 CPU-minutes
       each, and still at 09:45 UTC after 180. Of the seven that had ended, ``back``
       reports 18 ``TV1.a`` errors, TopVia1 cuts of 0.42 by 0.435 um at the core's west and east edges
       (x = 25 to 27 um and 3,142 to 3,144 um), at the heights of the burst and whitened macro rows
       (y = 574, 665, 1,330 and 1,421 um); ``extra5`` reports 3 ``M4.d`` and 3 ``M5.d`` (minimum area), at
       the six minimum-area places of the open trunk nets; ``front``, ``wells``, ``extra1``, ``extra2`` and
       ``extra3`` report nothing. Read from the deck runs' own reports (``signoff/cfe/drc/*.lyrdb``)
   * - goals, faults, record
     - not printed when this part of the record was written

The sign-off timing now agrees with the flow's final report (-0.624 against -0.62 ns setup, -0.025
against -0.03 ns hold), since both scale the extraction alike.

Trunk nets
~~~~~~~~~~

``clk_trunk`` and ``clk_trunk_burst`` are whole in ``5_2_route.odb`` and in the first pass's edited
database ``5_3_1_eco_edit.odb`` (5 and 9 pins, the same wires), and the first pass's routing
(``flow/eco_route.tcl``) rerouted them: in ``5_3_eco.odb`` ``clk_trunk_burst`` carries 25 antenna diodes
and ``clk_trunk`` one more, which the ECO's antenna round put in. Route-4's ``5_3_eco.odb`` carries the same
25 diodes, so route-4's single pass rerouted them too. In route-3, whose ECO edited and routed in one
session with no net repair or sizing, the trunk nets stayed whole. What makes the router rip them up in
the separate routing session has not been found.

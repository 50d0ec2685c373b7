Route 18: early launch clocks for the failing paths' startpoints
================================================================

Commit 85150a2. ``make signoff RECORD=1 THREADS=8`` ran from a clean build folder, started at 02:27 UTC on
2026-12-25 at f56e0b5. The flow's stages up to detailed routing have the same inputs at f56e0b5 and at
85150a2; before the first ECO pass the checkout moved to 8420b08 (``flow/eco.tcl``), and when that pass's
routing stopped (below) to 85150a2 (``flow/eco_route.tcl``), and ``make signoff`` went on from the ECO.
The GDS was written at about 05:35 and ``signoff`` with the own checks took about 50 min.
``runs/signoff.csv`` is this run's record, and ``route-18.png`` its final layout.

Changes against route-17:

- the keep-out's west and south edges go down to a whole micron (``flow/floorplan.tcl``), for route-17's
  Metal5 off-grid markers;
- the scan stitch keeps a synchronizer's first stage from the last place of the host part of chain 0,
  before the lockup latch (``flow/scan.tcl``), for route-17's crossings miss;
- each ECO pass gives the registers at which its failing paths start an early launch clock, up to 16
  registers, with the figures and hold checks of the listed groups (``flow/eco.tcl``); early leaves take
  four registers, not six; hold repair runs eight rounds, not five;
- the ECO's routing lets the antenna round's global routing allow congestion, and takes 100 congestion
  rounds (``flow/eco_route.tcl``).

ECO trials on route-17's databases
----------------------------------

Before this run, ``flow/eco.tcl`` ran on route-17's routed databases in build folders of their own, up to
its edits (no routing): at f56e0b5 on ``5_2_route`` (first pass) and, with 8420b08's ``flow/eco.tcl`` but
five hold rounds, on ``5_3_eco`` (second pass).

.. list-table::
   :header-rows: 1

   * - Pass
     - Route-17's own pass: routed, after net repair, after sizing
     - Trial: routed, after net repair, after sizing
   * - first
     - -0.98, -0.84, -0.73 (TNS -17.3)
     - -0.98, -0.57, -0.24 (TNS -6.9); 28 early trees, 779 hold cells, 11 endpoints left under the margin
   * - second
     - -0.77 after sizing (TNS -24.2)
     - -0.28 after sizing (TNS -1.8); 14 early trees, 341 hold cells, 4 endpoints left under the margin

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-17
     - Route-18
   * - placement: setup WNS, TNS (ns)
     - -2.01, -814.5
     - -1.97, -900.4
   * - after the tree and its repair
     - -0.63, -65.6; hold +0.05
     - -0.89, -97.9; hold +0.05
   * - global routing
     - -1.52, -844.7, no overflow
     - -1.82, -1,007.6, no overflow
   * - detailed routing
     - clean, then one antenna round
     - clean, then one antenna round (8 nets left for the ECO)
   * - first ECO pass: routed, after net repair, after sizing
     - -0.98, -0.84, -0.73 (TNS -106.3, -64.7, -17.3)
     - -1.26, -0.76, -0.36 (TNS -118.1, -17.6, -2.0); 30 early trees (186 cells), 1,061 hold cells in
       eight rounds
   * - first ECO pass, routing
     - clean
     - first try stopped (DRT-0352, below); at 85150a2 17 gcells one track over after global routing,
       detailed routing and two antenna rounds clean
   * - second ECO pass: routed, after net repair, after sizing
     - -0.77 after sizing (TNS -24.19)
     - -4.20, -0.64, -0.16 (TNS -12.1, -7.5, -0.9); 12 early trees (65 cells), 945 hold cells, 46
       clock-pin buffers
   * - final (flow's extraction): setup, hold
     - 
     - -0.27 (TNS -7.59), -0.22
   * - sign-off setup, slow corner
     - -0.768 ns, 165 endpoints, -24.21 ns
     - -0.267 ns, 71 endpoints, -7.59 ns
   * - sign-off hold
     - +0.038 ns
     - -0.230 ns (typical corner), 2 endpoints

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass. Crossings and drc fail only because nothing fails under their pending rows
any more: both are closed and their rows removed. Electrical fails for the first time; slack and clocks
stay open.

.. code-block:: text

   FAIL  crossings   fail pending/*: nothing fails under the pending row cfe:crossings: remove the row
   FAIL  drc         fail pending/*: nothing fails under the pending row cfe:drc: remove the row
   FAIL  electrical  fail slew/func/slow_1p08V_125C: 12 pins over; worst _134645_/B 4.064 ns (at most 2.507)
                     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
                     u_rx_write.wr_data_a1[21]$_DFF_P_/Q 612.7 fF (at most 300), u_rx_write.wr_data_a1[23] 405.1 fF
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.26743 ns, u_burst_mem.u_bank_a0_s0.rdata[27] to
                     u_mbist.bist_first_addr[6]; 71 of 27997 endpoints miss, by 7.587 ns in all
                     fail hold/func/typ_1p20V_25C: -0.23003 ns, u_rx_write.wr_data_a0[46]$_DFF_P_/Q to
                     u_rx_write.wr_data_a1[47]$_DFF_P_/SCD; 2 of 27914 endpoints miss
   OPEN  clocks      fail port_skew/func/slow_1p08V_125C/clk: 1.3657 ns (at most 0.5),
                     u_rx_write.wr_data_a1[0]$_DFF_P_/CLK at 3.736, mean 2.37; 24 of 196 port registers over

Own checks:

.. code-block:: text

   FAIL insertion-delay: 12917 sinks of clk, worst latency 4.617 ns against 3.00 ns, 0 register sinks unreached
   PASS utilization: utilization 0.488 (bound 0.70)
   PASS supply-em: worst ratio 0.665 on Metal1;  PASS clock-trunk-em: worst ratio 0.30 on clk_trunk_burst
   PASS check-scan-shift: 8 chains, 12974 flops, lengths 1621 to 1622;  PASS floorplan (final)

Four-state and BIST: see the closing lines of this record.

- Crossings. Closed: ``u_host_reset.meta`` no longer drives the lockup latch.
- DRC. Closed: no off-grid marker; the keep-out's west edge now lies at a whole micron.
- Clock-pin slew. Passes: the burst read word's early tree has leaves of four registers.
- Setup. -0.267 ns against route-17's -0.768 ns, with 71 endpoints (165) and -7.59 ns in all (-24.21).
  The re-estimation accumulators, route-17's worst, now pass (the flow's timer on the final extraction
  finds the same 71 failing endpoints and no Gram accumulator among them): the first pass gave the branch counter a
  clock 1.09 ns earlier (2.51 to 1.42 ns), with 2.73 ns of setup left at its input. The failing paths
  start at burst bank a0_s0's read register ``rdata[27]`` (25 endpoints, the BIST's first-address and
  first-macro registers, -0.267 ns), the re-estimation's fine rotation ``fine_re`` (11, -0.234 ns), lane 0's
  ``stage_sample[2]`` (5, -0.204 ns), the solver's ``step_base`` (9, -0.120 ns) and ``stage2`` (8) and
  a few more.
- One clock branch, ``u_rx_write.clk_a1`` (antenna 1's write data register), arrives at up to 4.62 ns at
  the slow corner. The placer put its clock gate ``u_rx_write.u_gate_a1.u_cell`` at (386.9, 661.5) um,
  under burst banks a1_s1 and a0_s2, and the tree builder put the branch's root buffer at (385.9,
  948.8) um, above them. The net between them is routed round the pair, 0.22 pF already at detailed
  routing, and the gate's sg13g2_slgcp_1 takes 1.24 ns to drive it, with 1.44 ns of slew. The first ECO
  pass then moved one of the branch's leaf buffers 337 um to its registers, which put 0.46 pF more on the
  root buffer's net. This branch makes the insertion-delay miss, the port skew miss (24 port registers
  over, ``wr_data_a1[0]`` the worst), and the hold miss on the scan hop into ``wr_data_a1[47]``. The flow must put a clock gate beside
  its tree's root buffer, or buffer its output, after the tree; the leaf move must not load a net above it
  past what its driver drives at the tree's slew. Not yet changed.
- Electrical. ``u_rx_write.wr_data_a1[21]`` and ``[23]`` each drive a burst bank's write data 300 um away;
  the second pass put a hold cell on each of these nets after its net repair, and their new routes came
  out at 0.61 and 0.41 pF; 12 pins read over their 2.507 ns slew limit, the worst two (4.06 ns) on the
  first of the two nets. Net repair must run again after the hold
  rounds, or the hold cells must go beside the load. Not yet changed.
- Routing. The first pass's global routing ended with 28 gcells one track over, at x = 620 to 660 um
  and x = 20 to 95 um between y = 520 and 700 um, and relaxed the trunk rule of ``clk_trunk_burst`` in global routing (GRT-0273). The
  antenna round's diode routing then marked the guides congested, and the detailed router stopped on them
  (DRT-0352). With congestion allowed there, it routed clean. The trunk's wires keep the double-width rule
  in the database (read back after the first pass), and clock-trunk-em passes at 0.30.
  ``flow/detail_route.tcl`` has the same antenna call without it; it has not failed there yet.

Macro clock leads from ``check-insertion-delay``: burst banks 0.79 to 1.16 ns, training memory 0.98 ns,
whitened banks 1.33 to 1.45 ns. Die 2,993.76 x 1,995.84 um (5.98 mm2), core 5.76 mm2, cell area
2,052,010 um2, workload power 74.3 mW.

Trial after this run: the clock gate beside its root buffer
------------------------------------------------------------

``flow/cts.tcl`` now moves a register clock gate that stands more than 50 um from the one buffer it drives
beside that buffer, after the tree. Run on this run's placement (``3_5_place_dp``) in a build folder of its
own, the tree and its repair moved only ``u_rx_write.u_gate_a1.u_cell`` (the next gate stood 32 um from
its root buffer), and by the placement estimate after the repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-18's ``4_cts``
     - Trial
   * - ``wr_data_a1[0]`` clock arrival, slow corner
     - 2.643 ns
     - 2.245 ns
   * - latest register clock arrival
     - 2.701 ns (``wr_data_a1[38]``)
     - 2.636 ns (``u_solver.chan_flat[322]``)
   * - the gate's enable setup slack
     - 1.890 ns
     - 1.980 ns
   * - setup WNS, TNS; hold
     - -0.89, -97.93; +0.05
     - -0.89, -97.93; +0.05

The trial was not routed; the routed detour that made the 4.62 ns is not in the placement estimate, so
the gain after routing is not known yet. The first ECO pass's leaf move, which loaded the branch's root net
with 0.46 pF more, is unchanged.

Trial after this run: a third ECO pass
--------------------------------------

``flow/eco.tcl`` at 68dd819 has a third pass (``ECO_PASS=3``) that makes only the limit repairs and the hold
rounds. Run on this run's ``5_4_eco`` database in a build folder of its own (extraction, edits and routing
as ``make eco3`` runs them, 6 threads), then extracted and timed by the flow's timer:

- edits: 12 pins or nets over a slew or capacitance limit (within the 2% margin), 10 of them split in two;
  67 hold cells in four rounds, none left under the margin; 99 new cells, 162 nets routed again; the
  antenna check after routing found no violation;
- on the extraction of the result, no pin over its slew or capacitance limit (the closest:
  ``u_burst_mem.u_bank_a0_s1.u_macro/A_MEN`` at 0.569 of 0.595 ns,
  ``u_burst_mem.u_bank_a0_s2.wdata_q[26]`` at 295 of 300 fF);
- setup -0.30 ns (TNS -8.40) against -0.27 (-7.59) on ``5_4_eco``'s final extraction, the same
  startpoints leading: burst bank a0_s0's ``rdata`` (26 endpoints), ``u_reest.fine_re`` (11),
  ``u_solver.u_seq.step_base`` (9), ``u_solver.stage2`` (8) and lane 0's ``stage_sample[2]`` (5);
- hold at the fast corner: two macro data inputs under zero, ``u_burst_mem.u_bank_a1_s1.u_macro/A_DIN[15]``
  at -0.112 ns and ``u_bank_a0_s1``'s ``A_DIN[38]`` at -0.052 ns, behind nets that the pass touched and timed
  on their global routes.

The trial was not run through sign-off.

Integration views
-----------------

``make views check-views`` ran on this run's final database (85150a2's checkout, 4 threads) after the run:
``PASS check-views: 249 ports alike in cfe.v, cfe.lef, cfe_slow.lib and cfe_fast.lib; clocked arcs to
every output; outline 2993.760 x 1995.840 um; SPEF units slow 1.12 PF, fast 0.88 PF``.

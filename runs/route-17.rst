Route 17: weak drivers buffered after the tree as well
======================================================

Commit 6de170f, from route-15's database before the tree's repair: its stages up to the tree had the
same inputs and were copied into a build folder of this run's own; from the tree's repair on,
``make signoff RECORD=1 THREADS=7`` ran here, started at 22:31 UTC on 2026-12-24, beside route-16 at 8
threads. It is route-16 with one change: after the tree's repair has removed its rebuffer chains, the same
procedure (``flow/weak_drivers.tcl``) buffers weak drivers on long wires on placement parasitics, in up
to four rounds (63 buffers), before hold repair and sizing. Global routing then added 39 more. The GDS
was written at about 00:55 and ``signoff`` with the own checks took about 40 min. ``runs/signoff.csv``
is this run's record, and the picture ``route-17.png`` its final layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-14 (104,566 cells)
     - Route-17 (90,090 cells)
   * - placement: setup WNS, TNS (ns)
     - -2.12, -1,767
     - -2.01, -814.5 (route-15's)
   * - after the tree and its repair
     - -0.67, -39.4
     - -0.63, -65.6 (route-15: -1.51, -266.3); hold +0.05
   * - global routing, no overflow
     - -1.41, -598.9
     - -1.52, -844.7; hold -0.05
   * - detailed routing
     - clean
     - clean, then one antenna round
   * - first ECO pass: routed, after net repair, after sizing
     - -0.65, -0.51, -0.36
     - -0.98, -0.84, -0.73 (TNS -106.3, -64.7, -17.3)
   * - second ECO pass, after sizing
     - -0.36, -6.21
     - -0.77, -24.19
   * - sign-off setup, slow corner
     - -0.362 ns, 55 endpoints, -6.22 ns
     - -0.768 ns, 165 endpoints, -24.21 ns
   * - sign-off hold, fast corner
     - +0.020 ns
     - +0.038 ns

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass. Size fails only because nothing fails under its pending row any more,
so size is closed and its row removed. Crossings and drc fail for the first time; slack and clocks stay
open.

.. code-block:: text

   FAIL  size       fail pending/*: nothing fails under the pending row cfe:size: remove the row
   FAIL  crossings  fail reset/host_rst_n: host_rst_n to u_host_reset.meta: stage 1 of 2 (u_host_reset.meta)
                    must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_host,
                    u_host_reset.held
   OPEN  slack      fail setup/func/slow_1p08V_125C: -0.76788 ns (at least 0), u_reest.rotate_branch[1]$_DFFE_PN0P_/Q
                    to u_reest.gram_re[19]$_DFF_P_/D; 165 of 27900 endpoints miss, by 24.21 ns in all
   OPEN  clocks     fail slew/func/typ_1p20V_25C: 160.97 ps (at most 150), u_burst_mem.rd_data[87]$_DFF_P_/CLK;
                    2 of 12975 pins over
   FAIL  drc        fail rule/metal5_drw_Offgrid: 32 of '3.1 metal5_drw_Offgrid: metal5_drw layer is Offgrid
                    (All features are on a drawing grid of 5 nm)' at (2382.67, 1513.50) in cfe, ...

Own checks: all pass.

.. code-block:: text

   PASS insertion-delay: 12917 sinks of clk, worst latency 2.959 ns against 3.00 ns, 0 register sinks unreached
   PASS utilization: utilization 0.482 (bound 0.70)
   PASS supply-em: worst ratio 0.541 on Metal1;  PASS clock-trunk-em: worst ratio 0.32 on clk_trunk_burst
   PASS check-scan-shift: 8 chains, 12974 flops, lengths 1621 to 1622;  four-state and BIST pass

- Size. 90,090 logic cells, buffers and ties aside, against 93,000 (route-14: 104,566).
- Crossings. The scan stitch, which orders by place, put the host reset synchronizer's first stage last
  among the host_clk flops of chain 0, so that it feeds the lockup latch as well as its second stage. The
  stitch keeps a synchronizer's first stage off a chain's end but not off the flop before the lockup
  latch; it must keep it there too. Not yet changed: the fix reruns the flow from placement.
- DRC. The smaller core put the keep-out's west edge at x = 2,382.912 um, off the 5 nm drawing grid, and
  the Metal5 straps that the keep-out's obstruction cuts end off the grid there (32 markers, all at
  x = 2,382.67 um). The floorplan must put the keep-out's edges on the grid. Not yet changed.
- Slack. The worst endpoints are the re-estimation's Gram accumulators (``gram_re``, ``gram_im`` bits 18
  to 22), from ``rotate_branch`` through the rotation select and the accumulator's Brent-Kung adder: a
  path of logic depth, with no long wire on it, at -0.63 ns after the tree already. The solver's channel
  and filter stores, route-15's worst, are no longer among them. If ``rotate_branch``, a control register, has
  setup to spare at its input (not yet measured), the ECO's early launch clock can take it, as it does the
  lanes' stage flags; otherwise the accumulator takes back the faster adder, at some area.
- Clocks. Two registers of the burst read word's early launch tree read 161 ps of clock slew at the
  typical corner against 150 ps; the tree's clusters are sized for that limit with the flow's estimate,
  and route-14's same tree passed. Port skew passes (55b82bb).
- Insertion delay. 2.959 ns, under the 3.0 ns limit; the leaf move and the weak-driver buffers changed the
  latest sinks. Route-14 read 3.048 ns.

Macro clock leads from ``check-insertion-delay``: burst banks 0.78 to 1.05 ns, training memory 1.12 ns,
whitened banks 1.28 to 1.51 ns. Die 2,993.76 x 1,995.84 um (5.98 mm2), core 2,953.44 x 1,950.48 um
(5.76 mm2), cell area 2,024,642 um2, 128,380 placed cells, workload power 72.1 mW.

Not run: the integration views (``make views``) were not rebuilt from this run.

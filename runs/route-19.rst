Route 19: the gated write branch beside its root, and a third ECO pass
======================================================================

Commit 68dd819. ``make signoff RECORD=1 THREADS=8`` ran from a clean build folder, started at 07:08 UTC on
2026-12-25 at f15c73e. Before detailed routing started the checkout moved to 4b53587
(``flow/detail_route.tcl``), and before the first ECO pass to 68dd819 (``flow/eco.tcl``,
``flow/eco_route.tcl``, ``flow/finish.tcl``, ``Makefile``). The ``make`` that was running had read the old
``Makefile``, so after the second ECO pass it ran the finish stage on the old rule, which stopped on the
missing ``5_5_eco.odb`` (ORD-0007); ``make signoff`` was started again at 09:14 and went on from the third
pass, every earlier stage's stamp unchanged. The GDS was written at about 09:48, and ``signoff`` with the own
checks ended at 10:13. ``runs/signoff.csv`` is this run's record, and ``route-19.png`` its final layout.

Changes against route-18:

- a register clock gate over 50 um from its root buffer moves beside it after the tree (``flow/cts.tcl``):
  here ``u_rx_write.u_gate_a1.u_cell``, 140 um;
- the antenna round of detailed routing lets its global routing allow congestion
  (``flow/detail_route.tcl``);
- a third ECO pass (``make eco3``) makes only the limit repairs and the hold rounds on the second pass's
  routed result (``flow/eco.tcl``, ``flow/eco_route.tcl``), and the finish stage reads its result.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-18
     - Route-19
   * - placement: setup WNS, TNS (ns)
     - -1.97, -900.4
     - -1.97, -900.4
   * - after the tree and its repair
     - -0.89, -97.9; hold +0.05
     - -0.89, -97.9; hold +0.05
   * - global routing
     - -1.82, -1,007.6, no overflow
     - -1.40, -935.7, no overflow; hold -0.10
   * - detailed routing
     - clean, then one antenna round (8 nets left for the ECO)
     - clean, then one antenna round (10 nets left for the ECO)
   * - first ECO pass: routed, after net repair, after sizing
     - -1.26, -0.76, -0.36 (TNS -118.1, -17.6, -2.0); 30 early trees, 1,061 hold cells
     - -1.55, -0.82, -0.41 (TNS -107.3, -23.5, -8.1); 29 early trees (159 cells), 25 weak drivers
       buffered, 650 hold cells in seven rounds; 1,195 new cells, 2,318 nets routed again
   * - ECO routing
     - first pass 17 gcells one track over after global routing; clean
     - global routing with 473 gcells one or two tracks over in the first pass, 40 in the second, 1 in the
       third (congestion allowed); detailed routing clean and antennas repaired in each
   * - second ECO pass: routed, after net repair, after sizing
     - -4.20, -0.64, -0.16 (TNS -12.1, -7.5, -0.9); 945 hold cells, 46 clock-pin buffers
     - -0.44, -0.40, -0.36 (TNS -16.2, -10.7, -2.1); 48 clock-pin buffers, 445 hold cells; 637 new
       cells, 1,148 nets routed again
   * - third ECO pass: routed
     - 
     - -0.38 (TNS -4.92), hold -0.34; one net split for a limit; 2,827 hold cells in three rounds (1,588
       endpoints under the margin before the first); 2,830 new cells, 3,269 nets routed again
   * - final (flow's extraction): setup, hold
     - -0.27 (TNS -7.59), -0.22
     - -0.38 (TNS -5.01), -0.03
   * - sign-off setup, slow corner
     - -0.267 ns, 71 endpoints, -7.59 ns
     - -0.375 ns, 48 endpoints, -5.01 ns
   * - sign-off hold
     - -0.230 ns (typical corner), 2 endpoints
     - -0.029 ns (fast corner), 62 endpoints, -0.81 ns

Sign-off
--------

``SIGNOFF OPEN`` (not signed off): 26 checks pass, and slack, clocks and electrical are open, each under its
row in ``signoff/pending``. Nothing fails outside a pending row.

.. code-block:: text

   OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold49133/X 314.9 fF (at most 300)
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.37548 ns, gen_lane[0].u_lane.stage_sample[2] to
                     gen_lane[0].u_lane.metric[38]; 48 of 28009 endpoints miss, by 5.012 ns in all
                     fail hold/func/fast_1p32V_m40C: -0.028922 ns, u_burst_mem.u_bank_a1_s0.addr_q[7] to
                     u_burst_mem.u_bank_a1_s0.u_macro/A_BIST_ADDR[7]; 62 of 27926 endpoints miss, by 0.8125 ns
   OPEN  clocks      fail slew/func/typ_1p20V_25C: 215.59 ps (at most 150), u_solver.limit_bit[0]/CLK;
                     3 of 12975 pins over

Own checks, all pass:

.. code-block:: text

   PASS insertion-delay: 12917 sinks of clk, worst latency 2.922 ns against 3.00 ns, 0 register sinks unreached
   PASS utilization: utilization 0.494 (bound 0.70)
   PASS supply-em: worst ratio 0.646 on Metal1;  PASS clock-trunk-em: worst ratio 0.37 on clk_trunk_burst
   PASS check-scan-shift: 8 chains, 12974 flops, lengths 1621 to 1622, 3284 shift cycles, 13306 bits compared
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples over 400 clk cycles
   PASS check-bist-netlist: stuck-at-1 planted in 13 of 13 macros, all reported, 31501 clk cycles
   PASS floorplan (final)

- The antenna write branch. The gate move took ``u_rx_write.clk_a1`` from route-18's 4.62 ns to at most
  2.58 ns at the slow corner on the first pass's routed extraction, although the first ECO pass made the same
  337 um leaf move as in route-18. Insertion delay passes (2.922 ns, registers 1.334 to 2.922 ns), and so do port skew and the scan hop's hold, which route-18 missed behind this branch. The
  insertion-delay row leaves ``signoff/pending``.
- The third pass's routing mended what the second pass's left over a limit: route-18's two ``wr_data_a1``
  nets do not recur. One net over capacitance remains, and it is new: ``hold49133``, a delay cell from the
  tree's hold repair in front of burst bank a1_s1's ``A_DIN[46]``, drives two of the third pass's hold cells
  40 um away over 1,902 um of routed wire (314.9 fF against 300).
- Burst trunk. On the first pass's routed extraction, the burst banks' clock pins arrived at 1.70 ns at the
  slow corner (0.73 ns fast). The second pass's routing destroyed and rerouted the trunk nets, as every ECO
  routing does, and ``clk_trunk_burst`` came back with the same wire (3,444 against 3,502 um, the same
  layers and widths, 0.50 pF) but in another tree: the path resistance from its driver to the eight bank
  gate buffers went from 1.1 to 1.5 kOhm to 1.1 to 2.7 kOhm, their input slew from 0.48 to 0.56 ns to 0.74
  to 1.16 ns, and the banks' clock pins to 2.15 ns (1.03 ns fast). Each burst bank's input register then
  stood 0.02 to 0.05 ns ahead of its macro at the fast corner, and 1,588 macro data and address inputs read
  under the 0.05 ns hold margin: the third pass put in 2,827 hold cells for them. The third pass's routing
  rerouted the trunk again, and the banks' clock pins came out at 1.85 to 2.28 ns; the final leads of the
  burst banks over their registers are 0.31 to 0.68 ns (DR-12 wants about 1.0 ns; route-18 0.79 to 1.16 ns).
  The 62 remaining hold misses (-0.029 ns worst) are all at burst bank inputs, and the 1,902 um net above
  runs through the crowd of hold cells at bank a1_s1's pin row.
- Clock-pin slew. Three registers of ``u_solver.limit_bit`` (215.6 ps at the typical corner) hang on one
  leaf of an early tree that the second pass built, a clock gate copy (``sg13g2_slgcp_1``) with 216 um of
  wire to registers 180 um apart. The third pass makes no clock-pin buffers.
- Setup. -0.375 ns, 48 endpoints: lane 0's ``stage_sample[2]`` to its ``metric`` register (10 endpoints,
  -0.375 ns), the re-estimation's ``fine_re`` (12), the solver's ``loading`` (11) and ``base_index`` (5),
  and a few more. Route-18's worst, the BIST's first-address registers behind burst bank a0_s0's read word,
  is no longer among them (it was at -0.30 ns in the third-pass trial on route-18's database); the RTL since
  registers that compare (15d39c4), which no routed run has yet.

Macro clock leads from ``check-insertion-delay``: burst banks 0.31 to 0.68 ns, training memory 1.07 ns,
whitened banks 1.40 to 1.50 ns. Die 2,993.76 x 1,995.84 um (5.98 mm2), core 5.76 mm2, cell area 2,078,357
um2, workload power 74.0 mW.

Not run: the integration views (``make views``) were not built from this run.

Trial after this run: trunk wires kept through the ECO routing
--------------------------------------------------------------

On this run's third-pass edits (``5_5_1_eco_edit``), in a build folder of its own at 6 threads, a copy of
``flow/eco_route.tcl`` kept the six trunk nets' wires instead of destroying them, and after the global
route replaced their guides with guides built from those wires (each wire and via on its layers, widened to
whole 7.2 um gcells). Routing ended clean, with no antenna violation after two rounds, but the trunks were
not kept: ``clk_trunk_burst`` came out at 3,856 um with ten antenna diodes on it (3,444 um and none before),
``clk_trunk_white`` with four, and ``clk_trunk_train_root`` and ``clk_trunk_white_root`` 122 and 35 um
shorter. The detailed router still reroutes parts of a net that has wires and guides, so this is not taken
into the flow; the trunk's timing after each ECO routing stays open.

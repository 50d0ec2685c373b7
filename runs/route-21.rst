Route 21: useful skew at failing captures, weak drivers by stage delay, shared early taps
=========================================================================================

Built on route-20's detailed routing (``5_2_route``, commit a20fbb3): its build folder up to that stage was
copied, and ``make signoff RECORD=1 THREADS=8`` ran from the first ECO pass on. The first pass ran at
ad2636a, the second and third at 9b35133 (the checkout moved between them; 9b35133 adds the reset
removal cell, which the second pass applied by resizing the first pass's cells). A first start at f54d9e6
was stopped during its first ECO routing, since route-20's results called for the clock-pin and tap
changes of ad2636a; its first-pass figures are under "Trials" below.

Changes against route-20, all in ``flow/eco.tcl``:

- useful skew at the register clock gates behind which failing paths end, up to 40 gates, each once, in
  the first two passes; the hold bound counts only paths from outside the gate's group into data pins
  with under 1 ns of setup slack (f54d9e6);
- a combinational driver on a failing path that takes over 0.45 ns on a net of over 25 fF gets a buffer
  beside it, as one on over 100 fF did already (f54d9e6);
- clock-pin buffers from 0.20 ns of slew at the slow corner in the first two passes (0.15 before), and
  beside the net's driver where a buffer beside the register would take the pin past 2.9 ns (ad2636a);
- early-tree feeders that share a tap net hang behind one ``sg13g2_buf_16`` there (ad2636a);
- the reset removal cell is ``sg13g2_dlygate4sd3_1`` (9b35133).

Stages
------

Placement, the tree, global and detailed routing are route-20's. The ECO passes, from the flow's timer on
each pass's extraction (setup WNS and TNS of all groups, so the first row includes the scan enable's
flow-only bound into the host registers):

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed, before the pass
     - After net repair
     - After sizing
     - Edits
   * - first
     - -0.80, -114.37; hold -0.09
     - -0.35, -18.44
     - -0.23, -4.29
     - 11 whitening skew cells, 49 skew cells at 40 capture gates, 29 early trees (107 cells) behind 6
       shared tap buffers, 31 weak drivers buffered (23 of them by stage delay), 2 clock-pin buffers (one
       beside its driver), 103 pins over a limit (63 nets split), 757 hold cells; 1,241 new cells, 156
       resized, 2,347 nets routed again
   * - second
     - -0.69, -25.87 (the clk group -0.31); hold -0.09
     - 
     - -0.30, -1.05
     - 60 skew cells at 37 capture gates not yet skewed, 7 early trees (43 cells), 2 more shared tap buffers, 19
       weak drivers, 21 clock-pin buffers, 8 pins over a limit, the two removal cells resized, 427 hold
       cells; 600 new cells, 47 resized, 1,092 nets routed again
   * - third
     - -0.31, -1.38; hold -0.07
     - 
     - -0.31, -1.38
     - 1 clock-pin buffer, 2 nets split, 53 hold cells; 60 new cells, 115 nets routed again

The flow's timer read -0.31 ns (TNS -1.38) and +0.05 ns of hold on the final extraction. The second
pass's report after net repair gave a worst slack of -8.78 ns (TNS -99,794 ns) that none of its group
tables shows (their worst there, -0.79 ns, is the scan enable's flow-only bound into the host registers);
after sizing, with its edits globally routed, the same report read -0.30 ns. The cause was not found.

Sign-off
--------

``signoff run signoff/cfe.toml`` on the checkout at 9b35133 (whose ``signoff/pending`` still held route-19's
rows):

.. code-block:: text

   SIGNOFF FAIL cfe (not signed off): 26 passed; failed: clocks; open: slack, electrical
   OPEN  electrical  fail fanout (every mode and corner): 1 pin over, eco_early_tap_5/X 9 (at most 8)
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.30871 ns, gen_lane[1].u_lane.stage_sample[2] to
                     gen_lane[1].u_lane.metric[39]; 19 of 28019 endpoints miss, by 1.378 ns in all
                     (the same in mbist)
   FAIL  clocks      fail pending/*: nothing fails under the pending row cfe:clocks: remove the row

Hold and removal pass in every mode (hold slack +0.050 ns), and so do port skew and clock-pin slew. Setup
went from -0.561 ns at 77 endpoints (route-20) to -0.309 ns at 19. Cell area 2,040,774 um2, workload power
74.0 mW (``signoff`` figures of this run).

Own checks (run with the same make targets as ``make signoff``, after the make process had been stopped,
see below):

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.485 (bound 0.70)
   FAIL insertion-delay: 12957 sinks of clk, worst latency 3.015 ns against 3.00 ns (204 sinks over, worst
        u_solver.white_m_flat[197])
   PASS clock-trunk-em: worst ratio 0.19 on clk_trunk_burst_root
   PASS supply-em: worst ratio 0.964 on Metal1 (VSS rail at 1518.02, 960.12 um, 0.150 mA; route-20: 0.742,
        0.116 mA on the same segment)
   PASS check-scan-shift: 8 chains, 13014 flops, lengths 1626 to 1627
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

Macro clock leads: burst banks 0.91 to 1.35 ns, training memory 1.24 ns, whitened banks 1.32 to 1.42 ns.

The make process of this run was stopped during its own checks. Its checkout had moved to 9b35133 after
the first ECO pass, so the first own check's make found the first pass's stage stamp out of date and
began that pass again. It was stopped in that pass's routing, before
any database of the run was written over (only the first pass's logs and reports were); the stamps were
then brought up to date with the databases by ``scripts/flow_stamp.py`` and a touch, and the eight own
checks ran with the same targets as in ``make signoff``. The first pass's figures above were read before
its logs were written over.

What the results show
---------------------

- Setup. The skew at the capture gates and the stage-delay rule took the worst slack from -0.561 to
  -0.309 ns and the misses from 77 to 19 (TNS -9.95 to -1.38 ns). The worst is now lane 1's stage flag into
  its total register: one skew cell at the lane's TOTAL gate left that register's outputs 0.058 ns of
  setup, so a second would have failed them, and the early launch tree for the flag was limited by hold
  at its outputs (0.009 ns from the register tree's net two levels below its root). Input and output
  together miss by about 0.28 ns, which clock skew alone cannot mend.
- Electrical. The second pass hung two more feeders on the first pass's shared tap buffer at
  ``clk_regs``, which then drove 9 loads against the fanout limit of 8 (7f56ba4 caps it).
- Insertion delay. 204 clock pins came over 3.0 ns, the latest 3.015 ns, all in gated groups that the
  skew cells had moved to about 2.9 ns before the routing that followed them (e153df7 makes the nearest
  skew cell smaller in the third pass).
- Removal in shift, port skew and clock-pin slew pass.
- Supply current. The worst Metal1 rail segment carries 0.150 mA, 0.964 of the derated limit: the same
  segment as in route-20, with about 30% more current.

Trials
------

- f54d9e6 from route-20's detailed routing, stopped in its first ECO routing: the first pass's sizing
  ended at -0.30 ns (TNS -5.81), against route-20's -0.39 ns (TNS -28.13); with ad2636a's clock-pin and
  tap changes the same pass ended at -0.23 ns (TNS -4.29).
- The second pass of f54d9e6's ``flow/eco.tcl`` on route-20's first-pass database (``5_3_eco``), without
  routing: sizing ended at -0.17 ns (TNS -1.44), against -0.47 ns (TNS -5.88) in route-20 itself.
- The third pass of e153df7's ``flow/eco.tcl`` on this run's second-pass database (``5_4_eco``), without
  routing: 10 skew cells made ``sg13g2_buf_2``, none left over 2.95 ns by the flow's timer, TNS -1.38 to
  -1.48 ns after the hold rounds.

Not run: the integration views and the layout picture were not made from this run.

Route 20: the BIST compare stage and the split burst trunk
==========================================================

Commit a20fbb3. ``make signoff RECORD=1 THREADS=8`` started from a clean build folder at 10:29 UTC on
2026-12-25. The session that ran it ended during the second ECO pass's routing; the same command, on the
same checkout and build folder, went on at 12:51 from the second pass (its edit repeated exactly: 577 new
cells, 94 resized, 1,142 nets routed again) and reached the GDS at 13:35. During ``signoff run`` the make
process was stopped by mistake; ``signoff run`` went on to its verdict and wrote ``runs/signoff.csv``, and
the eight own checks then ran with the same make targets and the same loop as ``make signoff``
(``build/signoff/own.txt``).

Changes against route-19:

- the BIST registers each macro's all-ones and all-zeros flags before the macro select (15d39c4,
  ``rtl/cfe_mbist.sv``);
- the burst trunk is two nets, each from its own group buffer to four bank gates (``flow/cts.tcl``);
- the third ECO pass buffers register clock pins over 0.22 ns at the slow corner (``flow/eco.tcl``).

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-19
     - Route-20
   * - placement: setup WNS, TNS (ns)
     - -1.97, -900.4
     - -2.22, -701.5
   * - after the tree and its repair
     - -0.89, -97.9; hold +0.05
     - -0.88, -158.1; hold +0.05
   * - burst leads at the tree (placement estimate, slow corner)
     - 0.78 to 0.91 ns
     - 0.86 to 1.01 ns
   * - global routing
     - -1.40, -935.7; hold -0.10
     - -1.64, -951.4; hold -0.16
   * - detailed routing
     - clean, one antenna round (10 nets left for the ECO)
     - clean, one antenna round (8 nets left for the ECO)
   * - burst bank a1_s0's clock pin after detailed routing (slow, fast)
     - 1.518, 0.605 ns; its input register 2.466, 1.006 ns
     - 1.336, 0.527 ns; its input register 2.683, 1.124 ns
   * - first ECO pass: routed, after net repair, after sizing
     - -1.55, -0.82, -0.41 (TNS -107.3, -23.5, -8.1)
     - -0.80, -0.39, -0.39 (TNS -114.4, -47.0, -28.1); 30 early trees (125 cells), 11 weak drivers
       buffered, 648 hold cells; 1,085 new cells, 2,250 nets routed again
   * - burst bank a1_s0's clock pin after the first ECO routing (slow, fast)
     - 1.696, 0.732 ns; its input register 2.553, 1.038 ns
     - 1.420, 0.584 ns; its input register 2.800, 1.177 ns
   * - second ECO pass: routed, after net repair, after sizing
     - -0.44, -0.40, -0.36 (TNS -16.2, -10.7, -2.1)
     - -0.52, -0.48, -0.47 (TNS -52.2, -21.4, -5.9); 577 new cells, 1,142 nets routed again

The clock arrivals come from the flow's timer on the extraction that each ECO pass reads
(``5_2_route.spef``, ``5_3_eco.spef``), at the burst bank a1_s0 macro's ``A_CLK`` and its input register ``wdata_q[3]``.
The route-19 record shows how that bank's clock moved in the later ECO routings there (1.70, 2.15 and
2.28 ns at the slow corner after the three passes).

The third pass, on the second one's routed extraction (setup -0.56 ns, TNS -9.93; hold -0.01), buffered
five register clock pins over 0.22 ns, found no pin over a limit and put in 149 hold cells; 154 new cells,
306 nets routed again, no antenna violation left. The flow's timer read -0.56 ns (TNS -9.96) and +0.05 ns
of hold on the final extraction.

Sign-off
--------

``signoff run signoff/cfe.toml``, in every mode at both corners:

.. code-block:: text

   SIGNOFF FAIL cfe (not signed off): 26 passed; failed: electrical; open: slack, clocks
   FAIL  electrical  fail pending/*: nothing fails under the pending row cfe:electrical: remove the row
   OPEN  slack       fail setup/func/slow_1p08V_125C: -0.56067 ns, gen_lane[0].u_lane.stage_sample[2] to
                     gen_lane[0].u_lane.metric[39]; 77 of 28049 endpoints miss, by 9.953 ns in all
                     (the same in mbist)
                     fail removal/shift/fast_1p32V_m40C: -0.05626 ns, rst_n to u_core_reset.meta/RESET_B;
                     2 of 1165 endpoints miss (typical corner: -0.03076 ns)
   OPEN  clocks      fail port_skew/func/slow_1p08V_125C/clk: 0.57971 ns (at most 0.5),
                     u_eq_port.window_done at 2.918, mean 2.338; 1 of 196 port registers over (the same in mbist)

Electrical fails only because its pending row is stale: every pin is within its limits, and route-19's
long hold-cell net is gone. Clock-pin slew passes (route-19: 215.6 ps), and so does hold in func and
mbist: the 62 burst bank inputs of route-19 no longer miss.

Own checks:

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.485 (bound 0.70)
   FAIL insertion-delay: 12957 sinks of clk, worst latency 3.145 ns against 3.00 ns (27 sinks over,
        worst u_burst_mem.u_bank_a1_s0.wdata_q[10])
   PASS clock-trunk-em: 8 nets (7 on a non-default rule), worst ratio 0.19 on clk_trunk_burst_root
   PASS supply-em: worst ratio 0.742 on Metal1
   PASS check-scan-shift: 8 chains, 13014 flops, lengths 1626 to 1627
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

Macro clock leads from ``check-insertion-delay`` (offset of the macro's clock pin from the median of its
channel registers): burst banks 0.99 to 1.54 ns, training memory 1.33 ns, whitened banks 1.40 to 1.44 ns.
The split burst trunk kept the banks' clock at 1.34 to 1.55 ns through all three ECO routings (route-19:
up to 2.28 ns after the third). Die and core as in route-19; cell area 2,040,367 um2, workload power
74.61 mW (``runs/signoff.csv`` figures of this run).

What the results show
---------------------

- Burst trunk. Split in two, it held its timing through the ECO routings, and the burst inputs' hold
  closed. The leads are now longer than DR-12's 1.0 ns, at up to 1.54 ns, since the banks' own registers
  came late (next item).
- Insertion delay. The latest sinks are burst bank a0_s0's and a1_s0's write-data and address registers
  (2.98 to 3.15 ns on the flow's timer at the final extraction). Their leaf nets hang below a register-tree
  net of 0.45 pF whose far loads see 0.48 ns on that stage; after detailed routing
  ``u_bank_a1_s0.wdata_q[10]`` was at 2.63 ns with 0.235 ns of clock slew at the slow corner. The first
  ECO pass gave it, and other pins over 0.15 ns, a ``sg13g2_buf_4`` beside the register, at the far end of
  the leaf's wire: 0.45 ns on that stage, 3.14 ns in all. The early trees of both passes also hung their
  feeders on the top nets of the register tree (``clkbuf_regs_0_clk`` from 1 to 8 loads, ``clk_regs``
  from 2 to 8), which moved every register below about 0.1 ns later (``clkbuf_0_clk_regs`` output 1.403
  ns after detailed routing, 1.518 ns at the end).
- Setup. The worst paths are as in route-19 but deeper: lane 0's ``stage_sample[2]`` (launched at 2.70
  ns) into its total register behind the lane's TOTAL clock gate (captured at 2.06 ns early, 2.27 ns
  late), the solver's ``base_index`` into ``chan_flat`` behind its channel gates, and the re-estimation's
  ``sweep_active`` through an ``sg13g2_nand3_1`` into 90 fF (1.06 ns) to ``branch_difference``. The
  register tree and the clock gates' tree meet only at the clk pin, so none of these paths has a common
  clock path to credit against the 5% derates.
- Removal in shift. The core reset synchronizer's first stage misses removal by 0.056 ns at the fast
  corner behind its ``sg13g2_dlygate4sd1_1``.
- Port skew. ``u_eq_port.window_done`` hangs behind a repair buffer on a register-tree net
  (``wire50227``) and a leaf, 0.58 ns after the port registers' mean.

These findings set route-21's ECO changes (9b35133 and the two commits before it): useful skew at the
clock gates behind failing captures, weak drivers also by stage delay, clock-pin buffers from 0.20 ns and
beside the driver where a pin would pass 2.9 ns, one buffer for the feeders that share a tap, and
``sg13g2_dlygate4sd3_1`` for reset removal. The tree's shape (a 0.45 pF register-tree net, the separate
gate tree) is not changed by them.

Not run: the integration views (``make views``) and the layout picture were not made from this run.

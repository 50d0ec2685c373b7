Route 4: the sizing ECO, from a clean checkout to sign-off
===========================================================

Run in a clean clone with ``make signoff RECORD=1 THREADS=8``, build folder on local disk. Synthesis to
detailed routing ran at commit 9458cf0; before the ECO stage began, the clone was moved to commit 16ef573,
which changes only ``flow/eco.tcl`` among the flow's inputs (the reset-removal and clock-pin steps below)
and the documentation. The ECO, the final views, the GDS and sign-off ran at 16ef573. The RTL is that of
commit d9482fd (RTL freeze).

Stage times at 8 threads (end of each stage's log): synthesis 1 minute, floorplan 1, placement 4, clock tree
2, its repair 13, global routing 6, detailed routing 46, extraction 1, ECO edits 4, ECO routing 27, final
views 2, GDS 1: 1 hour 48 minutes to the GDS.

What changed against route-3
----------------------------

- The ECO reads its extraction with sign-off's capacitance at each corner (1.12 pF and 0.88 pF units), and
  the final report does the same (commit 9458cf0).
- The ECO repairs slew and capacitance on the extraction, then sizes cells on the worst setup paths with no
  buffering (commit 9458cf0), and takes macro inputs other than clocks as hold endpoints.
- A delay cell before the reset synchronizers' two stages, for removal in ``shift`` (commit 093f240).
- A buffer before each register clock pin with over 0.15 ns of slew at the slow corner (commit 16ef573).

Placement, clock tree, global and detailed routing
--------------------------------------------------

Every figure up to the routed database equals route-3's, at 8 threads where route-3's stages ran at 4:
placement setup -1.48 ns, total -198.5 ns, hold -0.69 ns; 28 gated nets split; macro offsets 0.89 to
1.20 ns slow and 0.30 to 0.46 ns fast with one delay cell on each whitened bank; repair after the tree
-0.84 ns, -82.2 ns, hold +0.05 ns (285 rebuffer buffers removed, 643 hold buffers); global routing with no
overflow, 26.75% of the resources, setup -1.46 ns, total -649.0 ns, hold -0.09 ns; detailed routing with no
violation after its first pass and again after 424 antenna diodes.

ECO
---

On the extraction with sign-off's scaling (``eco_timing.txt``): setup -1.92 ns, total -106.0 ns, hold
-0.17 ns. 15 register clock pins had over 0.15 ns of slew and got a buffer each. Net repair: -1.95 ns,
-105.3 ns. Sizing resized 258 cells, no net held: -0.61 ns, -47.9 ns. One delay cell before each reset
synchronizer's two stages. Hold rounds put in 309, 60 and 15 delay cells (384), leaving no endpoint under
0.05 ns. 446 new cells, 258 resized; 1,438 nets routed again. Detailed routing ended with no violation; the
antenna round found 31 nets and put in 75 diodes, and detailed routing again ended with no violation; 4
antenna nets were left (``eco_antennas.txt``).

Final views
-----------

From the final extraction with sign-off's scaling (``final_timing.txt``): setup -0.88 ns, total -59.4 ns;
hold -0.15 ns.

- Hold: ``u_burst_mem.u_bank_a0_s3.u_macro/A_DIN[11]`` -0.146 ns at the fast corner, and nine more macro
  data inputs and a scan data pin down to -0.02 ns. The register drives the macro pin directly (0.13 ns);
  the macro's clock is 0.16 ns ahead of the register's and its hold time is 0.39 ns. In the ECO the same
  pin read 1.20 ns of slew on its global-route estimate, so the hold rounds saw no miss there; the routed
  wire gives 0.05 ns.
- Setup: ``u_white_mem.u_bank_s2.wdata_q[18]`` -0.88 ns and ``u_burst_mem.rd_data[73]`` -0.65 ns. On each,
  a ``sg13g2_buf_1`` that net repair put in during the ECO to split a fan-out (``fanout62652``,
  ``fanout62653``) drives 0.25 pF and 0.29 pF of routed wire, for 1.35 ns and 1.51 ns. Next,
  ``u_whiten.sweep_y_flat[25]`` -0.62 ns: 48 levels of logic from ``u_whiten.sample_gate``, most of them
  ``nand2_2`` cells of a carry chain, with no load over 0.07 pF.

Sign-off
--------

``make signoff RECORD=1 THREADS=8`` started ``signoff run`` at 04:53 UTC. At 05:05 the kernel ran out of
memory and killed its main process (11.6 GB resident), while the DRC's deck runs and another build's
ECO (route-5's, below in ``route-5.rst``) were going at once; the run printed nothing more and wrote no verdict,
no ``report.json`` and no ``runs/signoff.csv``. What it had printed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock, design, coverage, placement, mutants
     - pass
   * - structure, bench, equiv, crossings, gatesim
     - pass: 7 of 7, 13 of 13, 6 of 6, 9 of 9, 18 of 18
   * - size
     - open: 123,961 logic cells against 93,000
   * - antenna
     - open: 4 nets, ``net55911`` on Metal3 (221.91), ``wr_data_a0[18]`` on Metal4 (291.33), ``net61026`` on
       Metal2 at ``u_train_mem.rdata[49]``'s data pin (203.78) and one more, against 200; the same four that
       the flow's own check listed after the ECO

The DRC deck runs, left without their parent, were stopped at 06:40.

Own checks
----------

``make signoff`` ran them after the sign-off command had stopped, on this run's final views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-final``
     - pass
   * - ``check-utilization``
     - pass: 48.5% (166,940 cells, 2,395,906 um2 over 4,942,949 um2 outside the keep-out and the macro
       halos)
   * - ``check-insertion-delay``
     - fail: register sinks 2.543 to 3.390 ns at the slow corner from sign-off's extraction, median
       2.852 ns; 1,129 sinks over 3.0 ns, the latest ``u_eq_port.fifo_data[147]``. Macro clock pins 1.481 to
       1.974 ns: offsets against their channel registers' median -0.90 to -1.07 ns for the burst banks,
       -1.41 ns for the training memory and -1.47 to -1.54 ns for the whitened banks
   * - ``check-clock-trunk-em``
     - pass: 5 trunk nets, worst 0.35 of the derated limit on ``clk_trunk_burst``
   * - ``check-supply-em``
     - fail: the sign-off report it reads was not written
   * - ``check-scan-shift``
     - pass: 8 chains of 1,739 and 1,740 flops, 3,520 shift cycles, 14,253 bits compared
   * - ``check-four-state``
     - pass: 41 bits of 8 control outputs known on all 537 samples over 400 cycles after reset
   * - ``check-bist-netlist``
     - pass: a stuck-at-1 bit planted in all 13 macros, each reported

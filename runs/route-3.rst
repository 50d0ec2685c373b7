Route 3: 120 um channels to the GDS, and sign-off in every mode
================================================================

Run in a clean clone at commit 6f1cc0f with ``make signoff RECORD=1`` (12 threads). The RTL is that of
commit d9482fd (RTL freeze). Synthesis, floorplan, placement, the clock tree, its repair, global and
detailed routing were taken from the 120 um channel trial of route-2 (``route-2.rst``, trials), a build of
commit b965d17 with the channel set to 120 um, run with 4 threads. Those stages' inputs have the same
content at 6f1cc0f, but for ``flow/floorplan.tcl``, which differs in comments and in the burst column's
height formula, now written with the channel variable; the formula gives 1,550 um and the core is 2,079 um
high, so it does not act. The floorplan stamp was rewritten for that file by hand and no stage was rerun.
The ECO, the final views, the GDS and sign-off ran at 6f1cc0f with 12 threads.

What changed against route-2
----------------------------

- Channels of 120 um between the banks of each face-to-face pair (commit 958742b).
- The ECO routes every net globally before its detailed routing (commit cefdf25) and has a round of
  antenna diodes after it (commit d9643f0).
- The sign-off configuration lists the scan lockup latch and the clock and reset crossings (commit
  958742b).

Placement and clock tree
------------------------

Placement (``place_timing.txt``, placement parasitics): setup -1.48 ns, total -198.5 ns, hold -0.69 ns
before any hold repair. ``make route-probe`` on it ended with no overflow after 30 iterations.

The tree split 28 gated nets into parts of at most eight loads. Macro offsets against their channel
registers, slow and fast: 0.89 to 1.20 ns and 0.30 to 0.46 ns, with one delay cell on each whitened bank
(``macro_offset.txt``). Repair after the tree (``cts_timing.txt``): 285 buffers of rebuffer chains removed,
643 hold buffers, then setup -0.84 ns, total -82.2 ns, hold +0.05 ns. Register clock arrivals at the slow
corner with placement parasitics: median 2.92 ns, 90th percentile 3.00 ns, latest 3.09 ns, on
``u_eq_port.fifo_data[90]`` (read from ``4_cts.odb``). That latest path is the port into the root buffer
of the register tree (0.61 ns to its output, the port driving 0.27 pF of wire), eight tree buffers, five
balancing delay buffers, a clock gate and three buffers below it.

Global routing
--------------

No overflow on any layer, 26.8% of the resources used, the trunks' non-default rule kept on every trunk net,
2 minutes 26 seconds at 4 threads. On the routing estimate (``grt_timing.txt``): setup -1.46 ns, total -649.0
ns, in the whitening unit (``c_v_second``, ``a_v_im``, ``sweep_y_flat``) and a lane's ``energy``; hold
-0.09 ns.

The worst path there runs from ``u_whiten.sample_gate`` through the derotation's sample select to
``c_v_second``: 2.1 ns of its 7.6 ns from the register's output are buffers. The select's fan-out goes through a chain of five placement
buffers across 300 um, since the derotation's cells spread over the 1,400 um between the burst column and
the whitened column (the whitening unit's registers lie from x = 792 to 2,209 um, 10th to 90th
percentile).

Detailed routing
----------------

The first pass ended with no violation after 8 rounds. ``check_antennas`` then found 252 nets; the antenna
round put in 424 diodes and the second pass again ended with no violation. 14 antenna nets were left.

ECO
---

Extraction of the routed design, read into both corners (``eco_timing.txt``): setup -1.29 ns, total
-36.9 ns, on ``u_eq_port.read_index``; hold -0.18 ns. Hold rounds put in 292, 94, 17 and 1 delay cells
(404 in all), every endpoint with at least 0.6 ns of setup slack, and none was left under 0.05 ns. 690
nets were routed again after a full global route; detailed routing ended with no violation, the antenna
round left 2 nets (``eco_antennas.txt``: ``net61026`` and ``net61169``, Via1 on two capture registers' D
pins), and detailed routing after it again ended with no violation.

Final views
-----------

The final report, from its own extraction in both corners (``final_timing.txt``): setup -1.28 ns, total
-36.8 ns, on ``u_eq_port.read_index[7]``; hold 0.00 ns, on a burst macro's address pin. Design area
3,384,275 um2, 52% of the core.

The worst path there is electrical: a ``nor2b_1`` drives 0.158 pF (2.0 ns of slew, 1.56 ns of delay) and a
``nor3_2`` 0.156 pF (1.24 ns), on the way from ``u_eq_port.eq_vec_valid`` to ``read_index``.

.. image:: route-3.png

The final layout (``make picture-final``).

Sign-off
--------

Started by ``make signoff RECORD=1`` at 01:03 UTC. The machine running it was shut down at about 03:00 UTC,
while the DRC's two longest deck runs and the LVS comparison were still going; the build folder went with
it. The run therefore has no verdict: drc, lvs, goals, faults and the record never printed, the own checks
did not run, and ``runs/signoff.csv`` is not written. What the log had printed by then:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock, design, coverage, mutants, grid, placement, macros, corners, exceptions, constrained, sdc
     - pass
   * - structure, bench, equiv, crossings, gatesim, power, rtl, ir
     - pass: 7 of 7, 13 of 13, 6 of 6, 9 of 9, 18 of 18, 4 of 4, 7 of 7, 2 of 2
   * - size
     - open: 123,961 logic cells against 93,000
   * - antenna
     - open: 2 nets, ratios 203.78 and 270.36 against 200, Metal2 on the data pins of
       ``u_train_mem.rdata[49]`` and ``u_burst_mem.u_bank_a0_s3.rdata[40]``
   * - electrical
     - open, 10 of 28: slew on 94 pins at the slow corner, worst 1.97 ns on ``u_white_mem.u_bank_s3``
       ``A_ADDR[2]`` against 0.595 ns; capacitance on 50 pins, worst 518 fF on ``place55560/X`` against 300 fF,
       and up to 167 fF on burst bank a0_s3's ``A_DOUT`` against 64 fF
   * - slack
     - open, 59 of 63: setup -1.917 ns in ``func`` and ``mbist`` at the slow corner, from
       ``eq_vec_valid`` to ``u_eq_port.read_index[7]``, 349 endpoints, -105.8 ns in all; removal
       -0.039 ns at the fast corner and -0.012 ns at the typical corner in ``shift``, from ``rst_n`` to
       ``u_core_reset.meta``'s reset pin (2 endpoints). Hold passes in every mode and corner.
   * - clocks
     - open, 21 of 24: clock-pin slew 228.5 ps at the typical corner against 150 ps on 7 pins, registers of
       the whitened banks (``u_white_mem.u_bank_s0.wdata_q[33]`` among them) that hang directly on
       ``clknet_6_32__leaf_clk_regs`` about 370 um from its driver
   * - routing, parasitics
     - every item of their own passes; each failed only on its stale pending row from route-2 (opens on
       three trunk nets), which route-3 routes whole. Both rows are now removed.
   * - drc, lvs, goals, faults, record
     - not printed before the machine stopped

Sign-off's SPEF header gives the unit of capacitance as 1.12 pF at the slow corner and 0.88 pF at the fast
one: one nominal extraction, scaled by corner. The flow read its own extraction with the nominal unit into
both corners, which is why its final report gave -1.28 ns where sign-off gave -1.92 ns on the same path.
Commit 9458cf0 makes the ECO and the final report read it as sign-off does.

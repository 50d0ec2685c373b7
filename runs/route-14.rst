Route 14: names for the equivalence proof and early clock trees
===============================================================

A clean checkout of 2ece49b with ``make signoff RECORD=1 THREADS=8``, started at 16:00 UTC on 2026-12-24
in a build folder of its own. The RTL is route-13's with the two changes of 4ba47db for the ``rtl`` check
(packed stage registers in the whitening lookup, no lane product register that the sign rows fix at
one). The flow builds the early launch clock as small trees (``doc/plan.rst``, ECO).

The first ECO pass dropped both lanes' sample flags after three tries from the top of the tree, so the
run was stopped in that pass at 17:00. The checkout moved to fd91ed1, which changes only
``flow/eco.tcl`` (every net down the tree is tried), and ``make signoff`` went on from the ECO: the
stages before it were kept, since their inputs had not changed. The GDS was written at 18:23 and
``signoff`` took 35 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-13
     - Route-14
   * - placement: setup WNS, TNS (ns)
     - -1.08, -142.1
     - -2.12, -1,767 (the scan enable's ``SCE`` pins, before that net is buffered)
   * - after the tree and its repair
     - -0.73, -42.8
     - -0.67, -39.4
   * - global routing
     - -2.27, -655.9
     - -1.41, -598.9
   * - routed, first ECO pass: before, after net repair, after sizing
     - -3.17, -1.31, -0.37
     - -0.65, -0.51, -0.36 (TNS -63.7, -33.8, -6.10)
   * - second ECO pass, after sizing
     - -0.44, -10.65
     - -0.36, -6.21
   * - sign-off setup, slow corner
     - -0.517, 88 endpoints, -16.86
     - -0.362, 55 endpoints, -6.22
   * - sign-off hold, fast corner
     - +0.020
     - +0.020

Early clock trees in the first ECO pass (flow estimate, new nets without wire):

.. list-table::
   :header-rows: 1

   * - Group
     - Tap
     - Latest clock (ns)
     - Output setup (ns)
   * - phasor digits, 56 registers in 16 clusters behind copies of the unit's clock gate
     - ``delaynet_110_clk``
     - 2.431 -> 1.459
     - -0.217 -> +0.735
   * - derotation sample select
     - ``delaynet_116_clk``
     - 2.350 -> 1.363
     - -0.334 -> +0.793
   * - lane 0 ``stage_sample[2]``
     - ``clknet_4_13_0_clk_regs``
     - 2.504 -> 2.402
     - -0.215 -> -0.114 (five higher nets left under 0.08 ns of hold)
   * - the other 11 lane flags
     - ``clk_regs``, ``delaynet_115/116_clk``, ``clknet_2_1_0_clk_regs``
     - 2.30 to 2.44 -> 1.24 to 2.14
     - -0.26 to +0.34 -> +0.48 to +1.53

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass. ``rtl`` and ``electrical`` fail only because nothing fails under their
pending rows any more, so both are closed and their rows are removed. Size, slack and clocks stay open.

.. code-block:: text

   OPEN  size     fail cells: 1.0457e+05 cells (at most 93000), buffers and ties aside
   OPEN  slack    fail setup/func/slow_1p08V_125C: -0.36176 ns (at least 0), u_solver.u_mac.acc_re[1]$_DFF_P_/Q
                  to u_solver.widest[44]$_SDFF_PP0_/D; 55 of 28497 endpoints miss, by 6.223 ns in all
   OPEN  clocks   fail port_skew/func/slow_1p08V_125C/clk: 0.71215 ns (at most 0.5), u_whiten.sin_digits[2]$_DFF_P_/CLK
                  at 1.675, mean 2.387; 1 of 192 port registers over
   FAIL  rtl      fail pending/*: nothing fails under the pending row cfe:rtl: remove the row
                  note: not a full proof: 87 of 43041 compare points rest on 20000 random cycles
   FAIL  electrical  fail pending/*: nothing fails under the pending row cfe:electrical: remove the row

Own checks: ``check-insertion-delay`` fails, every other passes (utilization 0.481, supply current 0.445
and trunk current 0.30 of the derated limit, eight chains of 1,660 flops, four-state reset, BIST on the
final netlist).

.. code-block:: text

   5 sinks over 3.00 ns, worst u_eq_port.fifo_data[202]$_DFF_P_/CLK at 3.048 ns
   FAIL insertion-delay: 13223 sinks of clk, worst latency 3.048 ns against 3.00 ns

- RTL and electrical. The equivalence proof now pairs every register; 87 compare points in the lane
  accumulators rest on the random runs, as ``rtl`` allows. No pin is over fanout: the largest early tree
  driver takes seven loads.
- Clocks. Clock-pin slew passes. The digit group held ``sin_digits[2]``, the last register of a scan
  chain and so on a port path, which sign-off keeps within 0.5 ns of the mean arrival. 55b82bb leaves
  such registers out of the early groups.
- Insertion delay. Route-13 read 2.785 ns. The likely cause, not yet measured on its own: ten early trees
  hang their feeders on the register tree's root (``clk_regs`` and the delay chain above it,
  ``delaynet_110_clk``, ``delaynet_115_clk``, ``delaynet_116_clk``), whose buffers drove one load each, and
  the added load slows every register of that tree. The taps need a limit there, or one shared feeder per
  tap net.
- Slack. The derotation is no longer the worst path: after the digits moved, it starts at the burst read
  register (``u_burst_mem.rd_data[88]``, clocked at 2.68 ns, -0.20 ns in the first ECO pass), which
  4ffa915 adds to the early groups. The worst endpoints now are the solver's ``widest`` from its
  accumulator (-0.362 ns), the re-estimation's ``corr_im`` from ``tap_index`` (-0.27 ns) and lane 0's
  ``half_value`` from ``stage_sample[2]``, whose early tree is bounded by hold on the same endpoints.

Macro clock leads from ``check-insertion-delay``: burst banks 0.93 to 1.15 ns, training memory 1.26 ns,
whitened banks 1.16 to 1.52 ns. Die and core as in route-13 (6.27 and 6.05 mm2); cell area
2,159,499 um2.

Not run: the integration views (``make views``) were not rebuilt from this run.

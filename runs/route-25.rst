Route 25: the port and lane mends, paired symbol units and the Kogge-Stone sums, from a clean build
===================================================================================================

Commit 6cd473b. ``make signoff RECORD=1 THREADS=8`` ran from an empty build folder on a fresh checkout,
started at 13:30 UTC on 2026-12-26, reached the GDS at 16:13 and its sign-off verdict at 16:51; the
own checks followed in the same ``make`` run.

Changes against route-23 (2b54b02):

- the register handshake's core half is reset by the host reset through a synchronizer on ``clk``, not by
  ``rst_n``, and waits out a core reset before it executes (``rtl/cfe_regs.sv``); the SRAM wrappers'
  request registers have no reset (``rtl/cfe_sram_*.sv``); a waiting or receiving burst holds its
  training page only while ``TRAIN_VALID`` is set (``rtl/cfe_rx_write.sv``); the lane's select registers
  load from the value that ``stage_first[2]`` will hold, which an abort keeps (``rtl/cfe_lane.sv``);
- from three lanes a second whitening, covariance and re-estimation unit takes the odd symbols
  (``rtl/cfe_interleave.sv``); at two lanes, the count laid out here, the same logic is built as before;
- the re-estimation sums on a Kogge-Stone adder, as in route-24;
- ``flow/floorplan.tcl`` adds a row where the core's top edge would fall on a Metal5 strap row, the cause
  of route-24's 123 TV1.b markers. This core has 518 rows.

Synthesis: 90,977 logic cells (route-23: 90,178), 13,028 flops (six more, in the register
handshake). Die 3,005.28 x 2,003.40 um, core 2,964.96 x 1,958.04 um.

Two runs started earlier in the session from intermediate commits were stopped at detailed routing once
6cd473b held every change: one at 63ac3c8 (the port and lane mends alone) and one at 6dbcffb (with the
adder, without the paired units). Their stage figures are in the table for comparison.

Stages
------

From the flow's timer at each stage (setup WNS and TNS of all groups in ns, hold WNS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-23
     - 63ac3c8 (stopped)
     - 6dbcffb (stopped)
     - Route-25
   * - placement
     - -1.99, -708.0
     - -1.78, -1,619.9
     - -1.73, -1,118.7
     - -1.66, -2,403.1
   * - after the tree and its repair
     - -1.32, -121.8; hold +0.05
     - -0.99, -126.6; hold +0.05
     - -0.97, -274.8; hold +0.05
     - -0.74, -82.9; hold +0.05
   * - global routing
     - -1.96, -949.8; hold -0.05
     - -1.75, -1,056.1
     - -1.48, -1,268.7
     - -1.42, -846.4; hold -0.07
   * - routed, before the first ECO pass
     - -1.13, -137.6; hold -0.11
     - not reached
     - not reached
     - -1.45, -83.4; hold -0.14
   * - first pass, after sizing
     - -0.41, -9.05
     -
     -
     - -0.30, -1.29
   * - second pass: routed before it; after sizing
     - -0.53, -6.99; -0.65, -2.42
     -
     -
     - -0.44, -9.22; -0.44, -7.41
   * - third pass: routed before it; after sizing
     - -0.46, -1.99; -0.46, -2.20
     -
     -
     - -0.45, -7.67; -0.45, -7.67
   * - final
     - -0.46, -2.39
     -
     -
     - -0.45, -7.65; hold +0.05

Global routing had no overflow and detailed routing ended with no violation. Edits: first pass 1,123 new
cells, 90 resized, 2,049 nets routed again (666 of them hold cells); second pass 365 new cells, 35
resized, 798 nets (298 hold cells, 8 skew cells at 7 capture gates, 4 weak drivers buffered); third pass
20 new cells, 11 resized, 58 nets (11 skew cells made ``sg13g2_buf_2`` near the insertion limit).

The worst path after the first pass, read on its routed database: burst bank read register
``u_burst_mem.rd_data[79]`` through the returned-word select and the derotation's Booth product (about
4.6 ns of cells) and the operand select into ``u_whiten.b_v_im[12]``, -0.444 ns. Its launch clock arrives
at 2.818 ns and its capture clock at 2.410 ns, so the read register's late clock costs 0.41 ns; the ECO's
early tree for those read registers moved them by 0.07 ns only, bound by the setup slack of their own
inputs from the macros (0.22 ns). The solver's multiply-accumulate product (``u_solver.u_mac.product_carry[44]``, -0.27 ns) is
the other family. No re-estimation endpoint misses: the adder closed route-23's worst paths.

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --record``, with ``signoff/pending`` holding route-23's slack row:

.. code-block:: text

   SIGNOFF OPEN cfe (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels,
   faults, record
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.44588 ns, u_burst_mem.rd_data[79]$_DFF_P_/Q to
                 u_whiten.b_v_im[12]$_DFF_P_/D; 72 of 28039 endpoints miss, by 7.647 ns in all (the same
                 in mbist)

Every other check passes: hold and removal in every mode (hold slack +0.045 ns), electrical, clocks,
crossings (with the handshake's new reset synchronizer), drc (no TV1.b marker), lvs, antenna, ir, grid,
equiv, rtl, gatesim, bench, coverage and mutants. Die 6.02 mm2, core 5.81 mm2, cell area 2,026,940 um2,
workload power 73.9 mW (``runs/signoff.csv``).

The 72 failing endpoints at the slow corner in ``func``: 60 in the whitening unit (24 bits of
``sweep_y_flat``, the derotated samples for the re-estimate, and 36 operand register bits ``a_v_*``,
``b_v_*``, ``c_v_*``), all behind the derotation of the returned burst word; 16 in the solver's
multiply-accumulate (``product_carry``, ``product_sum``, ``b_q``); the solver's channel clock gate enable;
and one lane metric bit. Route-23 had 28 endpoints and -2.386 ns in all, nearly all in the re-estimation
rings, which now pass.

The mutant run at 6cd473b left five survivors: the adder's ``u_reest.gram_re`` term (survivor 11), which
the ``gram_carry`` case added after this run catches (the ``cases`` run fails with the mutant on the
netlist bench and passes without it); ``u_ack_sync.q`` reset and search ``solve_mac``, as in route-23;
the solver's ``task_done``, as in route-24; and ``req_q`` of burst bank a0_s3 stuck at 1. That last
one makes the bank read the address register's word in every idle cycle, and no capture register takes
those reads, so it changes power only and no test at the ports can see it.

Own checks:

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.478 (bound 0.70)
   FAIL insertion-delay: 12971 sinks of clk, worst latency 3.059 ns against 3.00 ns
        1 sinks over 3.00 ns, worst u_white_mem.u_bank_s0.wdata_q[42]$_DFF_P_/CLK at 3.059 ns
        register sinks 1.594 to 3.059 ns, median 2.512 ns
   PASS clock-trunk-em: worst ratio 0.21 on clk_trunk_train_root
   PASS supply-em: worst ratio 0.537 on Metal1 (a VDD rail at (1504.51, 858.06))
   PASS check-scan-shift: 8 chains, 13028 flops, lengths 1628 to 1629
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

Macro clock leads from ``check-insertion-delay``: burst banks 0.93 to 1.56 ns, training memory 1.12 ns,
whitened banks 1.23 to 1.46 ns.

``make views check-views THREADS=4`` on the final database, beside the sign-off run:

.. code-block:: text

   PASS check-views: 249 ports alike in cfe.v, cfe.lef, cfe_slow.lib and cfe_fast.lib; clocked arcs to
   every output; outline 3005.280 x 2003.400 um; SPEF units slow 1.12 PF, fast 0.88 PF

.. image:: route-25.png

What is left
------------

- Setup, 72 endpoints, -7.647 ns in all. Most start at a burst read register and pass through the
  returned-word select and the derotation's Booth product, which have no pipeline register because the
  read-to-write loop must fit 10 cycles. The read registers' clock arrives 0.41 ns after the operand
  registers'. Either a derotation stage within the loop budget or an earlier read-register clock is the
  next change; neither was tried in this session.
- Insertion delay, one sink 0.059 ns over the limit: the whitened bank s0's ``wdata_q[42]``. Route-23 met
  the limit at 2.946 ns and route-24 missed it at 3.054 ns; the cause was not traced.
- Not run: the kit's extra DRC decks (as in every run).

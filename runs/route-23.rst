Route 23: the lane's base selects in registers of their own, from a clean build
==============================================================================

Commit 2b54b02. ``make signoff RECORD=1 THREADS=8`` ran from an empty build folder on a fresh checkout,
started at 18:09 UTC on 2026-12-25, reached the GDS at 20:27 and its sign-off verdict at 20:52; the own
checks followed in the same ``make`` run. It is the first run whose three ECO passes all come from one
commit with the present ``flow/eco.tcl``.

Changes against route-22:

- the lane's sum stage takes its base operand through four select registers (``row_start``,
  ``take_acc``, ``take_total``, ``base_fixed``) decoded from the stage-1 flags, in place of a decode of the
  stage-2 flags, which also load clock-gate enables (2b54b02, ``rtl/cfe_lane.sv``); assertions check each
  register against the decode it replaces in every bench run;
- nothing else: ``flow/`` is as at e153df7, and placement, tree and routing are this run's own.

Synthesis: 90,178 logic cells (route-22: 90,141), 13,022 flops (8 more: four select registers a lane).

Stages
------

From the flow's timer at each stage (setup WNS and TNS of all groups in ns, hold WNS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Worst endpoint
   * - placement
     - -1.99, -708.0
     - -0.69 (no tree yet)
     - ``u_reest.branch_difference[12]``
   * - after the tree and its repair
     - -1.32, -121.8
     - +0.05
     - ``u_reest.branch_difference[12]``
   * - global routing
     - -1.96, -949.8
     - -0.05
     - ``u_reest.gram_re[22]``
   * - detailed routing (before the first ECO pass)
     - -1.13, -137.6
     - -0.11
     - ``u_reest.corr_im[179]`` (-1.02 on a check of the routed database)
   * - first ECO pass, after sizing
     - -0.41, -9.05
     - (hold cells follow)
     - ``u_reest.corr_im[179]``
   * - second pass: routed before it, after sizing
     - -0.53, -6.99; -0.65, -2.42
     - +0.01
     - ``u_reest.corr_im[179]``
   * - third pass: routed before it, after sizing
     - -0.46, -1.99; -0.46, -2.20
     - +0.03
     - ``u_reest.corr_im[179]``

Edits: first pass 957 new cells, 173 resized, 2,032 nets routed again (15 whitening skew cells, 68 skew
cells at 40 capture gates, 19 early trees of 127 cells, 66 pins over a limit with 11 nets split, and the
hold cells); second pass 366 new cells, 52 resized, 757 nets; third pass 29 new cells (25 hold cells), 15
skew cells made ``sg13g2_buf_2`` near the insertion limit, 86 nets.

Burst bank leads at the tree (placement estimate, slow corner): 0.84 to 0.96 ns; training memory 0.92 ns;
whitened banks 1.11 to 1.17 ns (``macro_offset.txt``).

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --record``, with ``signoff/pending`` holding route-22's slack row:

.. code-block:: text

   SIGNOFF OPEN cfe (not signed off): 28 passed; open: slack
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.46357 ns, u_reest.fine_re[28] to
                 u_reest.corr_im[179]; 28 of 28039 endpoints miss, by 2.386 ns in all (the same in mbist)

Every other check passes, electrical, clocks (port skew, clock-pin slew), hold and removal in every mode
(hold slack +0.049 ns), drc, lvs, antenna, ir, crossings, bench, coverage, mutants and rtl among them. Die
5.98 mm2, core 5.76 mm2, cell area 2,034,720 um2, workload power 73.4 mW (``runs/signoff.csv``).

The failing endpoints, from sign-off's slow-corner table: the re-estimation unit's correlation ring
(``corr_im`` bits 179, 178, 259, 339 and 338 of its flattened array, -0.464 to -0.040 ns) and Gram ring
(``gram_re`` bits 22 to 19, -0.202 to -0.024 ns); the whitening unit's accumulators and operand registers
(``a_m_sum``, ``a_v_im``, ``b_v_re``, ``b_v_im``, ``c_v_first``, ``c_v_second``, -0.157 to -0.001 ns);
the solver's ``trace`` and multiply-accumulate ``acc_re[61]`` (under 0.03 ns); and one lane register, lane
1's ``u_phasor.sin_magnitude[0]`` (-0.023 ns). The lane's total register, route-22's worst endpoint at
-0.319 ns, now has +0.016 ns, from ``take_acc``.

The worst path, read on the routed database before the second pass (-0.53 ns): ``fine_re`` through the
tap's four-way select, the quarter-turn swap and sign (1.6 ns with its buffers) into the correlation sum,
whose Brent-Kung adder took 25 cell levels and 5.0 ns after mapping. The ECO's early trees at
``fine_re``/``fine_im`` and skew at the ring's gate (``u_reest.u_sum_gate``, 800 registers) were bound by
the rotation paths into ``fine_re`` on one side and the ring's own outputs on the other.

Own checks, all pass:

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.484 (bound 0.70)
   PASS insertion-delay: 12965 sinks of clk, worst latency 2.946 ns against 3.00 ns; register sinks
        1.375 to 2.946 ns, median 2.439 ns
   PASS clock-trunk-em: worst ratio 0.20 on clk_trunk_burst_root
   PASS supply-em: worst ratio 0.464 on Metal1 (a VDD rail at (1405.25, 25.96))
   PASS check-scan-shift: 8 chains, 13022 flops, lengths 1627 to 1628
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

Macro clock leads from ``check-insertion-delay``: burst banks 0.92 to 1.21 ns, training memory 1.12 ns,
whitened banks 1.22 to 1.37 ns.

.. image:: route-23.png

``make views check-views THREADS=4`` on the final database, after the own checks:

.. code-block:: text

   PASS check-views: 249 ports alike in cfe.v, cfe.lef, cfe_slow.lib and cfe_fast.lib; clocked arcs to
   every output; outline 2993.760 x 1995.840 um; SPEF units slow 1.12 PF, fast 0.88 PF

What is left
------------

- Setup, 28 endpoints, -2.386 ns in all, almost all in the re-estimation unit's correlation and Gram sums
  and the whitening unit's operand registers. The lane change did what it was for: the lane's endpoints
  pass but for one phasor bit at -0.023 ns. The correlation sums' adder is the next change; see
  ``runs/route-24.rst`` where it exists.
- Not run: the kit's extra DRC decks (as in every run).

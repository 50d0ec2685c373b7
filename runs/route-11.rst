Route 11: useful skew in the whitening pipeline
===============================================

Route-10's build to detailed routing (``5_2_route.odb``, a clean checkout of e124e91), then the ECO script
of commit c2cd502 (the same change made on e124e91) from the ECO on, with ``make signoff RECORD=1 THREADS=7`` from 00:33 UTC. The only change against route-10
is the skew step in ``flow/eco.tcl``.

Cause
-----

The whitening datapath runs from the burst read register by the west column (x about 720 um) to the
whitened banks by the east edge (x from 2,330 um). Route-10's placement put the derotation's launch points
(read register, held word, sample select) at x 640 to 870 um and its capture registers at x 1,320 to
1,570 um, so the derotation, which has no register of its own within the 10-cycle read-to-write loop, also
carries 700 um of wire. Its logic alone meets the period: on the synthesized netlist with no wire the path
from ``u_whiten.sample_gate`` to ``b_v_re[11]`` has 0.76 ns of slack (54 cells). After the tree the stages
read, at global routing, per register group of the pipeline:

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup at the inputs (ns)
     - Setup at the outputs (ns)
     - Clock arrival (ns)
   * - operands (``a_v``, ``b_v``, ``c_v``)
     - -1.39 to -1.46
     - -0.68 to -0.99
     - 2.47 to 2.48
   * - held samples (``sweep_y_flat``)
     - -1.48
     - +3.94
     - 2.43 to 2.45
   * - products
     - -0.62 to -0.99
     - +0.36 to +0.70
     - 2.30 to 2.32
   * - sums
     - -0.58 to -0.66
     - +0.10 to +0.31
     - 2.24 to 2.26

The latest register sink of the design was 2.94 ns at that point (a whitened bank's wrapper), while the
pipeline's registers were clocked near 2.3 to 2.5 ns, and the stages behind the derotation had slack at
their outputs. So their clocks can move later, the last stage first.

An earlier trial on route-10's placement, which fixed the capture registers in a box beside the derotation's
launch points before global placement, read -2.72 ns at placement against -1.48 ns without it, and was
dropped.

The ECO step
------------

Each gate of the pipeline, sums first, gets ``sg13g2_dlygate4sd1_1`` cells between the gate and its first
tree buffer: at most half the difference between output and input setup slack, no later than 2.9 ns at the
slow corner, and less than the input hold slack less 0.08 ns at the fast corner. On the routed extraction
(``logs/5_3_eco.log``):

.. code-block:: text

   eco: skew u_whiten.u_acc_gate.u_cell: +0.180 ns slow, +0.068 ns fast; setup in 0.287 out 0.693, hold in 0.230
   eco: skew u_whiten.u_product_gate.u_cell: +0.382 ns slow, +0.141 ns fast; setup in -0.166 out 0.919, hold in 0.271
   eco: skew u_whiten.u_operand_gate.u_cell: +0.186 ns slow, +0.069 ns fast; setup in -0.625 out -0.353, hold in 0.207
   eco: 8 delay cells for skew in the whitening pipeline

A second cell would have passed half the difference at the operand gate (0.314 ns wanted) and the
slow-corner bound at each held-sample gate (latest sinks at 2.52 to 2.53 ns), so each took one (+0.18 to
+0.19 ns). A first attempt stopped
when a cell went past the bound (+0.388 ns on a held-sample gate, whose first tree buffer lies further
away), and the step now takes such a cell out again.

Results
-------

.. list-table::
   :header-rows: 1

   * - First ECO pass, after setup sizing
     - Route-10
     - Route-11
   * - worst setup (ns)
     - -0.65
     - -0.64
   * - derotation, ``b_v_re[7]`` (ns)
     - -0.65
     - -0.48
   * - TNS (ns)
     - -46.12
     - -27.21
   * - hold before the delay-cell rounds (ns)
     - -0.19
     - -0.19
   * - new cells, resized
     - 684, 296
     - 692, 266

The worst endpoint after sizing is now the burst address ``u_burst_mem.u_bank_a1_s3.addr_q[2]`` (-0.64 ns),
which route-9's second pass took out of the ten worst. The hold rounds put in as many delay cells as in
route-10 (310), so the skew cost no hold repair.

The first pass's routing took 80 minutes, with one antenna round of 37 nets. The second pass
(``eco2_timing.txt``) then read, on the routed extraction:

.. list-table::
   :header-rows: 1

   * - Second ECO pass
     - Route-9
     - Route-11
   * - routed, before the pass: setup WNS, TNS (ns)
     - -1.23, -472.0
     - -0.47, -23.63
   * - after setup sizing: setup WNS, TNS (ns)
     - -0.65, -44.0
     - -0.46, -23.40
   * - pins or nets over a limit, split
     - 18, 15
     - 7, 3
   * - buffers beside weak drivers
     - 10
     - 0
   * - new cells
     - 93
     - 62

Before the second pass the estimate showed one pin over slew (2.61 ns against 2.51 ns), one over
capacitance (330 fF against 300 fF) and one repair buffer over the fanout limit (13 against 8); after its
edit, on the same estimate, one driver at 310 fF remained. The worst endpoints after sizing are the
lane 1 energy sum (``gen_lane[1].u_lane.energy[28]``, -0.46 ns) and the derotation (``b_v_re[7]``,
-0.44 ns, then the held samples at -0.40 to -0.41 ns). Hold before the delay-cell rounds was -0.06 ns
(39 cells, then 3).

Final views and sign-off
------------------------

The second pass's routing ended with one antenna round of one net. The final views
(``final_timing.txt``) read setup -0.46 ns and -23.93 ns, hold +0.05 ns. After the session that started
the run had ended, ``make signoff RECORD=1 THREADS=8`` ran again in the same checkout on the same build
(every stage's stamp matched, so nothing was rebuilt): ``signoff`` in every mode at both corners, then the
own checks. ``build/signoff/cfe.log``, last line: ``SIGNOFF OPEN cfe (not signed off): 26 passed; open:
size, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``. No check failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup
     - open: -0.458 ns in ``func`` and in ``mbist`` at the slow corner, both on the lane 1 energy sum
       (``gen_lane[1].u_lane.half_value[12]`` to ``energy[28]``); 137 of 29,753 endpoints, -23.92 ns in
       all (route-9: -0.648 ns in ``func``, 165 endpoints, -43.62 ns; -0.750 ns in ``mbist``)
   * - slack, hold
     - pass; worst +0.039 ns (``shift``, fast corner)
   * - electrical
     - open, 25 of 28: one pin over capacitance in each mode at the slow corner, burst bank a1_s3's
       ``A_DOUT[45]`` at 64.67 fF against 64 fF (route-9: 5 pins over slew and 9 drivers over
       capacitance, up to 427.4 fF against 300 fF)
   * - size
     - open: 123,961 logic cells
   * - drc, antenna, lvs, routing, parasitics, ir, grid, power, clocks, sdc, equiv, gatesim, mutants,
       coverage, bench and the rest
     - pass

Figures (``runs/signoff.csv``): cell area 2,393,580 um2, wire 7.99 m, power 72.53 mW, setup -0.458 ns,
hold +0.039 ns.

So the BIST address path of route-9 is gone with the delay cells barred from net repair (``mbist`` now
has the same worst path as ``func``), and the buffer beside the driver of every split net took the
electrical misses from 12 to one. The last one is a macro output that the flow's timer also read at
64.67 fF, but did not count: it counts no capacitance miss under 1 fF (in ``report_check_types
-violators`` and its violation count; listed with ``-max_count``, the pin shows -0.0007 pF of slack).

Own checks
----------

All pass (``build/signoff/own.txt``): ``check-insertion-delay`` at 2.955 ns against 3.0 ns to the
latest of 13,858 sinks (route-9: 2.954 ns; the skew cells kept the pipeline's registers under it),
``check-floorplan-final``, ``check-utilization`` (0.484), ``check-clock-trunk-em`` (0.32 on
``clk_trunk_burst``), ``check-supply-em`` (0.639 on a Metal1 rail), ``check-scan-shift`` (8 chains of
1,739 and 1,740 flops), ``check-four-state`` and ``check-bist-netlist``.

Macro clock lead over the channel registers (``check-insertion-delay``): burst banks 0.90 to 1.12 ns,
training memory 1.22 ns, whitened banks 1.25 to 1.32 ns.

The final layout is ``route-11.png`` (``make picture-final``).

What is left
------------

- Setup. The worst endpoints are the lane energy sums (-0.46 ns) and the derotation with the held
  samples behind it (-0.40 to -0.44 ns). The energy sum ran through a square written as twelve chained
  additions: its logic alone left 1.22 ns of slack on the synthesized netlist and lost 1.68 ns to
  placement, buffering and a launch clock 0.27 ns later than the capture clock. Commit e62fbde puts the
  square's rows and the running total into one carry-save tree with a single adder (1.73 ns of slack on
  the synthesized netlist), checked against the 24-bit square for every input by ``make
  lane-energy-test``; route-12 runs it.
- The derotation's remaining misses start at the sample select and the phasor's recoded digits, whose
  inputs have 4.3 to 6.3 ns of setup slack and whose clocks arrive at 2.27 to 2.47 ns.
- Electrical. Commit e62fbde's ECO counts a pin within 2% of its slew or capacitance limit as over it,
  and reads the pins from a list of the 2,000 worst of each kind rather than from the violators alone.
  Run on this build's final database, it picks the burst bank's ``A_DOUT[45]`` and four pins within the
  margin.

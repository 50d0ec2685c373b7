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

What is open
------------

The run was still routing the second pass's 190 nets (one antenna round of one net) when this record was
written, so it has no final views, no sign-off and no own checks yet. Its build stays in the run's cache
folder for the next session. What it has to show there:

- whether sign-off's slack follows the flow's -0.46 ns, and in mbist whether the BIST address path is gone
  with the delay cells barred from net repair;
- whether electrical closes, with the buffer beside the driver of every split net in place;
- the insertion delay with the skew cells (the step keeps the pipeline's registers at or below 2.9 ns on
  the flow's extraction).

The derotation and the lane energy sum stay at about -0.45 ns. The skew step has taken what the stages
behind the derotation give within the insertion limit; the rest needs the whitening unit's placement or
pipelining to change.

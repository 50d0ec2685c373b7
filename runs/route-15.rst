Route 15: the area work, stopped in the first ECO pass
=====================================================

A clean checkout of c55d6fa with ``make signoff RECORD=1 THREADS=8``, started at 21:18 UTC on 2026-12-24
in a build folder of its own. It is the first layout of the area work of 2a8ef88 (90,090 logic cells at
synthesis against route-14's 104,566), with the floorplan fix of 5b74558 (rows stop 1 um short of the
keep-out). The run was stopped at 22:30 during the first ECO pass's routing, since that pass had left
-2.53 ns after sizing and route-14 had ended at -0.362 ns; it reached no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-14
     - Route-15
   * - placement: setup WNS, TNS (ns); hold
     - -2.12, -1,767
     - -2.01, -814.5 (``u_solver.chan_flat``); -0.68 before the tree
   * - after the tree and its repair
     - -0.67, -39.4
     - -1.51, -266.3 (``u_solver.chan_flat[211]``); hold +0.05
   * - global routing, no overflow
     - -1.41, -598.9
     - -4.81, -1,066.8 (lane 1 ``held2[20]``); hold -0.13
   * - detailed routing
     - clean
     - clean after 19 min, then one antenna round
   * - routed, first ECO pass: before, after net repair, after sizing
     - -0.65, -0.51, -0.36
     - -4.43, -4.09, -2.53 (TNS -378.2, -324.2, -206.0)

Utilization after the tree: 52% of the core by the flow's count (``cts_timing.txt``).

What the reports show
---------------------

- Lane 1's multiplier. Placement put its cells in the two channels either side of a burst bank pair in the
  west column (cells at y 1,410 um and 1,576 um, the bank's halo from 1,424 to 1,573 um). Placement times
  nets as straight trees; on the global routes they go round the pair. On the worst path an
  ``sg13g2_xnor2_1`` drove 168 fF (1.63 ns), an ``sg13g2_nand3_1`` 175 fF (2.97 ns) and an
  ``sg13g2_buf_1`` 162 fF (0.84 ns): ``held2[20]`` went from better than -1.51 ns after the tree to
  -4.81 ns at global routing. The ECO's weak-driver buffers took it to -2.53 ns, since they look at the
  worst path of each endpoint only, one long wire at a time.
- The solver. After the tree the worst path runs from the sequencer's ``step_base`` through the select
  fan-out and the channel adders into ``chan_flat[211]``; on it an ``sg13g2_o21ai_1`` drives 125 fF
  (1.53 ns) into an ``sg13g2_buf_4`` (0.77 ns). The tree repair's removal of rebuffer chains leaves the
  chain's first driver on the whole wire, and the later sizing cannot help a gate that the library has in
  one drive strength only. After the first ECO pass's sizing the solver's ``white_m_flat`` and
  ``chan_flat`` stood at -1.72 ns.
- Port registers. The early launch groups left ``u_whiten.cos_digits[20]`` on its clock, as 55b82bb
  intends for registers on a port path.

Both causes led to the runs that followed: route-16 (950ebea) buffers weak drivers on long wires of
failing paths at global routing, in up to four rounds; route-17 (6de170f) does so after the tree's
repair as well.

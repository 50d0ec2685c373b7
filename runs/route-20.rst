Route 20: the BIST compare stage and the split burst trunk (in progress)
========================================================================

Commit a20fbb3. ``make signoff RECORD=1 THREADS=8`` started from a clean build folder at 10:29 UTC on
2026-12-25. This record was written while the run was still going, and holds the stages it had reached; it
has no sign-off verdict yet, and ``runs/signoff.csv`` is still route-19's.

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

So far the split trunk reaches the burst banks earlier (their lead over the input register 1.38 ns after
the first ECO routing, against 0.86 ns in route-19), while that register's clock came 0.25 ns later than in
route-19, 0.2 ns under the 3.0 ns insertion limit. Whether the trunk keeps its timing through the second
and third ECO routings, and the sign-off verdict, are for the completed record.

Route 10: route-9's flow again, with the split-net and delay-cell fixes in the ECO
==================================================================================

A clean checkout of commit e124e91, built with ``make signoff RECORD=1 THREADS=7`` from 21:26 UTC. It was
stopped at 00:53 in the first ECO pass's routing, once route-11 (the same routed database with the skew
stage added to the ECO) had shown the better result at the same point, so that route-11 had the cores.
No final views, no sign-off.

Flow
----

Every stage up to detailed routing gave route-9's figures to the last digit at 7 threads against 8: after
the tree -0.84 ns, -79.4 ns; global routing -2.05 ns, -597.0 ns; hold -0.15 ns. Detailed routing ended with
no violation, then two antenna rounds (268 nets, then 7) took 43 minutes of router passes.

First ECO pass (``eco_timing.txt``, ``logs/5_3_eco.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - routed, before the ECO
     - -1.85
     - -102.84
   * - after net repair
     - -2.14
     - -92.21
   * - after setup sizing
     - -0.65
     - -46.12

Against route-9 the edit placed 684 cells (616) and sized 296, so the buffer beside the driver of each of the
68 split nets now goes in, and net repair took no delay cell. The worst endpoints after sizing were
``u_whiten.b_v_re[7]`` (-0.65 ns, the derotation) and ``u_burst_mem.u_bank_a1_s3.addr_q[2]`` (-0.65 ns),
then four of the derotation's held samples (``sweep_y_flat``) at -0.60 to -0.62 ns.

What it decided
---------------

The routed database is route-9's, so the effect of the ECO changes can be read against it. The sizing result
with the skew stage (route-11, -0.48 ns on the derotation and -27.21 ns in all at the same point) took the
run's place.

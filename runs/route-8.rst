Route 8: power grid without overlapping TopVia1 arrays, two antenna rounds
=========================================================================

A clean checkout of commit 604eb60, built with ``make signoff RECORD=1 THREADS=5`` from synthesis through
detailed routing (13:16 to 14:51 UTC). The session that ran it ended during the first ECO pass. The
checkout was then moved to commit fafc289, whose changes after 604eb60 touch only the ECO's routing (up to
two antenna rounds) and the documents, and ``make signoff RECORD=1 THREADS=5`` went on from the ECO stage,
the first stage whose inputs had changed (15:32 to 17:29 to the GDS, sign-off to 18:20, own checks to
18:39). The RTL is that of d9482fd (RTL freeze). A second build ran beside it at 8 threads from 16:34.

What changed against route-7
----------------------------

- Power grid (``flow/pdn.tcl``): where a Metal5 strap's TopVia1 array partly overlaps a followpin stack's
  array under the end of a TopMetal1 strap, the strap's array is removed (six on this floorplan). Every
  stage from the floorplan on ran again.
- ECO routing (``flow/eco_route.tcl``): up to two rounds of antenna diodes.

Flow
----

Global routing: -1.68 ns, worst ``u_eq_port.read_index[7]``. First ECO pass (``eco_timing.txt``): on the
routed extraction -1.85 ns, -113.0 ns, hold -0.17 ns; 10 clock-pin buffers; 115 pins or nets over a limit,
59 split, 17 single-load nets left to net repair; sizing -0.70 ns, -56.2 ns; hold rounds of 299, 52 and 11
delay cells; 577 new cells, 257 resized, 1,597 nets routed again; antenna rounds of 87 and 13 diodes.
Second pass (``eco2_timing.txt``): -1.14 ns, -228.5 ns before; sizing -0.73 ns, -59.3 ns; hold rounds of
60 and 8; 116 new cells, 72 resized, 341 nets; one antenna round of 31 diodes. Final views
(``final_timing.txt``): setup -0.84 ns, -62.67 ns; hold +0.05 ns.

Sign-off
--------

``build/signoff/cfe.log``, last line: ``SIGNOFF FAIL cfe (not signed off): 24 passed; failed: antenna,
drc; open: size, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - the kit's main deck is clean: the 18 ``TV1.a`` of route-6 and route-7 are gone. The check fails only
       because the pending row ``cfe:drc`` now has nothing under it
   * - antenna
     - clean; fails only on its stale pending row ``cfe:antenna``
   * - lvs, routing, parasitics, ir, grid, power, clocks, sdc and the rest
     - pass
   * - slack, setup
     - open: -0.729 ns in ``func`` at the slow corner on the whitening derotation
       (``u_whiten.sample_gate`` to ``u_whiten.c_v_second[10]``), 210 endpoints, -61.17 ns in all;
       -0.845 ns in ``mbist`` (``u_mbist.bist_addr[4]`` to ``u_burst_mem.u_bank_a1_s0.addr_q[4]``),
       208 endpoints
   * - slack, hold
     - pass; worst +0.046 ns
   * - electrical
     - open, 16 of 28: at the slow corner 6 pins over slew (worst ``eco2_limit_5_263222/A``, 2.813 ns against
       2.507 ns) and 5 drivers over capacitance (worst ``place55555/X``, an ``sg13g2_buf_1``, 430.8 fF
       against 300 fF)
   * - size
     - open: 123,961 logic cells

Figures (``runs/signoff.csv`` of that checkout, not committed): cell area 2,402,060 um2, wire 8.01 m,
power 75.42 mW, setup -0.845 ns, hold +0.046 ns.

Own checks
----------

``check-floorplan-final``, ``check-utilization`` (0.486), ``check-clock-trunk-em`` (0.33 on
``clk_trunk_burst``), ``check-supply-em`` (0.457 on Metal1), ``check-scan-shift``, ``check-four-state``
and ``check-bist-netlist`` pass; ``check-insertion-delay`` fails at 3.330 ns against 3.0 ns.

The run confirms the power-grid change and the two antenna rounds. Its electrical and setup misses are
those that the ECO of the next commit addresses (a buffer beside weak drivers on long wires); route-9
runs that commit.

Route 12: lane energy tree, limit margin and early launch clock
===============================================================

A clean checkout of e62fbde with ``make signoff RECORD=1 THREADS=8`` from 05:33 UTC, in a build folder of
its own. During the clock tree's repair the checkout moved to b8a0899, which changes ``flow/eco.tcl`` only;
no stage before the ECO reads that file, so every stage has the inputs of a clean checkout of b8a0899.

Changes against route-11
------------------------

- The lane's energy step (route-11's worst path at sign-off, -0.458 ns) squared its input through twelve
  chained additions, and the logic alone left 1.22 ns of slack on the synthesized netlist. The square's
  rows and the running total now go through one carry-save tree with a single adder, 1.73 ns of slack
  there. ``make lane-energy-test`` compares it with the 24-bit square for every 13-bit input and eight
  totals; its bad case drops the row that takes back the wrapped square of -4096 and is refused (8
  misses). The bench, coverage and mutants pass on this RTL.
- The ECO counts a pin within 2% of its slew or capacitance limit as over it. Route-11's last electrical
  miss (a burst bank's ``A_DOUT[45]``, 64.67 fF against 64 fF) was read by the flow's timer too, which
  counts no capacitance miss under 1 fF.
- The derotation's launch registers take an earlier clock. On route-11's routed database, in the first
  pass before sizing:

  .. code-block:: text

     eco: early u_whiten.sample_gate*: 1 registers, setup in 4.142 out -0.625, hold out 1.049, latest 2.469 ns; wanted 0.500 ns, 12 nets above
     eco: early u_whiten.sample_gate*: from clknet_1_1_0_clk_regs (1.706 ns), latest 2.469 -> 1.844 ns; setup in 3.535 out 0.092, hold out 0.724
     eco: early u_whiten.sin_digits* u_whiten.cos_digits* u_whiten.sin_negated*: 56 registers, setup in 5.623 out -0.341, hold out 0.654, latest 2.290 ns; wanted 0.500 ns, 2 nets above
     eco: early u_whiten.sin_digits* u_whiten.cos_digits* u_whiten.sin_negated*: from u_whiten.u_phasor.clk (1.781 ns), latest 2.290 -> 2.074 ns; setup in 5.413 out -0.200, hold out 0.600

  The digits sit below the whitening unit's clock gate, whose output arrives at 1.78 ns, so they gain
  0.22 ns only. The first trial took the hold bound from every path and was held to 0.03 to 0.19 ns by
  the scan hop to the next register of the chain; that hop is now left to the hold repair.

Results
-------

Synthesis gives 124,734 logic cells (route-11: 123,961; each lane about 200 more).

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-11
     - Route-12
   * - placement: setup WNS, TNS (ns)
     - -1.48, -198.5 (lane 1 energy sum)
     - -2.15, -285.2 (re-estimation's rotation, ``u_reest.fine_im``)
   * - after the tree and its repair
     - -0.84, -79.4
     - -1.17, -125.7 (derotation, ``u_whiten.c_v_second[9]``)
   * - global routing
     - -2.05, -597.0
     - -1.89, -665.6 (lane 1 phasor, then the derotation)
   * - global routing overflow
     - none
     - none

The lane energy sum has left the worst endpoints at every stage. The derotation starts worse than in
route-11 at the tree (-1.17 ns against -0.84 ns, a placement that differs with the netlist); the early
launch clock in the ECO is aimed at it.

End of the run
--------------

Detailed routing and its antenna rounds ended about three hours after synthesis had started. The first ECO
pass was extracting when the machine was shut down. The build folder did not survive, so the run has no
ECO figures, no final database and no sign-off, and the early launch clock has been tried only on
route-11's routed database (above). Route-13 carries the same flow on the RTL of d74a925.


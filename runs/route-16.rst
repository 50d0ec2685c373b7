Route 16: weak drivers buffered at global routing, clock leaves moved to their registers
=======================================================================================

Commit 950ebea, with 074e144 (documents only) on top, from route-15's database after the tree: its stages
up to the tree's repair had the same inputs and were copied into a build folder of this run's own; from
global routing on, ``make signoff RECORD=1 THREADS=8`` ran here, started at 21:59 UTC on 2026-12-24. It
is route-15 with two changes:

- global routing buffers drivers weaker than ``sg13g2_buf_8`` on nets over 100 fF of the paths that miss
  setup on the global routes, in up to four rounds (31 buffers);
- the ECO moves a clock leaf buffer whose registers are all over 0.15 ns of slew and over 100 um away to
  their centre (``clkbuf_3_7__f_u_rx_write.clk_a1``, 354 um, in the first pass; one more in the second).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-15
     - Route-16
   * - after the tree and its repair
     - -1.51, -266.3
     - the same database
   * - global routing, no overflow
     - -4.81, -1,066.8
     - -1.55, -1,016.8 (``u_reest.gram_im[21]``)
   * - first ECO pass: routed, after net repair, after sizing
     - -4.43, -4.09, -2.53 (stopped)
     - -2.01, -1.93, -1.76 (TNS -347.1, -289.7, -196.5; the solver's ``white_m_flat`` and ``chan_flat``)
   * - second ECO pass, after sizing
     -
     - -0.79, -19.20
   * - sign-off setup, slow corner
     -
     - -0.789 ns, 122 endpoints, -20.02 ns in all
   * - sign-off hold, fast corner
     -
     - +0.020 ns

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass; size, crossings and drc fail; slack and clocks are open. Size fails
only because nothing fails under its pending row any more: 90,090 logic cells against 93,000. Port skew
passes. The own checks all pass: insertion delay 2.988 ns (route-14: 3.048 ns), utilization 0.482,
supply current 0.542 and trunk current 0.32 of the derated limit, scan shift, four-state reset and BIST on
the final netlist. Crossings, drc and clock-pin slew fail as in route-17, for the same reasons, which
``route-17.rst`` sets out.

Route 13: the RTL of d74a925
============================

A clean checkout of d74a925 with ``make signoff RECORD=1 THREADS=8``, started at 09:22 UTC on
2026-12-24 in a build folder of its own. The flow is route-12's (the lane energy tree, the ECO's 2% limit
margin and the early launch clock for the derotation). The RTL is the area change of ``synth-area.rst``:
104,589 logic cells at synthesis against 124,734. With fewer cells the flow reached the GDS in about 2 h
(route-9: 2 h 52 min), and ``signoff`` took 32 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-11
     - Route-13
   * - placement: setup WNS, TNS (ns)
     - -1.48, -198.5
     - -1.08, -142.1 (derotation, ``u_whiten.a_v_re[10]``)
   * - after the tree and its repair
     - -0.84, -79.4
     - -0.73, -42.8
   * - global routing
     - -2.05, -597.0
     - -2.27, -655.9 (burst read select, ``u_seq.ctx_slot[1]`` through an ``sg13g2_nor3_1`` into 199 fF)
   * - routed, first ECO pass: before, after net repair, after sizing
     - -1.85, -0.64 after sizing
     - -3.17, -1.31, -0.37
   * - second ECO pass, after sizing
     - -0.46, -23.4
     - -0.44, -10.65
   * - sign-off setup, slow corner
     - -0.458, 137 endpoints, -23.92
     - -0.517, 88 endpoints, -16.86
   * - sign-off hold, fast corner
     - +0.039
     - +0.020

The global-routing miss on the burst read select was mended by the ECO's buffers beside weak drivers
(61 in the first pass) and is gone at sign-off.

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass, ``rtl`` and ``clocks`` fail, and size, slack and electrical stay open.
Every own check passes (insertion delay 2.785 ns, utilization 0.481, supply current 0.657 and trunk current
0.30 of the derated limit, eight chains of 1,660 flops, four-state reset and BIST on the final netlist).

.. code-block:: text

   OPEN  size         fail cells: 1.0459e+05 cells (at most 93000), buffers and ties aside
   OPEN  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst eco_early_2/X 56 (at most 8)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.51735 ns (at least 0), u_whiten.cos_digits[4]$_DFF_P_/Q
                      to u_whiten.a_v_im[11]$_DFF_P_/D; 88 of 28481 endpoints miss, by 16.86 ns in all
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 180.13 ps (at most 150), u_whiten.sin_negated[4]$_DFF_P_/CLK;
                      3 of 13281 pins over
   FAIL  rtl          fail registers: 106 of 13338 registers' next states differ from the RTL:
                      u_whiten.address_swap[0], u_whiten.address_swap[1], u_whiten.magnitude_swap, ...

- Electrical and clocks. Route-11's macro pin over capacitance is gone: the ECO's 2% margin caught it. Both
  new misses come from the early launch clock: its second buffer (``eco_early_2``) drives all 56 phasor
  digit registers, eight times the library's fanout limit, and the slew at three of them reads 180 ps at the
  typical corner. The early clock needs one buffer for every eight registers, each on a tree net of its
  own, or a tap below the fanout limit.
- Slack. The worst path is still the derotation, from the phasor digits to the whitening operands. On the
  first ECO pass's extraction it runs through 45 cells, 6.5 ns of logic that ends in a ripple of 16
  ``sg13g2_nand2_2`` stages, with 0.2 ns of clock skew against it. The early clock moved the digits from
  2.360 to 2.134 ns only, as they sit below the unit's clock gate. The lane accumulator
  (``gen_lane[0].u_lane.acc_im``, -0.445 ns on that extraction) launches from ``stage_sample[2]`` on the
  ungated register tree at 2.624 ns and is captured below a lane clock gate at 2.088 ns. Its launch
  register has 3.6 ns of input slack, so an early clock for it is the next step there.
- RTL. ``rtl`` proves three registers different from the RTL and leaves 181 undecided. The three are the
  whitening unit's phasor octant registers (``address_swap``, ``magnitude_swap``), which have no reset since
  d74a925. ``equiv`` and ``gatesim`` pass on the same netlists, and route-11 passed ``rtl``. The cause has
  not been found yet; a register without reset whose initial value reaches the next state is the first
  suspect.

Macro clock leads from ``check-insertion-delay``: burst banks 0.75 to 0.99 ns, training memory 1.04 ns, whitened
banks 1.29 to 1.37 ns (route-11: 0.90 to 1.32 ns).

Not done in this run: the integration views were not built from it.

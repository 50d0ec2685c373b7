Route 9: clock tree with a root buffer for each trunk, buffers beside weak drivers
=================================================================================

A clean checkout of commit 5cfba86, built with ``make signoff RECORD=1 THREADS=8`` from synthesis to the
GDS (16:34 to 19:26 UTC), sign-off to 20:03 and own checks to 20:20. The RTL is that of d9482fd (RTL
freeze). Route-8's build ran beside it at 5 threads until 18:39.

What changed against route-8
----------------------------

- Clock tree (``flow/cts.tcl``): the 230 clock gates that the tree builder takes as macro sinks are
  clustered eight at most within 200 um, repeaters stand 600 um apart (300 before), and each SRAM group's
  trunk has its own root buffer at the ``clk`` pin (one drove all three before).
- ECO (``flow/eco.tcl``): on every path that misses setup, a driver weaker than ``sg13g2_buf_8`` whose
  extracted net holds over 100 fF gets an ``sg13g2_buf_8`` beside it that takes the net. A split net was
  also to get a buffer beside its driver; that buffer was not placed (below).

Flow
----

Tree stage (``macro_offset.txt``, placement estimate): burst banks 0.89 to 1.01 ns ahead of their
registers, training memory 0.97 ns, whitened banks 1.09 to 1.11 ns with one delay cell each; repair after
the tree -0.84 ns, -79.4 ns (route-8: -0.84 ns, -82.2 ns). Global routing -2.05 ns, -597.0 ns (route-8:
-1.68 ns, -654.3 ns), worst ``u_eq_port.read_index[7]``, behind three weak drivers into 120 to 156 fF.

First ECO pass (``eco_timing.txt``): on the routed extraction -1.85 ns, -102.8 ns, hold -0.19 ns; 11
clock-pin buffers; 141 pins or nets over a limit, 68 split; 48 buffers beside weak drivers; sizing
-0.65 ns, -44.4 ns (route-8: -0.70 ns, -56.2 ns); hold rounds of 230, 61, 17 and 2 delay cells; 616 new
cells, 296 resized, 1,697 nets routed again; antenna rounds of 60 and 6 diodes. Second pass
(``eco2_timing.txt``): -1.23 ns, -472.0 ns before; 18 over a limit, 15 split; 10 buffers beside weak
drivers; sizing -0.65 ns, -44.0 ns (route-8: -0.73 ns, -59.3 ns), every one of the ten worst endpoints on
the whitening derotation; hold rounds of 39 and 3; 93 new cells, 40 resized, 243 nets; one antenna round
of 5 diodes. Final views (``final_timing.txt``): setup -0.75 ns, -45.77 ns; hold +0.05 ns.

Sign-off
--------

``build/signoff/cfe.log``, last line: ``SIGNOFF FAIL cfe (not signed off): 24 passed; failed: antenna,
drc; open: size, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``. The two
failures are the pending rows ``cfe:antenna`` and ``cfe:drc`` with nothing left under them, as in route-8;
the rows are removed with this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, antenna
     - clean (the kit's main deck; the extra decks are not run above 10,000 cells)
   * - lvs, routing, parasitics, ir, grid, power, clocks, sdc and the rest
     - pass
   * - slack, setup
     - open: -0.648 ns in ``func`` at the slow corner on the whitening derotation
       (``u_whiten.sample_gate`` to ``u_whiten.b_v_re[7]``), 165 endpoints, -43.62 ns in all (route-8:
       -0.729 ns, 210, -61.17 ns); -0.750 ns in ``mbist`` (``u_mbist.bist_addr[4]`` to
       ``u_burst_mem.u_bank_a0_s0.addr_q[4]``), 171 endpoints, -45.77 ns
   * - slack, hold
     - pass; worst +0.033 ns
   * - electrical
     - open, 16 of 28: at the slow corner 5 pins over slew (worst ``eco2_limit_8_263122/A``, 2.765 ns
       against 2.507 ns) and 9 drivers over capacitance (worst ``place55555/X``, an ``sg13g2_buf_1``,
       427.4 fF against 300 fF)
   * - size
     - open: 123,961 logic cells

Figures (``runs/signoff.csv``): cell area 2,392,860 um2, wire 7.99 m, power 72.53 mW, setup -0.750 ns,
hold +0.033 ns.

Own checks
----------

All pass: ``check-insertion-delay`` at 2.954 ns against 3.0 ns to the latest of 13,858 sinks (route-8:
3.330 ns), ``check-floorplan-final``, ``check-utilization`` (0.484), ``check-clock-trunk-em`` (0.32 on
``clk_trunk_burst``, seven trunk nets), ``check-supply-em`` (0.639 on a Metal1 rail, route-8: 0.457),
``check-scan-shift``, ``check-four-state`` and ``check-bist-netlist``.

Macro clock lead over the channel registers, from sign-off's extraction (``check-insertion-delay``):
burst banks 0.88 to 1.11 ns, training memory 1.22 ns, whitened banks 1.29 to 1.37 ns.

What is left
------------

- The derotation (-0.648 ns) is logic: every launch point of its cone (the sample select, the burst read
  register, the phasor digits and the held word) reaches its capture registers within 0.05 ns of the
  worst. Its capture registers feed the filter products with -0.18 ns (route-7), and the burst read
  register's own input has 0.13 ns, so neither side can take clock skew. The unit's pipelining must
  change (an RTL change under the freeze).
- The ``mbist`` path runs from the BIST address register through two ``sg13g2_dlygate4sd3_1`` that net
  repair in the ECO took as fanout buffers (1.68 and 2.09 ns into 205 and 296 fF): with
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the delay cell was its smallest buffer. The final netlist
  has 38 such cells (route-8: 41). The ECO now bars the delay cells during net repair; not yet run.
- The buffer beside the driver of a split net was not placed: ``insert_buffer`` appends a number to the
  buffer name it is given, the half buffers were looked up by the bare name, nothing was found
  (``STA-0363``), and the insertion went in with no loads (``RSZ-3015``, a warning only). So
  ``place55555`` still drives the two half buffers over long wires. The ECO now finds each half buffer
  as the new driver of its loads and stops if it cannot. Run on this build's first-pass database
  (``5_3_eco.odb``) in a scratch folder, the second pass's edit put in 108 cells against 93 (the 15
  buffers beside the drivers), with no ``STA-0363`` or ``RSZ-3015``, and sized to -0.65 ns, -43.8 ns on
  its estimate; it has not been routed or signed off.

.. image:: route-9.png

The final layout (``make picture-final``).

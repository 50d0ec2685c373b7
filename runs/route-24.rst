Route 24: the re-estimation sums on a Kogge-Stone adder, from a clean build
==========================================================================

Commit c59ae24 (branch ``reest-ks``, on 2b54b02; not merged into the main line, see the end of this
record). ``make signoff RECORD=1 THREADS=8`` ran from an empty build folder on a fresh checkout,
started at 20:02 UTC on 2026-12-25, while route-23's sign-off was still running (the two shared the machine's 15 cores for about an hour). It reached the GDS at 22:36 and its
sign-off verdict at 23:02.

Changes against route-23:

- the re-estimation unit's correlation and Gram sums take a Kogge-Stone adder (five levels of prefix
  cells for 23 bits) in place of the Brent-Kung one, whose mapped carry chain was 25 cell levels and
  5.0 ns of route-23's worst path (``rtl/cfe_reest.sv``). Before the commit, a scratch Icarus check that
  is not kept in the repository compared 200,000 random sums of the function with ``+`` (all equal) and
  refused a copy that leaves out one node of each prefix level (49,867 differ). The bench, coverage and
  mutants judge it in ``signoff`` as for every RTL change.

Synthesis: 90,714 logic cells (route-23: 90,178), 13,022 flops.

Stages
------

From the flow's timer at each stage (setup WNS and TNS of all groups in ns, hold WNS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-23
     - Route-24
   * - placement
     - -1.99, -708.0
     - -1.86, -872.6
   * - after the tree and its repair
     - -1.32, -121.8; hold +0.05
     - -0.82, -157.3; hold +0.05
   * - global routing
     - -1.96, -949.8; hold -0.05
     - -1.50, -868.0; hold -0.19
   * - routed, before the first ECO pass
     - -1.13, -137.6; hold -0.11
     - -0.91, -137.5; hold -0.25
   * - first pass, after sizing
     - -0.41, -9.05
     - -0.35, -6.72
   * - second pass: routed before it; after sizing
     - -0.53, -6.99; -0.65, -2.42
     - -0.36, -7.06; 0.00, 0.00
   * - third pass: routed before it; after sizing
     - -0.46, -1.99; -0.46, -2.20
     - -0.11, -1.42; -0.11, -1.42
   * - final
     - -0.46, -2.39
     - -0.09, -0.52; hold +0.05

Global routing had no overflow. The worst endpoints moved out of the re-estimation unit after the tree
(the whitening unit's ``c_v_second``, ``sweep_y_flat`` and the solver's ``loading`` at -0.82 ns); after
the third pass's sizing they are the whitening unit's ``c_first``, ``b_im_other`` and ``a_im_other`` and
a burst read register (``rd_data[60]``), all under 0.1 ns in the clk group.

Edits: first pass 1,206 new cells, 124 resized, 2,212 nets routed again (14 whitening skew cells, 51 skew
cells at 40 capture gates, 20 early trees of 104 cells, 44 weak drivers buffered, 104 pins over a limit
with 50 nets split, and the hold cells); second pass 462 new cells, 8 resized, 789 nets (21 skew cells at
24 capture gates, 9 early trees of 53 cells, 329 hold cells in five rounds); third pass 53 new cells (45
hold cells), 15 skew cells made ``sg13g2_buf_2`` near the insertion limit, 133 nets.

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --record``, with ``signoff/pending`` holding route-22's slack row:

.. code-block:: text

   SIGNOFF FAIL cfe (not signed off): 27 passed; failed: drc; open: slack
   FAIL  drc     fail rule/TV1.b: 123 of 'TV1.b : Min. TopVia1 space: 0.42 um' at (1653.50, 1976.62),
                 (1652.66, 1976.62), (1541.00, 1976.62) and 120 more
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.094053 ns, u_seq.ctx_slot[0] to
                 u_burst_mem.rd_data[60]; 10 of 28054 endpoints miss, by 0.5216 ns in all (the same in mbist)

Every other check passes, hold and removal in every mode (hold slack +0.050 ns), electrical, clocks,
lvs, antenna, ir, bench, coverage, rtl among them. Cell area 2,035,230 um2, workload power 73.6 mW.

The failing setup endpoints: ``u_burst_mem.rd_data[60]`` (-0.094 ns) and the whitening unit's
``c_first[27]``, ``b_im_other[27]``, ``c_first[25]``, ``b_im_other[28]``, ``a_im_other[28]``,
``c_second[27]``, ``a_re_other[28]``, ``a_im_other[26]`` and ``c_second[25]`` (-0.087 to -0.000 ns).
No re-estimation or lane endpoint misses.

The drc miss is new. The core follows the synthesized cell area, which grew by 536 logic cells, so the
die is 2,999.52 x 1,999.62 um against route-23's 2,993.76 x 1,995.84 um; the 123 TopVia1 spacing
errors lie in one row at y = 1,976.62 um, near the die's north edge. The cause in ``flow/pdn.tcl`` was
not traced in this session.

The mutant run passed, with four survivors: route-23's two (``u_ack_sync.q`` reset, search
``solve_mac``), the solver's ``task_done`` (a survivor in route-19 as well, not in route-23), and a
new one in the new adder's prefix term, in the cone of ``u_reest.gram_re`` (survivor 11). A stuck-at-1 of that term in
every instance of the Gram sum fails 9 of 9 bench items (scratch run, ``signoff run --only
lock,design,bench`` on a copy), so survivor 11 is a narrower mutant; it was not traced, and its test is
open.

Own checks:

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.482 (bound 0.70)
   FAIL insertion-delay: 12965 sinks of clk, worst latency 3.054 ns against 3.00 ns
   PASS clock-trunk-em: worst ratio 0.22 on clk_trunk_train_root
   PASS supply-em: worst ratio 0.603 on Metal1
   PASS check-scan-shift: 8 chains, 13022 flops, lengths 1627 to 1628
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

.. image:: route-24.png

Where it stands
---------------

Route-24 closes the re-estimation paths that bound route-23 (setup -0.464 to -0.094 ns, 28 to 10
endpoints), but its layout breaks TopVia1 spacing at the grid's north row and the insertion-delay limit,
both of which route-23 met. The main line therefore keeps route-23 as its reference and does not take
c59ae24 yet; taking it needs the grid fixed for the larger die and the latest clock pin brought back
under 3.0 ns, then a clean run. Not run on this database: ``make views check-views`` and the kit's extra
DRC decks.

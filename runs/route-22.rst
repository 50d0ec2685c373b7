Route 22: the second and third ECO passes again, with the tap fanout bound and the skew-cell guard
==================================================================================================

Built on route-21's first ECO pass (``5_3_eco``; route-20's placement, tree and routing below it): that
build folder was copied up to the first pass, and ``make -o build/flow/5_3_eco.odb signoff RECORD=1
THREADS=8`` ran the second pass at 7f56ba4. The third pass was then stopped in its routing, since route-21's
own checks had shown its latest clock pin at 3.015 ns, and ran again at e153df7 with ``make -o
build/flow/5_3_eco.odb -o build/flow/5_4_eco.odb signoff RECORD=1 THREADS=8``, through the GDS, ``signoff
run`` and the own checks. The first ECO pass of this run is therefore route-21's at ad2636a (with
``sg13g2_dlygate4sd1_1`` as removal cell, which the second pass resized); a clean build at a later commit
makes that pass with the later ``flow/eco.tcl``. Before the own checks, whose make calls do not inherit
``-o``, the stage stamps of the first two passes were brought up to the checkout with
``scripts/flow_stamp.py`` and the two databases touched after them, so that no stage ran again.

Changes against route-21 (``flow/eco.tcl``):

- a shared tap buffer takes no feeders past the fanout limit of 8; a later pass gives its own a buffer of
  their own (7f56ba4);
- in the third pass, the nearest skew cell above each register clock pin over 2.95 ns at the slow corner
  becomes an ``sg13g2_buf_2`` (e153df7).

Stages
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed, before the pass
     - After sizing
     - Edits
   * - first (route-21's)
     - -0.80, -114.37; hold -0.09
     - -0.23, -4.29
     - see ``runs/route-21.rst``
   * - second
     - -0.69, -25.87 (the clk group -0.31); hold -0.09
     - -0.30, -1.05
     - as in route-21, with 3 shared tap buffers where route-21 put two more feeders on one; 601 new
       cells, 47 resized, 1,093 nets routed again
   * - third
     - -0.32, -1.47; hold -0.07
     - -0.32, -1.57 (after the hold rounds)
     - 10 skew cells made ``sg13g2_buf_2``, 1 clock-pin buffer, 1 net split, 62 hold cells; 66 new cells,
       10 resized, 149 nets routed again, no antenna violation left

WNS and TNS in ns, all groups, from the flow's timer on each pass's extraction.

Sign-off
--------

``signoff run signoff/cfe.toml`` at e153df7, whose ``signoff/pending`` held route-20's rows:

.. code-block:: text

   SIGNOFF FAIL cfe (not signed off): 27 passed; failed: clocks; open: slack
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.3191 ns, gen_lane[1].u_lane.stage_sample[2] to
                 gen_lane[1].u_lane.metric[39]; 26 of 28019 endpoints miss, by 1.563 ns in all
                 (the same in mbist)
   FAIL  clocks  fail pending/*: nothing fails under the pending row cfe:clocks: remove the row

Every other check passes: electrical (route-21's fanout miss is gone), hold and removal in every mode
(hold slack +0.049 ns), port skew and clock-pin slew. Clocks fails only on its stale pending row. With that row removed (3e7a3cc), ``signoff run
signoff/cfe.toml -j 6 --record`` on the same build folder read:

.. code-block:: text

   SIGNOFF OPEN cfe (not signed off): 28 passed; open: slack
   OPEN  slack   setup -0.3191 ns in func and mbist, 26 of 28019 endpoints, -1.563 ns in all (as above)
Die 5.98 mm2, core 5.76 mm2, cell area 2,040,830 um2, workload power 74.0 mW (``runs/signoff.csv``).

Own checks, all pass:

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.485 (bound 0.70)
   PASS insertion-delay: 12957 sinks of clk, worst latency 2.977 ns against 3.00 ns; register sinks
        1.484 to 2.977 ns, median 2.479 ns
   PASS clock-trunk-em: worst ratio 0.19 on clk_trunk_burst_root
   PASS supply-em: worst ratio 0.966 on Metal1
   PASS check-scan-shift: 8 chains, 13014 flops, lengths 1626 to 1627
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

Macro clock leads from ``check-insertion-delay``: burst banks 0.92 to 1.36 ns, training memory 1.25 ns,
whitened banks 1.32 to 1.42 ns.

.. image:: route-22.png

What is left
------------

- Setup, 26 endpoints, -1.563 ns in all. Sign-off's report lists the five worst: lane 1's ``metric`` bits
  39, 35 and 37 (-0.319, -0.241 and -0.171 ns), its ``half_value[11]`` (-0.132 ns) and the solver's
  multiply-accumulate carry row bit 36 (-0.109 ns); the other 21 miss by less. The worst runs from lane 1's
  ``stage_sample[2]`` into its total register. The lane's TOTAL gate has one skew cell, after which that
  register's outputs had 0.058 ns of setup left, and the flag's early tree was bound by hold at its
  outputs (0.009 ns at the first tap that gave the advance; the endpoint behind that figure was not
  traced). Launch and capture together miss by about 0.28 ns, which clock skew alone cannot mend. The
  flag also drives the lane's clock-gate enables (``rtl/cfe_lane.sv``), so a copy of it for the sum
  stage's selects alone is one way to free its launch clock; it is an RTL change, and not made.
- Supply current. The worst Metal1 rail segment carries 0.966 of the derated limit (route-20: 0.742), with
  more cells of the ECO passes on that rail.
- The clock tree's shape. The register tree and the clock gates' tree meet only at the clk pin, and a
  register-tree net of 0.45 pF puts 0.48 ns on the stage to its far loads. The ECO works round both
  (skew cells, early trees) rather than mending them.

``make views check-views THREADS=4`` on the final database, after the own checks:

.. code-block:: text

   PASS check-views: 249 ports alike in cfe.v, cfe.lef, cfe_slow.lib and cfe_fast.lib; clocked arcs to
   every output; outline 2993.760 x 1995.840 um; SPEF units slow 1.12 PF, fast 0.88 PF

Not run: the kit's extra DRC decks (as in every run).

Route 26: tree buffers back to their loads, for the insertion limit
===================================================================

Commit c6a630c, on a copy of route-25's build folder (6cd473b), whose inputs up to the placement are the
same files: no RTL, synthesis, floorplan or placement file has changed since, so the flow started at the
clock tree. ``make build/flow/4_2_cts_trunk.odb THREADS=8`` ran the tree step at 18:53 UTC on 2026-12-26,
and ``make signoff RECORD=1 THREADS=8`` went on from it at 18:56, reached the GDS at 22:06 and its
sign-off verdict at 22:44; the own checks followed in the same ``make`` run.

Cause of route-25's late sink
-----------------------------

Route-25's insertion check failed at one register, ``u_white_mem.u_bank_s0.wdata_q[42]``, at 3.059 ns.
Read on route-25's databases with sign-off's slow extraction, its clock path was:

- the tree builder's level-6 buffer ``clkbuf_6_33__f_clk_regs`` at (2548, 571), north of whitened bank
  s2, drove three leaf buffers and two registers of bank s0 (``wdata_q[42]`` at (2677, 196) and
  ``addr_q[3]``) in the channel between banks s0 and s1, across banks s1 and s2: the builder's point for
  that buffer fell on the bank stack and legalization put it at the stack's north edge;
- the wire to ``wdata_q[42]`` gave it over 0.20 ns of clock slew at the slow corner, and each of the three
  ECO passes put an ``sg13g2_buf_8`` beside the net's driver for it (``eco_clock_344574``,
  ``eco2_clock_245590``, ``eco3_clock_545928``, each beside the last), since a buffer beside the register
  would have taken it past 2.9 ns. None of them shortened the wire; together they added about 0.3 ns. It was the
  only such chain in the design. The second pass's leaf move, which takes such a buffer to its registers,
  skipped it because an antenna diode hangs on its net.

Other buffers of route-25's tree stood as far from their loads: the level-6 buffers over the channels
between bank 0 and bank 1 of both columns all stood at y = 573 um, north of whitened bank s2 and of burst
bank a0_s1, up to 518 um outside the box of their loads, and some leaves of gated nets stood over 100 um
from their registers.

Changes against route-25
------------------------

- ``flow/cts.tcl``: a tree buffer fed by another buffer that stands more than 100 um outside the box of
  its loads moves to the box's centre, or beside the load nearest it where the centre lies on a macro,
  with the builder's dummy loads; up to three rounds, since a moved buffer can leave the one above it
  outside its own loads' box. On this placement it moved 55 buffers (the tree step's log lists them),
  and the latest register sink at this stage came from 2.874 to 2.723 ns by the placement estimate, the
  median from 2.443 to 2.456 ns; at global routing, from 2.890 to 2.848 ns.
- ``flow/eco.tcl``: a register clock pin whose driver is already its own buffer from an earlier pass
  gets no further buffer. In this run no pin met that case (no clock pin over the slew bound in the first
  pass, four in the second and one in the third, each given a buffer beside it).

Stages
------

From the flow's timer at each stage (setup WNS and TNS of all groups in ns, hold WNS). The flow's
constraints leave ``scan_en`` free; from the second pass's routing on, its worst paths end on the scan
enable pins of lane 1's ``operand_b2`` registers, which every sign-off mode holds constant.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-25
     - Route-26
   * - placement
     - -1.66, -2,403.1
     - the same database
   * - after the tree and its repair
     - -0.74, -82.9; hold +0.05
     - -0.77, -90.7; hold +0.05
   * - global routing
     - -1.42, -846.4; hold -0.07
     - -1.46, -886.7; hold -0.00
   * - routed, before the first ECO pass
     - -1.45, -83.4; hold -0.14
     - -1.67, -99.2; hold -0.15
   * - first pass, after sizing
     - -0.30, -1.29
     - -0.14, -0.60
   * - second pass: routed before it; after sizing
     - -0.44, -9.22; -0.44, -7.41
     - -0.30, -5.66; -0.34, -3.35
   * - third pass: routed before it; after sizing
     - -0.45, -7.67; -0.45, -7.67
     - -0.65, -24.12; -0.65, -24.24 (scan enable pins)
   * - final
     - -0.45, -7.65; hold +0.05
     - -0.65, -23.94 (scan enable pins); with the ``func`` constraints and the flow's extraction
       -0.33, -3.62; hold +0.04

Global routing had no overflow and detailed routing ended with no violation. Edits: first pass 1,320 new
cells, 82 resized, 2,337 nets routed again (837 hold cells, 69 skew cells, 23 early-launch trees, 52 weak
drivers buffered); second pass 188 new cells, 60 resized, 502 nets (147 hold cells); third pass 53 new
cells, 7 resized, 114 nets (45 hold cells, 7 skew cells made ``sg13g2_buf_2`` near the insertion limit).

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --record``, with ``signoff/pending`` holding route-25's rows:

.. code-block:: text

   SIGNOFF OPEN cfe (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels,
   faults, record
   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.33132 ns, u_solver.u_mac.a_q[0]$_DFF_P_/Q to
                 u_solver.u_mac.product_carry[44]$_DFF_P_/D; 39 of 28031 endpoints miss, by 3.517 ns in
                 all (the same in mbist)

Every other check passes: hold and removal in every mode (hold slack +0.046 ns), clocks (clock-pin slew
included), electrical, crossings, drc, lvs, antenna, ir, grid, equiv, rtl, gatesim, bench, coverage and
mutants. Cell area 2,025,264 um2, workload power 73.3 mW (``runs/signoff.csv``).

The 39 failing endpoints at the slow corner in ``func``: 24 in the whitening unit (operand registers
``a_v_*``, ``b_v_*``, ``c_v_*``, four bits of ``sweep_y_flat`` and one of ``a_m_sum``, worst
``b_v_im[12]`` at -0.282 ns), 13 in the solver (11 bits of the multiply-accumulate's ``product_carry`` and
``product_sum``, worst -0.331 ns, and two of ``trace``), and two in lane 1 (``acc_im``, ``operand_b2``,
under 0.02 ns). Route-25 had 72 endpoints and -7.647 ns in all.

Own checks:

.. code-block:: text

   PASS check-floorplan-final
   PASS utilization: 0.477 (bound 0.70)
   PASS insertion-delay: 12971 sinks of clk, worst latency 2.964 ns against 3.00 ns, 0 register sinks unreached
   PASS clock-trunk-em: worst ratio 0.20 on clk_trunk_burst_root
   PASS supply-em: worst ratio 0.504 on Metal1
   PASS check-scan-shift: 8 chains, 13028 flops, lengths 1628 to 1629
   PASS check-four-state: 41 bits of 8 control outputs known on all 537 samples after reset
   PASS check-bist-netlist: a stuck-at-1 bit planted in 13 of 13 macros, all reported

From ``check-insertion-delay``: register sinks 0.896 to 2.964 ns, median 2.491 ns (route-25: 0.896 to
3.059 ns, median 2.512 ns); 405 register sinks over 2.9 ns (route-25: 246). The latest are the write-data
registers of whitened bank s1 (``wdata_q[16]`` to ``wdata_q[25]``), behind the level-6 buffer that drives
them and one register of bank s2, which the move left north of bank s2 beside that register. Bank s0's
``wdata_q[42]`` reads 2.674 ns. Macro clock leads: burst banks 1.02 to 1.34 ns, training memory 1.21 ns,
whitened banks 1.41 to 1.54 ns (route-25: 0.93 to 1.56, 1.12, 1.23 to 1.46 ns).

``make views check-views THREADS=4`` on the final database, beside the sign-off run:

.. code-block:: text

   PASS check-views: 249 ports alike in cfe.v, cfe.lef, cfe_slow.lib and cfe_fast.lib; clocked arcs to
   every output; outline 3005.280 x 2003.400 um; SPEF units slow 1.12 PF, fast 0.88 PF

.. image:: route-26.png

The ECO rule alone
------------------

Beside this run, the three ECO passes ran again on route-25's routed database with the ECO rule alone
(commit 0baba93 on branch ``insertion-eco``, ``make signoff RECORD=1 THREADS=8`` on a copy of route-25's
build folder). The second and third passes then left ``wdata_q[42]`` on the first pass's buffer:
insertion delay passed at 2.951 ns (burst bank a1_s0's read registers; ``wdata_q[42]`` at 2.756 ns), but
sign-off failed ``clocks``: 172.78 ps of clock slew at the typical corner on that register's pin, against
150 ps. Setup read -0.446 ns (71 endpoints, -7.545 ns). The wire across the bank stack, which the tree
step now removes, is the cause; the ECO rule only stops the passes from stacking buffers on it.

What is left
------------

- Setup, 39 endpoints, -3.517 ns in all: the solver's multiply-accumulate product and the whitening
  operands behind the derotation, as in route-25. No change for them was made in this run.
- Insertion delay passes with 36 ps to spare. The move left the level-6 buffer over bank s1's write-data
  registers north of bank s2 (its loads lie on both sides of banks s1 and s2), and the level-2 net that
  now feeds a moved buffer in the channel carries 0.42 pF. Two weaknesses stand: a buffer whose loads
  lie on both sides of a macro goes beside one of them, and the ECO rule leaves a pin's slew as it is where the tree
  step has not removed its wire (the ECO-only run above fails ``clocks`` so).
- Not run: the kit's extra DRC decks (as in every run).

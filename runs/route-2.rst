Route 2: the full flow with a routed ECO, and sign-off in every mode
===================================================================

Run in a clean clone with 12 threads. Synthesis was taken from route-1's build, since its inputs' content is
the same. Floorplan, placement, the clock tree, its repair, global and detailed routing ran at commit 492f40d
(floorplan and placement again only because ``flow/setup.tcl`` had changed, with route-1's results), and the
ECO, the final views, the GDS and ``make signoff RECORD=1`` at commit b965d17. The RTL is that of commit
d9482fd (RTL freeze). The sign-off run had not finished when this record was written; everything it printed
by then is below, and the own checks were run by hand on the same final views.

What changed against route-1
----------------------------

- Names. The group trunk buffers had the names of their nets (``clk_trunk_burst`` and two more), as the
  macro trunk's local buffers had in route-1; a netlist cannot hold that, so sign-off could not read
  route-1's final netlist. Buffers are now ``clk_trunk_buf_*`` and ``clk_macro_buf_*``, and the clock-tree,
  ECO and final stages stop on any net that shares a cell's name (``check_name_clashes`` in
  ``flow/setup.tcl``). On route-1's routed database that check stops with "16 nets share a cell's name:
  clk_macro_141663 clk_macro_141553 ... clk_trunk_train ... clk_trunk_white ...".
- Clock fanout. 25 gated nets had one root buffer driving 16 or 32 leaf buffers; each is now split into
  parts of at most eight behind a buffer of its own (``flow/cts.tcl``, 25 nets split in this run).
- Shift-mode crossings. ``constraints/cfe_shift.sdc`` takes the hold check off the D pins of one clock's
  registers from the other clock: with ``scan_en`` at 1 no D pin captures. The chain's own crossing, through
  the lockup latch to a scan data pin, stays timed.
- Routed ECO. ``flow/eco.tcl`` and ``flow/extract.tcl``, between detailed routing and the final views
  (``doc/plan.rst``, Timing after routing).
- Final report. ``flow/finish.tcl`` reads its extraction into both corners. In route-1 it reached neither,
  and the report read +0.86 ns where sign-off read -3.99 ns.

Clock tree
----------

Offsets of the macros against their channel registers, slow and fast: 0.87 to 1.29 ns and 0.29 to 0.49 ns,
three delay cells (``macro_offset.txt``), as in route-1. The latest register sink arrives 2.80 ns after the
``clk`` pin at the slow corner with placement parasitics (``cts_clock.txt``).

Repair after the tree (``cts_timing.txt``, placement parasitics): the first setup pass took 911 violating
endpoints to -0.81 ns, 275 buffers in rebuffer chains were removed, hold repair put in 570 buffers (worst on a
burst macro's ``A_BIST_DIN``), and the last pass left worst setup -0.75 ns, total -62.8 ns, hold +0.05 ns. The
worst setup endpoints are again in the whitening unit and the solver.

Global routing
--------------

30 extra iterations left 670 overflows (Metal2 199, Metal3 152, Metal4 226, Metal5 93), 578 of them in cells
with no capacity, all over the burst column's slot-1 pair (``scripts/congestion_map.py``)::

    y (um) \ x bins of 200 um from the die origin
       600   98  102   76   57
       400   90   85   64   89

The router again took the double width and spacing rule off ``clk_trunk_burst`` (GRT-0273). Setup slack on
the routing estimate -2.90 ns, total -615.5 ns, on the burst read-data registers; hold -0.13 ns
(``grt_timing.txt``).

Which nets cross the macros: from the routing guides, 94 nets have Metal2 or Metal4 guides inside a burst
macro (more than 8 um from its edges). 53 of them are driven by cells of the read-data select, a chain of
two-input gates that runs from channel to channel and ends on ``u_burst_mem.rd_data`` (13 of the 94 end on its
D pins); 12 are placement buffers, and the rest are clock and scan nets. Of the overflow inside the macros, 338
is vertical: these links, which have no vertical layer over a macro.

Detailed routing
----------------

30 rounds; the first pass ended with 202 violations. ``check_antennas`` found 230 nets, the antenna round put
in 379 diodes, and the second pass ended with 493 violations (436 shorts, 57 spacing), 431 of them against
VDD or VSS and all inside the burst column (x below 700 um): Metal5 298 shorts and 38 spacing, Metal4 138
shorts and 19 spacing. 6 antenna nets were left.

ECO
---

The extraction of the routed design, read into both corners, gave setup -2.67 ns (total -62.3 ns) and hold
-0.43 ns (``eco_timing.txt``). Hold rounds: 472 endpoints under 0.05 ns of hold, then 158, then 73, each with
at least 0.6 ns of setup slack, so 703 delay cells went in; 17 endpoints were still under 0.05 ns after the
third round. 1,070 nets were routed again; the router's rounds over the whole design took its violations from
493 to 286 (240 shorts and 46 spacing, all in the burst column), and ``check_antennas`` counted 16 nets, most
of them on the new delay cells' inputs. The stage took 9 minutes of detailed routing.

Final views
-----------

The final report, from its own extraction in both corners (``final_timing.txt``): setup -2.67 ns, total
-62.4 ns, on ``u_burst_mem.rd_data``; hold -0.18 ns on scan data pins of the bank registers of slot 0, five
endpoints below zero.

Sign-off
--------

``signoff run signoff/cfe.toml -j 12 --record``, as ``make signoff`` starts it, with the configuration and
pending list of commit b965d17:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (13 of 13), coverage, mutants, placement, grid, macros, corners, sdc, constrained,
       exceptions
     - pass
   * - equiv, rtl, gatesim, power, ir
     - every item of their own passes; each fails only on its pending row from route-1, which said that the
       final netlist did not read. rtl rests 107 of 45,160 compare points on random runs, not a proof. The
       drop is 4.2 mV on VDD and 4.5 mV on VSS, 0.35% and 0.37% of 1.2 V (lowest and highest node voltage in
       the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), against 1.6%
   * - size
     - open: 123,961 cells against 93,000
   * - structure
     - fail: the lockup latch ``scan_lockup_host`` is not listed under ``[[allow]]``
   * - crossings
     - fail: 83 crossings in ``func`` and ``mbist`` without a ``[[crossing]]`` entry: the two reset
       synchronizers, the request and acknowledge synchronizers and the held address, data and read data of
       the register port
   * - antenna
     - open: 16 nets over the ratio of 200, most on the inputs of the ECO's delay cells (417 to 681)
   * - parasitics
     - open: ``clk_trunk``, ``clk_trunk_burst`` and ``clk_trunk_white`` have partial parasitics
   * - electrical
     - open, 10 of 28: slew up to 4.64 ns on 128 pins and capacitance up to 462 fF on 53 pins at the slow
       corner, on the read select and its placement buffers; up to 0.94 ns on burst macro data inputs at the
       typical corner. Fanout passes in every mode and corner.
   * - slack
     - open, 55 of 63: setup -3.65 ns in ``func`` and ``mbist`` at the slow corner, from ``u_seq.ctx_slot[1]``
       to ``u_burst_mem.rd_data[74]``, 287 endpoints, -127.1 ns in all. Hold -0.146 ns at the fast corner
       and -0.038 ns at the typical corner on 5 scan data pins of burst slot 0's bank registers, in every
       mode. The ``shift`` crossing misses of route-1 (-1.48 ns) are gone.
   * - clocks
     - open, 21 of 24: clock-pin slew 212.7 ps at the typical corner on 2 of 13,916 pins
   * - lvs
     - open, 10 of 12: ``clk_trunk`` is in 2 pieces, ``clk_trunk_burst`` in 5 and ``clk_trunk_white`` in 2;
       one short joins VDD, VSS and a read-select net
   * - routing
     - open, 3 of 11: the same three nets open; shorts 112 on Metal4 and 128 on Metal5, spacing 6 and 33,
       minimum area 6 and 6 on the trunk nets, 57 shorts to a supply, all in the burst column
   * - drc, goals, faults, record
     - not printed when this record was written: the DRC's two longest deck runs had been going for over
       two and a half hours

The three open trunk nets are the three that the ECO's detailed routing changed: their wires hold 272, 327
and 110 entries in ``5_2_route.odb`` and 311, 342 and 126 after the ECO, while ``clk_trunk_train``, whole,
kept its 23. The ECO gave new guides only to the touched nets (incremental global routing); commit cefdf25
routes every net globally in the ECO instead. That this is the cause is inferred, not shown.

With the configuration of commit 958742b, ``signoff run --only structure,crossings`` on this run's final
netlist passes every item of both checks; each then fails only on its stale pending row. The pending list
at the head of the repository drops every row that route-2 no longer fails.

Own checks
----------

Run on this run's final views with the make targets of commit b965d17, one after another while sign-off was
still in its DRC, since ``make signoff`` runs them only after it (``build/own_early/``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - pass: 48.3% (166,012 cells, 2,388,558 um2 over 4,942,949 um2 outside the keep-out and the macro halos)
   * - ``check-insertion-delay``
     - fail: 13,858 sinks of ``clk``, the latest 3.489 ns after the pin at the slow corner (burst bank
       ``a1_s0``'s registers) from sign-off's slow extraction, 1,198 sinks over 3.0 ns; the macros' clock
       pins 1.43 ns at most
   * - ``check-clock-trunk-em``
     - pass: worst 0.32 of the derated limit, on ``clk_trunk``. Three of the five trunk nets are open in this
       layout, so their extracted capacitance, and with it this figure, is short of the whole net's
   * - ``check-scan-shift``
     - pass: 8 chains of 1,739 and 1,740 flops on the final netlist, 3,520 shift cycles, 14,253 bits compared
   * - ``check-four-state``
     - pass: 41 bits of 8 control outputs known on all 537 samples over 400 cycles after reset
   * - ``check-bist-netlist``
     - pass: a stuck-at-1 bit planted in all 13 macros, every one reported, after 31,501 cycles
   * - ``check-floorplan-final``
     - fail: the script crashed on the routed wires (``dbWire.getBBox`` returns an optional that this
       OpenROAD's Python cannot open). Fixed at commit a5561f7, which also follows scan links through the
       ECO's delay cells; that script, run by hand on this layout, passes every item except the channel
       figure and the macro places, which it now expects for 120 um channels
   * - ``check-supply-em``
     - not run: it reads the sign-off report, which is written at the end of the sign-off run

Trials not adopted
------------------

- Channel crossings moved out of the channels. After global placement, every cell in a macro column's channel
  that shares a net with a cell in another channel of the same column was moved to the column's side that
  faces the core (950 cells from the burst column, 414 from the whitened column), before scan stitching.
  ``make route-probe`` on the resulting placement overflowed 4,037 times after 3 iterations and 562 after 30,
  against 825 and 75 for route-1's placement: each moved select cell needs a wire from its channel's capture
  registers to the column's side, and the channels' horizontal tracks ran out instead. The script is not in
  the flow.
- 120 um channels (adopted at commit 958742b, not yet run to the GDS). Run to global routing in a separate
  build with 4 threads: the flow of commit b965d17 with the channel set to 120 um, which makes the same
  floorplan as commit 958742b. The placement probe (30
  iterations) ended with no overflow, against 75 for route-1's placement, and placement's worst slack was
  -1.48 ns (route-1: -1.90). After the tree and its repair (28 gated nets split, 285 rebuffer-chain buffers
  removed, 643 hold buffers): setup -0.84 ns, total -82.2 ns, hold +0.05 ns; latest register sink 2.95 ns
  after the ``clk`` pin, placement parasitics. Global routing then ended with no overflow on any layer, kept
  the trunk's non-default rule on every net, and took 2 minutes 26 seconds (route-2: 670 overflows after 30
  extra iterations). On the routing estimate: setup -1.46 ns, total -649.0 ns, now in the whitening unit
  (``c_v_second``, ``a_v_im``, ``sweep_y_flat``) and a lane's ``energy``, no longer on the burst read data;
  hold -0.09 ns. Detailed routing of this build (4 threads, started while sign-off ran) ended its first pass
  after 10 rounds with no violation, where route-2 had 202 after 30; ``check_antennas`` then counted 14
  nets. Its antenna round had not finished when this record was written.

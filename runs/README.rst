Runs
====

One row for each run that decided something. Slack is setup at the slow corner and hold at the fast corner,
from the flow's own timing at the stage reached. Overflow and DRC are counted once the design is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 0327979
     - global placement, three lanes
     - -4.91
     - -2,193
     - -0.70
     - not routed
     - not routed
     - 2,347,240
     - ``place-1.rst``
   * - synth-lanes
     - 5d8fb1c
     - synthesis at two to five lanes
     -
     -
     -
     -
     -
     - 1,678,246 at two lanes
     - ``synth-lanes.rst``
   * - place-2
     - 882e8c0
     - global placement, two lanes
     - -5.30
     - -1,829
     - -0.70
     - not routed
     - not routed
     - 1,678,246
     - ``place-2.rst``
   * - place-3
     - d1a3b35
     - global placement, two lanes
     - -4.15
     - -1,793
     - -0.69
     - not routed
     - not routed
     - 1,733,942
     - ``place-3.rst``
   * - place-4
     - 4578715
     - global placement, two lanes
     - -2.47
     - -1,785
     - -0.70
     - not routed
     - not routed
     - 1,762,414
     - ``place-4.rst``
   * - route-1
     - 52f799e
     - GDS and sign-off, two lanes
     - -0.83 after the tree, -3.99 at sign-off
     - -65.9, -150.1
     - +0.05, -0.21
     - 685 after global routing
     - 430 router violations
     - 1,958,786
     - ``route-1.rst``
   * - route-2
     - b965d17
     - GDS, routed ECO; sign-off not finished when recorded
     - -0.75 after the tree, -2.67 routed, -3.65 at sign-off
     - -62.8, -62.4, -127.1
     - +0.05, -0.18, -0.146
     - 670 after global routing
     - 286 router violations after the ECO
     - 1,958,786
     - ``route-2.rst``
   * - route-2 trial, 120 um channels
     - b965d17 with 120 um channels (as 958742b)
     - global routing
     - -0.84 after the tree, -1.46 at global routing
     - -82.2, -649.0
     - +0.05, -0.09
     - none
     - not routed
     - 1,958,786
     - ``route-2.rst``, trials
   * - route-3
     - 6f1cc0f (stages to detailed routing from the 120 um channel trial build, 4 threads)
     - GDS; sign-off stopped with the machine before its DRC and LVS ended
     - -1.46 at global routing, -1.28 final (nominal capacitance), -1.917 at sign-off
     - -649.0, -36.8, -105.8
     - -0.09, 0.00, hold passes at sign-off
     - none
     - none after the ECO; 2 antenna nets
     - 1,958,786
     - ``route-3.rst``
   * - route-3 ECO trial 1
     - 6f1cc0f with the sizing ECO, nominal capacitance
     - final views, no sign-off
     - -0.40 after sizing, -0.60 final (nominal capacitance)
     - -19.3, -22.6
     - -0.14 final, on a burst macro data input behind a net-repair buffer
     - none
     - none; 5 antenna nets
     - 1,958,786
     - this table
   * - route-3 ECO trial 2
     - 6f1cc0f with the sizing ECO as in 9458cf0
     - sizing; routing cut off with the machine
     - -1.92 on the extraction, -1.95 after net repair, -0.61 after sizing
     - -106.0, -47.9
     - not reached
     - not reached
     - not reached
     - 1,958,786
     - this table
   * - route-4
     - 9458cf0 to detailed routing, 16ef573 from the ECO on
     - GDS; sign-off killed for want of memory before its verdict
     - -1.46 at global routing, -0.61 after ECO sizing, -0.88 final
     - -649.0, -47.9, -59.4
     - -0.09, -0.17 before the ECO's hold rounds, -0.15 final
     - none
     - none after the ECO; 4 antenna nets
     - 1,958,786
     - ``route-4.rst``
   * - route-5
     - 140e16a from the ECO on, route-4's stages before it
     - GDS and sign-off
     - -1.30 before the second ECO pass, -0.62 final
     - -78.0, -47.7
     - -0.10, -0.03 final
     - none
     - none after either pass; no antenna net
     - 1,958,786
     - ``route-5.rst``
   * - route-6
     - 089e768, clean checkout
     - GDS and a sign-off verdict (FAIL on a stale pending row; seven checks open)
     - -1.46 at global routing, -0.62 final
     - -649.0, -47.7
     - -0.09, -0.03 final
     - none
     - none after either pass; sign-off: 18 TV1.a, trunk nets open
     - 1,958,786
     - ``route-6.rst``
   * - route-7
     - bf9064d's flow, 604eb60's checks; route-4's stages to detailed routing
     - GDS and a sign-off verdict (FAIL: one antenna net; size, drc, slack, electrical open)
     - -1.09 before the second ECO pass, -0.76 final
     - -62.2, -54.8
     - -0.07, +0.02 final
     - none
     - none after either pass; 1 antenna net; sign-off: 18 TV1.a
     - 1,958,786
     - ``route-7.rst``
   * - route-8
     - 604eb60, clean checkout, to detailed routing; fafc289 from the ECO on (5 threads)
     - GDS and a sign-off verdict (FAIL on the stale antenna and drc rows; size, slack, electrical open)
     - -1.68 at global routing, -1.14 before the second ECO pass, -0.84 final
     - -654.3, -228.5, -62.7
     - -0.17 before the ECO, +0.05 final
     - none
     - none after either pass; sign-off: main deck and antenna clean
     - 1,958,786
     - ``route-8.rst``
   * - route-9
     - 5cfba86, clean checkout (8 threads)
     - GDS and a sign-off verdict (FAIL on the stale antenna and drc rows; size, slack, electrical open);
       every own check passes
     - -0.84 after the tree, -2.05 at global routing, -1.23 before the second ECO pass, -0.75 final
     - -79.4, -597.0, -472.0, -45.8
     - -0.19 before the ECO, +0.05 final
     - none
     - none after either pass; sign-off: main deck and antenna clean
     - 1,958,786
     - ``route-9.rst``
   * - route-10
     - e124e91, clean checkout (7 threads)
     - first ECO pass's edit; stopped in its routing to free the cores for route-11
     - -0.84 after the tree, -2.05 at global routing, -1.85 routed, -0.65 after sizing
     - -79.4, -597.0, -102.8, -46.1
     - -0.15 at global routing, -0.19 before the ECO
     - none
     - none after detailed routing
     - 1,958,786 at synthesis
     - ``route-10.rst``
   * - route-11
     - route-10's build to detailed routing; c2cd502's ECO script from the ECO on (7 threads); sign-off
       at 8 threads on the same build
     - sign-off: SIGNOFF OPEN, size, slack and electrical open, every other check and every own check
       passes
     - -1.85 routed, -0.64 after sizing (derotation -0.48), -0.46 after the second pass; sign-off -0.458
       (lane energy sum)
     - -102.8, -27.2, -23.4; sign-off -23.92 (137 endpoints)
     - -0.19 before the ECO; sign-off +0.039
     - none
     - none; sign-off drc, antenna and routing clean
     - 2,393,580 final (sign-off)
     - ``route-11.rst``
   * - synthesis mapping trials
     - 13f7aac and e62fbde's lanes, with the ABC script changed
     - synthesis; one placement
     - -2.53 at placement (mixed mapping)
     - -430.5 at placement
     -
     - not routed
     - not routed
     - 98,958 to 106,476 logic cells
     - ``synth-mapping.rst``
   * - route-12
     - a clean checkout of e62fbde, switched to b8a0899 during the tree's repair; the two differ in
       ``flow/eco.tcl`` only, so every stage before the ECO has the same inputs (8 threads)
     - detailed routing and antenna repair done; cut off in the first ECO pass when its machine was
       shut down, and its build folder was lost with it
     - -2.15 at placement, -1.17 after the tree, -1.89 at global routing
     - -285.2, -125.7, -665.6
     - -0.69 at placement
     - none at global routing
     - not counted
     - 124,734 logic cells at synthesis
     - ``route-12.rst``
   * - synthesis area
     - e62fbde against d74a925
     - synthesis
     - +0.68 and +1.38 on the synthesized netlist
     -
     -
     - not routed
     - not routed
     - 124,734 and 104,589 logic cells
     - ``synth-area.rst``
   * - route-13
     - a clean checkout of d74a925 (8 threads)
     - sign-off: SIGNOFF FAIL, rtl and clocks fail, size, slack and electrical open, every own check passes
     - -1.08 placed, -0.73 after the tree, -2.27 at global routing, -0.37 and -0.44 after the ECO passes;
       sign-off -0.517 (derotation)
     - -142.1, -42.8, -655.9, -8.29, -10.65; sign-off -16.86 (88 endpoints)
     - +0.05 after the ECO; sign-off +0.020
     - none
     - none; sign-off drc, antenna and routing clean
     - 2,158,679 final (sign-off)
     - ``route-13.rst``
   * - route-14
     - a clean checkout of 2ece49b to the routed database, then fd91ed1 (``flow/eco.tcl`` only) from the
       first ECO pass (8 threads)
     - sign-off: SIGNOFF FAIL, rtl and electrical fail only on their stale pending rows (closed), size,
       slack and clocks (port skew) open; ``check-insertion-delay`` fails at 3.048 ns
     - -2.12 placed (scan enable), -0.67 after the tree, -1.41 at global routing, -0.36 and -0.36 after
       the ECO passes; sign-off -0.362 (solver ``widest``)
     - -1,767, -39.4, -598.9, -6.10, -6.21; sign-off -6.22 (55 endpoints)
     - +0.02 after the ECO; sign-off +0.020
     - none
     - none; sign-off drc, antenna and routing clean
     - 2,159,499 final (sign-off)
     - ``route-14.rst``
   * - route-15
     - c55d6fa, the area work
     - first ECO pass, stopped
     - -2.01 placed, -1.51 after the tree, -4.81 at global routing, -2.53 after the first sizing
     - -814.5, -266.3, -1,066.8, -206.0
     - -0.68, +0.05, -0.13
     - none
     - clean after detailed routing
     - 90,090 logic cells
     - ``route-15.rst``
   * - route-16
     - 950ebea (074e144), from route-15's tree
     - sign-off
     - -1.55 at global routing, -1.76 after the first sizing, -0.79 final; sign-off -0.789
     - -1,016.8, -196.5, -20.02
     - +0.020 (sign-off)
     - none
     - clean in routing; 32 Metal5 off-grid markers
     - 2,024,803 final (sign-off)
     - ``route-16.rst``
   * - route-17
     - 6de170f, from route-15's tree
     - sign-off
     - -0.63 after the tree, -1.52 at global routing, -0.73 after the first sizing, -0.77 final; sign-off -0.768
     - -65.6, -844.7, -17.3, -24.21
     - +0.05, -0.05, +0.038 (sign-off)
     - none
     - clean in routing; 32 Metal5 off-grid markers
     - 2,024,642 final (sign-off)
     - ``route-17.rst``
   * - route-17 ECO trials
     - f56e0b5 (first pass) and 8420b08 with five hold rounds (second pass), on route-17's databases
     - ECO edits, not routed
     - -0.24 after the first pass's sizing, -0.28 after the second's
     - -6.9, -1.8
     - not read
     - not routed
     - not routed
     - not read
     - ``route-18.rst``
   * - route-18
     - 85150a2 (stages to detailed routing at f56e0b5, same inputs)
     - sign-off
     - -0.89 after the tree, -1.82 at global routing, -0.36 after the first sizing, -0.27 final; sign-off -0.267
     - -97.9, -1,007.6, -2.0, -7.59
     - +0.05, -0.35, -0.230 (sign-off, typical corner)
     - 17 gcells one track over in the first ECO pass's global routing
     - clean
     - 2,052,010 final (sign-off)
     - ``route-18.rst``
   * - route-18 trial, clock gate beside its root buffer
     - the commit that adds it to ``flow/cts.tcl``, on route-18's placement
     - after the tree's repair
     - -0.89
     - -97.93
     - +0.05
     - not routed
     - not routed
     - not read
     - ``route-18.rst``
   * - route-18 trial, third ECO pass
     - 68dd819's ``flow/eco.tcl`` and ``flow/eco_route.tcl`` on route-18's ``5_4_eco``
     - third ECO pass, routed and extracted
     - -0.30
     - -8.40
     - -0.11
     - none
     - antenna clean after routing
     - not read
     - ``route-18.rst``
   * - route-19
     - 68dd819 (stages to the tree at f15c73e, detailed routing at 4b53587, same inputs)
     - sign-off
     - -0.89 after the tree, -1.40 at global routing, -0.41 and -0.36 after the two sizings, -0.38 final;
       sign-off -0.375
     - -97.9, -935.7, -8.1, -2.1, -5.01
     - +0.05, -0.10, -0.34 before the third pass, -0.029 (sign-off)
     - 473 gcells over by one or two tracks in the first ECO pass's global routing, 40 in the second (congestion allowed)
     - clean
     - 2,078,357 final (sign-off)
     - ``route-19.rst``
   * - route-20
     - a20fbb3 (resumed at the second ECO pass after the session ended, same inputs)
     - sign-off
     - -0.88 after the tree, -1.64 at global routing, -0.39 and -0.47 after the two sizings, -0.56 final;
       sign-off -0.561
     - -158.1, -951.4, -28.1, -5.9, -9.95 (sign-off)
     - +0.05, -0.16, +0.05 final; sign-off: hold passes, removal in shift -0.056
     - 325 gcells in each ECO pass's congestion report (congestion allowed)
     - clean
     - 2,040,367 final (sign-off)
     - ``route-20.rst``
   * - route-21
     - first ECO pass at ad2636a, second and third at 9b35133, on route-20's detailed routing
     - sign-off
     - -0.23, -0.30 after the first two sizings, -0.31 final; sign-off -0.309
     - -4.29, -1.05, -1.38 (sign-off)
     - -0.09 before each pass; sign-off +0.050, removal passes
     - congestion allowed in the ECO global routes
     - clean
     - 2,040,774 final (sign-off)
     - ``route-21.rst``
   * - route-22
     - route-21's first ECO pass; second at 7f56ba4, third at e153df7
     - sign-off
     - -0.30 after the second sizing, -0.32 final; sign-off -0.319
     - -1.05, -1.57, -1.563 (sign-off)
     - -0.07 before the third pass; sign-off +0.049, removal passes
     - congestion allowed in the ECO global routes
     - clean
     - 2,040,830 final (sign-off)
     - ``route-22.rst``
   * - route-23
     - 2b54b02, clean build
     - sign-off
     - -1.96 at global route, -1.13 routed, -0.46 final; sign-off -0.464
     - -949.8 at global route, -2.39 final, -2.386 (sign-off)
     - +0.03 before the third pass; sign-off +0.049, removal passes
     - none at global route
     - clean
     - 2,034,720 final (sign-off)
     - ``route-23.rst``
   * - route-24
     - c59ae24 (branch ``reest-ks``), clean build
     - sign-off
     - -1.50 at global route, -0.91 routed, -0.09 final; sign-off -0.094
     - -868.0 at global route, -0.52 final, -0.522 (sign-off)
     - +0.05 final; sign-off +0.050, removal passes
     - none at global route
     - sign-off drc: 123 TopVia1 spacing errors
     - 2,035,230 final (sign-off)
     - ``route-24.rst``
   * - route-25
     - 6cd473b, clean build
     - sign-off
     - -1.42 at global route, -1.45 routed, -0.45 final; sign-off -0.446
     - -846.4 at global route, -7.65 final, -7.647 (sign-off)
     - +0.05 final; sign-off +0.045, removal passes
     - none at global route
     - clean
     - 2,026,940 final (sign-off)
     - ``route-25.rst``
   * - route-26
     - c6a630c, from route-25's placement
     - sign-off
     - -1.46 at global route, -1.67 routed, -0.33 final (``func`` constraints); sign-off -0.331
     - -886.7 at global route, -3.62 final (``func``), -3.517 (sign-off)
     - +0.04 final; sign-off +0.046, removal passes
     - none at global route
     - clean
     - 2,025,264 final (sign-off)
     - ``route-26.rst``
   * - route-26 ECO trial
     - 0baba93 (branch ``insertion-eco``), ECO passes on route-25's routing
     - sign-off
     - -0.45 final; sign-off -0.446
     - -7.55 final, -7.545 (sign-off)
     - +0.05 final; sign-off +0.045; clocks fail (clock-pin slew)
     - not run (routing reused)
     - clean
     - 2,026,910 final (sign-off)
     - ``route-26.rst``
   * - route-4 trial, register tree root buffer
     - 093f240 with a buffer beside the pin for the register tree and repeaters 600 um apart
     - ECO edits, routed; stopped before its final views
     - -1.96 after the tree, -2.10 at global routing, -1.44 routed, -1.45 after sizing
     - -227.2, -661.5, -189.5, -125.0
     - +0.05, -0.12, -0.19
     - none
     - none after detailed routing
     - 1,958,786
     - this table
   * - synthesis trial, adder trees
     - 140e16a with ``synth -arith_tree``
     - global placement
     - -2.35
     - -406.9
     - -0.69
     - not routed
     - not routed
     - 124,669 logic cells
     - this table

Up to place-4, hold is reported before the clock tree is built, so it shows no clock offset yet. Cell areas are
those of the synthesized netlist before scan and placement buffering.

The two ECO trials ran on route-3's routed database in a separate build that was lost with the machine, so
they have no record of their own; their figures are the stage reports' as read at the time. Trial 1 read the
extraction with the nominal capacitance at both corners; its new worst path ran through a ``sg13g2_buf_1``
that net repair had put in for the fanout limit, driving 237 fF. Trial 2 reads the extraction as sign-off
scales it (-1.92 ns on the extraction, as sign-off's -1.917 ns) and takes macro inputs as hold endpoints;
258 cells were resized.

The register-tree trial took its placement from route-4's build (same content). Its tree reached the
register of the worst setup skew (``u_white_mem.u_bank_s2.req_q``) in 2.43 ns against route-4's 2.95 ns on
placement parasitics (``cts_clock.txt``), but repair after the tree ended at -1.96 ns, and after
the ECO's sizing the solver's read registers still missed by 1.45 ns, against route-4's 0.61 ns; it was
stopped there and is not taken further. The adder-tree trial turns chains of additions into trees in
synthesis; placement timing came out 0.87 ns worse than route-4's, and it is not taken further either.

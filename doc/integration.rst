Cotillion-CFE integration notes
===============================

The estimator is one flat hard block, ``cfe``, in IHP SG13G2: about 125,000 logic cells and 13 single-port
SRAM macros on one supply, clocked by ``clk`` at 136.5 MHz (7.326 ns) and, on the register port, by
``host_clk`` at 26 MHz (38.462 ns), asynchronous to ``clk``. Its ports and their protocols are in
``doc/interface.rst``.

Views
-----

``make views`` builds every view into ``build/flow/views/`` from the final database of the flow
(``build/flow/6_final.*``), and ``make check-views`` judges them. Each view is rebuilt only when the content
of its inputs changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``cfe.gds``
     - the final layout with the kit's cells and macros merged in, top cell ``cfe``
   * - abstract
     - ``cfe.lef``
     - outline, pins and obstructions from OpenROAD's ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``cfe.v``
     - the final netlist without fill and decap cells and without supply ports
   * - timing models
     - ``cfe_slow.lib``, ``cfe_fast.lib``
     - one Liberty model per corner from OpenROAD's ``write_timing_model``
   * - parasitics
     - ``cfe_slow.spef``, ``cfe_fast.spef``
     - the block's extraction with the capacitance unit of each corner
   * - constraints
     - ``cfe_func.sdc``, ``cfe_shift.sdc``, ``cfe_mbist.sdc``
     - each mode's constraints as written by OpenROAD's ``write_sdc`` on the final database

The abstract obstructs every layer that the block uses, Metal1 to TopMetal2, over the whole outline, so the
top routes nothing across the block. Its ``SIZE`` is the die, which route-9 gave as 3,186.72 x 2,124.36 um.

The constraint views need neither the flow nor the sign-off script. The port budgets that the mode files
count from the mean clock arrival are written against the clock pin of the register nearest that mean
(``-reference_pin``), and the clocks are propagated.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Parasitics
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance 12% over nominal (``*C_UNIT 1.12 PF``)
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance 12% under nominal (``*C_UNIT 0.88 PF``)

The kit ships no -40 C view of the macros, so the fast corner takes their -55 C one, as sign-off does. The
block is extracted once with the kit's nominal rules. Sign-off scales that extraction's capacitance by corner
through the unit in the SPEF header, and each corner's SPEF carries its own unit, so the top reads it with no
scale of its own. Setup is timed at ``slow``, and hold at both corners.

Timing models
-------------

The models are made from the ``func`` constraints. Scan shift and memory BIST are therefore not in them:
``test_mode``, ``scan_en`` and the BIST enable are held at 0. The top times ``shift`` and ``mbist`` with the
netlist, the SPEF and the mode's SDC of the block.

Each model is written in an OpenROAD session with only its own corner's libraries loaded. With both corners
loaded, the model maker gives the fast model the slow corner's clock arrival in every clock-to-output arc,
which would hide hold misses at the top. ``check-views`` refuses a fast model whose clock-to-output is over
0.9 times the slow one's.

The driving cell that the constraints put on ``clk`` and ``host_clk`` is left out of the models, since the
model maker counts its delay into every arc from the clock. The top's own clock driver takes its place.

The models carry no on-chip variation derate and no clock uncertainty. The model maker sets the derates
aside while it measures, and a model made without them is the same. The top applies its own 5% derates and
uncertainty. The supplies are ``pg_pin`` groups, ``VDD`` as primary power at the corner's voltage and ``VSS``
as primary ground.

Every output comes straight from a register, and no input reaches an output through logic. The port budgets
of the ``func`` constraints are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``rx_*``
     - ``clk``
     - 2.9 ns in
   * - ``eq_*``
     - ``clk``
     - 3.7 ns in and out
   * - ``reg_*``
     - ``host_clk``
     - 17 ns in and out
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - a quarter of the period in and out

Clock insertion delay
---------------------

The top balances its clock tree against the block's ``clk`` pin with up to 3.0 ns of insertion delay inside
the block at the slow corner. This is the plan's limit, which ``check-insertion-delay`` judges on sign-off's
extraction, and route-9 measured 2.954 ns to the latest of 13,858 sinks. Each model gives the latency of the
build it comes from as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``host_clk`` at its corner, and its clock-to-output and setup arcs already include it. That latency is
timed on the flow's extraction without derates, so it reads below the figure of ``check-insertion-delay``.

The macros are clocked about 1.0 ns ahead of their channel registers inside the block. This offset stays
inside the block and asks nothing of the top.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, nominally 1.2 V. The macros' array and periphery supplies join
``VDD`` inside the block. Each rail enters through six TopMetal2 pins of 10 x 10 um at the die edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Taps of each rail
   * - west
     - at a third and two thirds of the height
   * - south
     - at 0.45 and 0.8 of the width
   * - north
     - at 0.2 and 0.6 of the width

The top joins every tap of both rails to its grid on TopMetal2, since the block's grid was sized with no tap
taking more than a third of its rail (about 21 mA at 1.25 times the planned 60 mW). Route-9 measured
72.53 mW of workload power, and its supply current check passed at 1.25 times that power with the worst
segment at 0.639 of the derated limit.

Pins
----

Signal pins are 0.2 um wide and reach 1.0 um in from the die edge. No signal pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
   * - west
     - ``rx_start``, ``rx_slot``, ``rx_a0_valid``, ``rx_a0_data``, ``rx_a1_valid``, ``rx_a1_data``, centred on
       the burst column
     - Metal3
     - 4.2 um
   * - east
     - ``eq_vec_*`` and ``eq_dec_*``, between the whitened column and the keep-out
     - Metal3
     - 4.2 um at most
   * - south
     - ``clk`` at the middle
     - Metal2
     -
   * - south, west of ``clk``
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``, ``host_clk``,
       ``host_rst_n``
     - Metal2
     - 4.32 um
   * - south, east of ``clk``
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2
     - 4.32 um

The exact places are in ``cfe.lef``.

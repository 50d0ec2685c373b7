Placement 3: Kogge-Stone adders
===============================

Run ``make place`` on the working tree that became the commit of this record, with two lanes. Synthesis now maps
every adder with the Kogge-Stone carry network (``flow/synth.tcl``). The RTL of the commit differs from the run's
only in reset guards on simulation assertions, which synthesis removes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2
     - Placement 3
   * - logic cells
     - 109,789
     - 118,368
   * - core (um)
     - 3,072.5 x 2,029.9
     - 3,106.6 x 2,052.5
   * - worst setup slack, slow (ns)
     - -5.30
     - -4.15
   * - total negative slack (ns)
     - -1,829
     - -1,793
   * - worst hold slack, before the tree (ns)
     - -0.70
     - -0.69

::

    gen_lane[0].u_lane.product2[33]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.75   10.90   -4.15 (VIOLATED)
    gen_lane[0].u_lane.product2[34]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.74   10.79   -4.05 (VIOLATED)
    gen_lane[0].u_lane.product2[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.75   10.71   -3.96 (VIOLATED)

Worst data path ending in each unit (OpenROAD, placement parasitics, slow corner, the flow's constraints):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoint
     - Slack (ns)
   * - lane 0
     - ``product2[33]``
     - -4.15
   * - lane 1
     - ``product2[33]``
     - -2.89
   * - re-estimation
     - ``fine_im[27]``
     - -2.23
   * - solver
     - ``read_a_re[12]``
     - -2.12
   * - covariance
     - ``p_im_re[22]``
     - -1.56
   * - whitening
     - ``a_v_re[10]``
     - -1.48
   * - stream port
     - ``eq_vec_data[32]``
     - -1.40
   * - BIST
     - ``bist_first_addr[6]``
     - -0.71
   * - whitened memory
     - ``u_bank_s3.wdata_q[35]``
     - -0.31

The solver's accumulators, which were worst in placement 2, no longer appear. The worst path now runs
through a lane's multiplier, from an operand register through about 60 gates to the product register. The
Booth rows are summed in the RTL as a chain of additions, and each addition is a carry-propagate adder, so
the chain adds their depths even with a fast carry network. The fix is a carry-save reduction of the rows
ahead of one final adder, in the lanes and wherever the same pattern appears.

The flow's own constraints leave ``test_mode`` free, so the reset bypass is timed as a recovery path from
``test_mode`` (-1.01 ns). Sign-off's modes hold ``test_mode`` by case analysis, where that path does not exist.

The picture (``place-3.png``) shows the cell mass in the middle band and in the channels of the burst and
whitened pairs, and the keep-out empty. Halos and keep-out are held by ``make check-floorplan``.

Placement 4: carry-save lane multipliers
========================================

Run ``make place`` at commit 4578715, two lanes. Each lane now reduces its ten Booth rows to two in a carry-save
tree of full-adder expressions and keeps each product as a sum and a carry row, and the final addition moves into
the following sum stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - logic cells
     - 118,368
     - 121,138
   * - logic cells of a lane
     - about 12,600
     - 13,575
   * - core (um)
     - 3,106.6 x 2,052.5
     - 3,123.4 x 2,063.9
   * - worst setup slack, slow (ns)
     - -4.15
     - -2.47
   * - total negative slack (ns)
     - -1,793
     - -1,785
   * - worst hold slack, before the tree (ns)
     - -0.69
     - -0.70

::

    u_reest.fine_im[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.74    9.21   -2.47 (VIOLATED)
    u_reest.fine_im[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.76    9.17   -2.41 (VIOLATED)

Worst data path ending in each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoint
     - Slack (ns)
   * - re-estimation
     - ``fine_im[27]``
     - -2.47
   * - whitening
     - ``a_v_re[12]``
     - -1.78
   * - solver
     - ``read_a_re[8]``
     - -1.74
   * - covariance
     - ``d_second[18]``
     - -1.59
   * - lane 0
     - ``fine_im[38]``
     - -0.96
   * - BIST
     - ``bist_fail[9]``
     - -0.83
   * - lane 1
     - ``fine_im[37]``
     - -0.81

The lanes' products are no longer critical. The worst paths are now the fixed rotations by constants in
re-estimation and in the lanes (``fine_*``). We have not read them gate by gate yet, but each constant multiply
is written as a sum of shifted copies, the pattern that the multipliers had. The solver's operand read is a wide
multiplexer over its stores, and whitening and covariance have a product and a rounding in one cycle. TNS barely
moved, since it is spread over these units. The flow's constraints leave ``scan_en`` free, so scan-enable paths
(up to -1.46 ns into the stream port's FIFO) are timed at the functional clock here; the ``shift`` mode times
them at 40 ns.

Next: carry-save trees for the constant rotations, a registered read of the solver's stores, and one more
register between product and rounding where the 10-cycle loop allows it.

Placement 2: two lanes, ripple-carry adders
===========================================

Run ``make place`` at commit 882e8c0 with two lanes, 109,789 logic cells and 13,391 flops. Die
3,112.8 x 2,075.2 um, core 3,072.5 x 2,029.9 um, placed utilization 52.7% outside the keep-out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ns)
   * - solver
     - ``u_mac.sum_re[2]`` to ``acc_re[64]``
     - -5.30
   * - lane 1
     - ``operand_b2[1]`` to ``product2[32]``
     - -5.20
   * - whitening
     - ``u_phasor.sin_value[11]`` to ``b_v_re[12]``
     - -2.81
   * - covariance
     - ``step[0]`` to ``p_re_im[24]``
     - -2.64
   * - re-estimation
     - ``branch_re[0]`` to ``fine_re[12]``
     - -2.60
   * - stream port
     - input ``eq_vec_ready`` to ``eq_vec_data[46]``
     - -0.86
   * - BIST
     - ``pipe_macro[0]`` to ``bist_fail[1]``
     - -0.53

TNS was -1,829 ns. Every datapath path ended in a long chain of two-input gates. The synthesis script ran a
plain ``techmap`` after stopping the generic synthesis before its fine stage, so every adder and the final
adders of the hand-written multipliers were mapped as ripple carries, and ABC kept them. The units had met
timing in their own trial runs, which used a Kogge-Stone adder map.

The fix maps adders with the Kogge-Stone carry network. On the unplaced netlists (OpenSTA, slow corner, no
wires) it moved the worst endpoints as follows, for 8% more cells (118,368):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Ripple (ns)
     - Kogge-Stone (ns)
   * - ``u_solver.u_mac.acc_re``
     - -1.52
     - +3.44
   * - ``gen_lane[0].u_lane.product2``
     - -1.53
     - -0.48
   * - ``u_whiten.b_v_re``
     - -0.43
     - +0.62
   * - ``u_cov.p_re_im``
     - +0.56
     - +1.81
   * - ``u_reest.fine_re``
     - +0.28
     - +0.74

The early sign-off run on this placement passed lock, sdc (33 of 33), constrained (26 of 26) and exceptions.

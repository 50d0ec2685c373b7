Synthesis mapping and the cell count
====================================

Can technology mapping alone bring the block under the 93,000 logic cells that ``signoff`` allows? Run on
2026-12-24, on the RTL of commit 13f7aac (and, for the mixed mapping, with the lane energy sum of
e62fbde), with ``flow/synth.tcl`` and only its ABC script changed. Logic cells are counted as in
``synth_units.txt``, buffers and tie cells left out. Slack is from OpenSTA on the synthesized netlist with
``constraints/cfe_func.sdc`` at the slow corner: ideal clocks, no wire, reset pins and the scan and test
inputs not timed; it ranks the units, it does not predict the routed slack.

The flow's script (``flow/abc_delay.script``) maps with ``map -B 0.9`` after ``dch -f``. The trial
replaced those two commands with ``&get -n; &dch -f; &nf {D}; &put``, which maps for delay and then
recovers area off the critical paths.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Logic cells
     - Worst slack by unit, synthesized netlist (ns)
     - At placement
   * - ``map -B 0.9`` everywhere (the flow; route-11)
     - 123,961
     - whitening +0.68, lanes +1.22, burst memory +1.38, re-estimation +1.76, solver +1.78
     - -1.48 ns, -198.5 ns (route-11)
   * - ``&nf`` everywhere
     - 98,958
     - whitening -0.37 (234 endpoints under 1 ns), lanes +0.11, re-estimation +0.77, solver +0.95
     - not run
   * - ``map -B 0.9`` for the whitening unit and the lanes, ``&nf`` for the rest (``abc`` run twice
       on two selections of modules)
     - 106,476
     - whitening +0.68, re-estimation +0.77, solver +0.91, lanes +1.63
     - -2.53 ns, -430.5 ns; the ten worst are the solver's operand read registers (``read_a_re``,
       ``read_b_re``), behind the multiplexers that read its register stores

``&nf`` with a delay target of 5,000 or 5,800 ps gave the same netlist as with 7,326 ps: ABC's own
estimate of the whitening unit after buffering and sizing is 10.0 ns, so no target in that range
relaxes it. The ABC default script of Yosys (with ``&fraig -x`` and ``dretime``) had not finished one
module of the re-estimation unit after 20 minutes and was stopped.

Per unit, ``&nf`` takes the solver from 31,934 to 23,970 cells, the whitening unit from 24,501 to 21,715,
re-estimation from 15,446 to 10,985 and each lane from about 13,950 to 11,800. The mixed mapping keeps the
units whose paths miss after placement on the delay mapping and still lies 13,500 cells over the limit,
and its placement moved the worst path to the solver's store read (-2.53 ns against -1.48 ns). So mapping
cannot close the size item without giving up setup slack; the flow keeps ``map -B 0.9`` everywhere. The
cell count needs the RTL changes named in ``synth-lanes.rst``: the covariance products on the whitening
multipliers and narrower solver operands; the solver's 4,152 and re-estimation's 1,896 register bits
are the other large share.

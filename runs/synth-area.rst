RTL area changes and the cell count
===================================

Route-11's sign-off failed its size check with 123,961 logic cells against 93,000, and
``synth-mapping.rst`` showed that mapping alone cannot close it without losing setup. Commit d74a925
changes the architecture of the four largest units. Both columns are ``make synth`` at 2 threads on
2026-12-24, the first on the RTL of e62fbde (route-12's), the second on d74a925 (route-13's). Slack is
measured as in ``synth-mapping.rst``: OpenSTA on the synthesized netlist with ``constraints/cfe_func.sdc``
at the slow corner, ideal clocks, no wire, reset pins and the scan and test inputs not timed.

.. list-table::
   :header-rows: 1

   * - Unit
     - e62fbde: logic cells, flops
     - d74a925: logic cells, flops
     - Worst slack, e62fbde and d74a925 (ns)
   * - solver
     - 31,946, 4,152
     - 25,355, 4,068
     - +1.78, +1.62
   * - whitening
     - 24,526, 1,160
     - 23,645, 1,134
     - +0.68, +1.59
   * - covariance
     - 11,247, 1,022
     - 1,683, 497
     - +2.35, +5.60
   * - re-estimation
     - 15,446, 1,896
     - 12,738, 1,896
     - +1.76, +1.64
   * - lanes 0 and 1
     - 14,190 and 14,110, 1,130 and 1,127
     - 13,985 and 13,895, 1,130 and 1,127
     - +1.63, +1.63
   * - block
     - 124,734, 13,915
     - 104,589, 13,280
     - +0.68, +1.38 (burst memory read)

Cell area at synthesis falls from 1,966,934 to 1,686,131 um2.

What changed:

- Solver. One 35x35 Booth multiplier serves every product, the square-root step shares its subtractors,
  the c store is narrower, and the operand stores are read through one-hot picks. The shifter's 64 and
  32 steps share one multiplexer.
- Whitening and covariance. The covariance products run on the whitening multipliers and its sums on the
  whitening adders, which are idle while the covariance accumulates. The derotation and the whitening
  products are Booth rows without sign extension, and the phasor lookup is built in the unit with the
  quadrant signs applied to the recoded digits. The derotation had the block's worst slack at synthesis
  and now has 1.59 ns.
- Re-estimation. The Gram lags turn in a ring through one adder pair, the correlation adds and subtracts
  through one adder, and the read port is one multiplexer on the index.
- Lanes. The correlation taps, the residual and the sample pre-adder add through Brent-Kung adders, and
  the subtracted product is registered complemented.

The bench passes 13 of 13 on d74a925 with 12,635 burst cycles, as before. ``signoff run --only
lock,design,coverage,mutants`` passes on it: 98.3% of lines and 97.3% of branches, 29 of 30 mutants
and 18 of 20 control mutants caught. The three survivors are those of the earlier RTL.

Weaknesses that the bench does not settle:

- The c store's narrowing relies on the search sign-extending its 17-bit value into the store.
- The solver's one-hot reads return zero for an index out of range, which no proof excludes.
- The shifter's 64 step and the scaling's 32 step are never reached by the bench.
- The whitening unit relies on the sequencer never starting a pass while the covariance accumulates. An
  assertion in ``cfe_whiten`` checks it in simulation. The whitening unit and the covariance unit are now
  joined by wide buses that cross the die.
- The Booth rows without sign extension were compared with the full product on 4.2 million random pairs,
  not for every input.
- Runs of ``make synth`` vary by about 300 cells and 0.2 ns with unrelated RTL changes, because ABC maps
  the whole flat netlist.

At 104,589 logic cells the block is still 11,589 over the limit. Route-13 takes d74a925 through the flow.

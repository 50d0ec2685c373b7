First synthesis and the lane count
==================================

Run ``make lanes-study`` at commit 5d8fb1c (Yosys, the project's ``flow/synth.tcl`` with plain adder
mapping, slow corner). Logic cells are counted with buffers and tie cells left out.

.. literalinclude:: synth_lanes_table.txt

The rule is to take the lane count whose logic cell count lies nearest 31,000, which is two lanes. We set
``LANES = 2`` in ``rtl/cfe.sv``. The block is 3.5 times the planned 31,000 cells at two lanes, and every lane
count lies over the 93,000 (1.5 times the specification's 62,000) that synthesis may hold. The planned cell
table assumed about 4,500 cells a lane and 3,500 for the solver. The measured figures are about 11,300 and
29,600.

Before the lanes were reworked, the same synthesis gave 15,700 cells a lane and 156,917 cells at three lanes
(commit 0327979). Interleaving the samples with the solve, one octant sine table for both outputs and clock
gates in place of enable multiplexers brought a lane to about 11,300.

What makes the block large:

- the solver keeps its C, H and whitening stores in flops (about 1,760) and has a 35x35 multiply-accumulate
  unit, about 10,000 cells;
- the whitening datapath forms 14 products a symbol to stream one symbol every four cycles, and carries its
  own phasor;
- the covariance unit has eight multipliers to keep up with one derotated symbol every four cycles;
- re-estimation keeps 148 decisions, the 20 correlations and the Gram lag sums in flops (1,896).

The throughput limit leaves little room to trade cycles for area: a burst takes 12,635 cycles against a limit
of 12,900 at two lanes. The next step is to form the covariance products on the whitening multipliers, which
are idle while the sweep and the winner rerun stream, and to narrow the solver's operands.

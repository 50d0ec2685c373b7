Design review
=============

The plan was reviewed against the requirements before design work, and a second reading worked five more
cases through it. Each row gives the failing case, its severity, the fix now in the plan, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The equalizer got whitened samples but no channel, so it could not decide symbols and the
       re-estimations improved nothing it saw.
     - high
     - Each pass starts with five tap beats, W h for each tap in branch-vector format, flagged by
       ``eq_vec_tap``.
     - bench ``workload``: every tap beat of every pass compared with the model
   * - DR-02
     - The re-estimated covariance needed the residual of every symbol after the 5x5 solve, but the decisions
       were gone and a second pass needed about 15 complex MACs a cycle.
     - high
     - R = 16 S - C^H H from sufficient statistics, S exact in 32 bits from the derotated samples.
     - model test ``test_reestimate_matches_direct_residual``
   * - DR-03
     - Guard symbols 148 to 155 taken into the re-estimate inflated the noise covariance 2 to 37 times.
     - high
     - Samples 0 to 151 and decisions 0 to 147 only, any other decision counts as zero.
     - model test ``test_guard_excluded_at_25db``
   * - DR-04
     - Ten complex MACs a decision made re-estimation take about 14,800 cycles a burst.
     - medium
     - Decisions and training symbols are phase indices, so every product with them is a fixed rotation.
     - first synthesis: cell counts per unit in the run record
   * - DR-05
     - A training-memory reload overlapped a burst's search and scored hypotheses against mixed tables.
     - medium
     - Two pages, the page latched at ``rx_start``, writes to a page in use refused.
     - bench ``pages``
   * - DR-06
     - The decision link had no framing or time limit: too few decisions deadlocked, too many shifted later
       bursts, a core reset mixed two bursts.
     - high
     - Pass, last flag and tag on every beat, stray beats discarded and counted, a watchdog.
     - bench ``decisions`` and ``watchdog``
   * - DR-07
     - A dead antenna, an all-zero burst or all-zero decisions gave a singular matrix and a division by zero.
     - high
     - Loading by a fraction of the trace with a positive floor, pivots clamped, previous channel kept when a
       Gram pivot is at the floor, status bits.
     - model tests ``test_dead_antenna_finite``, ``test_all_zero_finite``; bench ``cases``
   * - DR-08
     - BIST started during traffic switched the BIST enable under live accesses, streamed March patterns and left
       zeroed memories in use.
     - high
     - BIST start is a request; the burst aborts, the writer finishes, quiet cycles around the BIST enable,
       complete flags and training-valid cleared.
     - bench ``bist``
   * - DR-09
     - A host reset during a held training-memory access let the core act on stale registers and raise an
       acknowledge that the next request took as its own.
     - medium
     - The core copies the request, acknowledges only while it is still high; the host side leaves reset waiting
       for the acknowledge to fall.
     - bench ``resets``
   * - DR-10
     - 70 um channels with 20 um halos left seven rows, which scan flops, hold cells and buffers overfilled.
     - high
     - 90 um channels and a 10 um halo on the pin side.
     - floorplan check in CI; channel density in the placement run record
   * - DR-11
     - The unit estimates summed to about 50,000 cells, which broke a throughput limit fixed for three lanes.
     - high
     - The throughput limit follows the lane count: 300 cycles a search round plus 3,300.
     - first synthesis sets LANES; bench ``workload`` prints the figures
   * - DR-12
     - Macro input hold at the slow corner needed a delay cell on each of about 850 inputs.
     - medium
     - Each macro is clocked about 1.0 ns ahead of its channel registers.
     - run route-2: offsets of 0.87 to 1.29 ns at the slow corner and 0.29 to 0.49 ns at the fast corner,
       three delay cells; hold repair after the tree still put in 570 buffers, many in the fan-in of macro
       inputs, since the offset at the fast corner is a third of the slow one (``runs/route-2.rst``). Run
       route-4, from sign-off's extraction (``check-insertion-delay``): burst banks 0.90 to 1.07 ns ahead,
       the training memory 1.41 ns and the whitened banks 1.47 to 1.54 ns, over the plan; the whitened
       banks' delay cells are set on placement parasitics (``runs/route-4.rst``). Run route-9, with a root
       buffer for each SRAM trunk and the register tree 0.35 ns earlier: burst banks 0.88 to 1.11 ns, the
       training memory 1.22 ns and the whitened banks 1.29 to 1.37 ns ahead, with the latest register at
       2.954 ns (``runs/route-9.rst``). Run route-19: burst banks only 0.31 to 0.68 ns ahead, since the
       ECO passes route the burst trunk again and its second routing came out 0.45 ns slower; 62 burst
       bank inputs miss hold by up to 0.029 ns at the fast corner (``runs/route-19.rst``). Run route-20,
       with the burst trunk split in two nets: burst banks 0.99 to 1.54 ns ahead, the training memory
       1.33 ns and the whitened banks 1.40 to 1.44 ns, and no macro input misses hold; the leads over 1.0 ns
       come from the banks' own registers, which the ECO's clock-pin buffers made late (up to 3.145 ns,
       ``runs/route-20.rst``). Run route-22, with those buffers beside the net's driver where they would
       pass 2.9 ns: burst banks 0.92 to 1.36 ns ahead, the training memory 1.25 ns and the whitened banks
       1.32 to 1.42 ns, every macro input meeting hold and the latest register at 2.977 ns
       (``runs/route-22.rst``). Run route-23, a clean build: burst banks 0.92 to 1.21 ns ahead, the
       training memory 1.12 ns and the whitened banks 1.22 to 1.37 ns, every macro input meeting hold and
       the latest register at 2.946 ns (``runs/route-23.rst``). Run route-25, a clean build on a die two rows
       taller: burst banks 0.93 to 1.56 ns ahead, the training memory 1.12 ns and the whitened banks 1.23 to
       1.46 ns, every macro input meeting hold and the latest register at 3.059 ns (``runs/route-25.rst``).
       Run route-26, with the tree's buffers moved back to their loads: burst banks 1.02 to 1.34 ns ahead,
       the training memory 1.21 ns and the whitened banks 1.41 to 1.54 ns, every macro input meeting hold
       and the latest register at 2.964 ns (``runs/route-26.rst``); the leads stand over the planned
       1.0 ns, and the row stays open for that reason.
   * - DR-13
     - Any input that reaches an output through logic fails, since both budgets plus uncertainty exceed the
       period.
     - medium
     - Every output comes from a register, no input reaches an output through logic, budgets count from the mean
       clock arrival.
     - sign-off timing of ``func`` at slow and fast in route-2: the setup and hold misses it reports end on
       internal registers (burst read data, scan data pins); the port paths have not been read out of it
       separately (``runs/route-2.rst``)
   * - DR-14
     - Power averaged over a run at the real slot rate is about a fifth of the busy figure.
     - medium
     - The workload keeps the sequencer busy, and the power window covers only those bursts.
     - bench ``workload`` prints the window; sign-off ``power`` and ``ir`` ran on it in route-2 and pass
       (``runs/route-2.rst``)
   * - DR-15
     - Re-estimation correlated decisions with raw samples, whose phase turns from symbol to symbol; at 915 Hz the
       correlation fell to 64% and passes 1 and 2 were worse than pass 0.
     - high
     - The re-estimation sweep reads the burst through the whitening datapath's derotator, and every unit counts
       the derotation phase from symbol 0.
     - model test ``test_reestimate_with_offset``; bench ``workload`` (nonzero offsets)
   * - DR-16
     - One set of training symbols cannot serve both modulations, whose symbol rotations differ; an 8PSK burst
       with GMSK indices looks like a 16.9 kHz offset.
     - high
     - Each page holds training indices for both modulations, selected by the burst's latched modulation.
     - model test ``test_training_set_per_modulation``; bench ``workload`` (GMSK and 8PSK in one page)
   * - DR-17
     - Late decisions of an aborted burst matched the pass number of the next burst and were taken as its own.
     - high
     - A two-bit burst tag on the vector beats, returned with the decisions; mismatches are discarded.
     - bench ``watchdog``
   * - DR-18
     - Loading and pivot floor are zero for an all-zero burst, and can be zero or negative where S and C^H H
       cancel.
     - high
     - The loading is the larger of the trace fraction and a fixed floor of 256 after normalization, which is also
       the pivot floor.
     - model test ``test_all_zero_finite``; bench ``cases`` (``all_zero``)
   * - DR-19
     - A host reset one cycle before the core copied a write let it copy partly cleared address and data and
       perform the write.
     - high
     - The core waits four cycles after copying and performs the access only if the request stayed high.
     - bench ``resets``
   * - DR-20
     - The raw covariance, turned by one phasor for the winning offset, differed from the derotated C and H by
       about 1e-3 of the signal power through the sine table's phase steps; at 25 dB R was off by up to 17% and
       at 30 dB every burst clamped.
     - high
     - S is summed from the derotated samples: the LS window from the winner rerun, the full burst from the
       re-estimation sweep.
     - model tests ``test_reestimate_matches_direct_residual``, ``test_direct_residual_check_catches``

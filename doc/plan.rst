Cotillion-CFE plan
==================

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores each
received burst, searches a 64-point offset grid on the training midamble, estimates a five-tap channel for each
of four antenna branches, whitens the burst against the measured 4x4 interference covariance and streams it to
the equalizer. It then takes the equalizer's tentative decisions back and re-estimates channel and covariance
over the whole burst, twice. The block is one flat level, ``cfe``, in IHP SG13G2 with 13 single-port SRAM macros,
clocked at 136.5 MHz (7.326 ns, ten and a half times the 13 MHz reference).

This note is the specification. Ports, registers and the outcome of every contention are in
``doc/interface.rst``. The arithmetic below is bit-exact with the reference model in ``model/cfe_arith.py``,
and where the two could be read differently the model decides.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - main clock
     - 136.5 MHz at slow, 1.08 V, 125 C with 5% OCV, 220 ps setup and 50 ps hold uncertainty; hold also at
       fast, 1.32 V, -40 C
   * - register port
     - host clock 26 MHz, asynchronous
   * - scan shift
     - 25 MHz, eight chains balanced to within one flop
   * - port budgets
     - antenna streams 2.9 ns in; equalizer link 3.7 ns in and out; register port 17 ns in and out
   * - outline
     - rectangle, 3:2, long side west to east, 53% utilization outside the keep-out
   * - keep-out
     - north-east corner, a fifth of the width by a quarter of the height, no cells and no Metal1 to Metal5
   * - routing
     - signals on Metal1 to Metal5; grid on Metal5, TopMetal1 and TopMetal2; no clock on TopMetal1
   * - supply
     - six TopMetal2 taps per rail: two west, two south, two north west of the keep-out
   * - static IR drop
     - 2% per rail at 1.25 times the peak workload power, so 1.6% at that power
   * - electromigration
     - every supply wire and via, and every clock-trunk segment, within 60% of the technology LEF's DC limit
   * - clock
     - trunks to the SRAM groups at twice minimum width; insertion delay at most 3.0 ns
   * - throughput
     - at most 300 cycles per search round plus 3,300 cycles for the rest of a burst
   * - loop latency
     - burst-SRAM read address to whitened write of the same symbol in at most 10 cycles

Data formats
------------

A sample is 24 bits, I in [23:12] and Q in [11:0], two's complement. Each antenna gives two samples per symbol,
phase 0 and phase 1. We call each antenna and phase a branch and number them 0 (antenna 0, phase 0), 1
(antenna 0, phase 1), 2 (antenna 1, phase 0) and 3 (antenna 1, phase 1). A burst is 156 symbols. Symbols 0 to 147
are transmitted and 148 to 155 are guard. The midamble is symbols 61 to 86, and the least-squares (LS) window is
symbols 65 to 86, which see only known training symbols through five taps.

Burst SRAM word n holds symbol n of one antenna, phase 0 in [47:24] and phase 1 in [23:0]. Words 156 to 255 are
unused. Whitened SRAM words 0 to 155 hold the whitened symbols and words 156 to 160 the five whitened taps of the
pass in progress.

Decisions and training symbols are phase indices k from 0 to 15 for the point exp(j k pi/8), with the
modulation's symbol rotation applied (pi/2 per symbol for GMSK, 3 pi/8 for 8PSK). Every product with such a
point is a fixed rotation, never a general multiply.

Arithmetic
----------

All quantities are integers. Products and sums are exact, so their order is free. Rounding happens only where
stated, as ``round_s(x) = floor((x + 2^(s-1)) / 2^s)``, and saturation only where stated, to the signed width
given. A complex value is rounded part by part.

Phasor
~~~~~~

A phase is 16 bits in units of 2^-16 turn. The phasor of phase p uses index ``m = floor((p + 32) / 64) mod
1024`` into a sine table of amplitude 16384: ``Q[j] = floor(16384 sin(2 pi j / 1024) + 0.5)`` for j from 0 to
256, with quarter-wave symmetry giving the cosine and the other quadrants. Hypothesis k (0 to 63) turns the phase
by ``12 (k - 32)`` units per half symbol, so sample phase p of symbol n of hypothesis k is at
``12 (k - 32)(2n + p) mod 2^16``. The grid step is about 99 Hz and it spans -3,174 Hz to +3,075 Hz. Every unit
counts this phase from symbol 0 of the burst.

A sample x is derotated by the conjugate phasor (C, S):

- ``y.re = round_14(x.re C + x.im S)``
- ``y.im = round_14(x.im C - x.re S)``

so y has the scale of x and fits 13 bits.

Fixed rotation
~~~~~~~~~~~~~~

Rotation of v by k pi/8 splits k into a quarter turn q = k / 4 and a fine step f = k mod 4. The fine step uses the
constants 16384, 15137, 11585 and 6270 (cos 0, cos pi/8, cos pi/4, cos 3 pi/8, scaled by 2^14), rounded by
``round_14``, and the quarter turn swaps and negates. A unit point is the rotation of (16384, 0), which is exact.

Offset search
~~~~~~~~~~~~~

For hypothesis k, a lane derotates the LS window of all four branches and forms, with training symbols t:

- correlation ``c[b][l] = sum over n = 65..86 of rot(y_b(n), -t(n - l))`` for taps l = 0..4 (18 bits)
- energy ``e = sum over b, n of |y_b(n)|^2``
- channel ``h[b][l] = sat_18(round_14(sum over m of Ginv[l][m] c[b][m]))``, with the inverse Gram matrix of the
  training window stored at 2^18 in 16 bits, so h is 16 times the channel in sample units
- metric ``16 e - sum over b, l of Re(conj(c[b][l]) h[b][l])``

The lowest metric wins and the lowest k wins a tie. The residual energy of the LS fit is the metric divided by 16.

Covariance
~~~~~~~~~~

The covariance unit accumulates ``S[i][j] = sum of y_i conj(y_j)`` for the ten pairs i <= j, exactly, in 32 bits,
from the samples derotated by the winning hypothesis. It takes the LS window from lane 0 while that lane
reruns the winner, and symbols 0 to 151 from the whitening datapath while it sweeps the burst for
re-estimation. S is summed from the same rounded samples as c and C. A raw covariance turned afterwards by one
phasor differs from them by about 1e-3 of the signal power, through the phase steps of the sine table, and
that swamps the noise above 20 dB.

With the least-squares channel, the residual covariance follows from sufficient statistics, with no second pass
over stored residuals. The solver forms, for i <= j,

``R[i][j] = 16 S[i][j] - sum over l of c[i][l] conj(h[j][l])``

which is 16 times the sum of e e^H of the residual. The imaginary part of a diagonal entry is set to zero. The
two terms nearly cancel at high SNR, so S is exact and R is kept at full width (about 42 bits).

Factoring with diagonal loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One routine factors both the 4x4 covariance and the 5x5 Gram matrix A:

#. Normalize. T is the sum of the positive diagonal entries. The shift is ``e = bitlen(T) - 30``, made even by
   rounding up (e = 0 for T = 0). Every entry is shifted right by e (left for negative e), flooring.
#. Load. ``lambda = max(floor(T' load / 2^16), 256)`` with T' the normalized trace and load the register field
   (``LOAD_R`` for the covariance, ``LOAD_G`` for the Gram matrix). The loading is added to each diagonal entry,
   whose negative value counts as zero. The floor of 256 keeps an all-zero matrix finite.
#. Cholesky, column by column. Pivot ``d_j = A[j][j] - sum over k < j of |L[j][k]|^2``. A pivot below lambda is
   clamped to lambda and flagged. A pivot below ``max(2 lambda, T' / 4096)`` is at the floor. Then
   ``u_j = isqrt(d_j)``, ``r_j = floor(2^31 / u_j)`` and, for i > j,
   ``L[i][j] = round_31((A[i][j] - sum over k < j of L[i][k] conj(L[j][k])) r_j)``.
#. Triangular inverse at 2^31: ``W[j][j] = r_j`` and, for i > j,
   ``W[i][j] = -round_15(round_16(sum over k = j..i-1 of L[i][k] W[k][j]) r_i)``.

Whitening filter
~~~~~~~~~~~~~~~~

The whitened output has unit noise power scaled by 4. The solver scales W by ``KN = round(sqrt(N) 2^12)``, 19,212
for the training window (N = 22) and 50,499 for re-estimation (N = 152), keeps a 16-bit mantissa M by dropping
the b low bits that the widest part needs, and sets the output shift ``s = 39 + e/2 - b``. A branch vector of
four derotated samples y then gives

``z_i = sat_8(round_s(sum over j <= i of M[i][j] y_j))``

and a tap beat l whitens the channel column h[.][l] with the shift s + 4, since h is 16 times the channel.

Re-estimation
~~~~~~~~~~~~~

Decisions of symbols 0 to 147 are used, and any other decision counts as zero. Over symbols n = 0 to 151:

- Gram matrix ``G[l][m] = sum of unit(d(n - m) - d(n - l))`` for l <= m, both decisions present
- correlation ``C[b][l] = sum of rot(y_b(n), -d(n - l))``, the decision present, with y derotated by the winner

The solver factors G (load ``LOAD_G``, default 0), then ``Y = sat_32(round_12(W C))`` and
``H = sat_18(round_(32+e)(W^H Y))``, which is 16 times the channel as in the search. If any pivot of G is at the
floor, the previous channel, filter and shift are kept and ``STATUS.G_KEPT`` is set. Otherwise R is formed from
the full-burst covariance with C and H and factored with N = 152.

The output shift s is signed. At high SNR it can be negative, and then the sum is shifted left.

Units
-----

``LANES`` (2 to 5) is a parameter of the top level with one default. The first synthesis sets it to the value
whose logic cell count lies nearest 31,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - sample writer
     - ``cfe_rx_write``
     - registers both streams, packs two samples per word, writes the slot's two burst banks, latches modulation
       and page at ``rx_start``, keeps slot states and completion order
   * - burst memory
     - ``cfe_burst_mem``
     - eight banks, read port with three requesters, slot select
   * - search control
     - ``cfe_search``
     - deals hypotheses to the lanes in lock step, broadcasts burst and training reads, keeps the best metric,
       reruns the winner on lane 0 and streams its c and h to the solver
   * - offset search lane
     - ``cfe_lane`` (LANES copies)
     - derotation, correlation, G^-1 c and metric for one hypothesis per round
   * - phasor
     - ``cfe_phasor``
     - phase to cosine and sine, one per lane and one in the whitening datapath
   * - covariance unit
     - ``cfe_cov`` (two from three lanes)
     - covariance of the derotated samples over the LS window and over symbols 0 to 151
   * - solver
     - ``cfe_solver``
     - R, factoring, whitening filter, 5x5 re-estimate solve
   * - re-estimation
     - ``cfe_reest`` (two from three lanes)
     - decision store, G and C over the burst
   * - whitening datapath
     - ``cfe_whiten`` (two from three lanes)
     - tap beats, derotation and whitening of each symbol, derotated samples for re-estimation
   * - symbol pairing
     - ``cfe_interleave``
     - alternates the two whitening units' reads and writes, counts the whitened words, merges the two
       halves of each sum for the solver
   * - whitened memory
     - ``cfe_white_mem``
     - four whitened banks, write priority, read port
   * - stream port
     - ``cfe_eq_port``
     - vector link, decision link checks
   * - sequencer
     - ``cfe_seq``
     - burst schedule, tag, watchdog, aborts, BIST hand-over
   * - register block
     - ``cfe_regs``
     - registers, training memory access with priority over the lanes, clock-domain side of the handshake
   * - host interface
     - ``cfe_host_if``
     - host-clock side of the handshake
   * - memory BIST
     - ``cfe_mbist``
     - March C- on all 13 macros, one after another
   * - wrappers
     - ``cfe_sram_*``, ``cfe_clock_gate``, ``cfe_sync``, ``cfe_reset_sync``
     - kit cells and macros behind one module each

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Written by
     - Read by
   * - burst bank
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 8
     - sample writer
     - lanes, whitening datapath
   * - whitened bank
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - whitening datapath
     - stream port
   * - training memory
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - register block
     - search control

Every macro is single-port and sits behind a wrapper that registers the request, clocks the macro through its
own clock gate only for an access, and captures the read data at the macro's pin edge with no logic in between.
A read presented in cycle t is captured at edge t+3, and the memory's select register makes it available in
cycle t+4. The slow-corner read access is 5.3 to 5.5 ns of the 7.326 ns period, so nothing else fits in that
cycle. The bit masks and ``A_DLY`` are tied to one.

Slot ownership keeps each single-port bank free of collisions. The sample writer owns the bank pair of the slot
being received and the sequencer owns the pair of the slot being processed. The whitened bank of a slot is
written by the whitening datapath and read by the stream port, and a write has priority over a read in the same
cycle.

Burst schedule
--------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - search
     - ceil(64 / LANES) rounds
   * - winner rerun and training solve
     - lane 0 recomputes the winner and streams c, h and the derotated LS window; R, loading, Cholesky,
       inverse, filter
   * - pass 0
     - five tap beats and 156 whitened symbols
   * - re-estimate 1
     - decisions of pass 0 arrive during the pass; sweep of symbols 0 to 151 for G, C and S; 5x5 solve, R, filter
   * - pass 1, re-estimate 2, pass 2
     - as above; pass 2 takes no decisions

A whitening unit reads one burst word every four cycles and derotates one branch a cycle. Its
multiply-accumulate units, which also form the covariance products in a sweep, and the re-estimation unit
behind it run at the same rate. With two lanes one unit of each kind takes every symbol, since the search
leaves enough of the budget for four cycles a symbol.

With three to five lanes the search is shorter, and a second covariance, re-estimation and whitening unit
takes the odd symbols, two cycles behind the first, so a pass or sweep takes two cycles a symbol. The two
units' burst reads and whitened writes alternate, and the stream port reads the whitened bank in the cycles
between the writes. The odd units' pass starts four cycles late, and they whiten taps 1 and 3 while the even
units whiten taps 0, 2 and 4. Each unit holds the sums of its own symbols. Once both halves are final, they
are added in one cycle into registers of their own, which the solver reads with no adder in its read path.
The odd units and the merged sums add about 47,500 cells, which with two lanes would take synthesis past
the size limit of 93,000 logic cells.

The workload's bursts take these cycles from the take to the release (``make throughput`` runs it at every
lane count):

.. list-table::
   :header-rows: 1

   * - Phase
     - LANES=2
     - LANES=5
   * - search, with the take and the release
     - 7,077 (32 rounds)
     - 3,109 (13 rounds)
   * - training solve
     - 354
     - 354
   * - pass, three times
     - 682
     - 356
   * - sweep, twice
     - 621
     - 321
   * - re-estimate solve, twice
     - 938
     - 938
   * - burst
     - 12,595
     - 7,049
   * - burst less 300 a search round
     - 2,995
     - 3,149

With three and four lanes the last row reads 2,328 and 2,875.

The loop from a burst-bank read address to the whitened write of the same symbol is address register, macro
read, capture register, select, derotation, whitening multiply-accumulate, rounding and write, in at most 10
cycles. An assertion in ``cfe_whiten`` checks it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 136.5 MHz (7.326 ns)
     - everything but the host side of the register port
   * - ``host_clk``
     - 26 MHz (38.462 ns), asynchronous to ``clk``
     - register port registers and the acknowledge synchronizer

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer.
In test mode both synchronizers are bypassed, so the tester drives the resets directly.

The register port is a four-phase handshake. The host side registers the port and passes the request level to
the core through a two-flop synchronizer. Address, write flag and data are held by the host side and cross as
qualified data: the core copies them when it sees the synchronized request rise, waits four cycles, and
performs the access only if the request stayed high throughout. A host reset in that window therefore never
lets partly cleared data through. The acknowledge level crosses back the same way, and read data is captured
on the host side when the synchronized acknowledge rises. After a host reset the host side holds ``reg_ack``
low and passes no request until it has seen the synchronized acknowledge low.

Every crossing and every asynchronous input is bounded by ``set_max_delay`` of one ``clk`` period with the
clock latencies ignored, and has no hold check. There is no blanket false path and no clock group.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Timed
   * - ``func``
     - ``clk`` 7.326 ns, ``host_clk`` 38.462 ns, asynchronous
     - all functional paths; ``test_mode``, ``scan_en`` and the BIST enable held at 0
   * - ``shift``
     - both clocks 40 ns from the tester, timed together
     - shift paths; ``test_mode`` and ``scan_en`` held at 1
   * - ``mbist``
     - as ``func``
     - BIST paths into the macros at speed; the BIST enable register held at 1

Every mode is timed at slow (1.08 V, 125 C, maximum RC) for setup and at slow and fast (1.32 V, -40 C, minimum
RC) for hold, with 5% OCV derates, 220 ps setup and 50 ps hold uncertainty. Port budgets count from the mean
clock arrival at the port registers. Every output comes straight from a register, and no input reaches an output
through logic, since 3.7 ns in and 3.7 ns out plus uncertainty exceed the period.

Floorplan
---------

The outline is 3:2 with the long side west to east, along the data flow from the antenna pins to the equalizer
pins. The flow sizes the core from the synthesized netlist so that cells and macros fill 53% of the core outside
the keep-out. With the keep-out at a twentieth of the core,

``core area = (1.15 (cells + scan) + macros) / (0.53 x 0.95)``

where 1.15 allows for the clock tree, hold buffers and repair, and "scan" is the area the scan flops add over
the plain flops. The first full synthesis with two lanes gave 1,678,246 um2 of cells, 194,373 um2 of scan
and 990,010 um2 of macros, which sets a core of 3,072 x 2,030 um.

- West column: the eight burst banks in four face-to-face pairs, one pair per slot, at x = 50 um from y = 40 um.
  Antenna 0's bank is mirrored with its pins up and antenna 1's bank is upright with its pins down, across a
  120 um channel that holds both banks' address, data and capture registers. Pairs are 20 um apart, and the
  column is 1,550 um tall.
- East column: the four whitened banks in two face-to-face pairs with 120 um channels, 50 um from the east
  edge. Metal2 and Metal4 are blocked over a macro, so that corridor, like the 50 um west of the burst
  column, carries the buses that two channels share. The stream port sits north of them, below the
  keep-out, beside the equalizer pins.
- Training memory: upright at the north edge from x = 700 um, above the lanes. It is moved down until a Metal5
  VDD strap crosses the middle of its VDDARRAY band.
- Middle band: lanes in the north under the training memory, covariance unit and solver in the middle, the
  whitening datapath in the south-east next to the whitened channels, register block, host interface and BIST
  near the south pins. Placement is left to the timing-driven placer within this band.
- Halos: 10 um on a macro's pin side and 20 um elsewhere, as hard placement blockages, so the gap between
  back-to-back banks stays empty. Only R0 and MX are used, on the manufacturing grid.
- Keep-out: the north-east fifth of the width by quarter of the height, a placement blockage and Metal1 to
  Metal5 obstructions up to the die edge. Its west and south edges go down to a whole micron, so that the
  Metal5 strap ends beside them stay on the 5 nm drawing grid (route-17 had 32 off it at 2,382.912 um).

A channel carries, besides its own registers, every horizontal wire between its two banks' pins and the rest
of the block, and the read-data select over the four slots links the channels to each other. With 90 um
channels global routing overflowed 670 times over the burst column (run route-2), nearly all of it where no
vertical layer crosses a macro; with 120 um the placement probe ended with no overflow (``runs/route-2.rst``).
A 120 um channel with 10 um halos on the pin side leaves 100 um, or 26 rows, for the 214 registers of a
burst pair with their scan muxes and hold buffers.

Power grid
----------

The rails are VDD and VSS. Metal1 followpins carry the cells' rails, and Metal5 straps run east-west every
eight rows (30.24 um), 3 um wide, crossing every macro's Metal4 supply pins at least once. TopMetal1 straps
of 3 um run north-south every 37.5 um and TopMetal2 straps of 10 um east-west every 75 um. Metal5 stops at the
keep-out, and TopMetal1 and TopMetal2 cross it. Where a TopMetal1 strap ends on a followpin, the followpin's via
stack and the Metal5 strap's TopVia1 array would overlap by 15 nm and merge into cuts of 0.42 x 0.435 um (TV1.a,
route-6); the grid script removes the strap's array there, since the strap already touches the stack.
Rows stop at the macro halos and 1 um short of the keep-out: a followpin on the keep-out's lower edge lies
half inside its Metal1 obstruction and pdngen leaves it out, so on 2a8ef88, whose smaller core put that edge
on a VDD rail, 42 cells in the row below had no supply (PSM-0069 at placement).

Each rail enters through six TopMetal2 pins: on the west edge at a third and two thirds of the height, on the
south edge at 0.45 and 0.8 of the width, and on the north edge at 0.2 and 0.6 of the width. The strap sizes were
set for 60 mW of workload power, that is 50 mA a rail and 62.5 mA at 1.25 times. A tap then takes up to a third
of a rail, about 21 mA, which needs 2.2 um of TopMetal2 at 60% of its DC limit, so taps are 10 um wide and join
the grid through at least ten TopVia2 cuts. The drop is linear in current, so a different measured power scales
the margin directly. The sign-off drop analysis and the project's own current-density script decide the final
widths.

Clock tree
----------

The root is the ``clk`` pin at the middle of the south edge. Trunks run to the three SRAM groups (burst column,
whitened column, training memory) at twice minimum width and spacing on Metal4 and Metal5 by a non-default
rule. Clock gates are ``sg13g2_slgcp_1`` behind ``cfe_clock_gate``, with the test enable on ``test_mode``;
every unit, every macro and the solver's register groups have their own gate.

Each macro is clocked about 1.0 ns ahead of its channel registers. At the slow corner the macros' hold times are
0.74 to 0.89 ns on the address and 1.03 to 1.10 ns on the data inputs, against 0.3 to 0.4 ns of clock-to-output,
so without the offset each of about 850 macro inputs would need a delay cell. The write setup (about -0.9 ns at
the pin) and the read path (5.3 to 5.5 ns of access) both keep more than 2 ns with the offset. Insertion delay
at the slow corner must stay at or below 3.0 ns to every sink, macros included.

The flow (``flow/cts.tcl``) builds it in three steps:

- The 13 macro clock gates are taken off ``clk``, and the tree builder makes the register tree alone, in
  clusters of at most eight sinks (the library's fanout limit), with ``sg13g2_buf_2`` to ``sg13g2_buf_16``.
  The builder takes the other 230 clock gates on ``clk`` as macro sinks: it gives them a tree of their own,
  builds each gated net's tree below its gate, and balances the gates' tree against the register tree with
  delay buffers ahead of both. The gates are clustered eight at most within 200 um, and repeaters stand
  600 um apart. On route-7's placement, by the placement estimate at this stage, that put the latest
  register sink at 2.78 ns where the builder's defaults and 300 um put it at 3.09 ns (median 2.57 against
  2.92 ns); route-7's sign-off extraction read 0.30 ns more than that estimate at its latest sink (3.39 ns).
  Where a gated net's sinks lie close together, the builder drives up to 32 leaf buffers from one root
  buffer; such loads are halved along their wider spread into parts of at most eight, each behind a buffer
  of the same kind at its centre, so the whole branch gains one stage. A clock gate more than 50 um from
  the one root buffer that it drives then moves beside it, so that the tree drives the long wire: in
  route-18 a gate 288 um from its root buffer, across a burst bank pair, drove a 0.22 pF routed net and put
  its branch at 4.62 ns. On route-18's placement the move put that branch at 2.25 ns instead of 2.64 ns after
  the tree's repair, by the placement estimate, with the rest unchanged (``runs/route-18.rst``).
  Before the split, a tree buffer that the builder left more than 100 um outside the box of its loads moves
  to the box's centre, or beside the load nearest that centre where the centre lies on a macro, with the
  builder's dummy loads on its net. The builder legalizes a buffer whose tree point falls on a macro at
  the macro's edge: in route-25 the level-6 buffers over the channel between whitened banks s0 and s1
  stood north of bank s2, up to 480 um from their loads, and one of them drove two bank s0 write-data
  registers across banks s1 and s2. The long wire then moves to the buffer's input, on the net of the
  level above, which already reaches the loads' area. Buffers behind a clock gate or the port stay, since
  a gate cannot drive such a wire, and so do the builder's delay chains. The moves repeat in up to three
  rounds, as a moved buffer can leave the one above it outside its loads' box. On route-25's placement
  they moved 55 buffers, and the latest register sink at this stage came from 2.874 to 2.723 ns by the
  placement estimate, and from 2.890 to 2.848 ns at global routing (the median from 2.443 to 2.456 ns).
- A hand-placed trunk then runs, for each SRAM group, from an ``sg13g2_buf_16`` of its own at the ``clk`` pin
  to one ``sg13g2_buf_16`` on the group's logic side, and from there to an ``sg13g2_buf_4`` beside each macro
  gate. Up to route-7 one root buffer drove all three trunks: 0.71 pF, and 0.71 ns to the burst group's
  buffer at the placement estimate. With a root buffer for each, the burst banks lead their registers by
  0.89 to 1.01 ns at this stage, with the register tree 0.35 ns earlier than before. The
  trunk's root and group nets carry the non-default rule ``clock_trunk`` (twice the width and spacing on
  Metal4 and Metal5), and every clock net is routed on Metal4 and Metal5. The burst group's trunk has two
  group buffers, each for the four gates of one half of the column (by height) and level with their middle,
  on one root net: in route-19 the single 3.4 mm burst net came out of one ECO routing in a tree that reached
  some of its loads over 2.7 kOhm (1.5 kOhm before) with 1.16 ns of slew, and the burst banks' clock moved
  0.45 ns later (``runs/route-19.rst``). On route-19's placement the split moves the burst leads from 0.78 to
  0.91 ns to 0.79 to 0.94 ns at this stage; what it does to the routed trunk is not yet measured.
- The offset of each macro is measured against the mean arrival at its own wrapper's registers. While it is
  over 1.15 ns at the slow corner and over 0.5 ns at the fast one, a delay cell goes in front of the gate.
  The trunk is mostly wire and the register tree mostly cells, so the offset at the fast corner is about a
  third of the slow one; the fast-corner limit keeps the macro inputs' hold there.

Cells added by the tree carry names apart from their nets (``clk_trunk_buf_*``, ``clk_macro_buf_*``), since a
Verilog netlist cannot hold a cell and a net of one name; the stage stops on any such pair.

Timing after routing
--------------------

Repair on the global-routing estimate does not finish at this size. Setup and hold are repaired after the
tree, on placement parasitics, and the routed design gets an ECO in two sessions. One narrow repair runs at
global routing: placement times its nets as straight trees and does not see a net that must go round a
macro. On the paths that miss setup on the global routes, a driver weaker than ``sg13g2_buf_8`` whose net
holds over 100 fF gets an ``sg13g2_buf_8`` beside it that takes the whole net, in up to four rounds (each
finds the next long wire behind the last one's fix), then the new buffers are legalised and routed
incrementally. In route-15 lane 1's multiplier lay in the channels either side of a burst bank pair, and the
global route read -4.81 ns on its ``held2`` register against -1.51 ns after the tree; 31 buffers took the
worst endpoint to -1.55 ns (run route-16). The same procedure (``flow/weak_drivers.tcl``) runs after the
tree's repair has removed its rebuffer chains, on placement parasitics: removing a chain leaves its first
driver on the whole wire, and a gate that the library has in one drive strength cannot be sized up. In
route-15 an ``sg13g2_o21ai_1`` so left on 125 fF held the solver's worst path after the tree at -1.51 ns;
with 63 buffers there, route-17 read -0.63 ns after the tree.



- ``flow/eco.tcl`` reads the extraction of the routed database, made in a session of its own (extraction
  rewrites the wires it reads, which the router then refuses). Sign-off extracts once with nominal rules and
  scales the capacitance by corner (the unit in its SPEF header is 1.12 pF at the slow corner and 0.88 pF at
  the fast one); the flow reads a copy of its SPEF at each corner with the same unit, and stops if it cannot
  rewrite the header. A leaf buffer of the tree that drives registers only, all of them over 0.15 ns of
  clock slew at the slow corner and over 100 um away, first moves to their centre, so that the long wire
  is on its input: in route-14 such a leaf stood north of a whitened bank pair with its equalizer port
  registers south of it, and the per-pin buffers below took five of them to 3.048 ns against the 3.0 ns
  insertion limit. Each other register clock pin with over 0.20 ns of slew at the slow corner (0.22 ns in
  the third pass) gets a ``sg13g2_buf_4`` of its own beside it (registers far from their clock driver;
  macros' clock pins keep their trunk). In route-19 the pins over sign-off's 150 ps at the typical corner read
  0.363 ns at the slow one and the next 0.235 ns, and up to route-20 the bound was 0.15 ns: there the buffers took burst bank
  a1_s0's write-data registers from 2.63 to 3.14 ns, each buffer at the far end of its leaf's wire. A pin
  that such a buffer would take past 2.9 ns gets an ``sg13g2_buf_8`` beside the net's driver instead, which
  drives that register's branch alone. A pin whose driver is already its own buffer from an earlier pass
  gets none: a buffer beside that driver adds its delay and leaves the wire as it was. In route-25 a
  register of whitened bank s0 took such a buffer in each of the three passes, to 3.059 ns. The whitening pipeline then takes useful skew. The derotation has no register of its own, since
  the read-to-write loop holds 10 cycles, and misses setup, while the product and sum stages behind it have
  slack at their outputs. Each of the pipeline's clock gates (accumulator, product, operand, then the four
  held-sample gates) gets ``sg13g2_dlygate4sd1_1`` cells between the gate and its first tree buffer. They
  move its registers' clock by at most half the difference between their output and input setup slack, no
  later than 2.9 ns at the slow corner (the 3.0 ns insertion limit less a margin), and by less than their
  inputs' hold slack, less 0.08 ns, at the fast corner. A cell that passes either bound is taken out again.
  On route-10's routed database this moved the operand registers by 0.19 ns and the derotation's worst
  endpoint after sizing from -0.65 to -0.48 ns (route-11). The first two passes give the same cells to every
  register clock gate behind which a failing path ends (up to 40, worst first, each once). The register
  tree and the gates' tree meet only at the clk pin, so such a path has no common clock path to credit
  against the 5% derates, and the two trees' arrivals differ: after route-20's first pass lane 0's stage
  flag launched at 2.70 ns into its total register behind the lane's TOTAL gate (2.06 ns early), -0.46 ns,
  with 0.54 ns of setup slack at that register's outputs. Hold here counts only paths from outside the
  gate's group (a path inside it keeps its slack) and only data pins with under 1 ns of setup slack (the
  hold repair pays for the others). On route-20's first-pass database a second pass with this and the
  weak-driver rule below ended its sizing at -0.17 ns (TNS -1.44 ns) against -0.47 ns (TNS -5.88 ns).
  The routing after these cells moves their groups further: in route-21 the latest clock pin reached
  3.015 ns on the final extraction, against the 3.0 ns insertion limit. The third pass therefore makes
  the nearest skew cell above each register clock pin over 2.95 ns an ``sg13g2_buf_2`` (about 0.1 ns
  less), or removes it if it is one already. Launch registers
  with setup to spare at their inputs take their clock earlier instead: the derotation's sample select and
  the phasor's recoded digits (4.3 to 6.3 ns of input slack), the burst read register's sample word
  (1.5 to 2.4 ns in route-14), and each lane's stage flags into its accumulators (about 3 ns). Besides
  these listed groups, each pass takes the startpoints of its failing paths, worst first, up to 16
  registers (a register with all its bits is one group), and the same figures decide whether their
  clock moves: route-17's misses started at 15 registers with 0.4 to 4 ns of input slack, the worst the
  re-estimation's branch counter, clocked 0.56 ns after the gated accumulators it feeds. On route-17's
  routed database the first pass then ended its sizing at -0.24 ns against -0.73 ns. Each group gets a small tree of its own, hung on a net higher up its clock
  tree: registers are split by place into clusters of at most four, each behind a leaf driver beside it, and
  the leaves into groups of at most seven behind an ``sg13g2_buf_8``, so that no driver passes the
  library's fanout limit of 8. That buffer stands beside the tap net's driver and drives the long wire, so
  the tap net, which clocks the rest of its tree, gains only a short branch. Where two or more trees take
  one tap, their feeders go behind one ``sg13g2_buf_16`` there: in route-20 the four nets at the top of the
  register tree carried 6 to 8 loads each (one or two before), and every register below came about 0.1 ns
  later. A later pass adds its feeders to that buffer only within the fanout limit of 8 (route-21's second
  pass took one to 9 loads) and otherwise gives them a buffer of their own. The tap is the lowest net that gives the wanted advance (half the
  group's input-output slack difference, at most 0.9 ns). Above a clock gate, each leaf driver is a copy of
  that gate with the same enable and test pins, so the registers keep their gating; elsewhere it is an
  ``sg13g2_buf_4``. A move that leaves less than 0.08 ns of hold at the fast corner on an output without
  1 ns of setup slack, or a gate copy without setup, is undone and the next net down is tried; the hold
  repair below pays for the other outputs. In route-13 a single ``sg13g2_buf_16`` below the unit's clock
  gate took all 56 digit registers, moved them by 0.23 ns only, and failed sign-off's fanout limit (56
  loads) and clock-pin slew (180 ps against 150 ps). Every pin that the extraction puts within 2% of a slew or capacitance limit then gets a buffer of
  its own (the flow's timer counts no capacitance miss under 1 fF, and route-11's sign-off failed on a macro
  pin at 64.67 fF against 64 fF): a macro output drives an ``sg13g2_buf_8`` placed 3 um outside the macro's edge by its pin, which
  takes the net; a macro input is driven by an ``sg13g2_buf_4`` there (its functional and BIST pins share
  it); any other net has its loads split in two along their wider spread, each half behind an
  ``sg13g2_buf_8`` at its centre, and an ``sg13g2_buf_8`` beside the driver takes the two halves (with a
  single load, that buffer takes the load). Route-7 split without the buffer at the driver, which then
  still drove two long wires: sign-off read 379 fF on an ``sg13g2_buf_1`` and 2.94 ns of slew behind an
  ``sg13g2_nand3_1``. On every path that misses setup, a driver weaker than ``sg13g2_buf_8`` whose extracted
  net holds over 100 fF gets an ``sg13g2_buf_8`` beside it that takes the whole net: route-7's worst path lost
  about 4 ns in three such stages. So does a combinational driver that takes over 0.45 ns on a net of over
  25 fF: after route-20's first pass the re-estimation's worst path ran through an ``sg13g2_nand3_1`` into
  90 fF (1.06 ns) and the solver's through an ``sg13g2_o21ai_1`` into 34 fF (0.55 ns). On route-7's first-pass database, the second pass with both changes
  took the burst address path (-0.68 ns on the flow's extraction) out of the ten worst endpoints, and the
  estimate after sizing read -0.65 ns, on the whitening derotation. In route-9 the buffer beside a split
  net's driver was not placed, since ``insert_buffer`` appends a number to the name it is given; each half
  buffer is now found as the new driver of its loads, and the stage stops if it is not. Net repair alone left these pins as they were, since it times nets on
  straight estimates and their routes go round the macros (route-6: 36 pins over slew, 39 over
  capacitance). Net repair then buffers and sizes drivers over the slew and capacitance limits, and
  cells on the worst setup paths are sized up, with no buffer added or removed and no pin swapped, so that
  only the resized cells' nets are routed again. The resizer re-estimates the nets it touches from the
  global route, so this runs inside an incremental global route; where it cannot build a net's tree from
  that route, the net is held as it is and sizing goes on. In ``shift`` the tester drives the raw resets,
  which sign-off then times against ``clk``; the register reset pins that a reset port reaches through
  buffers alone (the synchronizers' two stages) get a delay cell for removal, since the flow's constraints
  take no hold check from the raw resets. That cell is ``sg13g2_dlygate4sd3_1``: route-20's
  ``sg13g2_dlygate4sd1_1`` left -0.056 ns of removal at the fast corner, while the raw resets' 7.326 ns
  bound in ``func`` had 6.7 ns to spare; the second pass resizes a first-pass cell of the smaller kind. Last, each endpoint (register data pins and macro
  inputs other than clocks) that misses hold by less than 0.05 ns at the fast corner, and has at least
  0.6 ns of setup slack, gets a ``sg13g2_dlygate4sd1_1`` on its pin, for five rounds. Previously placed cells
  are locked while the new ones are legalized, and the nets whose pins changed lose their wires.
- ``flow/eco_route.tcl`` gives every net guides from a full global route (guides for the touched nets alone
  left three trunk nets open in run route-2), and the detailed router repairs from there; up to two rounds of
  antenna diodes follow (in route-7 one round left a net at 215 against 200). The trunk nets (those with a non-default rule) lose their wires first and are
  routed whole from their new guides: left in place, the router mended their old wires inside guides that
  no longer followed them and left ``clk_trunk`` and ``clk_trunk_burst`` open (runs route-4 to route-6). A full global route in the session that routed incrementally stops in the router,
  hence the second session.
- The two run again as a second pass (``make eco2``) on the first pass's routed result and its own
  extraction, the reset pins excepted. The first pass times the nets it changes on their global routes, and
  routing then moves them: in run route-4 a burst macro's data input read 1.20 ns of slew on its estimate and
  0.05 ns routed, and missed hold by 0.15 ns in the final views. Net repair takes its buffers from
  ``sg13g2_buf_4`` up, and never a delay cell (with the small buffers barred, it took
  ``sg13g2_dlygate4sd3_1`` as its smallest buffer: 38 of them in route-9, two on its worst ``mbist``
  path): with smaller ones, sized on estimates, two of route-4's three worst paths ran through a
  ``sg13g2_buf_1`` driving 0.25 to 0.29 pF of routed wire.
- A third pass (``make eco3``) on the second pass's routed result makes only the clock-pin buffers (for pins
  over 0.22 ns at the slow corner, near sign-off's 150 ps at the typical one), the limit repairs and the hold
  rounds. In route-18 the second pass's hold cells sent two of antenna 1's write-data nets to be routed again,
  and their new routes ran 2,719 and 1,835 um (928 and 1,035 um before, HPWL about 615 um) round the burst
  banks: sign-off read 612.7 and 405.1 fF on their ``sg13g2_sdfrbpq_1`` drivers and up to 4.06 ns of slew on
  their loads, which no later pass saw.

Test
----

Full scan in eight chains balanced to within one flop, shifted at 25 MHz. The flow swaps every flop for its scan
twin before placement and stitches the chains by location after global placement. The ``host_clk`` flops form
the head of chain 0, followed by a lockup latch before the ``clk`` flops. No chain ends on the first stage of a
synchronizer, and none stands last among the ``host_clk`` flops, where it would drive the latch (route-17). The flow writes the scan definition next to the netlist.

Memory BIST runs from a register write at the functional clock. It tests the 13 macros one after another with
March C- (all-zero and all-one backgrounds), 2,560 operations for a 256-word macro and 640 for the training
memory, about 31,400 cycles in all. The BIST enable of a macro changes only after a cycle with every access
low, and the same gap is kept at the end.

Verification
------------

The reference model (``model/``) produces the test cases in ``tests/cases/`` and has its own tests of the
residual covariance at high SNR, the guard exclusion, singular inputs and the second-review cases. The top-level
bench (``tb/cfe_tb.sv``) was written from ``doc/interface.rst`` and the case files. Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - back-to-back bursts over the four slots with the full grid and both iterations; every beat compared;
       prints ``burst_cycles``, ``search_rounds`` and the power window
   * - ``backpressure``
     - random ``eq_vec_ready``; data unchanged
   * - ``decisions``
     - missing, extra, wrong-pass and wrong-tag decision beats; counters and status
   * - ``watchdog``
     - an equalizer that never answers; abort, release, stale beats of the aborted burst discarded;
       aborts at 16 points of a search round and a BIST request in the search, then correct bursts
   * - ``pages``
     - training reload during traffic, refused write to the page in use, register reads of the training memory
   * - ``bist``
     - BIST requested in mid-burst, then reload and a correct burst
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after, a host reset inside a write
   * - ``overrun``
     - burst on an owned slot, ``rx_start`` in mid-burst
   * - ``order``
     - 25 bursts completing while another is processed, taken oldest first: every two slots wait together
       in both orders, three slots at four takes, after differing completion histories; ``make order-bad``
       runs it against a sample writer that weighs slots 0 and 3 in place of slots 1 and 2 when it picks
       slot 2, which must fail
   * - ``cases``
     - the remaining model cases, one burst each

Sign-off is the installed ``signoff`` command, configured in ``signoff/cfe.toml``.

The mutation runs at commits d1a3b35 and 4578715 each caught 29 of 30 mutants over all modules and 18 of 20
in control logic. Three survived, and each was worked through against the bench:

- ``u_host_if.u_ack_sync.q`` without its reset. The host reset reaching the synchronizer spans at least two
  ``host_clk`` edges, which load the reset value of the first stage into the second, so the ports cannot
  tell. It differs only in test mode, where the reset synchronizer is bypassed.
- ``u_solver.u_seq.task_done`` held at 1 in one mantissa step. The first slot that step reads was written at
  least nine cycles earlier, against four pipeline stages, so the interlock never acts in any run. This rests on
  simulation and reasoning, not on a proof.
- ``u_search.solve_mac`` held at 1, which makes every solve step of the lanes wait for a training-memory grant.
  Results are unchanged and a burst takes 8 to 13 cycles longer. The specification fixes no exact burst
  duration, so no port rule separates it.

A reset synchronizer that released the core one edge early survived an earlier run and is now caught by the
release check of the ``resets`` run.

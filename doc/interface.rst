Cotillion-CFE interface
=======================

The estimator takes two antenna streams, stores each burst, and hands the equalizer a whitened burst and its
whitened channel three times per burst, taking decisions back after the first two passes. A host configures it
and loads the training memory through a register port on its own clock. This note gives everything that is
visible at the ports, and the outcome wherever two requests can meet on one resource.

Ports
-----

All ports are on ``clk`` except the register port, which is on ``host_clk``. Every output comes straight from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 136.5 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``host_clk``
     - in
     - 1
     - register port clock, 26 MHz, asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - 1
     - register port reset, active low, as ``rst_n``
   * - ``rx_a0_valid``, ``rx_a1_valid``
     - in
     - 1
     - one sample of antenna 0 or 1 in this cycle
   * - ``rx_a0_data``, ``rx_a1_data``
     - in
     - 24
     - sample, I in [23:12], Q in [11:0], two's complement
   * - ``rx_start``
     - in
     - 1
     - first sample of a burst on both antennas
   * - ``rx_slot``
     - in
     - 2
     - receive slot of the burst, sampled with ``rx_start``
   * - ``eq_vec_valid``
     - out
     - 1
     - vector beat offered
   * - ``eq_vec_ready``
     - in
     - 1
     - equalizer takes the beat
   * - ``eq_vec_data``
     - out
     - 64
     - branch vector or whitened tap
   * - ``eq_vec_tap``
     - out
     - 1
     - beat is one of the five tap beats
   * - ``eq_vec_last``
     - out
     - 1
     - beat is symbol 155 of the pass
   * - ``eq_vec_pass``
     - out
     - 2
     - pass number, 0 to 2
   * - ``eq_vec_tag``
     - out
     - 2
     - burst tag
   * - ``eq_dec_valid``
     - in
     - 1
     - decision beat offered
   * - ``eq_dec_ready``
     - out
     - 1
     - block takes the decision beat
   * - ``eq_dec_data``
     - in
     - 16
     - four decisions, symbol 4m+s in [4s+3:4s]
   * - ``eq_dec_last``
     - in
     - 1
     - last decision beat of the pass
   * - ``eq_dec_pass``
     - in
     - 2
     - pass that the decisions belong to
   * - ``eq_dec_tag``
     - in
     - 2
     - burst tag of the pass that the decisions belong to
   * - ``reg_req``
     - in
     - 1
     - register request, four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Antenna streams
---------------

A sample is one symbol's phase 0 or phase 1 of one antenna. ``rx_start`` is asserted together with the first
sample of both antennas (``rx_a0_valid`` and ``rx_a1_valid`` high in the same cycle), and ``rx_slot`` names the
slot. From then on the k-th sample of antenna a (k from 0 to 311) is symbol k/2, phase k mod 2. The two antennas
may deliver their samples in different cycles. The burst is complete when both antennas have delivered 312
samples. Each antenna's samples after its 312th are ignored until the next ``rx_start``, also while the other
antenna has not finished. Samples before the first ``rx_start`` after reset are ignored.

The modulation bit of the slot (register ``MODULATION``) and the training page (``CONTROL.PAGE``) are latched at
``rx_start`` and used for the whole burst.

.. list-table:: Burst reception cases
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rx_start`` while a burst is being received
     - the unfinished burst is discarded, ``STATUS.RX_RESTART`` is set, and the new burst starts
   * - ``rx_start`` on a slot that the sequencer is processing
     - the whole burst is dropped, ``OVERRUN_COUNT`` is incremented and ``STATUS.OVERRUN`` set
   * - ``rx_start`` on a slot that holds a complete burst not yet taken
     - the waiting burst is lost and replaced, ``OVERRUN_COUNT`` is incremented and ``STATUS.OVERRUN`` set
   * - ``rx_start`` while memory BIST is requested or running
     - the burst is dropped and counted as an overrun

Burst processing
----------------

The sequencer takes the oldest complete burst when ``CONTROL.ENABLE`` and ``CONTROL.TRAIN_VALID`` are set and no
BIST is requested. The two bits gate the take only, so a burst in process finishes when they are cleared. Each
burst taken gets the next burst tag (0 for the first burst after ``rst_n``). It searches the 64 offset hypotheses,
estimates the channel and covariance on the training window, and then runs three passes. Each pass offers five tap
beats followed by the 156 whitened symbols on the vector link. After passes 0 and 1 it waits for that pass's 37
decision beats, re-estimates channel and covariance over the burst, and starts the next pass. Pass 2 takes no
decisions. The slot is released when the last beat of pass 2 is taken.

The arithmetic of the search, the estimates, the whitening filter and the rounding of every output is given in
the plan and is bit-exact with the reference model.

Vector link
-----------

A beat is transferred in a cycle in which ``eq_vec_valid`` and ``eq_vec_ready`` are both high. Once offered, a
beat stays valid and unchanged until it is taken, also across an abort. A pass is 161 beats: tap beats 0 to 4
with ``eq_vec_tap`` high, then symbols 0 to 155 with ``eq_vec_last`` high on symbol 155. ``eq_vec_pass`` and
``eq_vec_tag`` are constant over a pass.

A branch vector holds four complex 8-bit values, from the top: antenna 0 phase 0 in [63:48], antenna 0 phase 1
in [47:32], antenna 1 phase 0 in [31:16], antenna 1 phase 1 in [15:0]. In each 16-bit field I is in the upper
byte and Q in the lower byte, two's complement. A tap beat holds whitened tap l of the four branches in the
same format.

Decision link
-------------

A decision is a phase index k for the point exp(j k pi/8), with the modulation's rotation applied. Beat m
carries the decisions of symbols 4m to 4m+3, so a pass returns 37 beats (symbols 0 to 147). ``eq_dec_ready`` is
high whenever the core is out of reset, so every beat is taken, and taken beats are either accepted or
discarded.

A decision window opens when pass 0 or pass 1 starts, before its first tap beat is offered, and closes after 37
accepted beats or after an accepted beat with ``eq_dec_last`` high. Beats are numbered in arrival order. A beat is
accepted when the window is open, ``eq_dec_pass`` equals the current pass and ``eq_dec_tag`` equals the current
burst tag.

.. list-table:: Decision cases
   :header-rows: 1

   * - Case
     - Outcome
   * - beat outside a window, with another pass or another tag
     - discarded, ``DISCARD_COUNT`` incremented, ``STATUS.DEC_DISCARD`` set
   * - ``eq_dec_last`` on beat 0 to 35
     - window closes, the decisions not received count as absent and add nothing to G and C,
       ``STATUS.DEC_SHORT`` set
   * - 37th beat without ``eq_dec_last``
     - accepted, window closes
   * - no beat at all
     - the burst waits until the watchdog aborts it

The equalizer must abandon an unfinished pass when it sees a new burst tag or pass number on the vector link,
and must be reset with ``rst_n``.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack``, with ``reg_rdata`` valid for a read. The host then drops ``reg_req`` and the block drops
``reg_ack``. The request must stay stable from its rise until ``reg_ack`` rises. The core takes the request
about three ``clk`` cycles after it rises on ``host_clk`` and performs it only if the request is still high four
cycles later. It raises its acknowledge three cycles after a register access and four after a training memory
access, and the acknowledge takes two ``host_clk`` cycles back. A host that raises ``reg_req`` at a ``host_clk``
edge samples ``reg_ack`` high six or seven edges later, on register and ``TRAIN`` accesses alike. ``host_clk``
may stop while no access is in progress.

All registers are 32 bits at word addresses. Unlisted addresses read zero and ignore writes. Reserved bits read
zero.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CAPABILITY``
     - RO
     - see fields
     - [3:0] LANES, [11:4] offset grid size (64)
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [0] ENABLE, [1] PAGE (training page for the next burst), [2] TRAIN_VALID
   * - 0x002
     - ``MODULATION``
     - RW
     - 0
     - [3:0] one bit per slot, 0 GMSK, 1 8PSK
   * - 0x003
     - ``LOADING``
     - RW
     - 0x0000028F
     - [15:0] LOAD_R, covariance loading in units of 2^-16 of the trace; [31:16] LOAD_G, Gram loading
   * - 0x004
     - ``WATCHDOG``
     - RW
     - 0x00010000
     - [19:0] burst time limit in ``clk`` cycles
   * - 0x005
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky: [0] WDOG_ABORT, [1] PAGE_REFUSED, [2] BIST_REFUSED, [3] R_FLOOR, [4] G_KEPT, [5] OVERRUN,
       [6] DEC_DISCARD, [7] DEC_SHORT, [8] BIST_ABORT, [9] BURST_DONE, [10] RX_RESTART
   * - 0x006
     - ``STATE``
     - RO
     - 0
     - [0] BUSY, a burst in process (0 during BIST), [1] BIST_RUNNING, [5:2] COMPLETE, one bit per slot, set
       when its burst is complete and cleared when the slot is released or the burst is lost
   * - 0x007
     - ``RESULT``
     - RO
     - 0
     - last finished burst: [5:0] winning hypothesis, [7:6] slot, [9:8] tag, [10] R floor, [11] G kept
   * - 0x008
     - ``BURST_CYCLES``
     - RO
     - 0
     - [15:0] ``clk`` cycles from take to release of the last finished burst, [31:16] largest since reset,
       both saturating at 0xFFFF
   * - 0x009
     - ``OVERRUN_COUNT``
     - RO, write clears
     - 0
     - [15:0] bursts dropped or replaced in the burst reception cases, saturating
   * - 0x00A
     - ``DISCARD_COUNT``
     - RO, write clears
     - 0
     - [15:0] decision beats discarded, saturating
   * - 0x00B
     - ``BURST_COUNT``
     - RO
     - 0
     - [15:0] bursts finished, wrapping
   * - 0x010
     - ``BIST_CONTROL``
     - RW
     - 0
     - write [0] = 1 requests BIST and clears DONE and PASS, ignored while BIST is requested or running;
       read [0] REQUESTED (until done), [1] DONE, [2] PASS
   * - 0x011
     - ``BIST_FAIL``
     - RO
     - 0
     - [12:0] one fail bit per macro
   * - 0x012
     - ``BIST_FIRST``
     - RO
     - 0
     - first failure: [7:0] address, [11:8] macro index, [31] valid
   * - 0x800 to 0x87F
     - ``TRAIN``
     - RW
     - none
     - training memory, word w at 0x800 + 2w (bits [31:0]) and 0x801 + 2w (bits [63:32])

A burst is finished when its slot is released after pass 2. An aborted burst sets no ``STATUS.BURST_DONE``
and changes none of ``RESULT``, ``BURST_CYCLES`` and ``BURST_COUNT``. A write of ``LOADING`` while a burst is
in process may apply to any of that burst's later solves. The ``WATCHDOG`` limit is compared every cycle, so a
new value applies at once to the burst in process.

A write to ``0x800 + 2w`` goes to a holding register, which keeps its value through ``rst_n``. A write to
``0x801 + 2w`` writes the holding register and the new data to word w as one 64-bit word. A read of either half
reads the word from the memory. The macro index of ``BIST_FAIL`` and ``BIST_FIRST`` is, in order: burst banks
antenna 0 and 1 of slot 0, then of slots 1, 2 and 3 (0 to 7), whitened banks of slots 0 to 3 (8 to 11), and the
training memory (12).

Training memory
---------------

The training memory holds two pages of 32 words, page p at words 32p to 32p+31. The host writes the idle page,
sets ``CONTROL.PAGE``, and sets ``CONTROL.TRAIN_VALID`` once both pages it uses are loaded.

.. list-table:: Page layout
   :header-rows: 1

   * - Word
     - Contents
   * - 0, 1
     - GMSK training: symbol 61+j in bits [4j+3:4j] of word 0 (j 0 to 15), symbols 77 to 86 in word 1
   * - 2, 3
     - 8PSK training, same layout
   * - 4 to 16
     - GMSK inverse Gram matrix, entry 5l+m in word 4 + (5l+m)/2, bits [31:0] for an even entry and [63:32] for
       an odd one, I in the upper 16 bits and Q in the lower, signed, scaled by 2^18
   * - 17 to 29
     - 8PSK inverse Gram matrix, same layout
   * - 30, 31
     - unused

A page is in use while a burst that latched it is processed, and while such a burst is being received or waits
with ``CONTROL.TRAIN_VALID`` set. A burst taken after the host sets ``TRAIN_VALID`` therefore uses the page as
the host loaded it.

.. list-table:: Training memory cases
   :header-rows: 1

   * - Case
     - Outcome
   * - register access and a lane read in the same cycle
     - the register access goes first and the lanes stall one cycle; results are unchanged
   * - write to either half of a word of a page in use
     - refused, the word is unchanged, ``STATUS.PAGE_REFUSED`` set; the holding register keeps its value
   * - any access while BIST is requested or running
     - refused, reads return zero, ``STATUS.BIST_REFUSED`` set

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL[0]`` requests BIST. The sequencer aborts the burst in process, if any
(``STATUS.BIST_ABORT``). BIST starts once the burst being received is complete or is ended by an ``rx_start``,
which is dropped and counted like any burst during BIST. It runs March C- on all 13 macros, one after another,
and reports a fail bit per macro and the first failing address. BIST leaves every macro's contents undefined, so
it clears the complete flags of all slots, and these bursts are not counted in ``OVERRUN_COUNT``. It clears
``CONTROL.TRAIN_VALID`` when it ends, so a 1 written during BIST does not last. No burst is taken until the host
has reloaded the training memory and set ``TRAIN_VALID`` again, and a burst that completes in the meantime is
processed with the reloaded page. While BIST is requested or running, new bursts are dropped and counted,
decision beats are discarded and counted, and the registers other than ``TRAIN`` work as usual.

Watchdog and aborts
-------------------

A burst that has not finished ``WATCHDOG`` cycles after it was taken is aborted. The slot is released, its
complete flag cleared, and ``STATUS.WDOG_ABORT`` set. A vector beat already offered stays valid until it is
taken, and no further beat of that burst is offered. Its decision window closes. An abort for BIST behaves the
same way.

Resets
------

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Port
     - ``rst_n`` low
     - ``host_rst_n`` low
   * - antenna streams
     - ignored; reception restarts at the next ``rx_start`` after reset
     - unaffected
   * - vector link
     - ``eq_vec_valid`` low at once; any pass in progress is lost
     - unaffected
   * - decision link
     - ``eq_dec_ready`` low at once
     - unaffected
   * - register port
     - the handshake is not reset, so ``reg_ack`` never falls while ``reg_req`` is high and every request is
       acknowledged once; a request that the core has not acknowledged when ``rst_n`` falls, or that is raised
       while it is low, is performed after the core leaves reset, also if it was performed just before, and then
       acknowledged; core registers return
       to their reset values, the training memory keeps its contents and completes an access in progress, and
       ``TRAIN_VALID`` is cleared
     - ``reg_ack`` low at once; a request in progress is dropped by the core if it has not been performed, and
       completes in the core if it has; after reset the block waits for its own acknowledge to fall before it
       takes the next request
   * - memories
     - all bursts are lost
     - unaffected

The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises. ``eq_dec_ready`` rises at the
third edge, so the first decision beat is taken at the fourth, and no port takes or offers anything at an
earlier edge. An access in the first cycle after either reset ends is handled normally. The core half of the
register port is reset by ``host_rst_n`` through a synchronizer on ``clk``, so ``clk`` must run for at least
three cycles while ``host_rst_n`` is low.

Contention
----------

The tables above give the outcome where two requests meet on one resource. The following events can also meet
within a few cycles:

* an ``rx_start`` and the take, release or abort of its slot
* an ``rx_start`` and a write of ``CONTROL.PAGE`` or ``MODULATION``
* an ``rx_start`` and a BIST request or the end of BIST
* a decision beat and the opening or closing of its window
* a ``TRAIN`` write and a change of its page's use
* a W1C or counter clear and the event that it records

Where two of these events meet within a few cycles, the order is free, and the outcome is that of one of the two
orders.

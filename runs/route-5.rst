Route 5: the two-pass ECO, to sign-off
=======================================

Commit 140e16a, in a second work tree with its own build folder. Synthesis to detailed routing were taken
from route-4's build (``route-4.rst``): the inputs of those stages have the same content at 140e16a, which
changes only ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/finish.tcl`` and the Makefile's ECO rules.
The stamps from route-4 were kept for those stages, so ``make`` began at the ECO. The ECO's two passes,
the final views and the GDS ran by ``make gds THREADS=6``; sign-off by ``make signoff RECORD=1 THREADS=8``,
which reran no stage. The RTL is that of commit d9482fd (RTL freeze).

Stage times at 6 threads (end of each stage's log): extraction 1 minute, first ECO pass 3, its routing 36,
extraction 1, second pass 3, its routing 38, final views 1, GDS 2.

What changed against route-4
----------------------------

- Net repair in the ECO takes its buffers from ``sg13g2_buf_4`` up.
- A second ECO pass (``make eco2``) on the first pass's routed result and its own extraction: clock-pin
  buffers, net repair, sizing and hold rounds again; the reset delay cells are not repeated.
- The final views read the second pass's database.

First ECO pass
--------------

On route-4's routed extraction (``eco_timing.txt``): setup -1.92 ns, total -106.0 ns, hold -0.17 ns.
15 register clock pins got a buffer each. Net repair: -1.95 ns, -135.4 ns. Sizing resized 259 cells:
-0.61 ns, -47.9 ns. One delay cell before each reset synchronizer's two stages; hold rounds put in 309, 60
and 15 delay cells. 446 new cells, 265 resized; 1,456 nets routed again. Detailed routing ended with no
violation; the antenna round found 29 nets and put in 68 diodes; detailed routing again ended with no
violation, with 2 antenna nets left.

Second ECO pass
---------------

On the first pass's routed extraction (``eco2_timing.txt``): setup -1.30 ns, total -78.0 ns, hold
-0.10 ns. The worst path is route-4's ``u_white_mem.u_bank_s2.wdata_q[18]``, which the first pass had
timed at about -0.6 ns on global-route estimates; the worst hold is again
``u_burst_mem.u_bank_a0_s3.u_macro/A_DIN[11]``. 4 register clock pins got a buffer each. Net repair:
-1.37 ns, -97.5 ns. Sizing resized 72 cells: -0.62 ns, -47.5 ns. Hold rounds put in 67 and 4 delay
cells. 82 new cells, 61 resized; 259 nets routed again. Detailed routing ended with no violation; the
antenna round found 7 nets and put in 29 diodes; detailed routing again ended with no violation, and no
antenna net was left (``eco2_antennas.txt``).

Final views
-----------

From the final extraction with sign-off's scaling (``final_timing.txt``): setup -0.62 ns, total -47.7 ns,
all of the ten worst endpoints in the whitening unit (``sweep_y_flat``, ``a_v_re``, ``b_v_re``,
``c_v_first``, ``c_v_second``, ``a_v_im``); hold -0.03 ns on ``u_eq_port.fifo_data[153]``, the only
endpoint under zero. Design area 3,387,936 um2, 52% of the core.

The whitening paths are logic, not wire: from ``u_whiten.sample_gate`` through the derotation's sample
select and its two Booth-recoded products, 48 cells deep, most of them ``nand2_2`` on small loads (route-4's
path through ``sweep_y_flat[25]`` is the same). The RTL keeps the derotation without a pipeline register
so that the read-to-write loop fits ten cycles (``rtl/cfe_whiten.sv``, derotation); sizing cannot take
0.6 ns out of it.

Sign-off
--------

``make signoff RECORD=1 THREADS=8`` started ``signoff run`` at 06:31 UTC, with no other build running. By
06:46 it had printed: lock, design, structure (7 of 7), bench (13 of 13), equiv (6 of 6), coverage,
crossings (9 of 9), gatesim (18 of 18) and mutants pass; size is open (123,961 logic cells against 93,000);
antenna passes its own item, with no net over the ratio, and fails only on its stale pending row from
route-3.

# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-9](runs/route-9.png)

The picture is the final layout of run route-9: burst banks in four face-to-face pairs with 120 um channels in
the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north edge
and the empty keep-out in the north-east corner.

## Status

The design is not signed off. Its latest runs:

- Route-11 (`runs/route-11.rst`): route-10's routed database, then the ECO script of commit c2cd502 from the ECO on, which
  adds useful skew to the whitening pipeline's clock gates. When this was committed it was in the second ECO pass's routing,
  with no final views and no sign-off yet. After sizing, the second pass read -0.46 ns and -23.40 ns on the
  routed extraction of the first (route-9: -0.65 ns, -44.0 ns), with the derotation at -0.44 ns and hold
  mended by 42 delay cells.
- Route-10 (`runs/route-10.rst`): a clean checkout of e124e91 at 7 threads. It matched route-9 to the last
  digit up to detailed routing, and its first ECO pass placed the buffer beside the driver of all 68 split
  nets. It was stopped in that pass's routing to give route-11 the cores.
- Route-9 (`runs/route-9.rst`): a clean checkout of commit 5cfba86, built by `make signoff RECORD=1
  THREADS=8` from synthesis to the GDS in 2 h 52 min, `signoff` in every mode at every corner in 37 min,
  and the own checks. SIGNOFF FAIL: the two failed checks, antenna and drc, failed because their pending
  rows had nothing left under them (the rows are removed); size, slack and electrical stay open. Every own check passes, the insertion
  delay now among them (2.954 ns against 3.0 ns).
- Route-8 (`runs/route-8.rst`): a clean checkout of 604eb60 to detailed routing, then fafc289 from the ECO
  on, at 5 threads. It first showed the kit's main DRC deck and the antenna check clean, with the power
  grid's overlapping TopVia1 arrays removed and two antenna rounds.

The figures below are route-9's unless a row names another run; `runs/signoff.csv` is route-9's record.
Three ECO changes came after route-9 and no sign-off has judged them yet: the buffer beside the driver of
a split net, which route-9 did not place (a naming error), the delay cells barred from net repair, and the
useful skew in the whitening pipeline.

**RTL freeze** is declared at commit d9482fd, the last change to `rtl/`. All figures here come from the RTL
as it stands there. From here on an RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-9 |
| line and branch coverage | 90% | 98.4% lines, 97.5% branches | signoff `coverage`, commit c5fcd12 (RTL of d9482fd); passes again in route-9 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | signoff `mutants`, commit c5fcd12; passes again in route-9 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | bench `workload`, run route-1 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 123,961 at two lanes | signoff `size`, run route-9 |
| die, core | outline 3:2 | die 3,186.72 x 2,124.36 um (6.77 mm2, 3:2), core 3,146.40 x 2,079.00 um (6.54 mm2) | signoff figures, run route-9 |
| utilization outside the keep-out and halos | 53% planned | 48.4% | `check-utilization`, run route-9 |
| setup slack, slow | not negative | -0.648 ns in `func` on the whitening derotation (`u_whiten.sample_gate` to `b_v_re[7]`), 165 endpoints, -43.62 ns in all; -0.750 ns in `mbist` (`u_mbist.bist_addr[4]` to burst bank a0_s0's `addr_q[4]`, through two delay cells that net repair took as fanout buffers); route-7: -0.758 ns, 192 endpoints, -54.83 ns | signoff `slack`, run route-9 |
| hold and removal | not negative | pass in every mode, worst +0.033 ns at the fast corner; no removal miss | signoff `slack`, run route-9 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | from sign-off's extraction: burst banks 0.88 to 1.11 ns, training memory 1.22 ns, whitened banks 1.29 to 1.37 ns | `check-insertion-delay`, run route-9 |
| clock insertion delay | at most 3.0 ns at the slow corner | 2.954 ns to the latest of 13,858 sinks (route-8: 3.330 ns) | `check-insertion-delay`, run route-9 |
| clock-pin slew | 150 ps | passes | signoff `clocks`, run route-9 |
| slew, capacitance | the library's limits | at the slow corner 5 pins over slew (2.765 ns against 2.507 ns, on the two buffers that split `place55555`'s loads) and 9 drivers over capacitance (worst `place55555/X`, an `sg13g2_buf_1`, 427.4 fF against 300 fF); no macro pin | signoff `electrical`, run route-9 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-9 |
| supply and clock-trunk current | 60% of the LEF limit | supply: worst 0.639 of the derated limit (a Metal1 rail) at 1.25 times 72.53 mW; clock trunk 0.32 | `check-supply-em`, `check-clock-trunk-em`, run route-9 |
| routing | clean | clean | signoff `routing`, run route-9 |
| antenna | ratio 200 | clean (route-7: one net at 215.0) | signoff `antenna`, runs route-8 and route-9 |
| LVS | clean | clean (the kit's macros as black boxes) | signoff `lvs`, run route-9 |
| DRC | clean | clean in the kit's main deck (route-7: 18 TV1.a); the extra decks are not run, as the release bar leaves them out above 10,000 cells | signoff `drc`, runs route-8 and route-9 |
| scan chains | 8, balanced within one flop | 8 chains of 1,739 and 1,740 flops; shift, four-state reset and memory BIST pass on the final netlist | own checks, run route-9 |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. The block is four times its planned cell count and over the 93,000 logic cells that synthesis may
  hold; `runs/synth-lanes.rst` gives the causes.
- Setup, derotation. The whitening unit's derotation misses by 0.648 ns in route-9: 48 cells of logic from
  the sample select through two Booth-recoded products, with no pipeline register so that the read-to-write
  loop fits ten cycles. Every launch point of its cone (sample select, burst read register, phasor digits,
  held word) arrives within 0.05 ns of the worst. The logic alone meets the period (0.76 ns of slack on
  the synthesized netlist); the cone also crosses about 700 um between the read register by the burst
  column and its capture registers. The ECO now delays the clocks of the pipeline's later stages, which
  have slack at their outputs: in route-11's first pass the derotation read -0.48 ns after sizing against
  -0.65 ns without (route-10), the operand registers' clock being held to +0.19 ns by half their slack
  difference. The rest needs the unit's loop, pipelining or placement to change; an RTL change under the
  freeze would have these reports as its reason. It has not been made.
- Setup, BIST address. -0.750 ns in `mbist` through two `sg13g2_dlygate4sd3_1` that the ECO's net repair
  took as fanout buffers (38 such cells in route-9's netlist). The ECO now bars the delay cells from net
  repair; no sign-off has judged it yet.
- Electrical. 5 pins over slew and 9 drivers over capacitance in route-9, on nets that the ECO split in two:
  the buffer beside their driver was meant to take the two halves but was not placed (a naming error,
  `runs/route-9.rst`). Mended: the first ECO pass of route-10 and route-11 placed it at all 68 split nets.
  No sign-off has judged it yet.
- Integration views. `make views` writes the abstract LEF, a Liberty model and SPEF for each corner, an SDC
  for each mode, the netlist and the GDS, and `make check-views` judges them (`doc/integration.rst`).
  No final database has been through them yet; their bad case passes in `make ci`.
- DRC extra rules. The kit's extra decks are not run (`decks.extra_rules = false`); in route-5 two of them
  had not ended after three hours.

Closed since route-7: the insertion delay (2.954 ns, with each SRAM trunk on its own root buffer and the
clock gates clustered within 200 um), the 18 TV1.a of the power grid, and the antenna net (two rounds of
diodes).

## Using it

The project needs the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed
off), OpenROAD, Yosys with `read_slang`, Icarus Verilog 13 or later, Verilator 5, KLayout with its Python
module, GNU make, and Python 3 with NumPy and pytest. IHP SG13G2 is read from `$PDK_ROOT`, and the platform
files from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench and mutants, the flow through placement, the floorplan and scan check, the early sign-off run, and the bad cases of the own checks |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `eco2`, `finish`, `gds` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cfe.toml` in every mode at both corners and the own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make views`, `make check-views` | the views for chip integration in `build/flow/views/` (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode) from the final database, and their check; `doc/integration.rst` describes them |
| `make route-probe` | global routing of the placement alone, with an overflow map |
| `make picture`, `make picture-final` | the placement and the final layout as PNG |
| `make lanes-study` | synthesis at two to five lanes, cells per unit |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.hex` |

`make signoff` takes about 3 h 45 min at 8 threads from a clean checkout (route-9: 2 h 52 min to the GDS
with a second build beside it, 37 min of `signoff`, 17 min of own checks). With the extra decks it needed about 30 GB of memory (route-5); run nothing large beside it, since route-4's was killed by the kernel
with another build's ECO running.

`make signoff` runs these own checks after `signoff` and lists each verdict in `build/signoff/own.txt`:

| Check | What it judges |
|---|---|
| `check-floorplan-final` | outline, macro places, halos, keep-out, supply taps and the scan chains on the final layout |
| `check-utilization` | cell area over the core outside the keep-out and the macro halos |
| `check-insertion-delay` | clock latency to every sink at the slow corner from the sign-off parasitics, at most 3.0 ns |
| `check-clock-trunk-em` | current in every clock-trunk segment from its extracted load at 136.5 MHz, against 60% of the LEF's DC limit |
| `check-supply-em` | current in every supply segment from the drop analysis at 1.25 times the workload power, against 60% of the LEF's DC limit |
| `check-scan-shift` | a pattern shifted through all eight chains of the final netlist |
| `check-four-state` | no control output unknown after reset, in a four-state simulation of the final netlist |
| `check-bist-netlist` | memory BIST on the final netlist, clean and with a planted fault in one and in all 13 macros |

`make check-physical-bad`, `make check-gate-bad` and `make check-views-bad` run each own check on planted bad
inputs in `tests/cases/` and pass only when every one is refused.

`build/` is a scratch folder that `make` fills from committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cfe.sv` |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated burst cases and the own checks' bad cases |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist`, and the flow's |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and final views |
| `checks/` | own physical and gate-level sign-off checks |
| `signoff/` | `signoff` configuration, the specification's limits and the pending list |
| `doc/` | plan (the specification), interface, design review and integration notes |
| `runs/` | run table, run records and the sign-off figures |

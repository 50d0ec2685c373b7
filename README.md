# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-5](runs/route-5.png)

The picture is the final layout of run route-5: burst banks in four face-to-face pairs with 120 um channels in
the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north edge
and the empty keep-out in the north-east corner.

## Status

The design is not signed off. The figures below come from run route-5 (`runs/route-5.rst`) at commit
140e16a: the RTL of d9482fd through scan, the clock tree, global and detailed routing, the two-pass routed
ECO, the final views and the GDS, into a full `signoff` run in every mode at every corner
(`make signoff RECORD=1`; its stages to detailed routing are route-4's, whose inputs have the same content).
That sign-off run was still going when this was written: its items so far are in `runs/route-5.rst`.

Run route-4 (`runs/route-4.rst`, a clean checkout: stages to detailed routing at 9458cf0, the ECO and after at
16ef573) reached the GDS, but its sign-off
run was killed by the kernel for want of memory twelve minutes in, with no verdict; its own checks ran.
Route-3's sign-off stopped with its machine (`runs/route-3.rst`).

**RTL freeze** is declared at commit d9482fd, the last change to `rtl/`. All figures here come from the RTL
as it stands there. From here on an RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-5 |
| line and branch coverage | 90% | 98.4% lines, 97.5% branches | signoff `coverage`, commit c5fcd12 (RTL of d9482fd); passes again in route-5 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | signoff `mutants`, commit c5fcd12; passes again in route-5 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | bench `workload`, run route-1 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 123,961 at two lanes | signoff `size`, run route-5 |
| die, core | outline 3:2 | die 3,186.72 x 2,124.36 um (6.77 mm2, 3:2), core 3,146.40 x 2,079.00 um (6.54 mm2) | runs route-1 to route-5 |
| utilization outside the keep-out and halos | 53% planned | 48.5% | `check-utilization`, run route-4 |
| setup slack, slow | not negative | -0.624 ns, 180 endpoints, -47.69 ns in all, in the whitening unit's derotation (`u_whiten.sample_gate` to `sweep_y_flat[25]`); the flow's final report reads -0.62 ns | signoff `slack`, run route-5 |
| hold and removal | not negative | hold -0.025 ns at the fast corner on one endpoint, in every mode; no removal miss (route-3's -0.039 ns in `shift` is mended by the ECO's reset delay cells) | signoff `slack`, run route-5 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | from sign-off's extraction: burst banks 0.90 to 1.07 ns, training memory 1.41 ns, whitened banks 1.47 to 1.54 ns | `check-insertion-delay`, run route-4 |
| clock insertion delay | at most 3.0 ns at the slow corner | 3.390 ns to the latest register sink, median 2.852 ns, 1,129 sinks over 3.0 ns | `check-insertion-delay`, run route-4 |
| clock-pin slew | 150 ps | passes (route-3: 228.5 ps on 7 registers; the ECO now buffers every register clock pin over 0.15 ns at the slow corner, 19 in route-5) | signoff `clocks`, run route-5 |
| slew, capacitance | the library's limits | 36 pins over slew (worst 1.034 ns on a burst macro's address), 39 over capacitance (worst 148.1 fF on its data out) at the slow corner | signoff `electrical`, run route-5 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-5 |
| supply and clock-trunk current | 60% of the LEF limit | clock trunk 0.35 of the derated limit; supply current not judged, for want of a finished sign-off report | `check-clock-trunk-em`, `check-supply-em`, run route-4 |
| routing | clean | the router counts no violation after either ECO pass, but sign-off finds `clk_trunk` and `clk_trunk_burst` open, with 6 minimum-area errors on them | signoff `routing`, run route-5 |
| antenna | ratio 200 | no net over | signoff `antenna`, run route-5 |
| LVS | clean | the same two trunk nets open (3 and 4 pieces); the rest matches | signoff `lvs`, run route-5 |
| DRC | clean | not finished when this was written; its ended deck runs report 18 TV1.a (TopVia1 cuts 0.42 x 0.435 um at the core's west and east edges, at the macro rows) and 6 minimum-area errors on the open trunk nets | signoff `drc`, run route-5 |
| scan chains | 8, balanced within one flop | 8 chains of 1,739 and 1,740 flops; shift, four-state reset and memory BIST pass on the final netlist | own checks, run route-4 |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. The block is four times its planned cell count and over the 93,000 logic cells that synthesis may
  hold; `runs/synth-lanes.rst` gives the causes.
- Setup. The whitening unit's derotation misses by 0.62 ns: 48 cells of logic from the sample select
  through two Booth-recoded products, with no pipeline register so that the read-to-write loop fits ten
  cycles. Sizing cannot take it out; the unit's loop and pipelining must change, which is an RTL change
  under the freeze, with `runs/route-5.rst` as its reason. It has not been made.
- Clock. The latest register sink is 3.390 ns from the pin at the slow corner, over the 3.0 ns limit, and the
  whitened banks are clocked 1.5 ns ahead of their registers where about 1.0 ns is planned. A tree with a
  root buffer of its own beside the pin and repeaters 600 um apart shortened the latency by about 0.5 ns but
  cost 0.8 ns of setup after the ECO (`runs/README.rst`, trials).
- Trunk nets. The ECO's routing session rips up `clk_trunk` and `clk_trunk_burst`, puts 26 antenna diodes
  on them and leaves them open (LVS, parasitics, routing). Their wires are whole in the ECO's edited
  database and in route-3, whose ECO edited and routed in one session; the cause is not found yet
  (`runs/route-5.rst`, trunk nets).
- Electrical. 36 pins over slew and 39 over capacitance at the slow corner, most on burst bank a0_s3's
  address and data-out pins (1.034 ns against 0.595 ns; 148 fF against 64 fF), which the ECO's net repair
  left as they were.
- Hold. One endpoint at -0.025 ns at the fast corner (`u_eq_port.fifo_data[153]`).
- Power grid. The DRC deck runs that ended report 18 TopVia1 cuts of the wrong size (0.42 by 0.435 um) at
  the core's west and east edges, at the heights of the macro rows; `signoff grid` passes.
- Sign-off. No run has yet reached a verdict: route-3's stopped with its machine, route-4's was killed for
  want of memory, route-5's is the one above. DRC, goals and the supply-current check wait on it.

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
| `make route-probe` | global routing of the placement alone, with an overflow map |
| `make picture`, `make picture-final` | the placement and the final layout as PNG |
| `make lanes-study` | synthesis at two to five lanes, cells per unit |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.hex` |

`make signoff` needs about 30 GB of memory at 8 threads (route-5: 12.9 GB for `signoff` itself and
15.4 GB for its DRC deck runs at once); run nothing large beside it, since route-4's was killed by the kernel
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

`make check-physical-bad` and `make check-gate-bad` run each own check on planted bad inputs in
`tests/cases/` and pass only when every one is refused.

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
| `doc/` | plan (the specification), interface and design review |
| `runs/` | run table, run records and the sign-off figures |

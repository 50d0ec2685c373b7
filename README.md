# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-11](runs/route-11.png)

The picture is the final layout of run route-11: burst banks in four face-to-face pairs with 120 um channels
in the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north
edge and the empty keep-out in the north-east corner.

## Status

The design is not signed off: `signoff` reads SIGNOFF OPEN, with size, slack and electrical open and every
other check passing. Its latest runs:

- Route-12 (`runs/README.rst`): a clean checkout of e62fbde, switched to b8a0899 while its clock tree
  was repaired (the two differ only in `flow/eco.tcl`, which no stage before the ECO reads), at 8
  threads. It carries the lane energy sum as one carry-save tree, the ECO's 2% limit margin and an
  earlier clock for the derotation's launch registers. It was in the clock tree stage when this was
  committed, and has no figures past placement yet.
- Route-11 (`runs/route-11.rst`): route-10's routed database (a clean checkout of e124e91), then the ECO
  script of c2cd502 from the ECO on, with `make signoff RECORD=1`. SIGNOFF OPEN: size, slack and
  electrical open; every other check and every own check passes. The figures below are route-11's unless
  a row names another run, and `runs/signoff.csv` is its record.
- Route-9 (`runs/route-9.rst`): a clean checkout of 5cfba86, built by `make signoff RECORD=1 THREADS=8`
  from synthesis to the GDS in 2 h 52 min, `signoff` in 37 min and the own checks in 17 min.

**RTL freeze** is declared at commit d9482fd. One RTL change has been made since, with a report as its
reason: e62fbde rewrites the lane's energy step (route-11's worst path, -0.458 ns at sign-off) as one
carry-save tree; `make lane-energy-test` checks it against the 24-bit square for every input, the bench
passes, and coverage and mutants pass on it (a run of `signoff --only coverage,mutants` on e62fbde). No
sign-off has judged a layout of it yet. Figures from route-11 and earlier come from the RTL of d9482fd.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-11 |
| line and branch coverage | 90% | 98.4% lines, 97.5% branches | signoff `coverage`, commit c5fcd12 (RTL of d9482fd); passes again in route-11 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | signoff `mutants`, commit c5fcd12; passes again in route-11 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | signoff `goals`, run route-11 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 123,961 at two lanes; 124,734 with e62fbde's lanes | signoff `size`, run route-11; synthesis of route-12 |
| die, core | outline 3:2 | die 3,186.72 x 2,124.36 um (6.77 mm2, 3:2), core 3,146.40 x 2,079.00 um (6.54 mm2) | signoff figures, run route-11 |
| utilization outside the keep-out and halos | 53% planned | 48.4% | `check-utilization`, run route-11 |
| setup slack, slow | not negative | -0.458 ns in `func` and in `mbist`, on the lane 1 energy sum (`half_value[12]` to `energy[28]`), 137 endpoints, -23.92 ns in all; then the whitening derotation at -0.40 to -0.44 ns (route-9: -0.648 ns, 165 endpoints, -43.62 ns; -0.750 ns in `mbist`) | signoff `slack`, run route-11 |
| hold and removal | not negative | pass in every mode, worst +0.039 ns (`shift`, fast corner); no removal miss | signoff `slack`, run route-11 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | from sign-off's extraction: burst banks 0.90 to 1.12 ns, training memory 1.22 ns, whitened banks 1.25 to 1.32 ns | `check-insertion-delay`, run route-11 |
| clock insertion delay | at most 3.0 ns at the slow corner | 2.955 ns to the latest of 13,858 sinks | `check-insertion-delay`, run route-11 |
| clock-pin slew | 150 ps | passes | signoff `clocks`, run route-11 |
| slew, capacitance | the library's limits | one pin over capacitance at the slow corner: burst bank a1_s3's `A_DOUT[45]`, 64.67 fF against 64 fF; no slew miss (route-9: 5 pins over slew, 9 drivers over capacitance) | signoff `electrical`, run route-11 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-11 |
| supply and clock-trunk current | 60% of the LEF limit | supply: worst 0.639 of the derated limit (a Metal1 rail) at 1.25 times 72.53 mW; clock trunk 0.32 | `check-supply-em`, `check-clock-trunk-em`, run route-11 |
| routing | clean | clean | signoff `routing`, run route-11 |
| antenna | ratio 200 | clean | signoff `antenna`, run route-11 |
| LVS | clean | clean (the kit's macros as black boxes) | signoff `lvs`, run route-11 |
| DRC | clean | clean in the kit's main deck; the extra decks are not run, as the release bar leaves them out above 10,000 cells | signoff `drc`, run route-11 |
| scan chains | 8, balanced within one flop | 8 chains of 1,739 and 1,740 flops; shift, four-state reset and memory BIST pass on the final netlist | own checks, run route-11 |
| integration views | readable, consistent with the layout | `make check-views` passes on route-11's final database: 249 ports alike in every view, outline 3,186.720 x 2,124.360 um | `doc/integration.rst` |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. The block is four times its planned cell count and over the 93,000 logic cells that synthesis may
  hold. `runs/synth-lanes.rst` gives the causes. `runs/synth-mapping.rst` shows that mapping alone cannot
  close it: mapping with area recovery gives 98,958 cells but takes the whitening unit to -0.37 ns on
  the synthesized netlist, and a mixed mapping (106,476 cells) put the solver's store read at -2.53 ns
  after placement. The unit architecture must change.
- Setup. Route-11's worst paths are the lane energy sums (-0.458 ns) and the whitening derotation with
  the held samples behind it (-0.40 to -0.44 ns). The energy sum ran through a square written as twelve
  chained additions; e62fbde makes it one carry-save tree (1.73 ns of slack on the synthesized netlist
  against 1.22 ns). The derotation's misses start at the sample select and the phasor's recoded digits,
  whose inputs have 4.3 to 6.3 ns of slack; b8a0899's ECO gives them an earlier clock from higher up
  their trees (on route-11's routed database before sizing: `b_v_re` -0.13 ns against -0.63 ns, the held
  samples -0.24 ns). Route-12 runs both; no sign-off has judged them.
- Electrical. The last pin over its limit in route-11 was a macro output at 64.67 fF against 64 fF, which
  the flow's timer read but did not count: it counts no capacitance miss under 1 fF. Since e62fbde the ECO
  counts a pin within 2% of its limit; on route-11's final database that picks this pin and four more.
- DRC extra rules. The kit's extra decks are not run (`decks.extra_rules = false`); in route-5 two of them
  had not ended after three hours.
- Route-12's placement reads -2.15 ns on the re-estimation's rotation (`u_reest.fine_im`), which was not
  among route-11's worst at that stage; whether it survives the tree and the ECO is not known yet.

Closed: the insertion delay (route-9, and 2.955 ns in route-11 with the skew cells), the 18 TV1.a of the
power grid and the antenna net (route-8), the BIST address path in `mbist` (route-11: the delay cells
barred from net repair) and the drivers over slew and capacitance behind split nets (route-11: the buffer
beside the driver of every split net). The integration views have been built and checked on route-11's
final database (`make views` and `make check-views`, run with `make -o` on a copy of its final files);
they are not part of `make signoff`.

## Using it

The project needs the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed
off), OpenROAD, Yosys with `read_slang`, Icarus Verilog 13 or later, Verilator 5, KLayout with its Python
module, GNU make, and Python 3 with NumPy and pytest. IHP SG13G2 is read from `$PDK_ROOT`, and the platform
files from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the lane energy check and its bad case, `signoff` lock, design, bench, coverage and mutants, the flow through placement, the floorplan and scan check, the early sign-off run, and the bad cases of the own checks |
| `make lane-energy-test`, `make lane-energy-bad` | the lane's energy step against the 24-bit square for every 13-bit input (Verilator), and the same with a planted fault, which must be refused |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `eco2`, `finish`, `gds` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cfe.toml` in every mode at both corners and the own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make views`, `make check-views` | the views for chip integration in `build/flow/views/` (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode) from the final database, and their check; `doc/integration.rst` describes them |
| `make route-probe` | global routing of the placement alone, with an overflow map |
| `make picture`, `make picture-final` | the placement and the final layout as PNG |
| `make lanes-study` | synthesis at two to five lanes, cells per unit |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.hex` |

`make signoff` takes four to six hours at 8 threads from a clean checkout (route-9: 2 h 52 min to the GDS
with a second build beside it, 37 min of `signoff`, 17 min of own checks; route-11's two ECO passes alone
took 2 h 55 min at 7 threads, with more cells to route again). With the extra decks it needed about 30 GB of memory (route-5); run nothing large beside it, since route-4's was killed by the kernel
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

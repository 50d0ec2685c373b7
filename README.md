# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-14](runs/route-14.png)

The picture is the final layout of run route-14: burst banks in four face-to-face pairs with 120 um channels
in the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north
edge and the empty keep-out in the north-east corner.

## Status

The design is not signed off. `signoff` reads SIGNOFF FAIL on route-14, the latest run: size, slack and
clocks are open, `rtl` and `electrical` fail only because nothing fails under their pending rows any more
(both closed, rows removed), and `check-insertion-delay` fails by 48 ps. Its runs:

- Route-14 (`runs/route-14.rst`): a clean checkout of 2ece49b to the routed database, then fd91ed1, which
  changes only `flow/eco.tcl`, from the first ECO pass on. The figures below are route-14's unless a row
  names another run or commit, and `runs/signoff.csv` is its record.
- Route-13 (`runs/route-13.rst`): SIGNOFF FAIL on d74a925, with `rtl` and `clocks` failing.

The main branch has moved on since route-14 and has not been routed: the flow fixes of 4ffa915 and 55b82bb
(the burst read register joins the early launch clock; registers on port paths keep their clock), the area
work of 2a8ef88 (90,090 logic cells at synthesis against route-14's 104,566), two bench tests, and the
floorplan fix of 5b74558: rows now stop 1 um short of the keep-out. On 2a8ef88 the keep-out's lower edge
fell on a VDD followpin, which pdngen leaves out under the keep-out's Metal1 obstruction, and `make ci`
failed at placement with 42 cells that had no supply (PSM-0069). Placement and its checks pass in every
mode with the fix.

**RTL freeze** is declared at commit d9482fd. Every RTL change since has a report as its reason:

- e62fbde: the lane's energy step as one carry-save tree (route-11's worst path); `make lane-energy-test`
  checks it against the 24-bit square for every input.
- d74a925: the architecture of the solver, whitening, covariance, re-estimation and lane units, for
  route-11's size check (`runs/synth-area.rst`).
- 4ba47db: register names for route-13's `rtl` check (packed stage registers in the whitening lookup, no
  lane product register that the sign rows fix at one).
- c5e4f80, 13fef09 and 2a8ef88: further cuts for route-13's size check in the solver (one pipeline stage fewer,
  radix-8 Booth and a Dadda tree), whitening (three real products per complex product), lanes and
  re-estimation, and the equalizer port,
  with the units that have over 4 ns of slack mapped for area in synthesis.

The bench, coverage and mutants pass on each, with the tests added for surviving mutants (`psk8_tie` for
a lane 1 rounding bit, held and missing decisions for the decision window).

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-14; again on 2a8ef88 |
| line and branch coverage | 90% | passes; 98.3% lines, 97.3% branches on d74a925 (`runs/synth-area.rst`) | signoff `coverage`, run route-14 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 (survivors: `u_ack_sync.q` reset, solver `task_done`, search `solve_mac`) | signoff `mutants`, run route-14 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32); 2,995 on 2a8ef88's bench | signoff `goals`, run route-14 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 104,566 at two lanes; 90,090 on 2a8ef88, not yet routed | signoff `size`, run route-14; `make synth` on 2a8ef88 |
| die, core | outline 3:2 | die 3,067.68 x 2,044.98 um (6.27 mm2, 3:2), core 3,027.36 x 1,999.62 um (6.05 mm2) | signoff figures, run route-14 |
| utilization outside the keep-out and halos | 53% planned | 48.1% | `check-utilization`, run route-14 |
| setup slack, slow | not negative | -0.362 ns in `func` and in `mbist`, solver `widest` from its accumulator, 55 endpoints, -6.22 ns in all (route-13: -0.517 ns, 88 endpoints, -16.86 ns) | signoff `slack`, run route-14 |
| hold and removal | not negative | pass in every mode, worst +0.020 ns; no removal miss | signoff `slack`, run route-14 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | burst banks 0.93 to 1.15 ns, training memory 1.26 ns, whitened banks 1.16 to 1.52 ns | `check-insertion-delay`, run route-14 |
| clock insertion delay | at most 3.0 ns at the slow corner | 3.048 ns to `u_eq_port.fifo_data[202]`, 5 of 13,223 sinks over (route-13: 2.785 ns) | `check-insertion-delay`, run route-14 |
| clock-pin slew | 150 ps | passes at every corner (route-13: 180.13 ps) | signoff `clocks`, run route-14 |
| port register clock arrival | within 0.5 ns of the mean | 0.712 ns on `u_whiten.sin_digits[2]`, a scan chain end moved by the early launch clock | signoff `clocks`, run route-14 |
| slew, capacitance, fanout | the library's limits | no pin over (route-13: the early launch buffer with 56 loads) | signoff `electrical`, run route-14 |
| netlist against RTL | every register alike | every register proved or, for 87 points in the lane accumulators, matched over the random runs; `equiv` and `gatesim` pass | signoff `rtl`, run route-14 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-14 |
| supply and clock-trunk current | 60% of the LEF limit | supply: worst 0.445 of the derated limit (Metal1); clock trunk 0.30 | `check-supply-em`, `check-clock-trunk-em`, run route-14 |
| routing | clean | clean | signoff `routing`, run route-14 |
| antenna | ratio 200 | clean | signoff `antenna`, run route-14 |
| LVS | clean | clean (the kit's macros as black boxes) | signoff `lvs`, run route-14 |
| DRC | clean | clean in the kit's main deck; the extra decks are not run, as the release bar leaves them out above 10,000 cells | signoff `drc`, run route-14 |
| scan chains | 8, balanced within one flop | 8 chains of 1,660 flops; shift, four-state reset and memory BIST pass on the final netlist | own checks, run route-14 |
| integration views | readable, consistent with the layout | `make check-views` passes on route-11's final database; not built from route-13 or route-14 | `doc/integration.rst` |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. Route-14 was routed at 104,566 logic cells. 2a8ef88 is at 90,090 at synthesis; it needs a
  route to show its timing and the sign-off count. The shared memory address and write data registers were
  taken out again (2a8ef88): their BIST copies sat behind a clock gate that `func` holds off, which left
  1,080 endpoints unconstrained. At synthesis every unit keeps +1.38 ns or better at the slow corner but the whitening unit, which
  ABC's mapping of unchanged code moved from +1.58 to +1.29 ns.
- Setup. The worst endpoints are the solver's `widest` (-0.362 ns), the re-estimation's `corr_im` and the
  derotation from the burst read register (-0.21 ns), which 4ffa915 adds to the early launch clock. Lane 0's
  sample flag cannot take an early clock far, since the same accumulator endpoints bound its hold.
- Clocks. The port skew miss comes from the early launch clock; 55b82bb keeps registers on port paths out
  of it. Not yet run.
- Insertion delay. The five late sinks are equalizer port FIFO registers on one leaf net of 215 fF, whose
  driver's output arrives at 2.712 ns; the second ECO pass gave each a buffer for clock-pin slew, and that
  buffer takes them to 3.048 ns. The register tree itself also grew: two delay buffers that the tree
  builder added near the root put 0.26 ns on this branch against route-13. Not yet changed.
- DRC extra rules. The kit's extra decks are not run (`decks.extra_rules = false`); in route-5 two of them
  had not ended after three hours.

Closed: the netlist-to-RTL proof (packed registers, no constant product register), the electrical limits
and clock-pin slew (early trees of at most eight loads per driver), the power grid's TV1.a and antenna,
the BIST address path in `mbist`, the drivers over slew and capacitance behind split nets, the lane energy
sum and route-11's macro pin over capacitance. The integration views have been built and checked on
route-11's final database (`make views` and `make check-views`); they are not part of `make signoff`.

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

`make signoff` takes two and a half to six hours at 8 threads from a clean checkout (route-13, at 104,589
logic cells: about 2 h to the GDS, 32 min of `signoff` and the own checks after it; route-14 about the same; route-11's two ECO
passes alone took 2 h 55 min at 123,961). With the extra decks it needed about 30 GB of memory (route-5);
run nothing large beside it, since route-4's was killed by the kernel with another build's ECO running.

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

# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-13](runs/route-13.png)

The picture is the final layout of run route-13: burst banks in four face-to-face pairs with 120 um channels
in the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north
edge and the empty keep-out in the north-east corner.

## Status

The design is not signed off. `signoff` reads SIGNOFF FAIL on route-13, the latest run: `rtl` and `clocks`
fail, size, slack and electrical are open, and every other check and every own check passes. Its runs:

- Route-13 (`runs/route-13.rst`): a clean checkout of d74a925, built by `make signoff RECORD=1 THREADS=8`
  from synthesis to the GDS in about 2 h and signed off in 32 min. The figures below are route-13's unless
  a row names another run, and `runs/signoff.csv` is its record.
- Route-12 (`runs/route-12.rst`): e62fbde's RTL with the flow of b8a0899. It was cut off in its first ECO
  pass when its machine was shut down, and its build was lost.
- Route-11 (`runs/route-11.rst`): SIGNOFF OPEN on the RTL of d9482fd, with size, slack and electrical open.

**RTL freeze** is declared at commit d9482fd. Two RTL changes have been made since, each with a report as
its reason. e62fbde rewrites the lane's energy step (route-11's worst path) as one carry-save tree, and
`make lane-energy-test` checks it against the 24-bit square for every input. d74a925 changes the
architecture of the solver, whitening, covariance, re-estimation and lane units to cut the cell count that
route-11's size check failed on (`runs/synth-area.rst`). The bench, coverage and mutants pass on both.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-13 |
| line and branch coverage | 90% | 98.3% lines, 97.3% branches | signoff `coverage` on d74a925 (`runs/synth-area.rst`); passes again in route-13 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | signoff `mutants` on d74a925; passes again in route-13 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | signoff `goals`, run route-13 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 104,589 at two lanes (route-11: 123,961) | signoff `size`, run route-13 |
| die, core | outline 3:2 | die 3,067.68 x 2,044.98 um (6.27 mm2, 3:2), core 3,027.36 x 1,999.62 um (6.05 mm2) | signoff figures, run route-13 |
| utilization outside the keep-out and halos | 53% planned | 48.1% | `check-utilization`, run route-13 |
| setup slack, slow | not negative | -0.517 ns in `func` and in `mbist`, on the whitening derotation (`cos_digits[4]` to `a_v_im[11]`), 88 endpoints, -16.86 ns in all (route-11: -0.458 ns, 137 endpoints, -23.92 ns) | signoff `slack`, run route-13 |
| hold and removal | not negative | pass in every mode, worst +0.020 ns; no removal miss | signoff `slack`, run route-13 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | burst banks 0.75 to 0.99 ns, training memory 1.04 ns, whitened banks 1.29 to 1.37 ns | `check-insertion-delay`, run route-13 |
| clock insertion delay | at most 3.0 ns at the slow corner | 2.785 ns to the latest of 13,223 sinks | `check-insertion-delay`, run route-13 |
| clock-pin slew | 150 ps | 180.13 ps at the typical corner on 3 phasor digit registers behind the early launch buffer | signoff `clocks`, run route-13 |
| slew, capacitance, fanout | the library's limits | no pin over slew or capacitance; the early launch buffer `eco_early_2` drives 56 loads against a fanout limit of 8 (route-11: one macro pin at 64.67 fF against 64 fF) | signoff `electrical`, run route-13 |
| netlist against RTL | every register alike | 3 registers proved different (the whitening phasor's `address_swap` and `magnitude_swap`), 181 undecided; `equiv` and `gatesim` pass | signoff `rtl`, run route-13 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-13 |
| supply and clock-trunk current | 60% of the LEF limit | supply: worst 0.657 of the derated limit (a Metal1 rail); clock trunk 0.30 | `check-supply-em`, `check-clock-trunk-em`, run route-13 |
| routing | clean | clean | signoff `routing`, run route-13 |
| antenna | ratio 200 | clean | signoff `antenna`, run route-13 |
| LVS | clean | clean (the kit's macros as black boxes) | signoff `lvs`, run route-13 |
| DRC | clean | clean in the kit's main deck; the extra decks are not run, as the release bar leaves them out above 10,000 cells | signoff `drc`, run route-13 |
| scan chains | 8, balanced within one flop | 8 chains of 1,660 flops; shift, four-state reset and memory BIST pass on the final netlist | own checks, run route-13 |
| integration views | readable, consistent with the layout | `make check-views` passes on route-11's final database; not built from route-13 | `doc/integration.rst` |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. d74a925 took the block from 124,734 to 104,589 logic cells, still 11,589 over the limit. The
  solver, whitening and re-estimation units and the two lanes hold about 89,000 of them.
- Setup. The derotation (-0.517 ns) runs through 45 cells of logic that end in a ripple carry, and the
  early launch clock moved its phasor digits by 0.23 ns only, as they sit below the unit's clock gate. The
  lane accumulator comes next (-0.445 ns on the first ECO pass): its launch register is on the ungated
  tree at 2.62 ns and its capture register below a lane clock gate at 2.09 ns.
- Electrical and clock slew. Both misses come from the early launch clock, whose one buffer drives all 56
  phasor digit registers. It needs a buffer for every eight registers.
- RTL. `rtl` proves three of the whitening phasor's octant registers different from the RTL since
  d74a925 left them without reset. The cause is not found yet.
- DRC extra rules. The kit's extra decks are not run (`decks.extra_rules = false`); in route-5 two of them
  had not ended after three hours.

Closed: the insertion delay, the power grid's TV1.a and antenna, the BIST address path in `mbist`, the
drivers over slew and capacitance behind split nets, the lane energy sum (route-11's worst path, not among
route-13's worst sign-off paths) and route-11's macro pin over capacitance (the ECO's 2% margin).
The integration views have been built and checked on route-11's final database (`make views` and `make
check-views`); they are not part of `make signoff`.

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
logic cells: about 2 h to the GDS, 32 min of `signoff` and the own checks after it; route-11's two ECO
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

# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-2](runs/route-2.png)

The picture is the final layout of run route-2: burst banks in four face-to-face pairs with 90 um channels in
the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north edge
and the empty keep-out in the north-east corner.

## Status

The design is not signed off. Run route-2 (`runs/route-2.rst`) took it from the RTL through scan, the clock
tree, global and detailed routing, a routed ECO for hold, the final views and the GDS, into a full `signoff`
run in every mode at every corner, from `make signoff RECORD=1` in a clean clone (stages to detailed routing
at commit 492f40d; the ECO, final views, GDS and sign-off at b965d17). When these figures were written that
sign-off run was still in its DRC, whose two longest deck runs had gone on for over two and a half hours:
drc, goals, faults and the record had not printed, so the run has no verdict yet and `runs/signoff.csv` is
not written. Its results so far are below, and each miss stands in `signoff/pending` with its figure. The
own checks were run by hand on the same final views meanwhile.

Passing in route-2: lock, design, bench (13 of 13), coverage, mutants, placement, grid, macros, corners, sdc,
constrained, exceptions; equiv, rtl, gatesim, power and ir pass every item of their own and failed only on
their pending rows from route-1, which are now removed. structure and crossings failed on an unlisted lockup
latch and 83 unlisted clock and reset crossings; with the configuration of commit 958742b both pass on
route-2's final netlist (`signoff run --only structure,crossings`, every item but the stale pending rows).

**RTL freeze** is declared at commit d9482fd, the last change to `rtl/`. All figures here come from the RTL
as it stands there. From here on an RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-2 |
| line and branch coverage | 90% | 98.4% lines, 97.5% branches | signoff `coverage`, commit c5fcd12 (RTL of d9482fd) |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | signoff `mutants`, commit c5fcd12 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | bench `workload`, run route-1 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 123,961 at two lanes | signoff `size`, run route-2 |
| die, core | outline 3:2 | die 3,186.72 x 2,124.36 um (6.77 mm2, 3:2), core 3,146.40 x 2,079.00 um (6.54 mm2) | runs route-1 and route-2 |
| utilization outside the keep-out and halos | 53% planned | 48.3% | `check-utilization`, run route-2 |
| setup slack, slow | not negative | -3.65 ns, 287 endpoints, -127.1 ns in all (burst read data) | signoff `slack`, run route-2 |
| hold | not negative | -0.146 ns fast, 5 endpoints (scan data pins of burst slot 0's registers), in every mode | signoff `slack`, run route-2 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | 0.87 to 1.29 ns slow, 0.29 to 0.49 ns fast | run route-2, after the tree |
| clock insertion delay | at most 3.0 ns at the slow corner | 3.489 ns to the latest register sink, 1,198 sinks over 3.0 ns | `check-insertion-delay`, run route-2 |
| clock-pin slew | 150 ps | 212.7 ps on 2 of 13,916 pins | signoff `clocks`, run route-2 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes (0.35% on VDD and 0.37% on VSS, from the run's node voltages) | signoff `ir`, run route-2 |
| supply and clock-trunk current | 60% of the LEF limit | clock trunk 0.32 of the derated limit, short while three trunk nets are open; supply current not run, for want of the sign-off report | `check-supply-em`, `check-clock-trunk-em`, run route-2 |
| routing | clean | 286 router violations after the ECO, all in the burst column; three trunk nets open | run route-2, signoff `routing` |
| antenna | ratio 200 | 16 nets over | signoff `antenna`, run route-2 |
| LVS | clean | opens on three trunk nets, one short (VDD, VSS, a read-select net) | signoff `lvs`, run route-2 |
| DRC | clean | not finished when this was written | signoff `drc`, run route-2 |
| scan chains | 8, balanced within one flop | 8 chains of 1,739 and 1,740 flops; shift, four-state reset and memory BIST pass on the final netlist | run route-2, `check-scan-shift` |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. The block is four times its planned cell count and over the 93,000 logic cells that synthesis may
  hold; `runs/synth-lanes.rst` gives the causes.
- Burst column. With 90 um channels, the read-data select over the four slots links the channels across the
  macros, where no vertical layer is free: global routing overflowed 670 times there, detailed routing left
  shorts to the Metal5 and Metal4 straps, and the read data misses setup by 3.65 ns. Commit 958742b widens
  the channels to 120 um; in a build to global routing (`runs/route-2.rst`, trials) that left no overflow
  anywhere and moved the worst setup path to the whitening unit (-1.46 ns on the routing estimate), and
  the first pass of detailed routing there ended with no violation. It has not been taken to the GDS or
  signed off.
- Trunk nets. The ECO's routing left the three trunk nets that it rerouted open. Commit cefdf25 gives every
  net guides from a full global route in the ECO; not run yet.
- Timing. Setup misses in the burst read data (above) and, with 120 um channels, by about 1.5 ns in the
  whitening unit on the routing estimate. Hold is repaired by the ECO's delay cells except 5 endpoints.
- Antennas. The ECO's delay cells left 16 antenna nets; commit d9643f0 adds a diode round to the ECO.
- Clock. The latest register sink is 2.80 ns from the pin with placement parasitics (2.95 ns with 120 um
  channels), close to the 3.0 ns limit. Global routing took the non-default rule off the burst trunk net in
  route-2; with 120 um channels it keeps it.
- Own checks. Insertion delay fails at 3.489 ns; the supply-current check waits for the sign-off report;
  the final floorplan check crashed on the routed wires and is fixed at commit a5561f7 (passes by hand on
  route-2 but for the channel figure it now expects). Utilization, clock-trunk current, scan shift, the
  four-state reset check and memory BIST pass on route-2's final views.
- Sign-off record. Route-2's sign-off run had not finished when this was written (above).

## Using it

The project needs the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed
off), OpenROAD, Yosys with `read_slang`, Icarus Verilog 13 or later, Verilator 5, KLayout with its Python
module, GNU make, and Python 3 with NumPy and pytest. IHP SG13G2 is read from `$PDK_ROOT`, and the platform
files from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench and mutants, the flow through placement, the floorplan and scan check, the early sign-off run, and the bad cases of the own checks |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `finish`, `gds` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cfe.toml` in every mode at both corners and the own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make route-probe` | global routing of the placement alone, with an overflow map |
| `make picture`, `make picture-final` | the placement and the final layout as PNG |
| `make lanes-study` | synthesis at two to five lanes, cells per unit |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.hex` |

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

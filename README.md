# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-3](runs/route-3.png)

The picture is the final layout of run route-3: burst banks in four face-to-face pairs with 120 um channels in
the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north edge
and the empty keep-out in the north-east corner.

## Status

The design is not signed off. Run route-3 (`runs/route-3.rst`) took it from the RTL through scan, the clock
tree, global and detailed routing with no violation, a routed ECO for hold, the final views and the GDS,
into a full `signoff` run in every mode at every corner (stages to detailed routing from a build of commit
b965d17 with 120 um channels, the same content as 6f1cc0f for those stages; the ECO, final views, GDS and
sign-off at 6f1cc0f). The machine running it stopped while the DRC and the LVS comparison were still going:
drc, lvs, goals, faults and the record never printed, the own checks did not run, and `runs/signoff.csv` is
not written. Every result that did print is below, and each miss stands in `signoff/pending` with its
figure.

Passing in route-3: lock, design, structure (7 of 7), bench (13 of 13), equiv (6 of 6), crossings (9 of 9),
coverage, gatesim (18 of 18), mutants, grid, power (4 of 4), placement, macros, rtl (7 of 7), corners, ir
(2 of 2), exceptions, constrained, sdc; routing and parasitics pass every item of their own (they failed
only on route-2's stale pending rows, now removed).

Commit 9458cf0 changes the ECO: it reads the extraction with sign-off's capacitance scaling, repairs slew and
capacitance, and sizes cells on the worst setup paths. On route-3's routed database, sizing took setup from
-1.92 to -0.61 ns before rerouting (`runs/README.rst`, trial 2). Run route-4 takes that commit from a clean
checkout through sign-off; it had not finished when this was written.

**RTL freeze** is declared at commit d9482fd, the last change to `rtl/`. All figures here come from the RTL
as it stands there. From here on an RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 13 of 13 pass | signoff `bench`, run route-3 |
| line and branch coverage | 90% | 98.4% lines, 97.5% branches | signoff `coverage`, commit c5fcd12 (RTL of d9482fd) |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | signoff `mutants`, commit c5fcd12 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | bench `workload`, run route-1 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 123,961 at two lanes | signoff `size`, run route-3 |
| die, core | outline 3:2 | die 3,186.72 x 2,124.36 um (6.77 mm2, 3:2), core 3,146.40 x 2,079.00 um (6.54 mm2) | runs route-1 to route-3 |
| utilization outside the keep-out and halos | 53% planned | 48.3% | `check-utilization`, run route-2 |
| setup slack, slow | not negative | -1.917 ns, 349 endpoints, -105.8 ns in all (equalizer read index) | signoff `slack`, run route-3 |
| hold and removal | not negative | hold passes in every mode and corner; removal -0.039 ns fast in `shift` on the core reset synchronizer | signoff `slack`, run route-3 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | 0.89 to 1.20 ns slow, 0.30 to 0.46 ns fast | run route-3, after the tree |
| clock insertion delay | at most 3.0 ns at the slow corner | 3.09 ns to the latest register sink on placement parasitics; 3.489 ns from sign-off's extraction in route-2 | run route-3 after the tree; `check-insertion-delay`, run route-2 |
| clock-pin slew | 150 ps | 228.5 ps on 7 whitened-bank registers | signoff `clocks`, run route-3 |
| slew, capacitance | the library's limits | 94 pins over slew (worst 1.97 ns), 50 over capacitance (worst 518 fF) | signoff `electrical`, run route-3 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-3 |
| supply and clock-trunk current | 60% of the LEF limit | clock trunk 0.32 of the derated limit (route-2, with three trunk nets open); supply current not run, for want of a finished sign-off report | `check-supply-em`, `check-clock-trunk-em`, run route-2 |
| routing | clean | no router violation; sign-off `routing` passes every item | run route-3 |
| antenna | ratio 200 | 2 nets over (203.78 and 270.36) | signoff `antenna`, run route-3 |
| LVS, DRC | clean | not finished in route-3; route-2's LVS had opens on three trunk nets | signoff `lvs`, `drc` |
| scan chains | 8, balanced within one flop | 8 chains of 1,739 and 1,740 flops; shift, four-state reset and memory BIST pass on the final netlist | run route-2, `check-scan-shift` |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where a check judges it:

- Size. The block is four times its planned cell count and over the 93,000 logic cells that synthesis may
  hold; `runs/synth-lanes.rst` gives the causes.
- Setup. -1.917 ns at sign-off on the equalizer port's read index, where a `nor2b_1` and a `nor3_2` drive
  about 0.16 pF each; the whitening unit's derotation, whose registers spread over 1.4 mm between the burst
  and whitened columns, is next. The sizing ECO of commit 9458cf0 is in run route-4.
- Removal in `shift`. The raw reset reaches the core reset synchronizer's first stage 39 ps early at the fast
  corner; the flow's constraints take no hold check from the raw resets, so no repair sees it.
- Electrical. Routed wires are longer than placement estimated: placement buffers and a whitened bank's
  address drive over their limits. Net repair on the extraction is in the ECO of commit 9458cf0.
- Clock. Seven whitened-bank registers hang directly on a clock net about 370 um from its driver (228.5 ps of
  slew). The latest register sink is 3.09 ns from the pin on placement parasitics, over the 3.0 ns limit.
- Antennas. Two nets over the ratio, on Metal2 into two capture registers.
- Own checks and sign-off record. Route-3's sign-off stopped before its end (above); route-2's own checks
  stand: utilization, clock-trunk current, scan shift, the four-state reset check and memory BIST pass,
  insertion delay fails, the supply-current check waits for a finished sign-off report.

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

# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Placement](runs/place-4.png)

The picture is the legalized placement of run place-4: burst banks in the west column, whitened banks in the
east column, the training memory at the north edge and the empty keep-out in the north-east corner.

## Status

The design is not signed off. The RTL, its bench and the flow through global placement run; clock tree,
routing and the full sign-off run do not exist yet. RTL freeze has not been declared.

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 9 of 9 pass | signoff `bench`, commit 4578715 |
| line and branch coverage | 90% | 98.5% lines, 97.4% branches | signoff `coverage`, commit 4578715 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff `mutants`, commits d1a3b35 and 4578715 |
| burst cycles minus 300 per search round | at most 3,300 | 3,035 (12,635 - 300 x 32) | bench `workload`, commit 4578715 |
| logic cells, synthesis | about 31,000 (at most 93,000) | 121,138 at two lanes | run place-4, commit 4578715 |
| setup slack at global placement, slow | at least -0.37 ns | -2.47 ns | run place-4 |
| hold, fast and slow | met after the clock tree | not built | |
| utilization outside the keep-out | 53% | sized for 53%; 52.7% placed in place-2 | run place-2 |
| outline | 3:2 | core 3,123.4 x 2,063.9 um | run place-4 |
| static IR drop at the workload power | 1.6% | not run | |
| supply and clock-trunk current | 60% of the LEF limit | not run | |
| clock insertion delay | at most 3.0 ns | not built | |
| scan chains | 8, balanced within one flop | 8 chains of 1,673 to 1,674 flops | run place-2 |
| DRC, LVS | clean | not run | |

Each figure names the run or commit it comes from. `runs/` has the run table and the records.

Open items, each listed in `signoff/pending` where `signoff` checks it:

- Size. The block is 3.9 times its planned cell count, over the 93,000 logic cells that synthesis may hold.
  `runs/synth-lanes.rst` gives the causes.
- Timing at placement misses the -0.37 ns bound by 2.1 ns; the constant rotations, the solver's store read,
  whitening and covariance are next (run place-4).
- Clock tree, routing, GDS, power, IR drop, electromigration, DRC and LVS are not built or run.

## Using it

The project needs the `signoff` command, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout with its
Python module, GNU make, and Python 3 with NumPy and pytest. IHP SG13G2 is read from `$PDK_ROOT`, and the
platform files from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench and mutants, the flow through global placement, the floorplan and scan check, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make lanes-study` | synthesis at two to five lanes, cells per unit |
| `make picture` | the placement picture |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.hex` |

`build/` is a scratch folder that `make` fills from committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cfe.sv` |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact reference model, case generator and model tests |
| `tests/cases/` | generated burst cases and the floorplan check's bad case |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | synthesis, floorplan, pins, power grid, scan and placement scripts |
| `signoff/` | `signoff` configuration, the specification's limits and the pending list |
| `doc/` | plan (the specification), interface and design review |
| `runs/` | run table and run records |

# Cotillion-CFE

Cotillion-CFE is the frequency-offset and channel estimator of a dual-antenna GSM/EDGE receiver. It stores
each burst of two antenna streams in eight burst SRAMs, searches a 64-point offset grid on the training
midamble, estimates a five-tap channel for each of four branches, whitens the burst against the measured 4x4
interference covariance into four whitened SRAMs and streams it to the equalizer. It takes the equalizer's
decisions back and re-estimates channel and covariance twice. It is one flat block, `cfe`, in IHP SG13G2 with
13 SRAM macros, clocked at 136.5 MHz.

![Final layout of run route-26](runs/route-26.png)

The picture is the final layout of run route-26: burst banks in four face-to-face pairs with 120 um channels
in the west column, whitened banks in two pairs 50 um from the east edge, the training memory at the north
edge and the empty keep-out in the north-east corner.

## Status

The design is not signed off. On route-26, the latest run, `make signoff` ran at commit c6a630c from
route-25's placement (no RTL, synthesis, floorplan or placement input has changed since 6cd473b), and
`signoff` read SIGNOFF OPEN: 28 checks pass and slack is open. Setup misses by 0.331 ns at 39 endpoints at
the slow corner in `func` and `mbist`, in the solver's multiply-accumulate and in the whitening unit behind
the derotation of the returned burst word; it stands under its row in `signoff/pending`. Every own check
passes: insertion delay 2.964 ns against 3.0 ns, supply current at 0.504 of the derated limit. The figures
below are route-26's unless a row names another run, and `runs/signoff.csv` is its record. Route-26's
change is in the clock tree step: tree buffers that the builder left more than 100 um outside their loads
(behind macros) move back to them, which removed the wire across whitened banks s1 and s2 that put
route-25's latest register at 3.059 ns. The commits after c6a630c change no RTL, constraint or flow file:
records and documentation, and at 612305d the bench's `order` run and `make order-bad`, its fault case.
`.ci/run` (`make ci`) passed at 57b418a from a clean clone with an empty HOME, in 30 min. The runs of this
round:

- Route-15 (`runs/route-15.rst`): the first layout of the area work (c55d6fa), stopped in its first ECO
  pass at -2.53 ns. Lane 1's multiplier sat on both sides of a burst bank pair, and the removal of rebuffer
  chains after the tree left a one-strength gate on a 125 fF wire on the solver's worst path.
- Route-16 (`runs/route-16.rst`, 950ebea): weak drivers on long wires buffered at global routing, and clock
  leaf buffers moved to their registers in the ECO; sign-off setup -0.789 ns, insertion delay 2.988 ns.
- Route-17 (`runs/route-17.rst`, 6de170f): the same buffering after the tree's repair as well; sign-off
  setup -0.768 ns, insertion delay 2.959 ns.
- Route-18 (`runs/route-18.rst`, 85150a2): the keep-out on whole microns, no synchronizer first stage
  before chain 0's lockup latch, and in both ECO passes an early launch clock for the registers at which
  failing paths start; sign-off setup -0.267 ns (71 endpoints), crossings and drc closed, but one gated
  clock branch of the antenna write register at 4.62 ns.
- Route-19 (`runs/route-19.rst`, 68dd819): that branch's clock gate beside its root buffer, and a third
  ECO pass for the limits and hold; insertion delay, port skew and route-18's electrical misses closed;
  sign-off setup -0.375 ns (48 endpoints), hold -0.029 ns at 62 burst bank inputs behind a burst trunk
  that the second ECO pass's routing made 0.45 ns slower.
- Route-20 (`runs/route-20.rst`, a20fbb3): the BIST compare stage in the RTL (15d39c4), the burst trunk
  split in two nets, and clock-pin buffers in the third pass; burst hold, clock-pin slew and electrical
  closed, sign-off setup -0.561 ns (77 endpoints), removal in shift -0.056 ns, port skew 0.580 ns, and
  insertion delay 3.145 ns after the first pass's clock-pin buffers.
- Route-21 (`runs/route-21.rst`, ECO passes at ad2636a and 9b35133 on route-20's routing): useful skew at
  the clock gates behind failing captures, weak drivers by stage delay, clock-pin buffers from 0.20 ns and
  beside the driver near the insertion limit, shared early taps, a larger removal cell; sign-off setup
  -0.309 ns (19 endpoints), hold and removal closed, port skew closed, but one shared tap buffer at 9
  loads and insertion delay 3.015 ns.
- Route-22 (`runs/route-22.rst`, route-21's first pass, then 7f56ba4 and e153df7): the tap buffer within
  the fanout limit and the third pass's guard on skew cells near the insertion limit; sign-off setup
  -0.319 ns (26 endpoints), everything else passes.
- Route-23 (`runs/route-23.rst`, 2b54b02, clean build): the lane's base selects in registers of their
  own; the lanes' paths pass but for one phasor bit, sign-off setup -0.464 ns (28 endpoints, the
  re-estimation sums' Brent-Kung adders and the whitening operands), everything else passes.
- Route-24 (`runs/route-24.rst`, c59ae24 on branch `reest-ks`, clean build): the re-estimation sums on a
  Kogge-Stone adder; sign-off setup -0.094 ns (10 endpoints), but drc fails (TopVia1 spacing at the grid's
  north row of a larger die) and insertion delay reads 3.054 ns; not taken into this branch then.
- Route-25 (`runs/route-25.rst`, 6cd473b, clean build): the mends of the register handshake, the SRAM
  wrappers' reset, the training page rule and the lane's abort selects, the paired symbol units from three
  lanes, the Kogge-Stone sums, and a floorplan row rule that keeps Metal5 straps off the core's top edge;
  sign-off setup -0.446 ns (72 endpoints), drc clean, insertion delay 3.059 ns at one sink.
- Route-26 (`runs/route-26.rst`, c6a630c, from route-25's placement): tree buffers moved back to their
  loads, and no second ECO clock buffer on a pin already on its own; sign-off setup -0.331 ns
  (39 endpoints), every other check passes, insertion delay 2.964 ns. The ECO rule alone on route-25's
  routing (0baba93) met insertion at 2.951 ns but failed sign-off's clock-pin slew at one register.

Routes 16 and 17 took route-15's stages up to the tree from a build of their own with the same inputs, and
each ran `make signoff` from there. Routes 18 and 19 ran `make signoff` from a clean build folder; their
checkouts moved during the run, each time before the stages that read the changed files
(`runs/route-18.rst`, `runs/route-19.rst`). Route-20 ran from a clean build folder and was resumed after
the session that started it ended; routes 21 and 22 started from copies of earlier runs' build folders
at the ECO stage, and their records say which commit made each pass. Routes 23 and 25 ran `make signoff`
from an empty build folder on a fresh checkout at one commit, all three ECO passes included. Route-26
ran from a copy of route-25's build folder at the tree step, the first stage whose inputs had changed.

**RTL freeze** is declared at commit d9482fd. Every RTL change since has a report as its reason:

- e62fbde: the lane's energy step as one carry-save tree (route-11's worst path); `make lane-energy-test`
  checks it against the 24-bit square for every input.
- d74a925: the architecture of the solver, whitening, covariance, re-estimation and lane units, for
  route-11's size check (`runs/synth-area.rst`).
- 4ba47db: register names for route-13's `rtl` check (packed stage registers in the whitening lookup, no
  lane product register that the sign rows fix at one).
- c5e4f80, 13fef09 and 2a8ef88: further cuts for route-13's size check in the solver (one pipeline stage
  fewer, radix-8 Booth and a Dadda tree), whitening (three real products per complex product), lanes and
  re-estimation (Brent-Kung accumulator adders), and the equalizer port, with the units that have over
  4 ns of slack mapped for area in synthesis. Route-17 closes size with them.
- 15d39c4: the BIST's compare flags registered a stage before the macro select and the first-failure capture, for
  route-18's worst setup path (burst bank a0_s0's read word to `bist_first_addr`, -0.267 ns); route-20
  is the first routed run with it.
- 2b54b02: the lane's sum-stage base selects decoded a cycle early into four registers of their own, for
  route-22's worst setup path (lane 1's `stage_sample[2]` through the select decode into its total
  register, -0.319 ns, with 8 more of the 26 failing endpoints behind the same flag); assertions tie each
  register to the decode of the stage-2 flags that it replaces. Route-23 is the first routed run with it.
- 63ac3c8 and its parents: four mends at the ports and in the lanes, each with a test that fails before
  it. The core half of the register handshake is reset by the host reset, not `rst_n`, so a request is
  acknowledged once and `reg_ack` never falls while `reg_req` is high (`resets` run). The SRAM wrappers'
  request registers have no reset, so a core reset cannot move `A_MEN` or the gate enable between edges
  (`make sram-reset-test`). A burst that waits or is being received holds its training page only while
  `TRAIN_VALID` is set (`bist` and `pages` runs). The lane's select registers load from the value that
  `stage_first[2]` will hold, which an abort keeps (`watchdog` run).
- 86c8870: from three lanes, a second whitening, covariance and re-estimation unit takes the odd symbols,
  so every lane count from two to five meets 3,300 cycles past the search (`make throughput`); two lanes
  build the same logic as before.
- 6cd473b: the re-estimation sums on a Kogge-Stone adder, for route-23's worst path (route-24 ran it
  from a branch); `gram_carry` in the `cases` run catches the mutant that survived in it. Route-25 is
  the first routed run with these three.
The bench, coverage and mutants pass on each, with the tests added for surviving mutants (`psk8_tie` for
a lane 1 rounding bit, held and missing decisions for the decision window), and the `order` run for a
fault in the sample writer's choice of the oldest complete burst (612305d).

| Target | Specification | Measured | Source |
|---|---|---|---|
| bench on RTL, all runs | pass | 14 of 14 pass with the ten runs at 612305d (route-26: 13 of 13, before the `order` run); the nine earlier runs also pass at three and five lanes, and so does `order` | signoff `bench` in `make function` at 612305d and in run route-26; `make paired-bench` at 5dd16aa; the `order` run of the throughput builds at 612305d |
| line and branch coverage | 90% | passes | signoff `coverage`, run route-26 |
| mutants caught | 85% of all, 70% of control | pass; survivors at c6a630c and at 612305d (the same draw): `u_ack_sync.q` reset, search `solve_mac`, solver `task_done`, and burst bank a0_s3 `req_q` stuck at 1, which only adds idle reads that nothing captures (the Kogge-Stone term that survived at 6cd473b is caught by `gram_carry`) | signoff `mutants`, run route-26 and `make function` at 612305d |
| burst cycles minus 300 per search round | at most 3,300 | 2,995 (12,595 - 300 x 32); 2,328, 2,875 and 3,149 at three to five lanes | signoff `goals`, run route-26; `make throughput` |
| logic cells, synthesis | about 31,000 (at most 93,000) | 90,977 at two lanes, buffers and ties aside (route-23: 90,178); 150,251 at three lanes with the paired units (`make synth LANES=3` at 3777b41), past the limit | signoff `size`, runs route-25 and route-26 (one netlist) |
| die, core | outline 3:2 | die 3,005.28 x 2,003.40 um (6.02 mm2, 3:2), core 2,964.96 x 1,958.04 um (5.81 mm2) | signoff figures, run route-26 |
| utilization outside the keep-out and halos | 53% planned | 47.7% | `check-utilization`, run route-26 |
| setup slack, slow | not negative | -0.331 ns in `func` and in `mbist`, solver multiply-accumulate `u_mac.a_q[0]` into `product_carry[44]`, 39 endpoints, -3.517 ns in all (route-25: -0.446 ns, 72, -7.647) | signoff `slack`, run route-26 |
| hold and removal | not negative | pass, hold slack +0.046 ns | signoff `slack`, run route-26 |
| macro clock offset (DR-12) | about 1.0 ns ahead of the channel registers | burst banks 1.02 to 1.34 ns, training memory 1.21 ns, whitened banks 1.41 to 1.54 ns (route-25: 0.93 to 1.56 ns) | `check-insertion-delay`, run route-26 |
| clock insertion delay | at most 3.0 ns at the slow corner | 2.964 ns, whitened bank s1's `wdata_q[16]`; median 2.491 ns (route-25: 3.059 ns) | `check-insertion-delay`, run route-26 |
| clock-pin slew | 150 ps | passes | signoff `clocks`, run route-26 |
| port register clock arrival | within 0.5 ns of the mean | passes | signoff `clocks`, run route-26 |
| slew, capacitance, fanout | the library's limits | passes | signoff `electrical`, run route-26 |
| netlist against RTL | every register alike | `equiv`, `rtl` and `gatesim` pass | signoff `rtl`, run route-26 |
| clock domain and reset crossings | as listed | passes, with the register handshake's reset synchronizer | signoff `crossings`, run route-26 |
| static IR drop | 1.6% a rail at 1.25 times the workload power | passes | signoff `ir`, run route-26 |
| supply and clock-trunk current | 60% of the LEF limit | supply: worst 0.504 of the derated limit (a Metal1 rail; route-25: 0.537); clock trunk 0.20 | `check-supply-em`, `check-clock-trunk-em`, run route-26 |
| routing, antenna | clean | clean | signoff `routing`, `antenna`, run route-26 |
| LVS | clean | clean (the kit's macros as black boxes) | signoff `lvs`, run route-26 |
| DRC | clean | clean; the kit's extra decks are not run, as the release bar leaves them out above 10,000 cells | signoff `drc`, run route-26 |
| scan chains | 8, balanced within one flop | 8 chains of 1,628 to 1,629 flops; shift, four-state reset and memory BIST pass on the final netlist | own checks, run route-26 |
| integration views | readable, consistent with the layout | `make check-views` passes: 249 ports alike in netlist, LEF and both Liberty views, clocked arcs to every output, outline and SPEF units as the layout | `make views check-views`, run route-26 |

Each figure names the run it comes from. `runs/` has the run table and the records.

Open items; setup stands in `signoff/pending`:

- Setup. -0.331 ns, 39 endpoints, -3.517 ns in all (route-26). 24 endpoints are the whitening unit's
  operand registers and derotated sweep outputs, each behind a burst read register, the returned-word
  select and the derotation's Booth product, which have no pipeline register because the read-to-write
  loop must fit 10 cycles; 13 are in the solver (its multiply-accumulate product, the worst at -0.331 ns,
  and `trace`), 2 in lane 1 under 0.02 ns. A derotation stage within the loop budget, or an earlier
  read-register clock, and a shorter product path in the solver's multiply-accumulate are the next
  changes; none has been tried.
- Lane counts. Only two lanes are laid out. From three lanes the paired symbol units meet the throughput
  target, but synthesis then gives 150,251 logic cells at three lanes (at 3777b41), past the 93,000 limit, and the ECO
  script names only the even whitening unit's clock gates. The paired units are checked by `make
  throughput` (workload run, in `make ci`) and `make paired-bench` (every run at three and five lanes,
  outside `make ci`; the nine earlier runs at 5dd16aa, the `order` run alone at 612305d); sign-off's bench,
  coverage and mutants run at two lanes only.
- Tests with narrow reach. The `watchdog` run catches the lane's abort fault at 3 of its 16 watchdog
  limits and at a BIST request placed by trial; a change of the search schedule can move them off the
  failing cycles without the run failing. `gram_carry` targets one carry of one Gram sum. The `order` run
  takes bursts from at most three waiting slots, since one is always in process; four complete slots
  held back by a clear `CONTROL.ENABLE` and then taken are not run.
- The clock tree's shape. The register tree and the clock gates' tree meet only at the clk pin, so a path
  from one to the other has no common clock path to credit against the 5% derates, and a register-tree
  net of 0.45 pF puts 0.48 ns on the stage to its far loads (route-22). The ECO works round both rather
  than mending them. The tree builder sets buffers on the macros, and the tree step moves them back to
  their loads; a buffer whose loads lie on both sides of a macro goes beside one of them, and in route-26
  one such buffer over whitened bank s1's write-data registers left them the latest sinks, 36 ps inside
  the 3.0 ns insertion limit. The ECO passes give no second clock buffer to a pin already on its own; on
  route-25's routing, without the tree step, that left one register's clock-pin slew over sign-off's
  limit (`runs/route-26.rst`).
- Supply current. The worst Metal1 rail segment reads 0.504 of the derated limit on route-26 (route-25:
  0.537; route-22: 0.966 on a VSS rail that the ECO passes' cells had crowded). The margin depends on
  where those cells land.
- DRC extra rules. The kit's extra decks are not run (`decks.extra_rules = false`); in route-5 two of them
  had not ended after three hours.

Closed: clock insertion delay (route-26, after route-25's 3.059 ns), drc at the grid's north row (route-25,
after route-24's TV1.b markers), electrical, hold and removal, port skew and clock-pin slew (route-22 to
route-26), a clean `make signoff` at one commit through all three ECO passes (routes 23 and 25), crossings
(route-18, and route-25 with the handshake's reset synchronizer), size (route-17), the netlist-to-RTL
proof, the power grid's TV1.a and antenna, the BIST address path in `mbist`, the drivers over slew and
capacitance behind split nets, the lane energy sum and route-11's macro pin over capacitance. The
integration views have been built and checked on route-26's final database (`make views` and `make
check-views`); they are not part of `make signoff`, and each timing view is written in a session with only
its own corner loaded.

## Using it

The project needs the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed
off), OpenROAD, Yosys with `read_slang`, Icarus Verilog 13 or later, Verilator 5, KLayout with its Python
module, GNU make, and Python 3 with NumPy and pytest. IHP SG13G2 is read from `$PDK_ROOT`, and the platform
files from `$FLOW_HOME/platforms/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the lane energy check and its bad case, the SRAM wrappers' reset test, the `order` run's fault case, `signoff` lock, design, bench, coverage and mutants, the throughput check, the flow through placement, the floorplan and scan check, the early sign-off run, and the bad cases of the own checks |
| `make lane-energy-test`, `make lane-energy-bad` | the lane's energy step against the 24-bit square for every 13-bit input (Verilator), and the same with a planted fault, which must be refused |
| `make order-bad` | the bench's `order` run on a copy of the sample writer that weighs slots 0 and 3 in place of slots 1 and 2 when it picks slot 2 as the oldest complete burst; the run must fail |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `eco2`, `eco3`, `finish`, `gds` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cfe.toml` in every mode at both corners and the own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make views`, `make check-views` | the views for chip integration in `build/flow/views/` (GDS, abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode) from the final database, and their check; `doc/integration.rst` describes them |
| `make route-probe` | global routing of the placement alone, with an overflow map |
| `make picture`, `make picture-final` | the placement and the final layout as PNG |
| `make lanes-study` | synthesis at two to five lanes, cells per unit |
| `make sram-reset-test` | the three SRAM wrappers on the kit's functional macro models with the core reset falling between `clk` edges during accesses; fails if a macro input or gate enable moves between edges, `A_CLK` is cut short or a word is lost |
| `make paired-bench` | every bench run at three and five lanes, where the odd symbol units exist (about 7 min at `-j 2`; not in `make ci`) |
| `make throughput` | the bench's workload run (Verilator) at two to five lanes; fails if a lane count's burst cycles less 300 a search round exceed 3,300, a figure is missing or the run fails (about 2 min at `-j 4`) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.hex` |

`make signoff` takes two and a half to six hours at 8 threads from a clean checkout (route-13, at 104,589
logic cells: about 2 h to the GDS, 32 min of `signoff` and the own checks after it; route-14 about the same;
route-17, at 90,090, 2 h 50 min from the tree's repair at 7 threads beside another run; route-18, at
90,090 and 8 threads, 3 h 50 min in all, about 1 h 10 min of it to detailed routing and 45 min in a first
ECO pass whose routing stopped and was run again; route-19, with three ECO passes, 3 h 5 min in all
with trials of 2 to 6 threads beside it; route-20, 3 h 6 min to the GDS with a break of about 11 min in it, about 1 h
of it to detailed routing and 35 to 40 min in each of the first two ECO passes; route-11's two ECO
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

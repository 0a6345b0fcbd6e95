# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement with LDLT pivoting, and streams the prior on the kept states back
out. It is one flat hardened block, `marg`, in ASAP7 at 900 MHz, with five
FP32 FMA units, eight SRAM macros and about 76,000 cells (76,048
synthesized, 76,828 placed in flow 17).

**The block is signed off: SIGNOFF PASS.** `make signoff` on a clean
checkout builds the RTL to GDS at the freeze outline and runs the
`signoff` command and the project's own scripts. It passed in flow 17
(commit ba273ef), flow 18 (commit 31ff5e8, on a replaced machine), flow
19 (commit 4d90e0d, with the kit's deck on the whole die), flow 20 (commit
32f6d2b, with the lock check applied), flow 21 (commit 4adf342, on a
replaced machine) and flow 22 (commit b1eb771, with shift mode timed at
every scan flip-flop). Flows 18 to 22 built flow 17's layout again, with
the same picture and figures, and the GDS of flows 19 to 22 equals flow
18's but for its record dates. The figures below come from flow 17 and
its sign-offs unless the table says otherwise. What
sign-off left unchecked is listed under Status.

![Routed layout](runs/flow_17_routed.png)

The picture is the routed GDS of flow 17 (flows 18 to 22 gave the same
file), on M2 to M7: the five HB banks along the north edge, the keep-out
in the northeast corner with the DB pair below it, and GR upright under
HB3 and HB4. The drop maps of both rails at 1.25 times the power-virus
power are `runs/flow_17_ir_vdd.png` and `runs/flow_17_ir_vss.png`, with
the hot spots in `runs/flow_17_ir_hot_spots.txt`.

## RTL freeze

The RTL was frozen at commit 4bc301a. The outline, from the synthesis of
that RTL at 52% utilization over the core less the keep-out and aspect 1.3
(`flow/outline.py`), is a die of 231.174 x 177.930 um with a core of
229.014 x 175.770 um. From now on an RTL change needs a reason from a
report, a review or a failing test.

One change followed. Commit ba273ef holds only the upper six bits of the
last coupling-beat index in `marg_stream_in`, whose three low bits are
always 1, because sign-off 11's rtl check reported that 288 compare points
behind that register rested on random cycles (`runs/flow_17_crow_last.rst`).
The outline did not change.

## Targets against measured results

Layout figures come from flow 17 and sign-off 15 on it
(`runs/flow_17_crow_last.rst`). Flow 18 gave again the figures that
`runs/flow_18_new_machine.rst` lists: the 17 figures of
`runs/signoff.csv`, the placed cells, the mutant draw, the rtl check and
every own script. The seeded mutant draws, the drc samples of seeds 2 to
60 and `make bench-lanes2` were not run on flow 18. Sign-off 18 (flow 18,
release bars) and sign-off 19 (flow 19) report the same 100 figures but
the RTL simulation time, and the same text for every item but the report
folders and the lock check, which did not apply in flow 19's clone
(`runs/flow_19_signoff_whole_die.rst`). Sign-off 20 (flow 20) reported
the same 100 figures but the RTL simulation time, with the lock check
passing (`runs/flow_20_lock_applied.rst`). Sign-off 21 (flow 21) passed
with the 17 recorded figures and the slack, power and mutant figures
below, and the seeded mutant draws and `make bench-lanes2` gave the
figures below again at commit 4adf342 (`runs/flow_21_rebuild.rst`).
Sign-off 22 (flow 22) is the first to time every scan flip-flop in shift
mode, and the shift figures below come from it
(`runs/flow_22_shift_timing.rst`).
Earlier layouts are listed in `runs/index.rst`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| `pass_cycles`, one rank-1 pass | at most 1,216 cycles | 1,209 | sign-off bench group, runs `keyframe` and `power_virus` | met |
| Two-lane pass (review finding R1) | at most 2,416 cycles | 2,408 | `make bench-lanes2`, commit 4adf342 | met |
| Synthesized logic cells | at most 104,000 | 69,631 (76,048 cells) | sign-off size, sign-off 15 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in the default draw; 29 and 19, 26 and 19, 28 and 19 in draws 2 to 4; every survivor that cannot show at the ports fails a unit test, and two are equivalent, both proved by `make unit-equiv` | sign-off mutants, sign-offs 15 and 21 and CI; `signoff run --only mutants --seed N` at commit 4adf342; the `mutants` targets under `tests/unit` | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage, sign-off 15 and CI | met |
| Bench on the final netlist, BIST from APB included | every run passes | 24 of 24 (twelve runs on both netlists, three random starts and all ones) | sign-off gatesim, sign-off 15 | met |
| Final netlist against the RTL | proved | proved, with no compare point left to random cycles | sign-off rtl and equiv, sign-off 15 | met |
| Setup, `func` and `shift`, extracted | no negative slack | func +22.4 ps SS, +167.2 TT, +232.4 FF; shift +609.7 SS, +703.5 TT, +755.6 FF | sign-off slack, sign-offs 15 and 22 | met |
| Hold, `func` and `shift`, extracted | no negative slack | +34.6 ps SS, +18.0 TT, +3.2 FF, the same in both modes; scan inputs +58.8 ps SS, +20.6 FF | sign-off slack, sign-offs 15 and 22; scan inputs from flow 22's SPEF in a session of our own | met |
| Every scan port and scan flip-flop timed in shift | no untimed setup or hold check | 17 scan inputs, 17 scan outputs, 10,442 `SI` pins, none untimed | `scripts/shift_paths.tcl`, flow 22 and CI | met |
| Slew and capacitance | Liberty's limits | met, worst 310 ps at SS; capacitance worst 15.22 fF against 23.04 | sign-off electrical, sign-off 15 | met |
| Port buffers | every port | met | sign-off electrical, sign-off 15 | met |
| Routing | no violation | 0 router violations, opens or shorts over the die | sign-off routing, sign-off 15 | met |
| DRC, sign-off's windows | no class beyond a stock block's | markers of stock rules only, in the 87 of 432 windows that sign-off samples | sign-off drc, sign-off 15 | met |
| DRC, whole die | no class beyond a stock block's | markers of the same 18 stock rules only, with the deck's latch-up rule replaced by a stricter tap distance check (no transistor without a tap within 30 um) | `make drc-whole-die` on flow 18 (`runs/flow_18_drc_whole_die.rst`) and in flows 19 to 22 | met, but the deck's own latch-up rule did not finish |
| LVS and grid | every pin on its net | met | sign-off lvs, grid, macros, sign-off 15 | met |
| Static IR drop per rail | 3% at 1.25 x (2.4% at 1.0 x) | VDD 0.62%, VSS 0.75% at 1.0 x | sign-off ir and `scripts/ir_maps.py`, sign-off 14 | met |
| IR drop at clock buffers and gates | 2% at 1.25 x (1.6% at 1.0 x) | VDD 0.62%, VSS 0.69% at 1.0 x | `scripts/ir_clock_cells.py`, sign-off 14 | met |
| Power, power-virus workload | reported | 57.7 mW at TT over the update passes (clock 9.9 mW, macros 23.3 mW) | sign-off power, sign-off 15 | reported |
| Skew within core_clk | 80 ps over every sink | 74.4 ps at SS in func, 56.1 at FF; 71.4 ps at SS in shift | `scripts/clock_skew.py`, flows 17 and 22 | met |
| SLVT share of cells | at most 28% | 4.06% | `scripts/slvt_share.py`, flow 17 | met |
| Utilization at RTL freeze | 52% | 53.09% (own script, with the tree's gate copies and hold cells) | `scripts/utilization.py`, flow 17 | met |
| Scan flush through every chain | every chain shifts | 17 of 17 chains, 10,442 flops | `scripts/scan_flush.py`, flow 17 | met |
| No unknown control output after reset | none | 0 of 1,799 samples, RTL and final netlist | `scripts/xcheck.py`, flow 17 | met |

## Tools needed

- the installed `signoff` command, which is the project's sign-off
- OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, and OpenROAD
- Yosys with its built-in `read_slang` front end
- SBY with Yices (the proofs under `tests/equiv`)
- Verilator 5 and Icarus Verilog
- KLayout
- Python 3 with numpy and pytest (`requirements-ci.txt`)

## How to run

The test command is `.ci/run`. It installs what the checks use and runs
`make ci`, which runs `ci-place` beside the other parts, and those three
at a time. A run of `.ci/run` on commit f986008, on seven cores with an
empty home folder, took 1,240 s, 15 minutes of it in the flow through
placement.

| Part of `make ci` | What it checks |
|---|---|
| `model-test` | the reference model's own tests |
| `unit-test` | the FMA vectors and the unit tests under `tests/unit` |
| `unit-mutants` | the `mutants` targets of `tests/unit/sequencer`, `update`, `pivot` and `job_ctrl`: each listed RTL edit must make its unit test fail |
| `unit-equiv` | the proofs that the two equivalent mutant survivors change no output, and a counterexample on each proof's bad input (`tests/equiv`) |
| `views-test` | the hand-off views' checks (`flow/views_lib.py`, `flow/views_lef.py`) pass on small good views and fail on each bad one (`tests/views`) |
| `bench-signoff` | `signoff run signoff/marg.toml --only lock,design,bench,mutants,coverage` |
| `bench-random` | the twelve bench runs from random register contents, three seeds |
| `yosys-bench` | the twelve bench runs on the design as Yosys reads it |
| `ci-place` | the flow through placement, its checks, the shift path check (`scripts/shift_paths.tcl`) with its bad cases, `signoff run --early` and the floorplan and scan check with its bad case |

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make bench-lanes2` | the bench outside sign-off, at four lanes and on a two-lane build |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage at a time under `build/flow` |
| `make unit-mutants` | the unit tests' mutant targets (also part of `make ci`) |
| `make own-signoff` | the project's own sign-off scripts (*Alshain-MARG own sign-off scripts*) |
| `make drc-windows` | sign-off's drc group on the window samples of `DRC_SEEDS` (2 to 60 unless given, about 8 minutes each), and the windows they cover together |
| `make drc-whole-die` | the kit's deck on the whole die without its latch-up rule, the tap distance check in place of that rule, and every marker judged against the stock rules of sign-off's run, after its bad inputs (`make drc-whole-die-bad`) |
| `make drc-mode-compare` | the tiled parts of `drc-whole-die` against the same statements in deep mode on a 60 x 60 um clip (25 minutes on flow 18's GDS) |
| `make views` | GDS, LEF, Liberty for each corner and mode, netlist, SPEF and SDC for each mode, into `build/views`, with the checks of *Alshain-MARG integration notes*, section "Hand-off views" |
| `make signoff` | all of it from a clean checkout, which takes hours and stays out of CI |

The `eco` stage reads the routed block with extracted parasitics, copies
clock-tree buffers whose far loads see a long wire, buffers bare ports,
repairs slew, setup and hold with margins, and routes the changed nets
again, or the whole block from its guides if that fails (30 minutes in
flow 17, 70 with the full route). `make signoff` runs `drc-whole-die`
after the own scripts, since commit 4d90e0d; it took 38 minutes on flow
18's GDS on the whole machine and 58 minutes inside flow 19.

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/`,
  and the bit-exact reference model (`model/`, 152 tests).
- Full-size RTL of every unit with unit tests, frozen at commit 4bc301a with
  one change since (commit ba273ef). The self-checking bench (twelve runs,
  about 8 s together) passes on the RTL, from random register contents, on
  the design as Yosys reads it and on the synthesized and final netlists.
- The flow from RTL to GDS at the freeze outline: synthesis that keeps the
  RTL's register names, scan with 16 chains on core_clk and one on apb_clk,
  clock gates copied at leaf level, the HB row mirrored so that each
  macro's gate stands at its clock pin, a clean detailed route, an ECO
  stage on the extracted view, fill and GDS, and the hand-off views (`make
  views`), checked against each other and the LEF
  (`runs/flow_17_views.rst`). Since commit 33f98d2 the LEF's obstructions
  leave the keep-out open (`runs/flow_20_lock_applied.rst`).
- `make signoff` from a clean checkout in 2 h 14 min on eight cores (flow
  18) and 2 h 31 min (flow 17); with the whole-die DRC, 3 h 45 min
  (flow 19, with CI and other runs beside it), 3 h 32 min (flow 20) and
  4 h 15 min (flow 21). Flow 22 ran the stages in 2 h 20 min and then
  `make signoff` on them in 1 h 29 min.
- SIGNOFF PASS on flow 17 (sign-offs 14 to 16), flow 18 (sign-offs 17
  and 18), flow 19 (sign-off 19), flow 20 (sign-off 20), flow 21
  (sign-off 21) and flow 22 (sign-off 22), and before the RTL change on flows 14
  and 15 (sign-offs 09 to 12), with every own script passing. Setup, hold, slew, capacitance, port
  buffers, skew, both rails' drop and the drop at every clock cell are met
  as the table shows, and the rtl check proves every compare point.
- Shift mode times every scan flip-flop. `scan_en` is held at 1 on the
  scan flip-flops and the chain-end gates but not at the clock gates,
  since a constant there makes OpenSTA stop every rising edge.
  `scripts/shift_paths.tcl` fails on any scan port or `SI` pin without a
  timed path, in CI and among the own scripts, and it fails on constraints
  that hold `scan_en` at the port (`tests/cases/shift_port_case.sdc`).
  Sign-off 22 met setup and hold in both modes at every corner
  (`runs/flow_22_shift_timing.rst`).
- Mutants in four draws (the default and `--seed 2` to `4`): the testbench
  catches every survivor that can show at the ports, and each of the
  others fails a unit test or is proved equivalent (*Alshain-MARG
  specification*, section "Verification"; `make unit-mutants` and `make
  unit-equiv`, both in CI).

Open:

- Sign-off's drc group runs the kit's deck on a sample of 87 of the die's
  432 windows. `make drc-whole-die` runs the same deck on the whole die,
  and on the layout of flows 18 to 22 it found markers of sign-off's 18
  stock rules only (`runs/flow_18_drc_whole_die.rst`). Three limits
  remain. First, the deck's latch-up rule (`ACTIVE.LUP.1`) did not finish
  on the whole die in deep or flat mode, so a stricter tap distance check
  stands in for it. Second, 255 of the deck's 267 statements run in
  KLayout's tiled flat mode, which gives the whole die's result only when
  every marker depends on shapes within the 3 um tile margin.
  `scripts/drc_deck_split.py` judges that from the distances written in
  each statement and sends the 12 others to a deep run, which is an
  argument and not a proof. Third, the comparisons that support it are
  partial. On the whole die, deep runs of 96 of the tiled statements gave
  the same markers (one cut in two and two more at a tile edge), and on a
  60 x 60 um clip `make drc-mode-compare` found every deep marker of the
  67 rules with markers there in the tiled run. A rule without a marker on
  the clip tests nothing, and the clip is not the whole die.
- In flows 13 to 15 the ECO's route of the changed nets alone stopped on
  DRT-1231 (no access point at two untouched flip-flops' scan-enable pins),
  and the stage fell back to routing every net again (47 to 53 minutes,
  32 GB). In flows 17 to 19 it finished clean. The cause is not known, so
  the fallback stays (`runs/flow_16_eco_retry.rst`).
- The ECO stage's clock trim runs only when no tree buffer is copied, which
  did not happen in flows 17 to 19. Run on flow 17's ECO database, it made
  skew 1.8 ps worse, so since commit 31ff5e8 the stage takes the trims out
  unless its estimate of the spread improves (`runs/flow_17_trim_trial.rst`).
  A trim that takes every load of a leaf net together has not been written.
- Survivors stay in every draw: 3 of 30 and 2 of 20 in the default draw, and
  up to 4 of 30 in the others. None of them shows at the ports in legal
  operation, so the top-level testbench cannot catch them. The unit tests'
  `mutants` targets (`tests/unit/sequencer`, `update`, `pivot` and
  `job_ctrl`, run in CI by `make unit-mutants`) show a unit test failing on
  each, except the two equivalent ones, but sign-off counts only the
  top-level testbench.
- The clock cells are placed by the tree builder and not from the drop map,
  as first intended. Their drop is met on the routed layout.
- The macros' 50 ps input hold is met by delay cells at their inputs rather
  than by an early macro clock, as first intended, because the skew limit
  counts every clock gate's CLK pin (*Alshain-MARG specification*, section
  "Main sizes and margins").
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.
- The die is larger than first estimated, because the logic cells
  (69,631) are 34% over the estimate of 52,000 (*Alshain-MARG
  specification*, section "Main sizes and margins").

# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement with LDLT pivoting, and streams the prior on the kept states back
out. It is one flat hardened block, `marg`, in ASAP7 at 900 MHz, with five
FP32 FMA units, eight SRAM macros and about 76,000 cells (76,041
synthesized, 76,801 placed in flow 15).

**The block is signed off: SIGNOFF PASS** (sign-off 11, 28 checks passed,
none open, on flow 15). Flow 15 is `make signoff` run on a clean checkout of
commit 5e674a5 with an empty build folder. It rebuilt the frozen RTL to GDS
at the freeze outline, with the ECO stage's repairs on the extracted view,
and gave the layout of flow 14 again: the same ECO edits, the same final
slack and a byte-identical layout picture. Its own sign-off (sign-off 10)
passed, and so did all nine own scripts. Sign-off 11 judged that layout
with the testbench of commit 4e492d7, which catches the survivors of three
more mutant draws, and recorded `runs/signoff.csv`. With the release bars
(`signoff run --release`, sign-off 12) the same layout passed as well, with
29 checks, the record check among them. No file of the flow has
changed since commit 5e674a5. Setup and hold are met at every corner in
both modes, and skew is 72.8 ps against 80 ps. What sign-off itself left
unchecked is listed under Status. Since then, sign-off 13 ran the drc group
alone on 35 more window samples of the same layout (314 of the 432 windows
covered, none with a marker beyond the stock ones), and flow 16 tried a
quicker route for the ECO stage, which did not converge and was not kept.

![Routed layout](runs/flow_14_routed.png)

The picture is the routed GDS of flows 14 and 15, on M2 to M7: the five HB banks
along the north edge, the keep-out in the northeast corner with the DB pair
below it, and GR upright under HB3 and HB4. The drop maps of both rails at
1.25 times the power-virus power are `runs/flow_14_ir_vdd.png` and
`runs/flow_14_ir_vss.png`.

## RTL freeze

The RTL was frozen at commit 4bc301a. The outline, from the synthesis of
that RTL at 52% utilization over the core less the keep-out and aspect 1.3
(`flow/outline.py`), is a die of 231.174 x 177.930 um with a core of
229.014 x 175.770 um. From now on an RTL change needs a reason from a
report, a review or a failing test.

## Targets against measured results

Layout figures come from flow 15 and sign-off 11 on it, described in
`runs/flow_15_rebuild.rst`. They equal those of flow 14 and sign-off 09
(`runs/flow_14_signoff_pass.rst`). Flows 12 and 13 (`runs/flow_12_eco.rst`,
`runs/flow_13_eco.rst`) are the same route with earlier ECO stages.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| `pass_cycles`, one rank-1 pass | at most 1,216 cycles | 1,209 | sign-off bench group, runs `keyframe` and `power_virus` | met |
| Two-lane pass (review finding R1) | at most 2,416 cycles | 2,408 | `make bench-lanes2` | met |
| Synthesized logic cells | at most 104,000 | 69,646 (76,041 cells) | sign-off size, sign-off 11 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in the default draw; 29 and 19, 26 and 19, 28 and 19 in draws 2 to 4; every survivor that cannot show at the ports fails a unit test, and one is equivalent | sign-off mutants, sign-off 11 and CI; `signoff run --only mutants --seed N`; the `mutants` targets under `tests/unit` | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage, sign-off 11 and CI | met |
| Bench on the final netlist, BIST from APB included | every run passes | 24 of 24 (twelve runs on both netlists, three random starts and all ones) | sign-off gatesim, sign-off 11 | met |
| Final netlist against the RTL | proved | passes; 288 of 33,237 compare points rest on 20,000 random cycles, not on a proof, and 145 registers behind `u_stream_in.crow_last` (`[[retimed]]`) never changed in them | sign-off rtl and equiv, sign-off 11 | met, with that reservation |
| Setup, `func` and `shift`, extracted | no negative slack | func +9.5 ps SS, +163.7 TT, +231.6 FF; shift +591.7 SS | sign-off slack, sign-off 11 | met |
| Hold, `func` and `shift`, extracted | no negative slack | +35.5 ps SS, +20.3 TT, +9.4 FF, the same in both modes | sign-off slack, sign-off 11 | met |
| Slew and capacitance | Liberty's limits | met, worst 314 ps at SS; capacitance worst 15.45 fF against 23.04 | sign-off electrical, sign-off 11 | met |
| Port buffers | every port | met | sign-off electrical, sign-off 11 | met |
| Routing and DRC | no violation | 0 router violations, opens or shorts over the die; the kit's deck finds nothing beyond the stock markers in the 87 of 432 windows that sign-off ran it on, nor in the samples of seeds 2 to 36, which together cover 314 of the 432 windows | sign-off routing and drc, sign-off 11; sign-off 13 (`make drc-windows`) on flow 15 | met where the deck ran; 118 windows not run by the deck |
| LVS and grid | every pin on its net | met | sign-off lvs, grid, macros, sign-off 11 | met |
| Static IR drop per rail | 3% at 1.25 x (2.4% at 1.0 x) | VDD 0.67%, VSS 0.85% at 1.0 x | sign-off ir and `scripts/ir_maps.py`, sign-off 11 | met |
| IR drop at clock buffers and gates | 2% at 1.25 x (1.6% at 1.0 x) | VDD 0.67%, VSS 0.85% at 1.0 x | `scripts/ir_clock_cells.py`, sign-off 11 | met |
| Power, power-virus workload | reported | 57.6 mW at TT over the update passes (clock 9.7 mW, macros 23.3 mW) | sign-off power, sign-off 11 | reported |
| Skew within core_clk | 80 ps over every sink | 72.8 ps at SS in func, 52.6 at FF; 68.5 ps at SS in shift | `scripts/clock_skew.py`, flow 15 | met |
| SLVT share of cells | at most 28% | 4.32% | `scripts/slvt_share.py`, flow 15 | met |
| Utilization at RTL freeze | 52% | 53.06% (own script, with the tree's gate copies and hold cells) | `scripts/utilization.py`, flow 15 | met |
| Scan flush through every chain | every chain shifts | 17 of 17 chains, 10,442 flops | `scripts/scan_flush.py`, flow 15 | met |
| No unknown control output after reset | none | 0 of 1,799 samples, RTL and final netlist | `scripts/xcheck.py`, flow 15 | met |

## Tools needed

- the installed `signoff` command, which is the project's sign-off
- OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, and OpenROAD
- Yosys with its built-in `read_slang` front end
- Verilator 5 and Icarus Verilog
- KLayout
- Python 3 with numpy and pytest (`requirements-ci.txt`)

## How to run

The test command is `.ci/run`. It installs what the checks use and runs
`make ci`:

| Part of `make ci` | What it checks |
|---|---|
| `model-test` | the reference model's own tests |
| `unit-test` | the FMA vectors and the unit tests under `tests/unit` |
| `unit-mutants` | the `mutants` targets of `tests/unit/sequencer`, `update`, `pivot` and `job_ctrl`: each listed RTL edit must make its unit test fail |
| `bench-signoff` | `signoff run signoff/marg.toml --only lock,design,bench,mutants,coverage` |
| `bench-random` | the twelve bench runs from random register contents, three seeds |
| `yosys-bench` | the twelve bench runs on the design as Yosys reads it |
| `ci-place` | the flow through placement, its checks, `signoff run --early` and the floorplan and scan check with its bad case |

Other targets: `make bench` (the bench outside sign-off), `make bench-lanes2`,
`make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` (one flow
stage at a time under `build/flow`; `eco` reads the routed block from
extracted parasitics, copies clock-tree buffers whose far loads see a long
wire, buffers bare ports, repairs slew, setup and hold with margins, and
routes the changed nets again, or the whole block from the guides if that
fails, about 75 minutes), `make unit-mutants` (also part of `make ci`),
`make drc-windows` (sign-off's drc group on the window samples of
`DRC_SEEDS`, 2 to 36 unless given, about 8 minutes each, and the windows
that they cover together), `make own-signoff` (the project's own
sign-off scripts, described in *Alshain-MARG own sign-off scripts*), `make views` (GDS, LEF,
Liberty a corner, netlist, SPEF, SDC into `build/views`) and `make signoff`
(all of it from a clean checkout, which takes hours and stays out of CI).

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model (`model/`) with 152 tests, and the bench's vectors.
- Full-size RTL of every unit, with unit tests, frozen at commit 4bc301a, and
  the self-checking bench (twelve runs, about 8 s together) that passes on the
  RTL, from random register contents, on the design as Yosys reads it and on
  the synthesized and final netlists.
- The flow from RTL to GDS at the freeze outline: synthesis that keeps the
  RTL's register names, scan with 16 chains on core_clk and one on apb_clk,
  a scan enable with its own buffer tree, clock gates copied at leaf level
  with a trim after the tree, the HB row mirrored so that each macro's gate
  stands at its clock pin, a clean detailed route, an ECO stage on the
  extracted view, fill and GDS (flows 12 to 15), and the hand-off views
  (`make views`).
- `make signoff` from a clean checkout (flow 15, 3 h 14 min to the end of
  the views on eight cores), which gave the layout of flow 14 again.
- SIGNOFF PASS on flow 15 (sign-offs 10 and 11, and sign-off 12 with the
  release bars) and on flow 14 (sign-off 09), with every own script
  passing.
- The rtl check: the final netlist of flow 15 passes against the RTL.
- Skew over every core_clk sink (72.8 ps at SS), after the ECO stage's copy
  of two far-loaded tree buffers (flows 12 to 15).
- Setup, hold, slew, capacitance and port buffers at every corner in both
  modes (flows 14 and 15), after the ECO stage's extraction got the vias'
  resistance, its repairs a margin and the flow's dont-use list.
- GR's supply on the grid: grid, macros and LVS pass, and both rails' drop
  and the drop at every clock cell are solved and met (flows 10 to 15).
- Mutants in four draws (the default and `--seed 2` to `4`): the testbench
  catches every survivor that can show at the ports, and each of the
  others fails a unit test or is equivalent (*Alshain-MARG specification*,
  section "Verification").
- A full sign-off run and every own script on flows 10 to 15 (sign-offs 03
  to 11); sign-off 11 recorded `runs/signoff.csv`.
- The unit tests' mutant targets run in CI (`make unit-mutants`).

Open:

- Sign-off's drc group runs the kit's deck on a sample of the die's
  windows (87 of 432), drawn mostly from the dense logic. On flow 15 it ran
  on the default sample and on those of seeds 2 to 36 (sign-off 13,
  `runs/signoff_13_drc_samples.rst`), and found nothing beyond the stock
  markers. Together the samples cover 314 of the 432 windows; the 118
  others (97 over the macros and the keep-out, 19 along the south and
  west edges, 2 in the logic) have only the router's own check, which
  found no violation.
- The ECO's detailed route of the changed nets alone stopped on two
  untouched flip-flops' scan-enable pins (DRT-1231, no access point), so the
  stage fell back to routing every net again (47 to 53 minutes, 32 GB) in
  flows 13 to 15. The two flip-flops stand 8 and 16 um from the nearest
  cell that the ECO changed, and the cause of DRT-1231 is not known. Flow
  16 (`runs/flow_16_eco_retry.rst`) removed the named nets' wires and
  routed again: a third scan-enable pin lost its access, and then 248
  violations, 228 of them between a rerouted net and an untouched one,
  stayed for seventeen iterations. So at this density the stage needs its
  full route, and that change was not kept. The stage's trim of early leaf
  drivers has not run on a layout yet (it runs only when no buffer was
  copied).
- The rtl check's pass rests partly on simulation: 288 of 33,237 compare
  points rest on 20,000 random cycles, and 145 registers behind
  `u_stream_in.crow_last`, whose three low bits synthesis ties to 1
  (`[[retimed]]`), never changed in them.
- Survivors stay in every draw: 2 of 30 and 2 of 20 in the default draw, and
  up to 4 of 30 in the others. None of them shows at the ports in legal
  operation, so the top-level testbench cannot catch them. The unit tests'
  `mutants` targets (`tests/unit/sequencer`, `update`, `pivot` and
  `job_ctrl`, run in CI by `make unit-mutants`) show a unit test failing on
  each, except the equivalent one, but sign-off counts only the top-level
  testbench.
- The clock cells are placed by the tree builder and not from the drop map
  as the plan intended. Their drop is met on the routed layout.
- The macros' 50 ps input hold is met by delay cells at their inputs rather
  than by their clock latency as the plan intended, because the skew limit
  counts every clock gate's CLK pin.
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.
- The die is above the plan's 207 x 159 to 216 x 166 um, because the logic
  cells (69,646) are 34% over the 52,000 estimate.

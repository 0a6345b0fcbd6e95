# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement with LDLT pivoting, and streams the prior on the kept states back
out. It is one flat hardened block, `marg`, in ASAP7 at 900 MHz, with five
FP32 FMA units, eight SRAM macros and about 76,000 cells.

**The block is not signed off.** The RTL is complete, passes its testbench
and is placed on the designed floorplan with setup met. Routing and the full
sign-off run are the open work.

![Placed layout](runs/flow_03_rtl_placed.png)

The picture is the placed RTL of flow 03: the five HB banks along the north
edge, the keep-out in the northeast corner with the DB pair below it, and GR
under the HB row.

## Targets against measured results

Figures come from the commit that added them (see `git log runs/`), and each
names its run.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| `pass_cycles`, one rank-1 pass | at most 1,216 cycles | 1,209 | bench runs `keyframe`, `power_virus` (sign-off bench group) | met |
| Two-lane pass (review finding R1) | at most 2,416 cycles | 2,408 | `make bench-lanes2` | met |
| Synthesized cells | at most 104,000 | 76,006 (LANES = 4) | flow 02 and the sizing record | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants group with bench run `exact` | met |
| Coverage (from RTL freeze) | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage group on the RTL | met, not yet in CI |
| Placed setup at SS, scan, gates, 5% OCV, 33 ps | WNS no worse than -56 ps | +45.6 ps, TNS 0 (ideal clocks) | flow 03 | met |
| Setup and hold after the clock tree | closed | setup +30.3 ps (SS), +244.4 ps (FF); hold +15 ps; 1,370 hold cells | flow 08 (placement parasitics) | met before routing |
| Setup and hold, `func` and `shift`, extracted | closed at SS and FF | not yet run | | open |
| Static IR drop per rail | 3% at 1.25 x (2.4% at 1.0 x) | VDD 1.59%, VSS 1.70% at 1.0 x, estimated power | flow 04 (early solve, placed) | open until sign-off |
| IR drop at clock buffers and gates | 2% at 1.25 x (1.6% at 1.0 x) | not yet run | | open |
| Skew within core_clk | 80 ps over every sink | 52 ps between flops; 400 ps with clock-gate and macro pins | flow 08, `scripts/clock_skew.py` | open |
| SLVT share of cells | at most 28% | 4.0% | flow 03 (placed) | met at placement |
| Utilization at RTL freeze | 52% | 51.4% at the trial outline | flow 03 | open (no freeze yet) |
| BIST from APB | passes on the final netlist | passes on the RTL | bench run `apb` | open on the netlist |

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
| `bench-signoff` | `signoff run signoff/marg.toml --only lock,design,bench,mutants` |
| `yosys-bench` | the eleven bench runs on the design as Yosys reads it |
| `ci-place` | the flow through placement, its checks, `signoff run --early` and the floorplan and scan check with its bad case |

Other targets: `make bench` (the bench outside sign-off), `make bench-lanes2`,
`make synth`, `floorplan`, `place`, `cts`, `route`, `final` (one flow stage
at a time under `build/flow`), `make own-signoff` (the project's own
sign-off scripts, described in *Alshain-MARG own sign-off scripts*), `make views` (GDS, LEF,
Liberty a corner, netlist, SPEF, SDC into `build/views`) and `make signoff`
(all of it from a clean checkout, which takes hours and stays out of CI).

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model (`model/`) with 150 tests, and the bench's vectors.
- Full-size RTL of every unit, with unit tests, and the self-checking bench
  (eleven runs, about 7 s together) that passes on the RTL and on the design as Yosys
  reads it.
- Constraints for both modes and the flow through placement on the designed
  floorplan, with scan (16 chains on core_clk, one on apb_clk), the M1 to M9
  grid and the bump map's source points.
- Placed timing within the target and the early IR solve under the limit.

Open:

- Routing, GDS and the full sign-off run in both modes, and the own scripts
  on the final layout (`make signoff`). A first detailed route, on the
  tree before flow 08, was stopped after its first iteration with 30,893
  violations (flow 07).
- Skew over every core_clk sink is 400 ps, because the clock gates' own
  clock pins sit early in the tree and the macros are placed for their
  input hold; between flops it is 52 ps (flow 08). The tree still needs
  1,370 hold cells, most on logic into D pins and macro inputs.
- The die is 231 x 178 um, above the plan's 207 x 159 to 216 x 166 um,
  because the logic cells (69,604) are 34% over the 52,000 estimate. RTL freeze, and
  with it the final outline and bump points, is not declared.
- The RTL's assertions fire from a random start state before the reset has
  reached them. Sign-off's runs start from zero or strip assertions, so no
  check fails, but the assertions should wait for the reset.
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.
- The hand-off LEF has no supply pins yet.

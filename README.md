# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement with LDLT pivoting, and streams the prior on the kept states back
out. It is one flat hardened block, `marg`, in ASAP7 at 900 MHz, with five
FP32 FMA units, eight SRAM macros and about 76,000 cells (77,768 placed).

**The block is not signed off.** The frozen RTL is routed at its freeze
outline with no router or DRC violation, meets setup at every corner and
passes every bench run on its final netlist. The sign-off run on that
layout still fails on GR's unconnected VDD pins (fixed in the grid, not yet
routed), on hold into HB3 at SS, on slew at the macros' clock gates and on
the register correspondence of the RTL check, and the own skew script
measures 385.6 ps against 80 ps. The whole run (`signoff run
signoff/marg.toml`, commit de0598c) ends in SIGNOFF OPEN: 21 checks pass,
and rtl, macros, grid, ir, lvs, slack and electrical are open, each item
with its figure and cause in `signoff/pending`.

![Routed layout](runs/flow_09_routed.png)

The picture is the routed GDS of flow 09 on M2 to M7: the five HB banks
along the north edge, the keep-out in the northeast corner with the DB pair
below it, and GR upright under HB3 and HB4.

## RTL freeze

The RTL was frozen at commit 4bc301a. The outline, from the synthesis of
that RTL at 52% utilization over the core less the keep-out and aspect 1.3
(`flow/outline.py`), is a die of 231.174 x 177.930 um with a core of
229.014 x 175.770 um. From now on an RTL change needs a reason from a
report, a review or a failing test.

## Targets against measured results

Layout figures come from flow 09 (second route, flow of commit f32649b)
and sign-off 02 on it, described in `runs/`. The configuration fixes made
after that run (crossing entries, PWDATA allowance, the scan flush tracer,
the grid of GR) are in later commits and have not changed the layout.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| `pass_cycles`, one rank-1 pass | at most 1,216 cycles | 1,209 | sign-off bench group, runs `keyframe` and `power_virus` | met |
| Two-lane pass (review finding R1) | at most 2,416 cycles | 2,408 | `make bench-lanes2` | met |
| Synthesized logic cells | at most 104,000 | 69,832 (76,195 cells) | sign-off size, flow 09 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants, in CI | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage, in CI | met |
| Bench on the final netlist, BIST from APB included | every run passes | 22 of 22 (both netlists, three random starts and all ones) | sign-off gatesim, sign-off 02 | met |
| Final netlist against the RTL | proved | outputs 166 of 166 proved; 2,196 register next states and 544 macro inputs not matched | sign-off rtl, sign-off 02 | open |
| Setup, `func` and `shift`, extracted | no negative slack | func +0.9 ps SS, +130.6 TT, +196.2 FF; shift +480.0 SS | sign-off slack, sign-off 02 | met |
| Hold, `func` and `shift`, extracted | no negative slack | func -14.9 ps SS (81 endpoints), -0.02 TT, -0.98 FF; shift -0.98 FF | sign-off slack, sign-off 02 | open |
| Slew and capacitance | Liberty's limits | 61 pins over 320 ps at SS, worst 717 ps at an HB clock gate; capacitance met | sign-off electrical, sign-off 02 | open |
| Routing and DRC | no violation | 0 router violations, opens or shorts; the kit's deck finds nothing | sign-off routing and drc, sign-off 02 | met |
| LVS and grid | every pin on its net | VDD open at `u_gr.u_mem/VDD` | sign-off lvs, grid, macros, sign-off 02 | open |
| Static IR drop per rail | 3% at 1.25 x (2.4% at 1.0 x) | VSS 2.14%; VDD not solved | sign-off ir, sign-off 02 | open |
| IR drop at clock buffers and gates | 2% at 1.25 x (1.6% at 1.0 x) | not judged, no VDD solve | `scripts/ir_clock_cells.py`, sign-off 02 | open |
| Power, power-virus workload | reported | 60.6 mW at TT over the update passes | sign-off power, sign-off 02 | reported |
| Skew within core_clk | 80 ps over every sink | 385.6 ps at SS in func (flops, gates and macro pins) | `scripts/clock_skew.py`, sign-off 02 | open |
| SLVT share of cells | at most 28% | 4.1% | `scripts/slvt_share.py`, sign-off 02 | met |
| Utilization at RTL freeze | 52% | 52.0% (sign-off), 53.2% (own script) | sign-off placement and `scripts/utilization.py`, sign-off 02 | met |
| Scan flush through every chain | every chain shifts | 17 of 17 chains, 10,457 flops | `scripts/scan_flush.py`, sign-off 02 | met |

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
| `bench-signoff` | `signoff run signoff/marg.toml --only lock,design,bench,mutants,coverage` |
| `bench-random` | the eleven bench runs from random register contents, three seeds |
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
- Full-size RTL of every unit, with unit tests, frozen at commit 4bc301a, and
  the self-checking bench (eleven runs, about 7 s together) that passes on the
  RTL, from random register contents, on the design as Yosys reads it and on
  the synthesized and final netlists.
- The flow from RTL to GDS at the freeze outline (flow 09): scan with 16
  chains on core_clk and one on apb_clk, a scan enable with its own buffer
  tree, the clock trees, a clean detailed route, fill and GDS, and the
  hand-off views (`make views`).
- The first full sign-off pass and every own script on that layout
  (sign-off 02).

Open:

- GR's VDD pins are off the grid in the routed layout, which fails macros,
  grid and LVS and leaves VDD's drop unsolved. `flow/pdn.tcl` is fixed and
  CI's grid check passes with it, but the design has not been routed again.
- Hold misses after extraction (14.9 ps into HB3's write data at SS, under
  1 ps elsewhere), slew at the macros' clock gates, and unbuffered
  `scan_out` ports. An ECO stage on the routed database does not exist yet.
- Skew over every core_clk sink is 385.6 ps against 80 ps. A trial with
  clock-gate copies at leaf level and the HB row mirrored reached 86.5 ps
  after the tree, on a placement of its own; it is not in the flow.
- The RTL check cannot pair 801 RTL registers with the netlist's, so 2,196
  next states stay unproved, although every output is proved.
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.
- The die is above the plan's 207 x 159 to 216 x 166 um, because the logic
  cells (69,832) are 34% over the 52,000 estimate.

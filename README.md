# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement with LDLT pivoting, and streams the prior on the kept states back
out. It is one flat hardened block, `marg`, in ASAP7 at 900 MHz, with five
FP32 FMA units, eight SRAM macros and about 76,000 cells (77,768 placed).

**The block is not signed off.** The frozen RTL is routed at its freeze
outline with no router or DRC violation (flow 11). It meets setup at every
corner and hold in the functional mode, its grid, LVS, macro and drop checks
pass, and every bench run passes on its final netlist. The whole sign-off
run on that layout (sign-off 04, flow of commit e850d63) ended in SIGNOFF FAIL with 25 checks passed,
because its pending list still named the misses of flow 09. With the list
updated, slack and electrical are open: 1.5 ps of hold at a `scan_in` port
in shift mode, one pin 0.6% over its capacitance limit at FF, 37 slew
violations on port and scan wires, and 8 `scan_in` ports without a buffer.
The rtl check stays open on register names, and the own skew script
measures 108.9 ps against 80 ps. The ECO stage that should repair the
layout crashed in detailed routing.

![Routed layout](runs/flow_11_routed.png)

The picture is the routed GDS of flow 11 on M2 to M7: the five HB banks
along the north edge, the keep-out in the northeast corner with the DB pair
below it, and GR upright under HB3 and HB4.

## RTL freeze

The RTL was frozen at commit 4bc301a. The outline, from the synthesis of
that RTL at 52% utilization over the core less the keep-out and aspect 1.3
(`flow/outline.py`), is a die of 231.174 x 177.930 um with a core of
229.014 x 175.770 um. From now on an RTL change needs a reason from a
report, a review or a failing test.

## Targets against measured results

Layout figures come from flow 11 and sign-off 04 on it, described in
`runs/flow_11_leaf_gates.rst`. Flow 10 (`runs/flow_10_grid_route.rst`) is
the same RTL with the previous clock structure.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| `pass_cycles`, one rank-1 pass | at most 1,216 cycles | 1,209 | sign-off bench group, runs `keyframe` and `power_virus` | met |
| Two-lane pass (review finding R1) | at most 2,416 cycles | 2,408 | `make bench-lanes2` | met |
| Synthesized logic cells | at most 104,000 | 69,832 (76,195 cells) | sign-off size, sign-off 04 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants, sign-off 04 and CI | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage, in CI | met |
| Bench on the final netlist, BIST from APB included | every run passes | 22 of 22 (both netlists, three random starts and all ones) | sign-off gatesim, sign-off 04 | met |
| Final netlist against the RTL | proved | outputs 166 of 166 proved; 2,196 register next states and 544 macro inputs not matched | sign-off rtl, sign-off 04 | open |
| Setup, `func` and `shift`, extracted | no negative slack | func +3.4 ps SS, +185.1 TT, +248.7 FF; shift +605.4 SS | sign-off slack, sign-off 04 | met |
| Hold, `func` and `shift`, extracted | no negative slack | func +32.6 ps SS, +18.9 TT, +10.0 FF; shift -1.5 ps FF at `scan_in[6]` | sign-off slack, sign-off 04 | open |
| Slew and capacitance | Liberty's limits | 37 pins over 320 ps at SS, worst 370 ps at a `scan_out` port buffer; one pin at 23.17 fF against 23.04 at FF | sign-off electrical, sign-off 04 | open |
| Port buffers | every port | 8 `scan_in` ports meet their gates directly | sign-off electrical, sign-off 04 | open |
| Routing and DRC | no violation | 0 router violations, opens or shorts; the kit's deck finds nothing | sign-off routing and drc, sign-off 04 | met |
| LVS and grid | every pin on its net | met | sign-off lvs, grid, macros, sign-off 04 | met |
| Static IR drop per rail | 3% at 1.25 x (2.4% at 1.0 x) | VDD 0.89%, VSS 0.87% at 1.0 x | sign-off ir and `scripts/ir_maps.py`, sign-off 04 | met |
| IR drop at clock buffers and gates | 2% at 1.25 x (1.6% at 1.0 x) | VDD 0.89%, VSS 0.87% at 1.0 x | `scripts/ir_clock_cells.py`, sign-off 04 | met |
| Power, power-virus workload | reported | 57.9 mW at TT over the update passes | sign-off power, sign-off 04 | reported |
| Skew within core_clk | 80 ps over every sink | 108.9 ps at SS in func, 83.6 at FF; 98.2 ps in shift | `scripts/clock_skew.py`, flow 11 | open |
| SLVT share of cells | at most 28% | 3.95% | `scripts/slvt_share.py`, flow 11 | met |
| Utilization at RTL freeze | 52% | 53.1% (own script, with the tree's gate copies and hold cells) | `scripts/utilization.py`, flow 11 | met |
| Scan flush through every chain | every chain shifts | 17 of 17 chains, 10,457 flops | `scripts/scan_flush.py`, flow 11 | met |
| No unknown control output after reset | none | 0 of 1,799 samples, RTL and final netlist | `scripts/xcheck.py`, flow 11 | met |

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
`make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` (one flow
stage at a time under `build/flow`; `eco` repairs hold, slew, setup and bare
ports on the routed database with extracted parasitics and routes the
changes), `make own-signoff` (the project's own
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
- The flow from RTL to GDS at the freeze outline: scan with 16 chains on
  core_clk and one on apb_clk, a scan enable with its own buffer tree, clock
  gates copied at leaf level with a trim after the tree, the HB row mirrored
  so that each macro's gate stands at its clock pin, a clean detailed route,
  fill and GDS (flow 11), and the hand-off views (`make views`).
- GR's supply on the grid: grid, macros and LVS pass, and both rails' drop
  and the drop at every clock cell are solved and met (flows 10 and 11).
- Hold into the macros' data inputs, and slew at the macros' clock gates
  (flow 11).
- A full sign-off pass and every own script on flows 10 and 11 (sign-offs
  03 and 04).

Open:

- The `eco` stage (`flow/eco.tcl`) repairs on extracted parasitics, whose hold
  and slew figures matched sign-off's on flow 09, but its incremental detailed
  route crashed on flow 11 (connectivity breaks on untouched nets, then a
  segmentation fault). The misses it would repair stay: 1.5 ps of shift hold
  at `scan_in[6]`, 37 slew violations on port and scan wires, one pin over
  its capacitance limit at FF and 8 `scan_in` ports without a buffer.
- Skew over every core_clk sink is 108.9 ps against 80 ps. 98% of the sinks
  lie within 57 ps, and the outliers come from routing after the tree's
  trim, so a trim on the routed clock is still needed.
- The RTL check cannot pair 801 RTL registers of flow 11 with the
  netlist's, so 2,196 next states stay unproved, although every output is
  proved. Synthesis now maps the small register arrays word by word and
  keeps state encodings (`flow/synth_canonicalize.tcl`, `-nofsm`), and
  `u_stream_in.crow_last`, whose three low bits synthesis ties to 1, is
  listed under `[[retimed]]`. On a trial synthesis every other register
  paired and the rtl check passed, with 301 points resting on its random
  runs, in which 145 registers behind `crow_last` never changed; this change came after flow 11 and has
  not been routed, so the layout figures above still come from commit
  e850d63.
- The clock cells are placed by the tree builder and not from the drop map
  as the plan intended. Their drop is met on the routed layout.
- The macros' 50 ps input hold is met by delay cells at their inputs rather
  than by their clock latency as the plan intended, because the skew limit
  counts every clock gate's CLK pin.
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.
- The die is above the plan's 207 x 159 to 216 x 166 um, because the logic
  cells (69,832) are 34% over the 52,000 estimate.

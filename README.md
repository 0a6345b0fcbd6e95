# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement with LDLT pivoting, and streams the prior on the kept states back
out. It is one flat hardened block, `marg`, in ASAP7 at 900 MHz, with five
FP32 FMA units, eight SRAM macros and about 76,000 cells (76,041
synthesized, 76,801 placed in flow 13).

**The block is not signed off.** The frozen RTL, synthesized with its
register names kept, is routed at its freeze outline and repaired by the ECO
stage on its extracted view (flow 13: the stages up to the route ran from
commit 0264131, and the ECO and final stages from commit 453df8a). The whole
sign-off on that layout (sign-off 08) met setup and hold at every corner in
both modes, with rtl, drc, lvs, routing, grid, ir and macros among its 26
passed checks. It ended in SIGNOFF FAIL only because the pending list still
named the setup miss of flow 12, and one check is open: 14 pins exceed the
slew limit at SS, driven by hold delay cells that the ECO took as buffers
for lack of a dont-use list. This commit's ECO sets that list, and its run
on the same route (flow 14) is not signed off yet. All nine own scripts
pass, skew at 70.9 ps against 80 ps included.

![Routed layout](runs/flow_13_routed.png)

The picture is the routed GDS of flow 13, on M2 to M7: the five HB banks
along the north edge, the keep-out in the northeast corner with the DB pair
below it, and GR upright under HB3 and HB4.

## RTL freeze

The RTL was frozen at commit 4bc301a. The outline, from the synthesis of
that RTL at 52% utilization over the core less the keep-out and aspect 1.3
(`flow/outline.py`), is a die of 231.174 x 177.930 um with a core of
229.014 x 175.770 um. From now on an RTL change needs a reason from a
report, a review or a failing test.

## Targets against measured results

Layout figures come from flow 13 and sign-off 08 on it, described in
`runs/flow_13_eco.rst`. Flow 12 (`runs/flow_12_eco.rst`) is the same route
with the previous ECO stage (sign-off 07) and without any (sign-off 05).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| `pass_cycles`, one rank-1 pass | at most 1,216 cycles | 1,209 | sign-off bench group, runs `keyframe` and `power_virus` | met |
| Two-lane pass (review finding R1) | at most 2,416 cycles | 2,408 | `make bench-lanes2` | met |
| Synthesized logic cells | at most 104,000 | 69,646 (76,041 cells) | sign-off size, sign-off 08 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors are caught by unit tests | sign-off mutants, sign-off 08 and CI; `make -C tests/unit/sequencer mutants`, `make -C tests/unit/update mutants` | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off coverage, sign-off 08 and CI | met |
| Bench on the final netlist, BIST from APB included | every run passes | 22 of 22 (both netlists, three random starts and all ones) | sign-off gatesim, sign-off 08 | met |
| Final netlist against the RTL | proved | passes; 288 of 33,237 compare points rest on 20,000 random cycles, not on a proof, and 145 registers behind `u_stream_in.crow_last` (`[[retimed]]`) never changed in them | sign-off rtl and equiv, sign-off 08 | met, with that reservation |
| Setup, `func` and `shift`, extracted | no negative slack | func +14.9 ps SS, +159.1 TT, +228.2 FF; shift +589.7 SS | sign-off slack, sign-off 08 | met |
| Hold, `func` and `shift`, extracted | no negative slack | +35.9 ps SS, +17.5 TT, +7.8 FF, the same in both modes | sign-off slack, sign-off 08 | met |
| Slew and capacitance | Liberty's limits | 14 pins over 320 ps at SS, worst 397 ps; none at FF; capacitance met | sign-off electrical, sign-off 08 | open |
| Port buffers | every port | met | sign-off electrical, sign-off 08 | met |
| Routing and DRC | no violation | 0 router violations, opens or shorts; the kit's deck finds nothing | sign-off routing and drc, sign-off 08 | met |
| LVS and grid | every pin on its net | met | sign-off lvs, grid, macros, sign-off 08 | met |
| Static IR drop per rail | 3% at 1.25 x (2.4% at 1.0 x) | VDD 0.67%, VSS 0.85% at 1.0 x | sign-off ir and `scripts/ir_maps.py`, sign-off 08 | met |
| IR drop at clock buffers and gates | 2% at 1.25 x (1.6% at 1.0 x) | VDD 0.67%, VSS 0.85% at 1.0 x | `scripts/ir_clock_cells.py`, sign-off 08 | met |
| Power, power-virus workload | reported | 57.6 mW at TT over the update passes (clock 9.7 mW, macros 23.3 mW) | sign-off power, sign-off 08 | reported |
| Skew within core_clk | 80 ps over every sink | 70.9 ps at SS in func, 53.0 at FF; 67.5 ps at SS in shift | `scripts/clock_skew.py`, flow 13 | met |
| SLVT share of cells | at most 28% | 4.31% | `scripts/slvt_share.py`, flow 13 | met |
| Utilization at RTL freeze | 52% | 53.06% (own script, with the tree's gate copies and hold cells) | `scripts/utilization.py`, flow 13 | met |
| Scan flush through every chain | every chain shifts | 17 of 17 chains, 10,442 flops | `scripts/scan_flush.py`, flow 13 | met |
| No unknown control output after reset | none | 0 of 1,799 samples, RTL and final netlist | `scripts/xcheck.py`, flow 13 | met |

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
stage at a time under `build/flow`; `eco` reads the routed block from
extracted parasitics, copies clock-tree buffers whose far loads see a long
wire, buffers bare ports, repairs slew, setup and hold with margins, and
routes the changed nets again, or the whole block from the guides if that
fails, about 75 minutes), `make own-signoff` (the project's own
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
- The flow from RTL to GDS at the freeze outline: synthesis that keeps the
  RTL's register names, scan with 16 chains on core_clk and one on apb_clk,
  a scan enable with its own buffer tree, clock gates copied at leaf level
  with a trim after the tree, the HB row mirrored so that each macro's gate
  stands at its clock pin, a clean detailed route, an ECO stage on the
  extracted view, fill and GDS (flows 12 and 13), and the hand-off views
  (`make views`).
- The rtl check: the final netlist of flow 13 passes against the RTL.
- Skew over every core_clk sink (70.9 ps at SS), after the ECO stage's copy
  of two far-loaded tree buffers (flows 12 and 13).
- Setup and hold at every corner in both modes, capacitance and port
  buffers (flow 13), after the ECO stage's extraction got the vias'
  resistance and its repairs a margin.
- GR's supply on the grid: grid, macros and LVS pass, and both rails' drop
  and the drop at every clock cell are solved and met (flows 10 to 13).
- A full sign-off run and every own script on flows 10 to 13 (sign-offs 03
  to 08); sign-off 08 recorded `runs/signoff.csv`.

Open:

- 14 pins exceed the 320 ps slew limit at SS (worst 397 ps at `_098985_/C`),
  none at FF (sign-off 08). The worst nets are driven by `HB1xp67` hold
  delay cells in RVT that the ECO's `repair_design` inserted as buffers,
  because the ECO session set no dont-use list (ORFS sets it inside each
  stage's own script). The ECO stage of this commit sets the list; its run
  on the same route (flow 14) had not finished when this commit was made.
- The ECO's detailed route of the changed nets alone stopped on two
  untouched flip-flops' scan-enable pins (DRT-1231, no access point), so the
  stage fell back to routing every net again (53 minutes, 32 GB). Why those
  pins lost their access with the other wires kept has not been looked
  into. The stage's trim of early leaf drivers has not run on a layout yet
  (it runs only when no buffer was copied).
- The rtl check's pass rests partly on simulation: 288 of 33,237 compare
  points rest on 20,000 random cycles, and 145 registers behind
  `u_stream_in.crow_last`, whose three low bits synthesis ties to 1
  (`[[retimed]]`), never changed in them.
- Two of 30 mutants and two of 20 control mutants survive sign-off 08's
  draw (an inverted test enable at the BIST clock gate, a stuck bit in the
  hazard table's flight word, a stuck BIST start and a stuck word bit of
  the triangle address). None of them shows at the ports in legal
  operation, so the top-level testbench cannot catch them. Unit tests now
  catch all four (`make -C tests/unit/sequencer mutants`,
  `make -C tests/unit/update mutants`), but sign-off counts only the
  top-level testbench, so they stay survivors there.
- The clock cells are placed by the tree builder and not from the drop map
  as the plan intended. Their drop is met on the routed layout.
- The macros' 50 ps input hold is met by delay cells at their inputs rather
  than by their clock latency as the plan intended, because the skew limit
  counts every clock gate's CLK pin.
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.
- The die is above the plan's 207 x 159 to 216 x 166 um, because the logic
  cells (69,646) are 34% over the 52,000 estimate.

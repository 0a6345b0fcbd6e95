# Alshain-MARG

Alshain-MARG is the marginalization and prior-update unit of a visual-inertial
odometry chip. It takes the Hessian and gradient of a 96-state sliding window
as one AXI4-Stream packet, eliminates up to 15 dropped states by Schur
complement, and streams the prior on the kept states back out. It is one flat
hardened block, `marg`, in ASAP7 at 900 MHz, with eight SRAM macros.

**The block is not signed off.** The RTL is complete and passes its testbench,
but it has not yet been placed, routed or timed.

![Placed layout](runs/flow_01_standin_placed.png)

The picture shows the floorplan and placement of the stand-in netlist (flow
01), not the RTL.

## Targets against measured results

| Target | Limit | Measured | Run or record | Status |
|---|---|---|---|---|
| Static IR drop, per rail | 3% at 1.25 x power-virus power (2.4% at 1.0 x) | stand-in only: VDD 2.39%, VSS 2.11% | flow 01 (stand-in, typical corner, default activity) | not yet run |
| IR drop at clock buffers and gates | 2% per rail (1.6% at 1.0 x) | | | not yet run |
| Skew within core_clk | 80 ps | | | not yet run |
| SLVT share of cells | at most 28% | 10.8% at synthesis | flow 02 | open |
| Setup and hold, `func` | closed at SS (setup), SS and FF (hold) | | | not yet run |
| Setup and hold, `shift` | closed at SS (setup), SS and FF (hold) | | | not yet run |
| Memory BIST from APB on the final netlist | passes in simulation | passes on the RTL (bench run `apb`) | sign-off bench group | not yet run |
| Utilization at RTL freeze | 52% | 51.8% at the outline sized from synthesis | flow 02 | open |
| `pass_cycles` | at most 1,216 | 1,209 | bench runs `keyframe` and `power_virus`, sign-off bench group | met |
| Logic cells | ceiling 104,000 (estimate 52,000) | 69,604 | flow 02 | met |

Flow records are in `runs/`, with their table in `runs/index.rst`. The
sign-off bench group ran `signoff run signoff/marg.toml --only lock,design,bench`
on the RTL: all ten bench runs pass.

## Tools needed

- the installed `signoff` command
- OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform
- OpenROAD
- Yosys with the built-in `read_slang` front end
- Verilator
- Icarus Verilog
- KLayout
- Python 3 with pytest (the model's tests also use numpy)

## How to run

The test command is

```
.ci/run
```

which installs the Python packages of `requirements-ci.txt` and runs
`make ci`: the model's tests (`make model-test`), the unit tests
(`make unit-test`) and sign-off's function groups (`make bench-signoff`,
`--only lock,design,bench,mutants`).

Other targets:

| Command | What it does |
|---|---|
| `make bench` | the ten testbench runs under Verilator, outside sign-off |
| `make bench-lanes2` | the keyframe job on a two-lane build |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one stage at a time, under `build/flow/` |
| `make ci-floorplan-check` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the full run from a clean checkout; not in the Makefile yet |

## Status

Closed:

- RTL of every unit at full size, with the reference model, the job vectors
  and the self-checking testbench.
- All ten bench runs pass on the RTL in sign-off's bench group, with 99.6% of
  lines and 99.0% of branches covered.
- `pass_cycles` is 1,209 with four lanes. A two-lane build gives 2,408, over
  the bound, so the block keeps four lanes (`runs/sizing.rst`).
- First synthesis of the RTL and the outline from it (flow 02).
- Floorplan, power grid, scan swap and stitching, and the early IR solve
  exercised through placement on a stand-in netlist (flow 01).

Open:

- Mutant score 76.7% (23 of 30 caught) against the 85% that sign-off
  requires.
- Placement, clock tree, routing and sign-off of the RTL, and with them
  timing in both modes, skew, IR drop, the final SLVT share and utilization.
- Scan-shift and BIST simulation on the final netlist.
- The die is 231.1 x 177.9 um, larger than the plan's 207 x 159 to
  216 x 166 um, because the cell count is 34% over the estimate.
- A Makefile target for the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
  SDC) and `make signoff`. Only the SDC files exist today.
- Macro timing and power rest on the kit's typical-only SRAM views, so every
  figure that involves the macros is an estimate.

The documents are in `doc/`: the specification, the interface, the
integration notes and the design review.

Alshain-MARG own sign-off scripts
=================================

The ``signoff`` command judges function, timing, layout and the decks, but
a few of our targets lie outside it: the scan chains, unknown values after
reset, utilization over the core less the keep-out, the SLVT share, skew
across every core_clk sink, the supply drop at the clock cells, and a
timed shift path at every scan port and scan flip-flop. Each is
measured by a short script in ``scripts/`` on the routed database, and
``make own-signoff`` runs them all. The design is signed off only when
these pass as well as ``signoff``.

Every script prints its figure and exits non-zero when the figure is over
its limit, and also when an input is missing, empty or unreadable, or a
tool stops. Each has been seen to fail on a bad input kept in
``tests/cases/ownchecks/`` (see `Bad inputs`_).

.. list-table::
   :header-rows: 1
   :widths: 20 40 16 24

   * - Script
     - Figure
     - Limit
     - Input
   * - ``scan_flush.py``
     - every chain shifts a pattern from ``scan_in[i]`` to ``scan_out[i]``
     - no wrong bit
     - netlist or database, chain order
   * - ``xcheck.py``
     - cycles with an unknown control output after reset
     - none
     - RTL, or a netlist
   * - ``utilization.py``
     - cells, taps and macros over the core less the keep-out
     - 52% at RTL freeze
     - database
   * - ``slvt_share.py``
     - SLVT standard cells, by count
     - 28%
     - database
   * - ``clock_skew.py``
     - core_clk skew over all sinks, and insertion delay
     - 80 ps
     - routed database, SPEF
   * - ``clock_slew.py``
     - slew at every clock-network pin
     - the SDC's ``-clock_path`` limit
     - routed database, SPEF
   * - ``ir_clock_cells.py``
     - worst drop and bounce at a clock buffer, inverter or gate
     - 1.6% of 0.7 V
     - signoff's ``ir`` folder, database
   * - ``ir_maps.py``
     - drop map per rail and the ten worst hot spots
     - 2.4% of 0.7 V
     - signoff's ``ir`` folder
   * - ``shift_paths.tcl``
     - scan ports and ``SI`` pins without a timed setup or hold path in
       shift mode
     - none
     - database or netlist, an SDC

The 1.6% and 2.4% limits apply at the power-virus workload's own power.
Static drop is linear in current, so they are the 2% and 3% limits at 1.25
times that power. Both IR scripts print each figure at 1.0 and at 1.25
times.

Running
-------

``make own-signoff`` runs every check on the routed design and prints one
line per check, then ``N passed, N failed``. The inputs are make variables
with these defaults:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Variable
     - Default
   * - ``OWN_DB``
     - ``build/flow/results/asap7/marg/base/6_final.odb``
   * - ``OWN_SPEF``
     - ``build/flow/results/asap7/marg/base/6_final.spef``
   * - ``OWN_CHAINS``
     - ``build/flow/results/asap7/marg/base/scan_chains.txt``
   * - ``OWN_IR``
     - ``build/signoff/marg/ir``, left by a full ``signoff`` run
   * - ``OWN_UTILIZATION_MAX``
     - empty, so utilization is only reported

Without a full sign-off run, ``make own-ir-solve`` runs ``signoff run
signoff/marg.toml --only ir`` into ``build/signoff-ownchecks``, and
``OWN_IR=build/signoff-ownchecks/ir`` points the IR scripts at it. Each
check has its own target (``own-scan-flush``, ``own-xcheck``,
``own-xcheck-netlist``, ``own-utilization``, ``own-slvt-share``,
``own-clock-skew``, ``own-clock-slew``, ``own-ir-clock-cells``,
``own-ir-maps``), and every script can be run by hand with ``--help``.
The scripts that read a database run under ``openroad -python -exit``.
Work files go to ``build/ownchecks/``.

Scan flush
----------

``scan_flush.py`` shifts a pseudo-random bit stream into each of the 17
chains with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns,
and checks that each bit leaves ``scan_out[i]`` exactly one chain length
later. Every SDFH stores the inverse of its scan input, so a chain with
an odd number of flops returns the stream inverted. The script first
walks each chain back from ``scan_out[i]`` through the flops' ``SI`` pins,
buffers, inverters and the ``scan_en`` gates, and compares the order with
the one that the stitching step wrote. Lengths come from the stitching
order and the inversion parity from the walk, so a cut link, or two links
swapped between chains, fails in both the walk and the simulation.

The simulation runs in Icarus on zero-delay cell models that
``liberty_models.py`` writes from the kit's Liberty (the pin functions and
the ``ff`` and ``latch`` groups). The clock gate is modelled as
``GCLK = CLK & latch(ENA | SE)`` with the latch open while ``CLK`` is low.
The kit's own Verilog models are not used. The macros use the models in
``tb/models``. With a database as input the netlist is written from it
first. With the RTL's 10,457 flops a run takes about 50 s.

Unknowns after reset
--------------------

``xcheck.py`` runs ``scripts/xcheck_tb.v`` in Icarus with every register
and memory starting unknown. Both resets are held low for 80 ns, the
shortest length allowed, and released together with all inputs idle. For
2 us after the release the bench samples ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``apb_pready``, ``apb_pslverr``,
``irq_done`` and ``scan_out`` at every core_clk edge, and any X or Z
fails. Three APB reads (``ID``, ``STATUS`` and an unmapped address) fall
in that window, so the APB handshake and the cross to the core domain are
exercised too.

Icarus 13 rejects a packed struct whose members are driven both by
``assign`` and from ``always_comb``, which the FMA does. So the RTL is
first elaborated by Yosys (``read_slang``, ``proc``, no optimisation) into
plain Verilog, which keeps every register's unknown start. Note that
``if`` and ``case`` then become multiplexers, which pass an unknown select
on as X where RTL simulation would take one branch, so this run errs
towards reporting an unknown. The clock gate uses the kit's Verilog model.
With ``--netlist`` the same bench runs on a gate netlist with the Liberty
models above.

Utilization and SLVT share
--------------------------

``utilization.py`` adds the area of the standard cells, taps and macros,
leaves out fill and decap, and divides by the core area less the area of
the keep-out. The keep-out is found as the one placement blockage that
reaches the die's northeast corner, and it must measure 30 x 30 um. The
script uses its whole 900 um2, as the specification does, and also prints
the part that lies inside the core. The 52% limit holds at RTL freeze, so
on later databases the figure is reported and ``--max`` makes it a check.

``slvt_share.py`` counts standard cells whose master ends in ``_SL``
against all standard cells. Taps, fill, decap and macros are left out of
both counts.

Clock skew and slew
-------------------

``clock_skew.py`` loads one corner's Liberty (slow is SS, fast is FF, and
the macros' typical view in both), the routed database, its SPEF and one
mode's SDC, with propagated clocks. It walks the clock network from the
``core_clk`` port and takes as sinks every flip-flop clock pin, every
macro clock pin behind its wrapper's clock gate, and every clock gate's
``CLK`` pin. Skew is the spread of the late arrivals of the rising edge
over all sinks, with the SDC's derates applied alike to every sink, and
the insertion delay is their range.
``report_clock_skew`` and ``report_clock_latency`` are printed beside it
for comparison only, since they cover register pairs and not every sink.
Each mode and corner is one run, and ``make own-clock-skew`` runs all four.

In shift mode ``test_mode`` holds every macro's clock gate shut, so macro
clock pins without an arrival are listed and left out there. Anywhere
else a sink without an arrival fails, as does a clock net that the SPEF
does not annotate.

``clock_slew.py`` first reads the mode's SDC and the constraint files it
sources. If none sets ``set_max_transition -clock_path``, it says so and
exits 0, and that is the only case in which it passes without timing.
Otherwise it reads the limit for each clock, opens the same session as
``clock_skew.py``, and checks the slew at every pin on the clock nets of
``core_clk`` and ``apb_clk``: the tree cells' inputs and outputs and all
sinks. Today's SDCs set no such limit.

IR at the clock cells and drop maps
-----------------------------------

``signoff``'s ``ir`` check writes ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, one row per instance supply pin with its location
and voltage. ``ir_clock_cells.py`` finds the clock cells in the database
by walking from the ``core_clk`` and ``apb_clk`` ports through every cell
that is not a flip-flop or a macro, and takes the worst drop on VDD and
the worst bounce on VSS at each of them. A clock cell missing from either
file fails.

``ir_maps.py`` draws each rail as a PNG in which every square micron is a
block of 3 x 3 pixels coloured by its worst pin, on one scale from 0
(blue) to 3% of 0.7 V (red), with white above and grey where no pin lies. It writes a map at the workload's power
(``VDD_drop_1.00.png``) and one scaled to 1.25 times
(``VDD_drop_1.25.png``), the same for VSS, and ``hot_spots.txt`` with the
ten worst points per rail at least 5 um apart (x, y, instance, % at both
powers). The hot spots are boxed in black on the maps.

Shift-mode paths
----------------

``shift_paths.tcl`` reads the slow corner's Liberty, a database (or a
netlist under ``sta``) and one SDC, and asks for the setup and the hold
slack of every ``scan_in`` and ``scan_out`` port and of the ``SI`` pin of
every scan flip-flop. An infinite slack means that no timed path starts or
ends there, and the script fails on the first such object, as it does when
the design has no scan ports or flops. ``check_setup`` does not catch the
fault that this check was written for: with ``scan_en`` held at 1 on a
clock gate's ``SE`` pin, OpenSTA disables the gate's unconditional
``CLK`` to ``GCLK`` arc, so no rising edge reaches the flops behind the
gate, and a gated first flop fed from a port is not listed as
unconstrained. CI runs the script on the placed block with
``constraints/shift.sdc`` and with ``tests/cases/shift_port_case.sdc``
(``scan_en`` held at the port), which must fail, and first on
``tests/cases/shift_gate``, one ``ICGx8DC`` ahead of two ``SDFHx1``, with
the constant on the flops' pins (pass) and at the port (fail).

DRC windows
-----------

On this die, ``signoff``'s ``drc`` group runs the kit's deck on 87 of the
die's 432 windows, and ``--seed N`` draws another sample. The draw favours
the dense part of the die: samples overlap far more than uniform draws
would, and the tiles over the macros and along the south and west edges
are seldom drawn. ``make drc-windows`` runs the ``drc`` group alone for each seed in
``DRC_SEEDS`` (into ``build/signoff/drc-seedN``, kept while the GDS is
unchanged), then ``scripts/drc_windows.py`` on those folders and the full
run's. It does not judge any rule: it only counts where the deck has run.

The script reads each run's ``report.json`` and window GDS files. A run
counts only if its ``drc`` group passed, its GDS digest is the same as the
other runs' and the one given by ``--gds``, and its window files number
what its report notes. The windows are tiles of about 10 um, 24 by 18
on this die, and their number must equal the report's count. A window's GDS holds every
shape that touches its tile, so its tile is the one that holds the most
of its shapes lying at least 1 um inside one tile; that tile must hold
ten times as many as any other, and the windows of one run must fall on
distinct tiles. It prints the union and, with ``--list``, a map of how
many samples held each tile. It fails when a tile was in no sample, so it
fails until the samples cover the die; it also failed when given a
database in place of the GDS (another digest).

Whole die
---------

The flow's own DRC step runs the kit's deck on the whole die, and on flow
18 we stopped it after 57 minutes, 36 of them on the latch-up rule
(``ACTIVE.LUP.1``) with its memory past 23 GB
(``runs/flow_18_new_machine.rst``). That rule grows the active area of
every transistor by 30 um, merges the grown shapes and keeps each merged
shape that touches no tap. As we read it, the merge leaves a few shapes
as large as the die, and the interaction test against them did not finish
in the deck's deep mode, nor in a later trial with the whole die as one
flat tile. In deep mode the deck without that rule, run whole, had reached
only 320 of its 543 lines after 3 h 20 min on little more than one core.
Split into five parts run side by side, one part spent over 50 minutes on
a via enclosure statement (``V1.M2.AUX.2``) and two others were still on
such statements (``runs/flow_18_drc_whole_die.rst``).

``make drc-whole-die`` therefore runs the deck in two modes and replaces
the latch-up rule, all side by side.

The deck is copied at run time without its two ``ACTIVE.LUP.1`` lines
(``build/drc_whole_die/asap7_no_latchup.lydrc``; the target fails unless
it finds exactly two). ``scripts/drc_deck_split.py`` writes ``DRC_PARTS``
(3) copies of it that run in KLayout's tiled flat mode, with the die cut
into ``DRC_TILE`` (30) um tiles, each read with a ``DRC_BORDER`` (3) um
margin, ``DRC_THREADS`` (4) tiles at a time. One more copy runs in the
deck's own deep mode. Each copy keeps every line that is not a rule
statement, plus its share of the rule statements, and blanks the others,
so the union of their reports is the deck's report. The per-layer grid and
angle loop goes to part 0 only, inside the deck's ``if OFFGRID`` block,
which the deck turns off. Every copy runs with ``klayout -zz``, as the
flow runs the deck.

A tile's markers are the whole die's markers inside it when every shape
that decides them lies within the margin. The split script takes a line's
reach as the sum of the distances written in it. A statement goes to the
deep copy when its reach, plus the largest reach of a derived layer it
uses, is over the margin, or when it counts a polygon's holes or measures
notches. No distance bounds those two, because a polygon that leaves the
tile and comes back is two polygons inside the tile. On the kit's deck 12
statements go to the deep copy (``GATE.AUX.2``, ``ACTIVE.AUX.3``, the
``M4.S.4`` to ``M7.S.4`` notch rules, and six width rules that sum a list
of lengths), and the widest reach of a tiled statement is 2.75 um. The
reach is read from the text and not from KLayout's operations, so it is
an argument and not a proof.

``make drc-mode-compare`` tests that argument. It runs the same tiled
parts, and the same statements in deep mode, on a clip of the routed GDS
small enough for deep mode to finish (``DRC_CLIP``, from (30, 30) to (90,
90) um). ``scripts/drc_mode_compare.py`` fails when a deep marker is
missing from the tiled run, or when the two runs declare different rules.
A marker of the top cell is matched by its text or box, and a marker
inside a cell by the count of the clip's instances of that cell and
orientation. Its bad input (``make drc-mode-compare-bad``) takes the
markers of one rule out of the first tiled report. On flow 18's GDS it
passed in 25 minutes, with every deep marker found in the 67 rules that
have markers on the clip (``runs/flow_18_drc_whole_die.rst``). It is not
part of ``make signoff``.

``scripts/drc_latchup.drc`` stands in for the latch-up rule. It grows each
tap by 30 um, keeps every grown tap a shape of its own, and flags every
transistor's active shape that touches none of them. The script's header
gives the argument that an empty result means an empty result of the
deck's rule, so the check is stricter than that rule. It stops when it
finds no shape of any of its four inputs.

``scripts/drc_whole_die.py`` then reads all the report databases. It takes
as stock rules those of the markers in ``build/signoff/marg/drc/violations.txt``,
from a run whose ``drc`` group passed on the same GDS (by digest), and
reads a marker's rule from its category's name, or from the category's
description where the deck names the category with blanks (``M1.S.2``)
or joins the name and the description (``LIG.LISD.S.7`` and others), and
fails on any marker of another rule, on a report it cannot parse, and on a
report of the kit's deck with no marker at all. It prints the markers per
rule, a map of the windows with the markers in each, and the markers in
each window that no sample held (``DRC_UNSAMPLED`` in the ``Makefile``).
The runs are kept while the content of the GDS, the deck, the split
script, the part count, tile, margin and thread count and
``drc_latchup.drc`` is unchanged. ``make signoff`` runs ``make
drc-whole-die`` after the own scripts, since the judge takes its stock
rules from sign-off's run. On flow 18's GDS it took 38 minutes on the
whole machine, and inside flow 19's ``make signoff`` 58 minutes
(``runs/flow_19_signoff_whole_die.rst``).

``make drc-whole-die-bad`` runs first. ``drc_latchup.drc`` must flag the
clip that ``tests/cases/ownchecks/no_taps.py`` writes (the routed GDS
from (100, 40) to (200, 80) um, without the tap cells east of x = 110 um),
and ``drc_whole_die.py`` must fail on its report (``markers of rule
LATCHUP.N``), on ``tests/cases/ownchecks/drc_no_markers.lyrdb``, a
report of two stock rules with no marker (``holds no marker at all``),
and on ``tests/cases/ownchecks/drc_blank_name.lyrdb``, whose categories
are named with blanks and give their rule only in the description, as the
deck's ``M1.S.2`` statement writes it, one of them a rule that is not a
stock rule (``markers of rule M3.S.1``).
On flow 18's GDS all three failed as expected: the clip held 110 p-type and 109
n-type taps west of the cut and gave 20,827 ``LATCHUP.N`` and 22,288
``LATCHUP.P`` markers, the first at x = 136.99 um with its nearest tap
30.56 um away. KLayout resolves a relative report path against the GDS's
folder and exits with status 0 when it cannot write the report, which the
first trial of the bad input showed, so the target passes absolute paths
and the judge fails on a missing report.

Bad inputs
----------

``make ownchecks-bad`` runs each script on a bad input and passes only
when the script fails with the expected reason. The bad databases and
netlists are made from ``build/flow/placed.odb`` by the scripts in
``tests/cases/ownchecks/``, whose page *Bad inputs for the own sign-off scripts*
lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Target
     - Bad input
     - Expected failure
   * - ``own-bad-scan-cut``
     - placed netlist with the ``SI`` of chain 5's middle flop tied low
     - chain does not shift
   * - ``own-bad-scan-swap``
     - placed netlist with two ``SI`` nets swapped between chains 3 and 4
     - chains do not shift
   * - ``own-bad-xcheck``
     - RTL copy without the reset of the load stream's skid flag
     - unknown ``s_axis_tready``
   * - ``own-bad-utilization``
     - placed database without the keep-out blockage, and a file that is
       no database
     - keep-out not found, unreadable database
   * - ``own-bad-slvt-share``
     - placed database with every second LVT or RVT cell moved to SLVT
     - about 50%, over 28%
   * - ``own-bad-clock-skew``
     - SPEF that annotates one data net and no clock net
     - clock nets unannotated
   * - ``own-bad-clock-slew``
     - SDC with a 1 ps clock-path limit, on placement-estimated parasitics
     - clock pins over the limit
   * - ``own-bad-ir-clock-cells``
     - voltage files with one clock cell at 1.9% drop
     - clock cell over 1.6%
   * - ``own-bad-ir-maps``
     - the same files, with one logic cell at 2.6% drop
     - rail over 2.4%
   * - ``own-bad-shift-paths``
     - the final database with ``tests/cases/shift_port_case.sdc``, the
       shift constraints with ``scan_en`` held at the port
     - checks without a timed path

Status
------

The nine checks before ``shift_paths.tcl`` passed on flow 17's routed
database, in the ``make signoff`` run of that flow (commit ba273ef), and
again with the same figures on flows 18 to 21. All ten passed with the
same figures on flow 22's database (the same layout), in ``make signoff``
at commit b1eb771. The shift cycle count below was read from flow 19's
scan flush testbench:

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Check
     - Input
     - Figure
     - Verdict
   * - ``scan_flush.py``
     - final database, with its stitching order
     - 17 chains, 10,442 flops, 777 shift cycles
     - every chain shifts
   * - ``xcheck.py``
     - RTL, and the final netlist
     - 0 of 1,799 samples unknown in each
     - pass
   * - ``utilization.py``
     - final database
     - 53.09%
     - reported
   * - ``slvt_share.py``
     - final database
     - 4.06% of 76,828 cells
     - pass
   * - ``clock_skew.py``
     - final database and SPEF
     - func 74.4 ps SS, 56.1 ps FF; shift 71.4 ps SS, 56.1 ps FF
     - pass
   * - ``clock_slew.py``
     - ``func`` and ``shift`` SDCs
     - no clock-path limit set
     - nothing to check
   * - ``ir_clock_cells.py``
     - sign-off's voltage files
     - VDD 0.623%, VSS 0.692% at 1.0 times power
     - pass
   * - ``ir_maps.py``
     - sign-off's voltage files
     - VDD 0.624%, VSS 0.746% at 1.0 times power
     - pass
   * - ``shift_paths.tcl``
     - final database, ``shift.sdc``, flow 22
     - 17 scan inputs, 17 scan outputs and 10,442 ``SI`` pins, none
       untimed
     - pass

``drc_windows.py`` is not part of ``make own-signoff``. Its result on flow
15 is in ``runs/signoff_13_drc_samples.rst``, on flow 17 in
``runs/flow_17_crow_last.rst``, and on flow 18 in
``runs/flow_18_new_machine.rst`` and ``runs/flow_18_drc_whole_die.rst``.

Flow 20: ``make signoff`` with the lock check applied
=====================================================

Flow 19 ran ``make signoff`` in a clone whose sign-off had no lock of the
specification's limits beside it, so its lock check was not applicable.
Flow 20 is the same ``make signoff`` at commit 32f6d2b, which changed only
records since flow 19, in a fresh clone placed where the lock is found,
with an empty build folder, pinned to eight cores (``taskset -c 0-7``) at
the flow's eight threads. Two runs of ``.ci/run`` (commits 8607d4a and
4adf342) shared the other seven cores, and both passed. At 10:08 the
affinity of the whole-die DRC's five KLayout runs was widened to all 15
cores.

After the flow, the hand-off LEF was written again from flow 20's layout
at commit 4adf342, which leaves the keep-out open, and sign-off 21 was
started on the same layout at that commit, which also holds a stricter
testbench check of an APB access in the first cycle after a reset. The
machine was shut down while sign-off 21 ran, and flow 20's build folder
was lost with it, so no report of flow 20 can be read again: the figures
below were read from its reports before that. Flow 21
(``runs/flow_21_rebuild.rst``) ran the whole of ``make signoff`` again at
commit 4adf342 on a new machine.

The rebuild
-----------

Started at 07:25, these are the stages' end times (the results' and
stamps' file times)::

    synth 07:28   floorplan 07:30   place 07:42   cts 07:47
    route 09:00   eco 09:33   final 09:36   sign-off 09:58   own scripts 10:05
    drc-whole-die 10:53   views 10:57

The whole target took 3 h 32 min, with no error.

Global routing ended with no overflow (0 / 0 / 0 on every layer of the
final congestion report) and the detailed route with 0 violations. The
ECO's summary lines are those of flows 18 and 19: setup +0.19 ps slow and
hold -2.13 ps fast before it, 79 slew violations, 120.5 ps of spread, the
same two tree buffers copied, 34 new, resized or moved cells, and a clean
incremental route (468 violations after its first pass, 0 after its
last).

The final database has the same sha256 as flow 19's (``1c999bfac888...``,
as sign-off records its inputs). The GDS differs from flow 19's only in
the dates of its 168 BGNLIB and BGNSTR records: with those dates set to
zero both give ``e4aad63ba2a2...``, as flows 18 and 19 did. That
comparison was a few lines of Python run here and not committed. The drop
maps at 1.25 times are byte for byte ``flow_17_ir_vdd.png`` and
``flow_17_ir_vss.png``, and the hot-spot list is ``flow_17_ir_hot_spots.txt``
but for that file's first line, which names its run.

Sign-off 20
-----------

Sign-off 20 is the run inside ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1214 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check compared the project's limits with the specification's
lock and passed. Compared with sign-off 19's report (a few lines of
Python, not committed), the 100 figures are the same but the RTL
simulation time (5.4 s against 5.0 s), and every item's text is the same
but the report folders and the two lock items, which sign-off 19 did not
have. All nine own checks passed with the figures of flows 17 to 19::

    scan_flush: 10442 flops in 17 chains, 777 shift cycles at 10 ns, netlist build/ownchecks/scan_flush/netlist.v
    xcheck: 0 of 1799 core_clk samples with an unknown control output (RTL, and the final database)
    utilization: 53.09% of build/flow/results/asap7/marg/base/6_final.odb (fill and decap left out)
    slvt_share: 4.06% of 76828 standard cells
    clock_skew: core_clk func slow: skew 74.4 ps, insertion 294.7 to 369.1 ps
    clock_skew: core_clk func fast: skew 56.1 ps, insertion 185.0 to 241.1 ps
    clock_skew: core_clk shift slow: skew 71.4 ps, insertion 294.7 to 366.1 ps
    ir_clock_cells: VDD worst drop at a clock cell 0.623% at 1.0 times power, 0.779% at 1.25 times, limit 1.6% at 1.0 times
    ir_clock_cells: VSS worst bounce at a clock cell 0.692% at 1.0 times power, 0.865% at 1.25 times, limit 1.6% at 1.0 times
    ir_maps: VDD worst drop 0.624% at 1.0 times power, 0.780% at 1.25 times, limit 2.4% at 1.0 times
    ir_maps: VSS worst bounce 0.746% at 1.0 times power, 0.933% at 1.25 times, limit 2.4% at 1.0 times

The clock-slew script found no ``set_max_transition -clock_path`` in
either mode's SDC, so it had no limit to check, as before.

The whole die
-------------

``make drc-whole-die`` ran after the own scripts, from 10:05 to 10:53.
Its bad inputs were rejected as expected, the tap distance check counted
the same 187,014 n-type and 197,360 p-type transistor shapes and 3,095
taps of each kind as in flow 19, the four tiled and deep parts held the
same marker counts in the same rules as flow 19's, the tap distance check
found no marker, and the judge passed. Its summary
(``build/drc_whole_die/summary.txt``) was byte for byte flow 19's, and so
flow 18's.

The LEF with the keep-out open
------------------------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over
the whole outline on every layer the block uses (M1 to M9 and the six
threshold-voltage implant layers), so the abstract of flows 17 to 19 hid
the northeast keep-out, which the SoC needs for its monitor, although the
layout holds nothing there. A reading of the hand-off views against the
integration notes found this. Since commit 33f98d2 ``flow/views.sh``
reads the keep-out from the database (the placement blockage in the
northeast corner), ``flow/views_lef.py cut`` cuts it out of every
obstruction, and ``flow/views_lef.py check`` fails when a pin or an
obstruction reaches into it or when the obstructions leave any other part
of the outline open on a metal. ``make views-test`` shows the check
failing on the uncut abstract, on a pin moved into the keep-out and on a
keep-out outside the outline.

``make views`` ran at the end of flow 20 at commit 32f6d2b, with the
old abstract. At commit 4adf342 it ran again in a second clone on the same
build folder: every stage before it found its inputs unchanged and kept
its results, and ``flow/views.sh`` wrote the views again, with the old
ones moved aside. Compared file by file (``cmp``, run here), every view
was the same as at 32f6d2b but ``marg.lef``, which differed only in its
``RECT`` lines: the obstruction on each of the 15 layers is now two
rectangles, ``0 0 231.174 147.93`` and ``0 147.93 201.174 177.93``, which
leave the 30 x 30 um keep-out open. The check found no pin or obstruction
in the keep-out and the obstructions covering the outline less the
keep-out on M1 to M9, and passed.

Sign-off 21
-----------

Sign-off 21 started at 10:51 at commit 4adf342 on flow 20's layout, on
11 cores. Its lvs group had passed at 11:00. The machine was then shut
down, and the run left no report. Sign-off 21 was therefore run again as
part of flow 21, and its result is in that record.

What was not checked
--------------------

Sign-off 21 did not finish (above). ``make drc-mode-compare``, the
mutant draws other than sign-off's default one and ``make bench-lanes2``
were not run on flow 20. The limits of the whole-die DRC are those in
``runs/flow_18_drc_whole_die.rst``: the deck's own latch-up rule did not
run, and the tiled mode rests on the reach argument and on the
comparisons made there.

Flow 21: ``make signoff`` at commit 4adf342
===========================================

Sign-off 21 on flow 20's layout was cut off by a machine shutdown, and
flow 20's build folder was lost with that machine. Flow 21 is ``make
signoff`` at commit 4adf342 on the new machine, in a fresh clone placed
where the lock is found, with an empty build folder, pinned to eight
cores (``taskset -c 0-7``) at the flow's eight threads. Since flow 20's
commit 32f6d2b, 4adf342 changed the hand-off LEF (the keep-out is cut out
of every obstruction), the checks of the views, the order of CI's parts,
the documents, and one testbench check (an APB access in the first cycle
after a reset must complete without ``PSLVERR``). It changed no RTL,
constraint or flow stage, so flow 21 should give flow 20's layout again.

The other seven cores (``taskset -c 8-14``) ran sign-off's mutant draws 2
to 4 and ``make bench-lanes2`` at 4adf342 during the flow's first 30
minutes, and ``make drc-mode-compare`` on flow 21's GDS during its
sign-off.

The rebuild
-----------

Started at 11:14, these are the stages' end times (the logs' and
results' file times)::

    synth 11:18   floorplan 11:21   place 11:39   cts 11:45
    route 13:22   eco 14:02   final 14:06   sign-off 14:35   own scripts 14:45
    drc-whole-die 15:26   views 15:29

So ``make signoff`` took 4 h 15 min in all, and its log holds no
error. The route stage (global and detailed route) took 97 minutes
against 73 in flow 20, on a machine of the same kind with nothing else on
its eight cores, for the same result.

Global routing ended with no overflow, and the detailed route with 0
violations (26,585 after its first pass). The ECO's summary lines are
those of flows 18 to 20 (setup +0.19 ps slow and hold -2.13 ps fast
before it, 79 slew violations, 120.5 ps of spread, 34 new, resized or
moved cells) and its incremental route finished clean::

    eco: before core_clk sinks from 293.5 ps (u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf25/CLK) to 414.0 ps (u_gr.u_mem/wclk) at the slow corner: 120.5 ps
    eco: after the clock edits, estimated: core_clk sinks from 293.5 ps (u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf25/CLK) to 366.7 ps (u_hb3.u_mem/clk): 73.2 ps
    eco: eco: 34 new, resized or moved cells, 68 nets with new pins
    eco: eco: incremental detailed route clean

The final database has the sha256 of flows 19 and 20
(``1c999bfac888...``, as sign-off records its inputs). With the dates of
its 168 ``BGNLIB`` and ``BGNSTR`` records set to zero, the GDS gives
``e4aad63ba2a2...`` as in flows 18 to 20 (a few lines of Python, run
here and not committed). The picture (``flow/gds_picture.py`` at 900
pixels) is byte for byte ``flow_17_routed.png``.

Sign-off 21
-----------

Sign-off 21 is the run inside ``make signoff``. Every group passed (the
lines below are a few of its 29)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 892 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  rtl          6 of 6 items passed, 1639 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record group compared the 17 figures of ``runs/signoff.csv`` and
passed. The slack figures are those in the README (func setup +22.4 ps at
SS, +167.2 at TT, +232.4 at FF; shift setup +609.7 ps at SS; hold +34.6,
+18.0 and +3.2 ps at SS, TT and FF in both modes), as are power (57.7 mW),
the placed cells (76,828) and the default mutant draw (27 of 30, 18 of 20
in control). Flow 20's report was lost, so the whole report was not
compared with sign-off 20's.

The own checks
--------------

All nine own checks passed (``own-signoff: 9 passed, 0 failed``) with
the figures of flows 17 to 20::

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
either mode's SDC, so it had no limit to check. The drop maps at 1.25
times are byte for byte ``flow_17_ir_vdd.png`` and ``flow_17_ir_vss.png``,
and the hot-spot list is ``flow_17_ir_hot_spots.txt`` but for that file's
first line, which names its run.

The whole die
-------------

``make drc-whole-die`` ran from 14:45 to 15:26, with the affinity of its
five KLayout runs widened to all 15 cores at 14:48. Its bad inputs were
rejected as expected, the tap distance check counted the same 187,014
n-type and 197,360 p-type transistor shapes and 3,095 taps of each kind,
and every part held the marker counts of flows 19 and 20::

    build/drc_whole_die/part0.lyrdb: 84 rules declared, 106306 markers in 8 rules
    build/drc_whole_die/part1.lyrdb: 84 rules declared, 94473 markers in 5 rules
    build/drc_whole_die/part2.lyrdb: 82 rules declared, 218262 markers in 4 rules
    build/drc_whole_die/part3.lyrdb: 12 rules declared, 50 markers in 1 rules
    build/drc_whole_die/latchup.lyrdb: 2 rules declared, 0 markers in 0 rules
    drc whole die: 423 of 432 windows hold a marker of the top cell, 9 hold none
    drc whole die: PASS, every marker lies in a stock rule

Views
-----

``make views`` wrote the four Liberty views, the LEF, the netlist, the
SPEF and both SDC files, and every check passed. The LEF is the one of
commit 4adf342 on flow 20's layout, with the obstruction on each of 15
layers in two rectangles around the keep-out::

    views: keep-out 201.174 147.93 231.174 177.93
    cut 15 obstruction rectangles around the keep-out 201.174 147.93 231.174 177.93
    no pin or obstruction in the keep-out 201.174 147.93 231.174 177.93
    OBS covers the 231.174 x 177.93 outline less the keep-out on M1 to M9
    views: PASS .../marg_slow.lib .../marg_fast.lib against .../marg.lef
    views: PASS .../marg_slow_shift.lib .../marg_fast_shift.lib against .../marg.lef

Tiled against deep on a clip
----------------------------

``make drc-mode-compare`` ran on flow 21's GDS from 14:10 to 14:43 on
cores 8 to 14, beside sign-off 21 (flow 18's run, in
``runs/flow_18_drc_whole_die.rst``, took 25 minutes). Its bad input was
rejected as expected (``4884 markers of 'V2.M3.AUX.2' taken out``, then
``rejected as expected (below the deep run)``) and the comparison
passed::

    drc mode compare: 245 rules declared by the deep run, 245 by the tiled run
    drc mode compare: PASS, every deep marker is found in the tiled run

As on flow 18's GDS, 67 rules have markers on the clip and 53 of them
have equal counts in both modes, and the 14 rule lines quoted in flow
18's record are the same line for line. The slowest deep part took
1,804 s by KLayout's figure.

Mutant draws and the two-lane build
-----------------------------------

Sign-off's mutant group ran alone at 4adf342 with ``--seed 2``, ``3``
and ``4`` (``signoff run signoff/marg.toml --only mutants --seed N``,
225 to 296 s each). Each passed, with the figures of commit 4e492d7's
draws in ``runs/flow_15_rebuild.rst``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Survivors
   * - ``--seed 2``
     - 29 of 30
     - 19 of 20
     - a constant bit of the pivot's word compare in FACTOR reads, the
       reset value of the BIST engine's drain flag
   * - ``--seed 3``
     - 26 of 30
     - 19 of 20
     - the load counter's wrap value, a stuck hazard lookup bit, a lane's
       clock gate stuck open, bit 0 of ``shift_raw`` in the FMA's
       ``> 97`` compare (equivalent), the longest-pass compare stuck true
   * - ``--seed 4``
     - 28 of 30
     - 19 of 20
     - a flight word's age in the hazard tracker, a constant bit of the
       triangle address's last-word branch, bit 20 of the UPDATE span
       counter stuck at 0

Every survivor falls in a class that the specification's section on
verification lists as not visible at the ports, with its unit test; this
was read from the survivors' notes and not run against the unit tests
again. ``make bench-lanes2`` passed with 2,408 cycles a pass.

The new testbench check
-----------------------

The check added in 4adf342 requires both the write in the first
``apb_clk`` cycle after reset and the ``ID`` read in the first cycle after
both resets to complete without ``PSLVERR``. It was seen to fail once on
a mutant of a copy of the RTL in which ``apb_pslverr`` takes
``~local_hit | apb_penable``: the ``resets`` run failed with ``ID read in
the first cycle after both resets: 0x4d415247, PSLVERR 1``. The mutant
is not kept.

What was not checked
--------------------

Flow 20's reports were lost, so sign-off 21 and flow 21's views were
compared with the recorded figures and with flow 20's record, not file by
file. The drc samples of seeds 2 to 60 (``make drc-windows``) were not
run on flow 21. They ran on flow 17's GDS, whose picture is the same
file, but flow 17's GDS was not kept for a direct comparison. The limits of the whole-die DRC are those in
``runs/flow_18_drc_whole_die.rst``: the deck's own latch-up rule did not
run, and the tiled mode rests on the reach argument and on the
comparisons made there and above. The exit status of ``make signoff``
was not captured, and its log was read for errors instead.

Flow 18: the signed layout rebuilt on a replaced machine
========================================================

The machine that had built flows 01 to 17 was replaced, and nothing of its
build folders was left. Flow 18 is ``make signoff`` on the new machine,
from a checkout of commit 31ff5e8 with an empty build folder, pinned to
eight cores (``taskset -c 0-7``) at the flow's eight threads. Since flow
17 (commit ba273ef), the commits changed the hand-off views and their
tests, the equivalence proofs, CI's and the DRC samples' make targets, the
records and the ECO stage's clock trim (which ``make signoff`` does not
reach, below), and no RTL, constraint or other flow file. The run shows that the
committed files alone give the signed layout again on another machine.

The machine
-----------

Debian 13, 15 cores of an AMD EPYC, 47 GB, OpenROAD 26Q2, Yosys 0.69 and
sign-off 1.6d, as the machine's description gives them. A CI run
(``.ci/run`` with an empty HOME, on a fresh clone of commit 31ff5e8) ran on
seven other cores during the flow's first half hour and passed.

The rebuild
-----------

Started at 07:15, these are the stages' end times::

    synth 07:17   floorplan 07:19   place 07:28   cts 07:32
    route 08:33   eco 08:59   final 09:02   sign-off, own scripts, views 09:29

So ``make signoff`` took 2 h 14 min to the end of the views, against
2 h 31 min for flow 17. An earlier attempt, at commit 8a5dbbf on a machine
of the same kind with CI running alongside, took 2 h 27 min to the end of
the route and was cut off during its ECO by a shutdown that also removed
its build folder; its ECO log up to that point was the same as below.

Global routing ended with no overflow after 13 extra iterations, as in
flow 17, and the detailed route ended with no violation. The ECO started
from the same figures as flow 17, line for line, and made the same edits.
Its route of the changed nets alone finished clean, with no DRT-1231::

    eco: before slow setup 0.19 ps hold 13.39 ps
    eco: before fast setup 256.86 ps hold -2.13 ps
    eco: before max slew violations 79
    eco: before core_clk sinks from 293.5 ps (...u_cell_leaf25/CLK) to 414.0 ps (u_gr.u_mem/wclk) at the slow corner: 120.5 ps
    clock eco: split: clkbuf_leaf_15_core_clk, 30.2 ps to its farthest load: 2 of 5 loads to clock_split_1
    clock eco: split: clkbuf_leaf_34_core_clk, 46.7 ps to its farthest load: 2 of 4 loads to clock_split_2
    eco: clock trim left for a later ECO, since the split nets have no extracted parasitics yet
    eco: after the clock edits, estimated: core_clk sinks from 293.5 ps (...) to 366.7 ps (u_hb3.u_mem/clk): 73.2 ps
    eco: 5 ports without a buffer
    eco: eco: 34 new, resized or moved cells, 68 nets with new pins
    eco: eco: incremental detailed route clean

The clock trim, changed in commit 31ff5e8, runs only when no tree buffer
is copied, so this ECO did not reach it (the fifth-last line above); its
trial is in ``runs/flow_17_trim_trial.rst``.

The picture of flow 18's GDS (``flow/gds_picture.py`` at 900 pixels) is
byte for byte the same file as ``flow_17_routed.png``, so it is not
committed again. The GDS's sha256 is 4b5f49343fc9...; flow 17's was not
recorded, so the two GDS files were not compared directly.

Sign-off 17
-----------

Sign-off 17 is the run inside ``make signoff``, on flow 18::

    PASS  slack        33 of 33 items passed, 222 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  drc          3 of 3 items passed, 963 s
    PASS  rtl          6 of 6 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv``, which
sign-off 15 wrote from flow 17, and each of its 17 figures is the same in
flow 18's report to the digits written there: setup +22.4 ps at SS, hold
+3.2 ps at FF, 57.669 mW, cell area 10,735.3 um2, 76,048 synthesized cells,
559,470 um of wire, 43,771 timed endpoints. The placed cells (76,828) are
flow 17's as well. As in sign-off 14, the default mutant draw gave 27 of
30 and 18 of 20 (survivors 5, 12 and 28 of all modules, 98 and 103 of
control, 28 being the equivalent one), and the rtl check's
``points.txt`` is empty, so no compare point rested on random cycles. The drc group ran on
its default sample of 87 of the 432 windows; no other drc sample was run
on flow 18.

All nine own checks passed with flow 17's figures::

    clock_skew: core_clk func slow: skew 74.4 ps, insertion 294.7 to 369.1 ps
    clock_skew: core_clk func fast: skew 56.1 ps, insertion 185.0 to 241.1 ps
    clock_skew: core_clk shift slow: skew 71.4 ps, insertion 294.7 to 366.1 ps
    ir_maps: VDD worst drop 0.624% at 1.0 times power, 0.780% at 1.25 times, limit 2.4% at 1.0 times
    ir_maps: VSS worst bounce 0.746% at 1.0 times power, 0.933% at 1.25 times, limit 2.4% at 1.0 times
    ir_clock_cells: VDD worst drop at a clock cell 0.623% at 1.0 times power, 0.779% at 1.25 times, limit 1.6% at 1.0 times
    ir_clock_cells: VSS worst bounce at a clock cell 0.692% at 1.0 times power, 0.865% at 1.25 times, limit 1.6% at 1.0 times
    slvt_share: 4.06% of 76828 standard cells
    utilization: 53.09%
    xcheck: 0 of 1799 core_clk samples with an unknown control output (RTL and final netlist)
    scan_flush: 10442 flops in 17 chains, PASS

The drop maps at 1.25 times are byte for byte ``flow_17_ir_vdd.png`` and
``flow_17_ir_vss.png``, and the hot-spot list is the same as
``flow_17_ir_hot_spots.txt`` but for that file's first line, which names
its run. The clock-slew script found no ``set_max_transition
-clock_path`` in either mode's SDC, so it had no limit to check, as
before. ``make views`` wrote the four Liberty views, the LEF, the netlist,
the SPEF and both SDC files, and its checks of the Liberty views against
each other and the LEF passed.

Sign-off 18
-----------

Sign-off 18 is ``signoff run --release`` on flow 18, with the release bars,
which allow nothing open. It ran on the checkout of commit 798268c, whose
changes since commit 31ff5e8 are records and documents only, on eight
cores, and took 18 minutes::

    PASS  drc          3 of 3 items passed, 1002 s
    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC samples
-----------

The drc group ran alone on flow 18's GDS for seeds 61 to 75 and 81 to 91
(``signoff run signoff/marg.toml --only drc --seed N``, as ``make
drc-windows`` runs it), two seeds at a time on eight and seven cores, 427
to 638 s a seed. All 26 runs passed with no marker beyond the stock ones.
With sign-off 17's default sample, ``scripts/drc_windows.py`` counts on
flow 18 alone::

    drc windows: 283 of 432 tiles in at least one passing sample, 149 in none (27 runs)
    drc windows: FAIL 149 tiles were in no sample

The seeds 2 to 60 of flow 17 were not run again on flow 18. Compared with
the map of flow 17's 60 samples in ``runs/flow_17_crow_last.rst`` (a short
Python comparison of the two lists of tiles in no sample, not committed),
the new seeds held 14 of the 84 windows that no sample of flow 17 had
held: (0,5), (0,13), (1,13), (2,2), (2,11), (3,13), (6,0), (9,15), (10,17),
(11,12), (11,17), (19,15), (19,17) and (23,0), as column and row from the
south-west corner. Counting flow 17's and flow 18's samples together
assumes that the two GDS files are the same layout, which the byte-equal
pictures and equal figures show but a comparison of the files did not
(flow 17's GDS is gone). On that ground 362 of the 432 windows had been
in a passing sample.

Seeds 76 to 80 and 92 to 120 ran later in the same way (34 more runs, two
at a time on seven cores each, 438 to 534 s a seed), and all passed with
no marker beyond the stock ones. ``scripts/drc_windows.py`` then counted
339 windows in a passing sample of flow 18, and with flow 17's 60 samples
(the same comparison of the two lists) 381 had been in a passing sample
and 51 had not.

Seeds 121 to 133 and 141 to 150 followed (23 more runs, the same way,
434 to 532 s a seed), and all passed with no marker beyond the stock
ones. ``scripts/drc_windows.py --list`` on all 84 runs of flow 18::

    drc windows: 353 of 432 tiles in at least one passing sample, 79 in none (84 runs)
    drc windows: FAIL 79 tiles were in no sample

    samples per tile, north row first:
      17 .1442..12.4122957..54...
      16 41211.111..2419763514...
      15 .124..1341111399.7544...
      14 ..31..2231323699999.1.1.
      13 1122...33.5.24999991.12.
      12 ..151.1441.32.999991111.
      11 .125.2.436725199999...2.
      10 121....235442299999..1..
       9 2989999799999999999..1..
       8 9999999999799999999..1.1
       7 9999999999999999999.134.
       6 1149999999999999999879..
       5 1.9999999999999999999999
       4 189999999999999999999999
       3 .99999999999999999999999
       2 .11.99999999999999999999
       1 ....99999999999999999996
       0 21..111999999999999983.1

With flow 17's samples, 385 windows have been in a passing sample and 47
have not: 13 over the HB banks and their channels, 27 over the DB pair
and the keep-out, 6 in the south-west corner and one on the south edge.
The windows in no sample on either flow are (3,0), (22,0), (0,1), (2,1),
(3,1), (3,2), (1,5), (22,6), (23,6), (20,8), (22,8), (19,9), (22,9),
(23,9), (4,10), (6,10), (19,10), (22,10), (23,10), (4,11), (6,11),
(19,11), (20,11), (21,11), (0,12), (1,12), (6,13), (20,13), (23,13),
(1,14), (5,14), (19,14), (21,14), (23,14), (21,15), (22,15), (23,15),
(9,16), (10,16), (21,16), (22,16), (23,16), (0,17), (9,17), (21,17),
(22,17) and (23,17), as column and row from the south-west corner.

The flow's deck on the whole die
--------------------------------

To reach the windows that no sample held, we ran the flow's own DRC step on flow 18's
whole GDS, the command that the flow's ``make drc`` target runs::

    klayout -zz -rd in_gds=.../6_final.gds -rd report_file=.../6_drc.lyrdb \
      -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc

pinned to eight cores, at the deck's own eight threads, in deep
(hierarchical) mode as the deck sets it. It reached the first latch-up
rule (``ACTIVE.LUP.1``) after 21 minutes. That rule
grows the active area of every n-type transistor by 30 um and keeps what
touches no p-type tap. Grown by 30 um, the shapes of neighbouring cells
merge into a few very large polygons, as we read the statement (this was
not measured). After 36 minutes on that one statement, at a little over one core, with
memory up from 4.2 to 23 GB and still rising by about 0.5 GB a minute, we
stopped the run. It wrote no report. Within a window of 10 um, as the drc
group runs the deck, the same rule is small. The deck was not changed,
and no other way to run it on the whole die was tried.

What was not checked
--------------------

The 47 windows above were not run by the deck on either flow, and the
flow's deck on the whole die did not finish. Flow 18's
GDS was not compared with flow 17's, which was not kept. (The flow 18
whole-die record later ran the deck without its latch-up rule on flow
18's whole GDS, and a tap distance check in place of that rule.)

.. image:: flow_17_routed.png

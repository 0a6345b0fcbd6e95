Flow 19: ``make signoff`` with the whole-die DRC
================================================

Commit 4d90e0d added ``make drc-whole-die`` (the kit's deck on the whole
die without its latch-up rule, in three tiled parts and one deep part, and
the tap distance check in place of that rule) to ``make signoff``. Flow 19
is ``make signoff`` at that commit, on a fresh clone with an empty build
folder, on the machine of flow 18, pinned to eight cores (``taskset -c
0-7``) at the flow's eight threads. It changed no RTL, constraint or flow
file since flow 18, so it should give flow 18's layout again and run the
new target on it inside ``make signoff``.

While it ran, a CI run of commit 4d90e0d, then ``make drc-mode-compare``
on flow 18's GDS, then a CI run of commit fe69edc shared the other seven
cores (``taskset -c 8-14``); both CI runs passed. At 06:02, with the other
cores idle, the affinity of the four deck runs of ``make drc-whole-die``
was widened to all 15 cores.

The rebuild
-----------

Started at 02:47, these are the stages' end times (the results' file
times)::

    synth 02:50   floorplan 02:52   place 03:03   cts 03:08
    route 04:24   eco 04:56   final 05:00   sign-off 05:22   own scripts 05:30
    drc-whole-die 06:28   views 06:32

So ``make signoff`` took 3 h 45 min in all (3:44:42 by ``time``, exit
status 0), against 2 h 14 min for flow 18 without the whole-die DRC; the
stages up to the views' start took 3 h 41 min, of which the route took
76 minutes against 61 in flow 18, with the other runs beside it.
``make views`` wrote the four Liberty views, the LEF, the netlist, the
SPEF and both SDC files, and its checks of the Liberty views against each
other and the LEF passed.

Global routing ended with no overflow (0 / 0 / 0 in the final congestion
report, after 13 extra iterations), and the detailed route with 0
violations. The ECO's summary lines are those in ``runs/flow_18_new_machine.rst``: the
same figures before (setup +0.19 ps slow, hold -2.13 ps fast, 79 slew
violations, 120.5 ps of spread), the same two tree buffers copied, 34
new, resized or moved cells, and a clean incremental route.

The GDS is 112,498,328 bytes like flow 18's, and differs from it in 1,344
bytes, all inside the dates of its 168 BGNLIB and BGNSTR records: with
those dates set to zero, both files have the same sha256
(``e4aad63ba2a2...``). That comparison was a few lines of Python run here
and not committed. The picture of flow 19's GDS (``flow/gds_picture.py``
at 900 pixels) is byte for byte ``flow_17_routed.png``, and the drop maps
at 1.25 times are byte for byte ``flow_17_ir_vdd.png`` and
``flow_17_ir_vss.png``.

Sign-off 19
-----------

Sign-off 19 is the run inside ``make signoff``::

    PASS  drc          3 of 3 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1344 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lock check had no lock of the specification's limits beside the clone
to compare with, so it was not applicable, where flows 17 and 18 counted
it among 29 passes; ``signoff lock`` in the project's own checkout gave
``LOCK PASS`` (0 of 1 locked files missing or changed) the same day. The
record check found each of ``runs/signoff.csv``'s figures again. All nine
own checks passed with flow 17's and 18's figures (skew 74.4 ps at SS in
func, 56.1 at FF, 71.4 at SS in shift; drop 0.624% VDD and 0.746% VSS at
1.0 times, 0.623% and 0.692% at the clock cells; SLVT 4.06% of 76,828
cells; utilization 53.09%; 0 of 1,799 unknown samples; 10,442 flops in 17
chains).

Sign-off 19's report was later compared with that of sign-off 18 (flow
18, with the release bars) by a few lines of Python, run here and not
committed. The 100 figures are the same but the RTL simulation time (5.0 s
against 4.3 s), and every item's text is the same but the report folder
named in five items and the two lock items, which sign-off 19 did not
have.

The whole die
-------------

``make drc-whole-die`` ran after the own scripts, from 05:30 to 06:28
(58 minutes: on eight cores until 06:02, then on 15; flow 18's run took 38
minutes on the whole machine). Its bad inputs were rejected as expected
(``markers of rule LATCHUP.N``, ``holds no marker at all``, ``markers of
rule M3.S.1``), the tap distance check counted the same 187,014 n-type and
197,360 p-type transistor shapes and 3,095 taps of each kind, and the
judge passed::

    build/drc_whole_die/part0.lyrdb: 84 rules declared, 106306 markers in 8 rules
    build/drc_whole_die/part1.lyrdb: 84 rules declared, 94473 markers in 5 rules
    build/drc_whole_die/part2.lyrdb: 82 rules declared, 218262 markers in 4 rules
    build/drc_whole_die/part3.lyrdb: 12 rules declared, 50 markers in 1 rules
    build/drc_whole_die/latchup.lyrdb: 2 rules declared, 0 markers in 0 rules
    drc whole die: 423 of 432 windows hold a marker of the top cell, 9 hold none
    drc whole die: PASS, every marker lies in a stock rule

Its summary (``build/drc_whole_die/summary.txt``) is byte for byte the one
of flow 18's run in ``runs/flow_18_drc_whole_die.rst``: the same 18 stock rules,
the same count in each, the same window map and the same markers in each
of the 47 windows that no sample of sign-off's drc group held.

What was not checked
--------------------

The lock check of sign-off 19 did not run (above). The limits of the
whole-die DRC are those in ``runs/flow_18_drc_whole_die.rst``: the deck's own
latch-up rule did not run, and the tiled mode rests on the reach
argument and on the comparisons made there. ``make drc-mode-compare`` was
not part of this run.

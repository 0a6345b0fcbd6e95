Flow 15: the whole level rebuilt from a clean checkout, and three more mutant draws
===================================================================================

Flow 15 is ``make signoff`` on a fresh clone of commit 5e674a5 with an empty
build folder, at the flow's eight threads and pinned to eight cores. Flow 14
had taken its route from commit 0264131 and its ECO from commit 9b65cc4, so
this run shows that the committed files alone give the signed-off layout.
Sign-off 10 is the sign-off inside that run. The testbench then gained
checks for the survivors of three more mutant draws (commit 4e492d7), and
sign-off 11 judged the same layout with it and recorded ``runs/signoff.csv``.

The rebuild
-----------

Every stage ran from nothing, with these end times after a start at 03:06::

    synth 03:08   floorplan 03:10   place 03:21   cts 03:25
    route 04:38   eco 05:48   final 05:52   sign-off, own scripts, views 06:20

The ECO started from the same figures as in flow 14, line for line, and made
the same edits::

    eco: before slow setup -34.13 ps hold 27.79 ps
    eco: before fast setup 240.51 ps hold -7.00 ps
    eco: before max slew violations 30
    eco: eco: 53 new, resized or moved cells, 102 nets with new pins
    [ERROR DRT-1231] Pin u_update.g_lane\[1\].u_lane.u_fma.rank1\[67\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_stream_out.m_axis_tdata\[98\]$_SDFFCE_PN1P_/SE does not have access point
    eco: eco: wires of 77714 nets removed, detailed routing from the guides
    eco: eco: full detailed route clean

The final report read +9.50 ps of setup at SS, as in flow 14, and the picture
of flow 15's GDS (``flow/gds_picture.py``) is byte for byte the same file as
``flow_14_routed.png``, so it is not committed again. Sign-off 10 gave SIGNOFF
PASS with 29 checks passed, the record check among them, which holds the main
figures within 2% of the ones that sign-off 09 wrote. All nine own checks
passed and the hand-off views were written.

The two flip-flops whose scan-enable pins lost their access in the ECO's
route of the changed nets are not next to any edit. Compared with the routed
database, the nearest cell that the ECO added, resized or moved stands about
8 um from the first (a copied clock buffer) and about 16 um from the second
(a hold buffer). So the loss of access is not caused by a new neighbour, and
its cause is still open.

Mutant draws
------------

Sign-off draws its mutants from each expression's text, and ``--seed N``
gives another draw. We ran draws 2 to 4 on the testbench of commit 5e674a5.
Seed 3 missed the bar of 26 of 30 over all modules. Of their 18 survivors,
8 could show at the ports, and the testbench now catches them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New check
   * - lane 0 normalization count (seed 2), seed-adder carry (seed 2),
       round carry into underflow (seed 3), FACTOR start phase (seed 2)
     - the new ``corners`` run, from new job vectors of ``model/gen_cases.py``
   * - FACTOR step count (seed 4)
     - ``PERF_FACTOR`` of the keyframe job against 11,844 cycles
   * - UPDATE span running flag (seed 4)
     - ``PERF_UPDATE`` and ``PERF_PASS`` after every job, from the pass count
   * - held write data of the register bridge (seed 2)
     - a 0 written to ``BIST_CTRL`` starts nothing
   * - pending event of the event bridge (seed 2)
     - two header-only jobs whose second ``DONE`` arrives after the first
       was cleared

Each of the other ten changes nothing at the ports in legal operation. Nine
now fail a unit test (the ``mutants`` targets of ``tests/unit/sequencer``,
``update``, ``pivot`` and the new ``job_ctrl``), and one is equivalent. The
specification's section on verification gives the reason for each.
The checks for the event bridge, the register bridge and the span flag were
also seen to fail on their mutants applied by hand to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - default
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 26
     - 29
     - 17
     - 19
   * - ``--seed 3``
     - 25 (below the bar)
     - 26
     - 19
     - 19
   * - ``--seed 4``
     - 27
     - 28
     - 18
     - 19

The "after" figures are from ``signoff run --only mutants`` on commit
4e492d7's testbench. The twelve runs took 8.1 s together in ``make bench``,
and coverage stayed at 99.6% of lines and 99.0% of branches.

Sign-off 11
-----------

Sign-off 11 ran every check on flow 15's layout with commit 4e492d7's
testbench and passed. Its layout figures equal sign-off 09's, and
``--record`` wrote ``runs/signoff.csv`` again without a change::

    PASS  slack        33 of 33 items passed, 279 s
    PASS  bench        16 of 16 items passed, 464 s
    PASS  gatesim      24 of 24 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1279 s
            note: the deck ran on 87 of the die's 432 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  rtl          7 of 7 items passed, 1520 s
    SIGNOFF PASS marg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 14 (sign-off 09)
     - Flow 15 (sign-offs 10 and 11)
   * - setup, func SS / TT / FF
     - +9.5 / +163.7 / +231.6 ps
     - the same
   * - setup, shift SS
     - +591.7 ps
     - the same
   * - hold, worst of both modes, SS / TT / FF
     - +35.5 / +20.3 / +9.4 ps
     - the same
   * - cell area, power (power-virus workload at TT)
     - 10,724 um2, 57.6 mW
     - the same
   * - skew over every core_clk sink, func SS / FF (own script)
     - 72.8 / 52.6 ps
     - the same
   * - drop, VDD / VSS at 1.0 times (own scripts)
     - 0.67% / 0.85%
     - the same, with byte-identical maps
   * - bench runs on both netlists (gatesim)
     - 22 of 22
     - 22 of 22 in sign-off 10, 24 of 24 with the corners run in
       sign-off 11

All nine own checks passed again on this layout in commit 4e492d7's
checkout (``make own-signoff``).

Sign-off 12 is ``signoff run --release`` on the same layout and checkout,
which applies the release bars and allows nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its drc group ran on the default sample of 87 windows, as in sign-off 11.

What was not checked
--------------------

Sign-off's drc group ran the kit's deck on 87 of the die's 432 windows in
sign-offs 10 and 11. We also ran the drc group alone with ``--seed 2`` and
``--seed 3``, which draw two more samples of 87 windows that overlap the
first. Both passed with no marker beyond the stock ones, and the windows
outside the three samples were not checked by the deck. The rtl check's
pass rests partly on simulation, as before. Unit tests are run in CI but
their ``mutants`` targets are not, and sign-off counts neither.

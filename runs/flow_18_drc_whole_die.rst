Flow 18: the kit's deck on the whole die
========================================

Purpose
-------

Sign-off's ``drc`` group runs the kit's deck on a sample of 87 of the
die's 432 windows of about 10 um. With flow 17's samples and flow 18's, 47
windows were still in no sample (flow 18 record). This record runs the
flow's deck on flow 18's whole GDS (sha256 ``4b5f49343fc9``, the GDS that
sign-off 17 read), on the machine and build folder of flow 18.

More samples
------------

Seeds 151 to 154 ran first, as before (``signoff run signoff/marg.toml
--only drc --seed N``, one at a time on seven cores, 463 to 516 s a
seed), and passed with no marker beyond the stock ones.
``scripts/drc_windows.py --list`` on the 88 runs of flow 18 then counted
356 windows in a passing sample (three more than the 84 runs before) and
76 in none; all 47 windows that neither flow had sampled were among the
76, so the 47 stand.

The deck as the flow runs it, in flat mode
------------------------------------------

The flow's ``make drc`` step, stopped on flow 18 in its deep mode after 36
minutes on ``ACTIVE.LUP.1``, was tried once more with the deck's
``deep`` line taken out of a copy, so that the deck's own ``tiles(1000.um)``
makes the whole die one flat tile (``klayout -zz`` as the flow runs it, on
eight cores, one of them used). It reached the first ``ACTIVE.LUP.1``
statement after 23 minutes. Its growth by 30 um took a second, and its
``not_interacting`` step then ran for 45 minutes at one core and 4.6 to
5.6 GB without ending; we stopped it. The grown shapes of neighbouring
transistors overlap and merge into one polygon that spans the die, and
the test of each tap against that polygon is what did not end, as we read
the statement and the log (not measured further).

The latch-up rule in its place
------------------------------

``scripts/drc_latchup.drc`` grows the taps instead of the transistors and
keeps each grown tap a shape of its own, so no die-wide polygon forms. Its
header gives the argument that an empty result implies an empty result of
the deck's rule. A first version merged the grown taps (KLayout's default)
and stopped in the same way after 30 minutes, so each grown tap is now
kept raw. On flow 18's GDS (flat mode, one core, 542 s, 2.3 GB)::

    tap distance: 187014 n-type transistor active shapes
    tap distance: 197360 p-type transistor active shapes
    tap distance: 3095 p-type tap shapes
    tap distance: 3095 n-type tap shapes

and ``scripts/drc_whole_die.py`` on its report::

    /var/cache/drc-lup/latchup.lyrdb: 2 rules declared, 0 markers in 0 rules
    drc whole die: PASS, every marker lies in a stock rule

The 3,095 taps of each kind are the 3,095 ``TAPCELL_ASAP7_75t_L``
instances that the flow's tapcell step placed every 25 um along the rows.

On the bad input of ``make drc-whole-die-bad`` (the clip from (100, 40) to
(200, 80) um without the tap cells east of x = 110 um, 110 p-type and 109
n-type taps left) the script gave 20,827 ``LATCHUP.N`` and 22,288
``LATCHUP.P`` markers, and ``drc_whole_die.py`` failed on them. A marker
west of x = 140 um that we looked at, at x = 136.99 um, had its nearest
tap cell 30.56 um away, by the tap cells' outlines. The judge also failed
on ``tests/cases/ownchecks/drc_no_markers.lyrdb`` (``holds no marker at
all``). The first trial of the bad input showed that KLayout resolves a
relative report path against the GDS's folder and exits with 0 when it
cannot write the report; the judge failed on the missing report, and the
target now passes absolute paths.

The deck without its latch-up rule
----------------------------------

The flow's deck without its two ``ACTIVE.LUP.1`` lines, in its own deep
mode at eight threads (``klayout -zz``, on cores 7 to 14), started at 20:30
by hand from ``/var/cache/drc-flat/asap7_nolup.lydrc``, which is byte for
byte the copy that ``make drc-whole-die-reports`` writes. ``make
drc-whole-die-reports`` itself started 54 minutes later on five other
cores. Two statements took about half an hour each:
``GCUT.GATE.EX.1`` (1,897 s) and ``LIG.LISD.S.7`` (1,752 s); the run used
a little over one core and 4 to 7 GB.

At the time of this record neither run had finished: the first had passed
half of the deck's statements after two hours. So no marker of the deck
on the 47 windows is known yet, and they still have only the router's own
check.

What was not checked
--------------------

The deck's own ``ACTIVE.LUP.1`` statements did not run on the whole die;
the tap distance check stands for them. The flat and deep runs of the
deck were not compared with each other. The deck's results on the whole
die are not yet known.

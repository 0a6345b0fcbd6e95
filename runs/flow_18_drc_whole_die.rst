Flow 18: the kit's deck on the whole die
========================================

Purpose
-------

Sign-off's ``drc`` group runs the kit's deck on a sample of 87 of the
die's 432 windows of about 10 um. With flow 17's samples and flow 18's, 47
windows were still in no sample (``runs/flow_18_new_machine.rst``). This record runs the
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
5.6 GB without ending, and was stopped. The grown shapes of neighbouring
transistors overlap and merge into one polygon that spans the die, and
the test of each tap against that polygon is what did not end, as the
statement and the log read (not measured further).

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
west of x = 140 um, at x = 136.99 um, looked at in the layout, had its nearest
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
byte the copy that ``make drc-whole-die-reports`` writes. That target's
first form, the same deck run whole, started 54 minutes later on five
other cores. The deck's statements ran one after another at a little over
one core and 4 to 10 GB. Three took about half an hour each
(``GCUT.GATE.EX.1`` 1,965 s, ``LIG.LISD.S.9B`` 1,752 s and
``V0.M1.AUX.3`` 1,841 s, by the log's line times), and the next
statement on via enclosure by metal (``V1.M1.EN.1``, line 320) had run
for over 20 minutes when the run was stopped. After 3 h 20 min the
first run had reached line 320 of the deck's 543, and both runs were
stopped: neither could finish in the time left, and their memory was
needed for the split below.

``scripts/drc_deck_split.py`` then wrote five copies of the same deck,
each with every line that is not a rule statement and a fifth of the 267
rule statements (the three slow ones in parts 0 to 2, the per-layer grid
and angle loop in part 0), the others blanked. A check of the five files
against the deck found every rule line in exactly one part and every other
line in all five. The five ran side by side from 23:33 on the same GDS
(a copy with the same digest), each in the deck's deep mode, on 13 cores
together.

A flat run of the deck without the latch-up lines, started at 20:49 as a
cross-check of the deep run, was stopped at line 262 when it had reached
17 GB, to keep the machine's memory for the others.

Part 3 (53 rule statements, among them none of the three slow ones)
finished after 41 min 41 s at 8.8 GB and declared 52 rules.
``scripts/drc_whole_die.py`` (as of commit a5f2e21) on its report alone::

    /var/cache/drc-split/part3.lyrdb: 52 rules declared, 3560 markers in 5 rules
      GATE.ACTIVE.S.4                   3  stock
      M1.S.6                          677  stock
      M4.S.5                         2668  stock
      M5.S.5                          206  stock
      V0.S.1                            6  stock
    markers inside 9 cells below the top, each standing for every instance of its cell
    drc whole die: 268 of 432 windows hold a marker of the top cell, 164 hold none
    drc whole die: PASS, every marker lies in a stock rule

Of the 47 windows in no sample, three hold markers of this part, all
stock (``M5.S.5`` in (22,8), ``M4.S.5`` in (1,12) and (1,14)); a part's
rules need not have any marker in a window, so this shows only that
those windows were read. The first run of the judge on this report placed
the markers inside cells (reported once, in the cell's own coordinates,
in deep mode) in windows by those coordinates, and the make target gave
the windows before the run folders; commit a5f2e21 fixed both.

Part 2 (54 statements, ``V0.M1.AUX.3`` among them) finished at 01:08,
after 1 h 16 min at 9.4 GB. The judge first failed on it::

    LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing between LISD and LIG not on the same net : 15nm   16  JUDGED

The deck's ``LIG.LISD.S.7`` statement, like its neighbours, has no comma
between the rule's name and its description, so Ruby joins the two strings
into the category's name. The 16 markers lie inside the ``TIEHIx1`` and
``TIELOx1`` cells (four in each of their two variants), and
``LIG.LISD.S.7`` is one of the stock rules. The judge now takes the rule
from such a name (the text before ' : ', halved when it is one name
twice), and on parts 2 and 3 together::

    /var/cache/drc-split/part2.lyrdb: 53 rules declared, 67 markers in 3 rules
      LIG.LISD.S.7                     16  stock
      M1.S.4-5                          1  stock
      M4.S.4                           50  stock
    drc whole die: PASS, every marker lies in a stock rule

At 01:08 the other three parts were still running, at lines 320 and 321
(parts 0 and 1) and 326 (part 4, on ``V1.M2.AUX.2`` for over 50 minutes),
all on via enclosure statements. So the deck's rules in those parts (160
of the 267 statements) had no result on the 47 windows, and the
windows had only the router's own check for them. The three parts ended
unfinished when the machine was stopped.

The deck in tiled flat mode
---------------------------

In deep mode the via enclosure statements ran at one core each on the
routed top cell, which holds the routing's millions of vias flat. The
tiled trial that followed used a copy of part 4 with the deck's
``tiles(1000.um)``, ``tile_borders(1.um)``, ``deep`` and ``threads(8)``
lines changed to 30 um tiles, a 3 um margin, flat mode and 14 threads
(``/var/cache/drc-tiled``, by hand). Its first run stalled at
``GATE.AUX.2``, which grows every gate by 1 mm and so needs the whole die
in every tile; with that statement blanked, the rest of part 4, the
statement that had run for over 50 minutes in deep mode among them,
finished in 10 min 2 s at 6.6 GB, with markers of the stock rules
``V*.M*.AUX.2`` and ``V1.S.4`` only.

``scripts/drc_deck_split.py`` (commit 4d90e0d) therefore writes tiled
parts and one deep part. It sends to the deep part each statement that
reaches further than the margin by the distances written in it, and each
that counts holes or measures notches; on the kit's deck that is 12 of
the 267 statements (its output)::

    deck split: build/drc_whole_die/part0.lydrc holds 85 of 267 rule statements (tiled flat, 30.0 um tiles, 3.0 um border, 4 threads) and the per-layer loop
    deck split: build/drc_whole_die/part1.lydrc holds 85 of 267 rule statements (tiled flat, 30.0 um tiles, 3.0 um border, 4 threads)
    deck split: build/drc_whole_die/part2.lydrc holds 85 of 267 rule statements (tiled flat, 30.0 um tiles, 3.0 um border, 4 threads)
    deck split: build/drc_whole_die/part3.lydrc holds 12 of 267 rule statements (deep)
    deck split: widest reach of a tiled statement 2.747 um (its own distances and 0.641 um of line 453)
    deck split: deep part: line 177 GATE.AUX.2 (reach 1000.000 um)
    deck split: deep part: line 202 ACTIVE.AUX.3 (reach 1000.000 um)
    deck split: deep part: line 382 M4.W.3 (reach 2.640 um)
    deck split: deep part: line 389 M4.S.4 (reach 0.088 um)
    ...

(the others are ``M5.W.3``, ``M5.S.4``, ``M6.W.3``, ``M6.S.4``,
``M7.W.3``, ``M7.S.4``, ``M8.W.4`` and ``M9.W.4``). The per-layer grid and
angle loop lies inside the deck's ``if OFFGRID`` block, which the deck
turns off, so it did not run in any form.

``make drc-whole-die``, with the split script and the judge of commit
4d90e0d, on flow 18's GDS (sha256 ``4b5f49343fc9``), started at 02:01 and
ended at 02:39 with every part and the tap distance check done: 38 min
10 s on the whole machine (10 cores busy on average), 8.9 GB at most in
one run. KLayout's "Total elapsed" figures, which add up the threads'
times, were 5,635 to 7,857 s for the tiled parts and 1,877 s for the deep
part. Run again afterwards with the key unchanged, the target kept the
reports (``reports of key 9b8d73fd1931 kept``), and ``make
drc-whole-die-bad`` rejected all three bad inputs as expected. The judge's
first run on part 0 failed on 11,282 markers of a rule with a blank name:
the deck's ``M1.S.2`` statement names its category with two blanks and
gives the rule only in the description, which sign-off's
``violations.txt`` lists as ``M1.S.2``. The judge now reads the rule from
the description in that case, and ``tests/cases/ownchecks/drc_blank_name.lyrdb``
is its bad input. The judge in the target (``build/drc_whole_die/summary.txt``)::

    build/drc_whole_die/part0.lyrdb: 84 rules declared, 106306 markers in 8 rules
      GATE.S.1                         55  stock
      LIG.LISD.S.7                    332  stock
      M1.S.2                        11282  stock
      M1.S.6                          678  stock
      V1.S.4                         1924  stock
      V2.M3.AUX.2                   32286  stock
      V5.M6.AUX.2                   19753  stock
      V6.M7.AUX.2                   39996  stock
    build/drc_whole_die/part1.lyrdb: 84 rules declared, 94473 markers in 5 rules
      GATE.ACTIVE.S.4                   9  stock
      LIG.S.4-5                     10448  stock
      M4.S.3                           72  stock
      M5.S.5                          206  stock
      V4.M5.AUX.2                   83738  stock
    build/drc_whole_die/part2.lyrdb: 82 rules declared, 218262 markers in 4 rules
      M1.S.4-5                          1  stock
      M4.S.5                         2670  stock
      V0.S.1                          411  stock
      V7.M8.AUX.2                  215180  stock
    build/drc_whole_die/part3.lyrdb: 12 rules declared, 50 markers in 1 rules
      M4.S.4                           50  stock
    build/drc_whole_die/latchup.lyrdb: 2 rules declared, 0 markers in 0 rules
    drc whole die: 423 of 432 windows hold a marker of the top cell, 9 hold none
    drc whole die: PASS, every marker lies in a stock rule

So the deck without its latch-up rule finds, over the whole die, markers
of the 18 stock rules only, and the tap distance check finds no
transistor without a tap within 30 um. 38 of the 47 windows that no sample
held have markers of the stock via rules (``V4.M5.AUX.2`` to
``V7.M8.AUX.2``, and ``V2.M3.AUX.2`` in the southern ones), and three of
them ``M4.S.5`` or ``M5.S.5`` as well. The 9 windows without a marker (columns 21
to 23, rows 15 to 17) are the keep-out in the northeast corner: the GDS
holds no shape of a layer that the deck reads north of y = 150 um and east
of x = 210 um (one shape each on layers 235 and 31, read with KLayout).

Tiled against deep
------------------

The deep runs of parts 2 and 3 of the five-part split (107 statements, 103
rules declared) are the same statements in the deck's own mode; 96 of
them ran tiled in the run above and 11 in its deep part. Read by
the judge's own reader, every rule that they declare is declared again by
the tiled run, every rule without a marker there has none in the tiled run
either, and the rules with markers compare as follows::

    rule              deep   tiled
    GATE.ACTIVE.S.4      3       9   deep: 1 in each of three AO211x2 variants; 9 AO211x2 instances
    LIG.LISD.S.7        16     332   deep: 4 in each TIEHIx1 and TIELOx1 variant; 83 tie cells
    M1.S.4-5             1       1
    M1.S.6             677     678   one marker cut in two at a tile edge (x = 85.598 um)
    M4.S.4              50      50   deep in both runs (a notch rule)
    M4.S.5            2668    2670   two zero-length edges at the same tile edge
    M5.S.5             206     206
    V0.S.1               6     411   deep: 1 in each ICGx8DC, TIEHIx1, TIELOx1 variant; 411 instances

In deep mode a marker inside a cell is reported once per cell variant; in
flat mode once per instance, and the counts agree with the final
netlist's instances (8 ``AO211x2_ASAP7_75t_L`` and 1 ``_SL``; 328
``ICGx8DC``, 64 ``TIEHIx1``, 19 ``TIELOx1``). The top cell's markers are
the same in both modes but for the three pieces at one tile edge, which
the tiled run adds and which lie in stock rules. No marker of the deep run
is missing from the tiled run. The 159 other tiled statements have no
deep result on the whole die to compare with.

Tiled against deep on a clip
----------------------------

To compare the other statements too, ``make drc-mode-compare`` (commit
6d95914, on cores 8 to 14 beside flow 19) clipped flow 18's GDS to
the box from (30, 30) to (90, 90) um (``scripts/drc_mode_compare.py
clip``, cells kept as cells; the clip cuts cells at its edges, which
gives markers of many rules), split the deck as ``make drc-whole-die``
does, and ran the three tiled parts and the same three parts in deep
mode (``drc_deck_split.py --all-deep``) side by side: 25 min 16 s in
all, the slowest deep part 1,382 s by KLayout's figure. The 12 statements
of the deep part are deep in both runs and were not compared.
``drc_mode_compare.py compare`` counts, per rule, the deep run's markers
of the top cell and its markers inside cells times the clip's instances
of that cell in that orientation, and the tiled run's markers; each deep
marker of the top cell must be found by its text or box among the tiled
markers of its rule, and no rule may have fewer tiled markers than deep
ones. Its output (``build/drc_mode_compare/summary.txt``), shortened::

    drc mode compare: 245 rules declared by the deep run, 245 by the tiled run
      rule                  deep top   cells   tiled  not found
      ACTIVE.AUX.1_edges           0     716     718  0
      GATE.W.1                     4       0      12  0
      GCUT.AUX.2                1389      69    1458  0
      LIG.GATE.AUX.1            1336     320    1656  0
      M1.S.2                     155    1986    2141  0
      M1.W.1                      97     187     285  0
      M4.S.5                     512       0     512  0
      NSELECT.ACTIVE.EN.1        324       0     324  0
      V1.M1.EN.1                   3     234     237  0
      V1.S.4                     339       7     346  0
      V4.M5.AUX.2                  0    9768    9768  0
      V5.M6.AUX.2                  0    1554    1598  0
      V7.M8.AUX.2                  0   20412   20412  0
      WELL.GATE.EX.2            2224       0    2230  0
      ...
    drc mode compare: PASS, every deep marker is found in the tiled run

67 rules have markers on the clip; in every one the tiled run finds each
deep marker of the top cell and at least as many markers in all, and in
53 the counts are equal. The tiled run's extra markers (such as 8 more
``GATE.W.1`` and 44 more ``V5.M6.AUX.2``) are the pieces that tile edges
cut or add, which add markers and hide none. A marker inside a cell is
compared by count, not by place, so an extra marker at a tile edge could
in principle balance a missing one elsewhere in the same rule. Its bad
input, the first tiled report without its 4,884 ``V2.M3.AUX.2`` markers
(``tests/cases/ownchecks/drc_drop_marker.py``), made it fail (``make
drc-mode-compare-bad``: ``0 tiled markers, below the deep run's 4884``).

What was not checked
--------------------

The deck's own ``ACTIVE.LUP.1`` statements did not run on the whole die;
the tap distance check stands for them. 255 of the deck's 267 statements
ran in tiled flat mode, which gives the whole die's result when every
shape that decides a marker lies within the 3 um margin of its tile. The
split script judges that from the distances written in each statement,
which is an argument, not a proof. It held for the 96 tiled statements
compared with the deep run on the whole die, and for all 255 on a clip of
60 x 60 um, in 67 rules with markers there; a rule without a marker on the
clip tests nothing, and the clip is not the whole die.
A polygon selected by its interaction with another layer (such as
``active.interacting(gate)``) could in principle lose its partner beyond
the margin; the statements of that kind select transistor shapes, which
lie within one cell row. The deck's rules are those of the flow's deck,
which sign-off's drc group also runs; rules that the deck does not code
are not checked by either.

Sign-off 13: the drc group on more window samples of flow 15
=============================================================

On this die, sign-off's ``drc`` group runs the kit's deck on 87 of the
die's 432 windows, and ``--seed N`` draws another sample. Sign-off 13 is
the ``drc`` group alone (``signoff run signoff/marg.toml --only drc --seed
N``) on flow 15's GDS for every seed from 2 to 36, the runs of seeds 2 and 3 being
those of the flow 15 record. ``make drc-windows`` runs them, and
``scripts/drc_windows.py`` counts the tiles of the die that they and
sign-off 11's default sample cover together (*Alshain-MARG own sign-off
scripts*, section "DRC windows").

Result
------

All 36 runs passed: the deck found no marker beyond the stock ones in any
sample. Together the samples hold 314 of the 432 windows (73%); 118 were in
no sample. The script's closing lines::

    drc windows: 314 of 432 tiles in at least one passing sample, 118 in none (36 runs)
    drc windows: FAIL 118 tiles were in no sample

Of the 118 windows never run, 55 lie over the five HB banks and the
channels between them (columns 0 to 13, rows 9 to 17), 42 over the DB
pair and the keep-out (columns 18 to 23, rows 6 to 17), 19 along the
south and west edges of the die, and 2 in the logic north of the centre
(columns 15 and 16, row 15). The last runs added little: seed 36 added
one window to the 313 of the 35 runs before it.

The map gives, for each window (a tile of 9.6 x 9.9 um, north row first,
west on the left),
how many of the 36 samples held it, up to 9, and ``.`` where none did::

    17 .2.2.1111...1291642.4...
    16 1..1.1112...216132.23...
    15 .1111..21...229..32.9...
    14 1.1...22.21..299992.....
    13 ....12.211..23999971.11.
    12 .....1.11.4.2299999.211.
    11 11.1.2..2.221.99999...11
    10 .111...2.1.1..99999.....
     9 12627.6784485999999.11..
     8 3999999999199999999.....
     7 .5599899999999999991.1.1
     6 .31699999999999999854...
     5 .12999999999999999999731
     4 ..3899999999999999999996
     3 1..999999999999999999999
     2 1.3999999999999999998998
     1 .2.799899999999998999997
     0 .......599999999999385..

How the samples fall
--------------------

The draw is not uniform. Two uniform draws of 87 of 432 windows would
share about 18; the default sample and seeds 5 to 7 shared 26 to 35 with
each other. Tiles over the dense logic in the south half were drawn up to
nine times or more, while the tiles over the HB banks in the north-west,
over the DB pair and the keep-out, and along the west edge were seldom
drawn or never. Those tiles hold the macros' pins and the routing over
the macros, so they are not free of risk; the router's own check found no
violation there, as everywhere.

Runs
----

Each run's drc group took 7.4 to 11.2 minutes on six to eight cores. All were on the
same GDS (sha256 d08db2e5e699...), which the script checks against the
file given by ``--gds``. The script failed as expected while tiles were
left, and when it was given the database in place of the GDS.

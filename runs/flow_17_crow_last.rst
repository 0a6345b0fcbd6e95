Flow 17: the last coupling-beat index held without its constant bits
======================================================================

Sign-off 11 passed the rtl check on flow 15, but with a note that the
check was not a full proof::

    note: not a full proof: 288 of 33237 compare points rest on 20000 random
          cycles (u_stream_in.frame_error, u_stream_in.index[0], ... and 285 more)
    note: behind [[retimed]], and never changed in the random cycles:
          u_stream_in.frame_error, u_stream_in.ld_data[0], ... and 140 more

The cause was ``crow_last`` in ``marg_stream_in``, the index of the last
coupling beat of a packet. It is loaded with 24m - 1 from the header, so its
three low bits are always 1. The register has no reset, so synthesis tied
those bits to the constant and kept no flip-flop for them, and sign-off
needed a ``[[retimed]]`` entry for the register. Every register in the cone
of ``final_beat`` then rested on random simulation, and 145 of them never
changed in it.

The fix
-------

Commit ba273ef holds only the upper six bits, 3m - 1, in
``crow_last_upper``, and the compare appends three ones. The low three bits
of 24m - 1 modulo 512 are 7 for every m, and the upper six are
(3m - 1) modulo 64, so the function is unchanged, for the header check's
excluded m = 0 as well. The ``[[retimed]]`` entry was removed. This is the
only RTL change since the freeze at commit 4bc301a. The reason is the
report line above, and the outline is unchanged.

On the placed database of this run, the rtl check passed with no note
about random cycles and an empty ``points.txt``, in 87 s. The stream unit
test, the bench and coverage passed, and the mutant draws 2 to 4 gave the
same counts as on flow 15's RTL (29 and 19, 26 and 19, 28 and 19).

The rebuild
-----------

Flow 17 is ``make signoff`` on a fresh clone of commit ba273ef with an empty
build folder, pinned to eight cores, started at 13:52::

    synth 13:55   floorplan 13:57   place 14:07   cts 14:11
    route 15:19   eco 15:49   final 15:53   sign-off, own scripts, views 16:23

Global routing ended with no overflow after 13 extra iterations (flow 15
needed 9). The ECO copied two clock-tree buffers, buffered five bare ports,
added 13 buffers and resized 8 cells for slew, and added 6 hold buffers.
This time its route of the changed nets alone finished clean, so the stage
took 30 minutes instead of 70 and the fallback to a full route was not
used::

    eco: before slow setup 0.19 ps hold 13.39 ps
    eco: before fast setup 256.86 ps hold -2.13 ps
    eco: before core_clk sinks from 293.5 ps (...u_cell_leaf25/CLK) to 414.0 ps (u_gr.u_mem/wclk) at the slow corner: 120.5 ps
    clock eco: split: clkbuf_leaf_15_core_clk, 30.2 ps to its farthest load: 2 of 5 loads to clock_split_1
    clock eco: split: clkbuf_leaf_34_core_clk, 46.7 ps to its farthest load: 2 of 4 loads to clock_split_2
    eco: eco: 34 new, resized or moved cells, 68 nets with new pins
    eco: eco: incremental detailed route clean

No DRT-1231 was reported. The cause of that error in flows 13 to 15 is
still not known, so the fallback stays in the stage.

Sign-off 14 is the run inside ``make signoff``::

    PASS  rtl          6 of 6 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1203 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check gave no note on random cycles and an empty ``points.txt``,
and all nine own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 15 (sign-off 11)
     - Flow 17 (sign-off 14)
   * - logic cells, synthesized cells, placed cells
     - 69,646, 76,041, 76,801
     - 69,631, 76,048, 76,828
   * - setup, func SS / TT / FF
     - +9.5 / +163.7 / +231.6 ps
     - +22.4 / +167.2 / +232.4 ps
   * - setup, shift SS
     - +591.7 ps
     - +609.7 ps
   * - hold, worst of both modes, SS / TT / FF
     - +35.5 / +20.3 / +9.4 ps
     - +34.6 / +18.0 / +3.2 ps
   * - worst slew at SS, worst capacitance
     - 314 ps, 15.45 fF
     - 310 ps, 15.22 fF
   * - cell area, power (power-virus workload at TT)
     - 10,724 um2, 57.6 mW
     - 10,735 um2, 57.7 mW
   * - skew over every core_clk sink, func SS / FF, shift SS (own script)
     - 72.8 / 52.6 / 68.5 ps
     - 74.4 / 56.1 / 71.4 ps
   * - drop, VDD / VSS at 1.0 times (own script)
     - 0.667% / 0.848%
     - 0.624% / 0.746%
   * - drop at clock cells, VDD / VSS at 1.0 times (own script)
     - 0.667% / 0.848%
     - 0.623% / 0.692%
   * - SLVT share, utilization (own scripts)
     - 4.32%, 53.06%
     - 4.06%, 53.09%
   * - rtl check compare points on random cycles
     - 288 of 33,237
     - none
   * - default mutant draw, all / control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20

The default draw's mutant 28 (bit 2 of ``beat_next`` stuck at 1 where the
pivot's DROP jobs hand over to DGRAD) was set aside by sign-off 11 and
counted as a survivor by sign-off 14, whose analysis of it did not finish
on the loaded machine. It is equivalent: in the DGRAD region only bits 1
and 0 of ``beat`` are read, and leaving the region clears ``beat``
(*Alshain-MARG specification*, section "Verification").

Later the mutants group ran alone on the same sources with
``patience = 8`` in place of 2 (a trial in a work copy, not committed), and
mutant 28 stayed a survivor: its analysis log reports no failing output in
7 time frames and stops at its frame limit of 8, so a longer time-out does
not decide it. ``tests/equiv/equiv.py`` (``make unit-equiv``) now
proves it equivalent by k-induction, in about three minutes, and its bad
input (bit 0 of the same value stuck at 1) gives a counterexample at
``db_addr`` five cycles from a shared start.

The hot spots of both rails are in ``runs/flow_17_ir_hot_spots.txt``, with
the maps at 1.25 times in ``runs/flow_17_ir_vdd.png`` and
``runs/flow_17_ir_vss.png``. The worst VSS bounce moved from a clock-tree
load cell (0.848%) to GR's macro (0.746%).

Sign-offs 15 and 16
-------------------

Sign-off 15 ran every check again on the same layout and checkout with
``--record``, and wrote flow 17's figures to ``runs/signoff.csv``. Its
figures equal sign-off 14's, and its mutant verdicts are the same::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS marg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off 16 is ``signoff run --release`` on the same layout, which applies
the release bars and allows nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each of these runs had the drc group on the default sample of 87 of the
die's 432 windows, and the record and release runs took about 20 minutes
each on eight cores. The two-lane build (``make bench-lanes2``) passed
with 2,408 cycles a pass, as before.

DRC samples
-----------

The drc group ran alone on flow 17's GDS (``signoff run signoff/marg.toml
--only drc --seed N``, as ``make drc-windows`` runs it) for seeds 2 to 60,
two seeds at a time: seeds 2 to 17 and 29 to 36 on seven and eight cores first,
and seeds 18 to 28 and 37 to 60 on six cores each afterwards, 483 to 547 s a seed. Every run passed with no marker beyond the stock
ones. With the default sample the 60 samples cover 348 of the 432 windows,
and 84 were in no sample (``scripts/drc_windows.py``, which fails while any
window is in no sample)::

    drc windows: 348 of 432 tiles in at least one passing sample, 84 in none (60 runs)
    samples per tile, north row first:
      17 .222.1216...1393411.1...
      16 1..1.2113...329311122...
      15 123112.32...2492131.4...
      14 2.3.1.23121.2499999.1...
      13 ..1.22.3211145999991.11.
      12 ..221211124.3299999.2131
      11 11.1.2..31523399999...11
      10 ..21.1.2.4133.99999.1...
       9 3598857999599999999.11..
       8 99999999992999999991...1
       7 99999999999999999991.111
       6 1139999999999999999996..
       5 ..9999999999999999999993
       4 .29999999999999999999999
       3 179999999999999999999999
       2 1...99999999999999999999
       1 .2..49999999999999999994
       0 .21.21.999999999999974..

Of the 84 windows in no sample, 36 lie over the HB banks and the channels
between them (columns 0 to 13, rows 9 to 17), 34 over the DB pair and the
keep-out (columns 18 to 23, rows 6 to 17), 8 along the south and west
edges, and 6 in the logic near the south-west corner and the west edge.
After seeds 2 to 36 (36 samples) 113 windows were in no sample; the 24
seeds 37 to 60 added 29. As on flow 15, the draw favours the dense logic in
the south half, and a window over a macro or the keep-out is seldom drawn.

What was not checked
--------------------

The 84 windows outside every drc sample of flow 17 were not run by the
deck. The ECO stage's trim of early leaf drivers did not run in flow 17,
since two buffers were copied; a dry run of it on flow 17's ECO database is
described in ``runs/flow_17_trim_trial.rst``.

.. image:: flow_17_routed.png

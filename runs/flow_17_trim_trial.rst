Flow 17 trim trial: the ECO stage's clock trim on flow 17's ECO database
=========================================================================

Purpose
-------

The ECO stage (``flow/eco.tcl``, ``flow/clock_eco.tcl``) puts a delay
buffer ahead of each clock-tree leaf driver whose first sink comes more
than the 70 ps window ahead of the latest core_clk sink, but only when no
tree buffer was copied in the same run. In flows 12 to 15 and 17 a buffer
was always copied, so the trim had never run on a layout. This trial runs
the stage once more on the database that flow 17's ECO wrote, where no
buffer is left to copy, so the trim runs. The trial's layout is not a
candidate: the signed layout stays flow 17's.

What was run
------------

The flow's ECO stage, with flow 17's ``eco.odb`` and ``5_route.sdc`` as its
input in a separate work folder, on eight threads, first with
``MARG_ECO_DRY_RUN=1`` (it stops after the clock edits) and then whole,
followed by the flow's ``do-finish`` step for the extracted parasitics.
``scripts/clock_skew.py`` then measured skew on both databases. No GDS,
sign-off or other own script ran on the trial.

The stage's log (the same lines in the dry run)::

    eco: before core_clk sinks from 294.7 ps (u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf25/CLK) to 369.1 ps (u_hb3.u_mem/clk) at the slow corner: 74.4 ps
    clock eco: 0 tree buffers copied
    clock eco: trim: u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf25 4.4 ps early (47.6 to spare): BUFx12f_ASAP7_75t_L
    clock eco: trim: u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf24 3.2 ps early (44.6 to spare): BUFx12f_ASAP7_75t_L
    clock eco: 2 trim buffers
    eco: after the clock edits, estimated: core_clk sinks from 291.5 ps (u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf21/CLK) to 369.1 ps (u_hb3.u_mem/clk): 77.6 ps
    eco: eco: 7 new, resized or moved cells, 13 nets with new pins
    eco: eco: incremental detailed route clean

The hold repair added five buffers (the fast corner's extracted hold slack
was +4.68 ps, under the stage's 10 ps margin), and the changed nets routed
clean.

Result
------

``scripts/clock_skew.py``, core_clk at the slow corner in func mode:

.. list-table::
   :header-rows: 1

   * - Database
     - Skew
     - Earliest sink
     - Latest sink
   * - flow 17 (signed)
     - 74.4 ps
     - 294.7 ps, gate copy ``leaf25`` of lane 3
     - 369.1 ps, HB3's clock pin
   * - trial, after the trim
     - 76.2 ps
     - 292.8 ps, gate copy ``leaf21`` of lane 3
     - 369.0 ps, HB3's clock pin

The trial's other figures: 57.2 ps at the fast corner in func and shift
mode, and 73.2 ps at the slow corner in shift mode, all under the 80 ps
limit.

The trim made skew 1.8 ps worse. ``leaf21``, ``leaf24`` and ``leaf25`` are
the three loads of one leaf buffer (``clkbuf_leaf_46_core_clk``, a
BUFx24). The trim put a BUFx12f ahead of ``leaf24`` and ``leaf25``, the
smallest delay cell that it lists (24 ps for needs of 4.4 and 3.2 ps), and
the shared net's changed load brought ``leaf21``, which the trim had left
alone, to 292.8 ps, earlier than ``leaf25`` was before. The stage chooses
each trim from the arrivals before any edit and does not look again at
the other loads of the same net, and its estimate after the edits (77.6 ps)
already showed the loss.

Conclusion of the first trial
-----------------------------

The trim works as written, and on this layout it does not help. The stage
chose each trim alone and kept it even though its own estimate after the
edits was worse than the extracted skew before them.

The trim taken out again
------------------------

Commit 31ff5e8 changed the stage: after the trims, it estimates the spread
over every core_clk sink, and unless that is at least 0.5 ps below the
extracted spread before them it takes every trim out (each leaf driver's
input back on its former net, the buffers and their nets deleted), reads
the extracted parasitics again, and stops with an error unless the spread
is then within 0.05 ps of the extracted one. The trim is still reached
only when no tree buffer is copied, so ``make signoff`` does not run it:
flow 18, the same run at this commit, copied two buffers as flow 17 did
and built flow 17's layout again (``runs/flow_18_new_machine.rst``).

The trial was run again on flow 18's ECO database in the same way (the
flow's ECO stage of commit 31ff5e8 in a separate work folder, on eight
threads), first as a dry run and then whole, followed by the flow's final
stage (``do-finish`` and ``do-gds``) and ``make own-clock-skew`` on its
result. The log of both::

    eco: before core_clk sinks from 294.7 ps (u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf25/CLK) to 369.1 ps (u_hb3.u_mem/clk) at the slow corner: 74.4 ps
    clock eco: 0 tree buffers copied
    clock eco: trim: u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf25 4.4 ps early (47.6 to spare): BUFx12f_ASAP7_75t_L
    clock eco: trim: u_update.g_lane\[3\].u_lane.u_icg.u_cell_leaf24 3.2 ps early (44.6 to spare): BUFx12f_ASAP7_75t_L
    clock eco: 2 trim buffers
    eco: clock trim estimated at 77.6 ps against 74.4 ps before it: trim taken out
    clock eco: 2 trim buffers removed

and of the whole run after it::

    eco: 0 ports without a buffer
    eco: eco: 5 new, resized or moved cells, 10 nets with new pins
    eco: eco: incremental detailed route clean

The five cells are the hold buffers of the first trial (the fast corner's
hold slack was again +4.68 ps, under the stage's 10 ps margin); the two
trim buffers of the first trial are gone. ``scripts/clock_skew.py`` on the
result::

    clock_skew: core_clk func slow: skew 74.4 ps, insertion 294.6 to 369.0 ps
    clock_skew: core_clk func fast: skew 56.1 ps, insertion 185.0 to 241.1 ps
    clock_skew: core_clk shift slow: skew 71.4 ps, insertion 294.6 to 366.0 ps
    clock_skew: core_clk shift fast: skew 56.1 ps, insertion 185.0 to 241.1 ps

So the trim no longer makes skew worse: 74.4 ps against 76.2 ps in the
first trial.

The check after the removal was seen to fail on a bad input: a copy of the
stage whose removal only printed its line, leaving the trims in, stopped
in the dry run on the same database with::

    clock eco: 2 trim buffers removed
    Error: eco.tcl, 250 eco: after the trim was taken out the spread is 72.8 ps, not 74.4 ps

(with the trim nets left without parasitics after the SPEF was read again,
the estimate differed from both figures above). The bad copy was a
temporary work tree and is not committed.

No sign-off, GDS check or other own script ran on the trial's layout,
which is not a candidate. The trim still does not help on this layout; a
trim that takes every load of a leaf net together has not been written or
tried.

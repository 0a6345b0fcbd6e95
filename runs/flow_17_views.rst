Flow 17 hand-off views: Liberty views finished, checked, and of both modes
=========================================================================

Purpose
-------

The Liberty views that ``make views`` wrote from flow 17 came straight
from OpenROAD's ``write_timing_model``. They had three faults for a
parent: the cell's area was the sum of the instances' areas
(20,601.662 um2) and not the block's footprint, that area line had no
semicolon, and the views had no supply pins. Nothing checked that the
fast view holds the fast corner's delays; a fast view written with the
slow corner's delays would hide hold misses in the parent. Each corner's
view was already written in an OpenROAD session of its own. There were
views of the functional mode only, so a parent could not time scan.

What changed
------------

``flow/views.tcl`` now leaves the writer's file in ``build/views/logs``
and prints the die's size. ``flow/views_lib.py finish`` writes the hand-off
view from it, with the die's area, a voltage map (VDD at the corner's
nominal voltage, VSS at 0 V), ``pg_pin`` groups VDD and VSS, and
``related_power_pin`` and ``related_ground_pin`` on every pin and bus.
``flow/views_lib.py check``, run by ``flow/views.sh`` after the views,
parses both views as Liberty and compares their pins with the abstract LEF,
their arcs with each other, and every delay and transition value of the
fast view with the slow view's. ``make views-test`` (in ``make ci``) runs
the finishing step and the check on small inputs in
``tests/cases/views`` and shows the check failing on each bad one: the
writer's unfinished file, a fast view with the slow delays, the two views
swapped, a pin missing from the abstract, and a wrong footprint, as well as
``flow/views_lef.py`` failing on an abstract with VDD on M8 and no M4
obstruction.

``flow/views.sh`` now writes a view of each mode at each corner:
``marg_<corner>.lib`` from ``constraints/func.sdc`` and
``marg_<corner>_shift.lib`` from ``constraints/shift.sdc``, each in its
own session, and checks each mode's pair. The check requires an arc on
every stream port in the functional views and on every scan input and
output in the shift views (``--arcs-on``).

The first shift views, written with ``scan_en`` held at 1 as the shift
constraints hold it, failed that check::

    views: FAIL build/views/marg_slow_shift.lib: 10 of 17 pins scan_in[* have no timing arc, first scan_in[0]
    views: FAIL build/views/marg_slow_shift.lib: 10 of 17 pins scan_out[* have no timing arc, first scan_out[0]

An OpenROAD session with the shift constraints showed why:
``scan_in[0]`` reaches the ``SI`` pin of ``u_stream_in.pin_data[3]``,
the head of chain 0, but the path is unconstrained. That flop's clock
comes from the clock gate ``u_stream_in.u_buffer_icg.u_cell``
(``ICGx8DC``), whose test enable is at 1. ``report_edges`` lists its
unconditional ``CLK`` to ``GCLK`` arc as "Disabled by constant", because
its conditional arc ``ENA+(!ENA*SE)`` is then always true, and that arc
holds only the falling edge. So no rising edge reaches the flops behind
a clock gate. The head of chain 5, one of the chains that had arcs, is
clocked from an ungated leaf net (``core_clk_leafnet45``); the heads of
the other chains were not looked at one by one.
``scripts/clock_sta.py`` already takes the case analysis off
``scan_en`` for the clock arrivals for the same reason. The shift views
are now written with ``scan_en`` free, so they hold the shift and the
capture paths at the shift mode's clocks; ``marg_shift.sdc`` keeps the
case analysis.

What was run
------------

``flow/views.sh lib lef`` on flow 17's ``6_final.odb`` and ``6_final.spef``
(1 min 46 s) with the functional views alone, then ``flow/views.sh lib``
with both modes (3 min 7 s). The GDS, netlist and SPEF views were not
written again; they are copies of flow 17's results and did not change.
The output of the first run::

    views: die 231.174 177.930
    views: /work/main/build/views/marg_slow.lib with area 41132.790 um2, supplies VDD 0.63 V and VSS
    views: /work/main/build/views/marg_fast.lib with area 41132.790 um2, supplies VDD 0.77 V and VSS
    views: VDD pin on 44 M9 straps
    views: VSS pin on 44 M9 straps
    PASS /work/main/build/views/marg.lef
    /work/main/build/views/marg_slow.lib: 384 pins, 468 arcs, area 41132.790 um2, 0.63 V
    /work/main/build/views/marg_fast.lib: 384 pins, 468 arcs, area 41132.790 um2, 0.77 V
    4656 delay and transition values compared, fast over slow at most 0.664 (('apb_clk', '', 'max_clock_tree_path') cell_rise)
    views: PASS /work/main/build/views/marg_slow.lib /work/main/build/views/marg_fast.lib against /work/main/build/views/marg.lef

The check's lines of the second run::

    /work/main/build/views/marg_slow.lib: 384 pins, 468 arcs, area 41132.790 um2, 0.63 V
    /work/main/build/views/marg_fast.lib: 384 pins, 468 arcs, area 41132.790 um2, 0.77 V
    4656 delay and transition values compared, fast over slow at most 0.664 (('apb_clk', '', 'max_clock_tree_path') cell_rise)
    views: PASS /work/main/build/views/marg_slow.lib /work/main/build/views/marg_fast.lib against /work/main/build/views/marg.lef
    views: case analysis taken off scan_en
    /work/main/build/views/marg_slow_shift.lib: 384 pins, 540 arcs, area 41132.790 um2, 0.63 V
    /work/main/build/views/marg_fast_shift.lib: 384 pins, 540 arcs, area 41132.790 um2, 0.77 V
    5608 delay and transition values compared, fast over slow at most 0.786 (('scan_out[7]', 'scan_en', 'combinational') cell_rise)
    views: PASS /work/main/build/views/marg_slow_shift.lib /work/main/build/views/marg_fast_shift.lib against /work/main/build/views/marg.lef

In every view pair, each delay and transition value of the fast view is
below the slow view's (at most 0.664 and 0.786 times), so the fast views
hold the fast corner's delays. In the slow shift view the scan inputs of
the core_clk chains need 112 to 215 ps of hold after the clock edge at the
port, because the data reach the first flop sooner than the block's clock
tree delivers the edge there (0.32 ns mean insertion at SS, sign-off 15).
All four finished views were also read by OpenROAD's ``read_liberty``
(the cell's area read as 41,132.79 um2 in each) and by Yosys's
``read_liberty -lib``, without an error or a warning. These reads were
made by hand and are not part of ``flow/views.sh``.

Not done
--------

No parent design read the views, so no timing at the parent level was
run. No power or leakage data is in the views.

Sign-off's constrained check reports no unconstrained endpoint in shift
mode on flow 17 (sign-off 15). The finding above is about an OpenROAD
session of the project's own; how sign-off's timer treats these clock
gates was not examined. In the same kind of session with the functional
constraints, where the gates' test enable is 0 and their rising arc is
enabled, the scan link from ``u_stream_in.pin_data[3]`` to the ``SI`` pin
of ``u_stream_in.pin_last``, both behind the gate above, has a hold check
(the session read no parasitics, so its slack is not quoted). Sign-off
15's worst functional hold endpoint is an ``SI`` pin too
(``u_update.u_vec_fifo.slots[0][25]``). Only these two links were looked
at.

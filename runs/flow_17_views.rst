Flow 17 hand-off views: Liberty views finished and checked
==========================================================

Purpose
-------

The Liberty views that ``make views`` wrote from flow 17 came straight
from OpenROAD's ``write_timing_model``. Read again, they showed three
faults for a parent: the cell's area was the sum of the instances' areas
(20,601.662 um2) and not the block's footprint, that area line had no
semicolon, and the views had no supply pins. Nothing checked that the
fast view holds the fast corner's delays; a fast view written with the
slow corner's delays would hide hold misses in the parent. Each corner's
view was already written in an OpenROAD session of its own.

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

What was run
------------

``flow/views.sh lib lef`` on flow 17's ``6_final.odb`` and ``6_final.spef``
(1 min 46 s). The GDS, netlist and SPEF views were not written again; they
are copies of flow 17's results and did not change. Its output::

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

Every delay and transition value of the fast view is at most 0.664 times
the slow view's, so the fast view holds the fast corner's delays. Both
finished views were also read by OpenROAD's ``read_liberty`` (the cell's
area read as 41,132.79 um2 in each) and by Yosys's ``read_liberty -lib``,
without an error or a warning. These reads were made by hand and are not
part of ``flow/views.sh``.

Not done
--------

No parent design read the views, so no timing at the parent level was
run. The views are of the functional mode alone (the scan ports have no
arcs), and no power or leakage data is in them.

Flow 07: global and detailed routing of the first clock tree
============================================================

We took the placement of flow 03 through the stock clock tree and
``flow/post_cts.tcl`` (as in flow 06, in a build folder of its own) and
then through ``do-route`` on 8 threads, to see where routing stands before
the tree is reworked.

Global routing
--------------

The first global route stopped in the repair passes that follow it::

    [INFO DPL-0035]  wire23645
    [INFO DPL-0035]  wire23641
    [INFO DPL-0035]  wire23643
    [ERROR DPL-0036] Detailed placement failed.

repair_design had put three wire buffers over a macro, more than the
detailed placer's default reach of 100 rows from a legal row. The flow calls
``detailed_placement`` without arguments in that stage, so
``flow/pre_global_route.tcl`` now gives it the reach that placement already
uses (``-max_displacement {500 400}``). The second global route passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - overflow, M2 to M7
     - 0 (usage 35% on M2, 29% on M3, 23% on M4, under 18% above)
   * - after repair: setup WNS, slow corner, global-route parasitics
     - +1.1 ps
   * - hold endpoints repaired after global routing
     - 1,817, with 2,025 more hold buffers (15,215 with the tree's)
   * - slew and capacitance repairs
     - 35 and 16 nets, 68 buffers
   * - antenna violations (``repair_antennas``)
     - 0 nets, 0 pins
   * - time
     - 27 min (pin access 3 min, global route 3 min, hold repair 12 min)

Detailed routing
----------------

Detailed routing ran 40 minutes before we stopped it in its second
iteration. After the first iteration (29 min, 30 GB peak)::

    [INFO DRT-0199]   Number of violations = 30893.

.. list-table::
   :header-rows: 1

   * - Violation
     - M2
     - M3
     - M4
     - other layers
   * - eolKeepOut
     - 7,620
     - 918
     - 1,296
     - 87
   * - Recheck
     - 6,335
     - 4,068
     - 847
     - 166
   * - Short
     - 2,458
     - 629
     - 354
     - 269
   * - Metal spacing
     - 636
     - 2,332
     - 384
     - 117
   * - end of line
     - 1,433
     - 263
     - 318
     - 9
   * - cut spacing
     -
     -
     -
     - 353 (V3 to V6)

The violations sit on the lowest layers, where the 15,215 hold buffers and
the pin access of 87,600 cells crowd the tracks. We stopped the route
because the tree has to be rebuilt in any case: the hold buffers are the
cause to remove first (flow 06), by ordering the scan chains by clock-gate
branch and by hanging the macros' clocks on the register tree. The route
would also not have ended in the time we had left for it.

Not run: the final stage, GDS, extraction and every sign-off check that
needs a routed layout. The global-routed database is kept in the build
folder for the next attempt.

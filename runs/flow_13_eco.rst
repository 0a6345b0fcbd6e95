Flow 13: the ECO reads sign-off's parasitics and keeps a margin
===============================================================

Flow 12's ECO left setup 13.1 ps short at SS and 26 slew pins over the
limit, because its own view of the layout was kinder than sign-off's. Flow
13 is the same route as flow 12 (synthesis to the route from commit
0264131), taken through the ECO and final stages of commit 453df8a. The ECO
stage changed in three ways:

* Extraction runs in a child session that writes only the SPEF, so the
  routed wires are never reordered in the database that the ECO writes.
* The technology LEF gives the cut layers no resistance, so our extraction
  took every via as a short. ``flow/pre_final_report.tcl`` now puts the
  platform's via figures on the cut layers, for the ECO's extraction and for
  the final report.
* ``repair_design`` runs with a slew and capacitance margin of 10%, and
  setup repair aims at +10 ps. Only the nets of new, resized and moved cells
  lose their wires, and the whole route is removed only if that fails.

ECO stage
---------

With the via resistances, the ECO's reading of the route now equals
sign-off 05's (-34.1 ps setup at SS, 30 slew pins, 2 capacitance pins, and
-7.0 ps hold at FF against sign-off's -8.0)::

    eco: before slow setup -34.13 ps hold 27.79 ps
    eco: before fast setup 240.51 ps hold -7.00 ps
    eco: before max slew violations 30
    eco: before max capacitance violations 2
    clock eco: split: clkbuf_leaf_17_core_clk, 20.6 ps to its farthest load: 2 of 5 loads to clock_split_1
    clock eco: split: clkbuf_4_7__f_core_clk, 47.4 ps to its farthest load: 4 of 11 loads to clock_split_2
    eco: 10 ports without a buffer
    [INFO RSZ-0038] Inserted 18 buffers in 27 nets.
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: eco: 54 new, resized or moved cells, 106 nets with new pins

Setup repair ended at +10.9 ps on the ECO's view. The detailed route of the
106 changed nets stopped after about ten minutes on two flip-flops that the
ECO had not touched::

    [ERROR DRT-1231] Pin u_update.g_lane\[1\].u_lane.u_fma.rank1\[67\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_stream_out.m_axis_tdata\[98\]$_SDFFCE_PN1P_/SE does not have access point

The stage then removed every wire and routed again from the guides: 53
minutes, a peak of 32.4 GB, no violation and no antenna violation. The
whole stage took 73 minutes. Why the router found no access to those two
pins with the other wires kept was not looked into.

Sign-off 08
-----------

The whole sign-off ran on the result and recorded its figures in
``runs/signoff.csv`` (``--record``)::

    OPEN  electrical   11 of 13 items passed, 246 s
            fail slew/func/SS: 14 pins over; worst _098985_/C 0.3969 ns (at most 0.32), wire12580/Y 0.3944 ns (at most 0.32)
            fail slew/shift/SS: 14 pins over; worst _098985_/C 0.3969 ns (at most 0.32), wire12580/Y 0.3944 ns (at most 0.32)
    FAIL  slack        33 of 34 items passed, 250 s
            fail pending/setup/func/SS: nothing fails under the pending row marg:slack:setup/func/SS: remove the row
    SIGNOFF FAIL marg (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at every corner in both modes, and slack failed only on the
pending row that still named the old miss; the row is now removed. All
nine own checks passed (``make own-signoff``), and the views were written
(``flow/views.sh``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 12 with the ECO (sign-off 07)
     - Flow 13 (sign-off 08)
   * - setup, func SS / TT / FF
     - -13.1 ps (6 endpoints) / +163.4 / +232.5 ps
     - +14.9 / +159.1 / +228.2 ps
   * - setup, shift SS
     - +589.5 ps
     - +589.7 ps
   * - hold, worst of both modes, SS / TT / FF
     - +36.7 / +18.7 / +9.2 ps
     - +35.9 / +17.5 / +7.8 ps
   * - slew over 320 ps, SS / FF
     - 26 / 9 pins, worst 381 ps
     - 14 / 0 pins, worst 397 ps
   * - skew over every core_clk sink, func SS / FF (own script)
     - 71.7 / 53.2 ps
     - 70.9 / 53.0 ps (shift SS 67.5)
   * - drop, VDD / VSS at 1.0 times (own scripts)
     - 0.67% / 0.85%
     - 0.67% / 0.85%, clock cells the same
   * - utilization / SLVT share (own scripts)
     - 53.05% / 4.30%
     - 53.06% / 4.31%
   * - cell area, power (power-virus workload at TT)
     - 10,721 um2, 57.6 mW
     - 10,723 um2, 57.6 mW

The slew that is left
---------------------

The two worst pins are one net: ``wire12580``, a buffer that the ECO's
``repair_design`` inserted, drives ``_098985_/C`` over 89 um (16.9 fF). It
is an ``HB1xp67_ASAP7_75t_R``, a hold delay cell, and ``wire12590`` (three
more of the 14 pins) is another. The flow bars both the ``xp`` cells and
RVT, but ORFS sets the dont-use list inside each stage's own script, not in
``load_design``, so the ECO session had none. Counting the cells that the
list bars in the databases before and after the ECO shows what the repairs
took: 12 ``HB1xp67`` (6 RVT, 6 LVT) among the new buffers, the 17 hold
buffers all as ``HB4xp67_ASAP7_75t_R``, two hold cells swapped to SLVT, an
``AO21x2_ASAP7_75t_R`` and a ``BUFx6f_ASAP7_75t_R``. The ECO now sets the flow's dont-use list
after it reads the constraints. Flow 14 runs it on the same route.

Flow 16: the ECO's route of the changed nets, retried after DRT-1231
====================================================================

Flow 16 tried the remedy that the sign-off command's closing notes give for
this kit when an ECO's detailed route stops with DRT-1231 (a pin without
an access point) on nets that the ECO did not touch: remove those nets'
wires too and route again. It was an experiment on a copy of flow 15's
build folder, restarted at the ECO stage, and its change to
``flow/eco.tcl`` was not kept. The signed-off layout is still flow 15's.

What ran
--------

The ECO stage of commit 866b6d8 with one change: after a failed
incremental detailed route, the stage read the pins named in DRT-1231
errors, removed their nets' wires and routed again, up to three times,
before falling back to removing every wire. The synth to route stages
were flow 15's databases (their inputs had not changed), at eight threads
pinned to eight cores. The ECO made the same edits as in flows 14 and 15::

    eco: before slow setup -34.13 ps hold 27.79 ps
    eco: eco: 53 new, resized or moved cells, 102 nets with new pins
    [ERROR DRT-1231] Pin u_update.g_lane\[1\].u_lane.u_fma.rank1\[67\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_stream_out.m_axis_tdata\[98\]$_SDFFCE_PN1P_/SE does not have access point
    eco: eco: DRT-1231 on u_stream_out.m_axis_tdata\[98\]$_SDFFCE_PN1P_/SE, net net9673, wire removed
    eco: eco: DRT-1231 on u_update.g_lane\[1\].u_lane.u_fma.rank1\[67\]$_DFF_P_/SE, net net9572, wire removed
    eco: eco: wires of 2 more nets removed, incremental detailed route again (retry 1)
    [ERROR DRT-1231] Pin u_stream_out.fifo_data\[1\]\[29\]$_DFFE_PP_/SE does not have access point
    eco: eco: wires of 1 more nets removed, incremental detailed route again (retry 2)
    eco: eco: incremental detailed route failed: eco: eco: 248 routing violations left (5_eco_eco_incremental_drc.rpt)
    eco: eco: wires of 77816 nets removed, detailed routing from the guides

The first retry stopped on a third scan-enable pin, of another SDFHx1 flop
on another scan-enable net. The second retry got past the access errors,
but its violations fell from 969 to 248 in three iterations and then stayed
at exactly 248 for the seventeen iterations left. Each try took about
4.5 minutes of pin access before any routing. The stage reached the full
route about 55 minutes after it started, against about 10 minutes in flow
15, whose first try was the only one. The run was stopped in the full route that followed,
which is the same step that flows 13 to 15 ran.

The 248 violations
------------------

Against the nets whose wires the ECO removed (its 102 nets and the three
scan-enable nets), the report's violations split as follows (an ad hoc
script on the flow 15 route and ECO databases and the report):

.. list-table::
   :header-rows: 1

   * - Between
     - Violations
   * - a rerouted net and an untouched net
     - 228
   * - a rerouted net and a cell
     - 5
   * - two untouched nets, or one untouched net alone
     - 15

By type: 121 shorts, 74 end-of-line keep-outs, 31 metal spacing, 11
end-of-line spacing, 9 cut spacing and 2 cut shorts. So at this block's
routing density, the router fits the rerouted nets in only by moving wires
that it keeps in place in an incremental route, and the number stops
changing. This is why the stage needs its full route here, DRT-1231 or
not; the cause of DRT-1231 on pins far from any edit is still not known.

Result
------

The retry is not kept: it added about 45 minutes ahead of the same full
route.
``flow/eco.tcl`` is unchanged, and flow 15 stays the block's layout, with
sign-offs 10 to 12 on it.

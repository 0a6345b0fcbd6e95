Flow 12: register names kept, an ECO on the routed clock
=======================================================

Flow 11 left the rtl check open on register names, 108.9 ps of skew after
routing and an ECO stage that crashed. Flow 12 is the synthesis of commit
0264131, which keeps the RTL's register names (``flow/synth_canonicalize.tcl``,
``-noabc -nofsm``), taken to the route with the flow of that commit, and then
through the ECO stage of commit 9cc072e and its successor. The stages from
synthesis to the route are the same files in all three commits.

Route
-----

The flow ran from synthesis to the route with 8 threads. The tree stage
logged::

    pre cts: 17 clock gates (9 at macros), 311 gate copies, 256 leaf buffers on the ungated clock
    post cts: trim round 1, 584 leaf drivers, sinks from 326.5 to 391.0 ps (64.5)
    post cts: 0 trim buffers ahead of leaf drivers
    [INFO RSZ-0032] Inserted 2072 hold buffers.

Global routing had no overflow (35.5% on M2, 30.1% on M3, 23.3% on M4), and
detailed routing took 54 minutes at a peak of 30.5 GB and ended with no
violation.

Sign-off 05: the route without the ECO
--------------------------------------

The final stage ran by hand on the routed database (``make do-finish
do-gds``), and the whole sign-off and the own scripts ran on it. The rtl
check now passes: every register pairs, 288 of 33,237 compare points rest on
its 20,000 random cycles, and it failed only because the pending list still
named its two rows::

    FAIL  rtl          7 of 9 items passed, 1599 s
            fail pending/registers: nothing fails under the pending row marg:rtl:registers: remove the row
    FAIL  slack        30 of 33 items passed, 418 s
            fail setup/func/SS: -0.034131 ns (at least 0), u_sequencer.u_bist.bist_en$_DFF_P_/QN to u_hb4.u_mem/wd_in[57]; 5 of 22229 endpoints miss, by 0.1019 ns in all
            fail hold/func/FF: -0.008032 ns (at least 0), u_pivot.d2[7]$_DFF_P_/QN to u_pivot.vec_data[54]$_DFFE_PP_/SI; 2 of 22219 endpoints miss, by 0.01002 ns in all
    OPEN  electrical   2 of 13 items passed, 416 s
    PASS  drc          3 of 3 items passed, 1377 s
    SIGNOFF FAIL marg (not signed off): 25 passed; failed: rtl, slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical had 30 slew pins over 320 ps at SS (worst 355 ps), two output
pins over their capacitance limit (26.26 fF against 23.04 at FF) and 9 ports
without a buffer. The own skew script measured 134.0 ps at SS and 115.1 ps
at FF, from 294.9 ps at a pivot gate copy to 428.9 ps at
``u_bank_if.grad_high[47]``.

Why the skew grew after routing
-------------------------------

The late sinks of flows 11 and 12 all hang on two leaf buffers at the far
end of one net, ``clknet_4_7__leaf_core_clk`` (12 loads, 163 um routed on
M4 and M5). On flow 11's extracted view its driver's output rose at
269.6 ps, the near loads at 278 to 288 ps and the far ones at 308 ps; the
far buffers' slow edge then cost them 52 ps against 36 to 46 elsewhere.
GR's write clock (403 ps), lane 3's gate copy 23 and the bank interface's
leaf buffers 123 to 127 all lie behind them. The trim after the tree sees
placement parasitics and cannot find this.

ECO stage
---------

The ECO stage now reads the routed clock from extracted parasitics
(``flow/clock_eco.tcl``): a tree buffer with more than 20 ps of wire delay to
a load gets a copy halfway to the loads beyond half that delay. On flow 12
it copied two::

    eco: before core_clk sinks from 294.9 ps (u_pivot.u_icg.u_cell_leaf58/CLK) to 428.9 ps (u_bank_if.grad_high\[47\]$_DFFE_PP_/CLK) at the slow corner: 134.0 ps
    clock eco: split: clkbuf_leaf_17_core_clk, 20.6 ps to its farthest load: 2 of 5 loads to clock_split_1
    clock eco: split: clkbuf_4_7__f_core_clk, 47.4 ps to its farthest load: 4 of 11 loads to clock_split_2
    eco: after the clock edits, estimated: core_clk sinks from 294.1 ps (u_stream_in.u_buffer_icg.u_cell_leaf25/CLK) to 364.4 ps (u_hb1.u_mem/clk): 70.4 ps
    eco: 10 ports without a buffer
    [INFO RSZ-0038] Inserted 4 buffers in 7 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: eco: 35 new, resized or moved cells, 65 nets with new pins

The repairs ran without pin swaps, cloning or buffer removal, so that no
untouched cell's pins change. With only the changed nets' wires removed,
the first try of this stage on flow 12 had the router find over a million
violations in its first pass, and it was stopped; an earlier trial on flow
11's route was killed for memory beside flow 12's own detailed route. The
stage then removed every wire and routed again from the guides: 52
minutes, a peak of 32.3 GB, no violation and no antenna violation. Its own
extraction afterwards read::

    eco: after slow setup -6.12 ps hold 36.74 ps
    eco: after fast setup 239.47 ps hold 8.73 ps
    eco: after core_clk sinks from 294.6 ps (u_pivot.u_icg.u_cell_leaf58/CLK) to 366.3 ps (u_hb1.u_mem/clk) at the slow corner: 71.7 ps

Sign-off 06: the ECO of commit 9cc072e
--------------------------------------

The whole sign-off and the own scripts ran on the ECO's layout. Hold,
capacitance and port buffers now pass, and so do the rtl check and every
own script, skew included (71.7 ps at SS and 53.2 ps at FF in func, 68.3 ps
at SS in shift). Setup misses by 13.1 ps at SS on 6 endpoints, all from
``u_sequencer.u_bist.bist_en`` into HB4's data pins, and 26 slew pins at SS
(worst 381 ps) and 9 at FF stay. But the layout itself was broken::

    FAIL  routing      5 of 23 items passed, 835 s
            fail rules/Corner_Spacing/M3: 6074 in .../routing/violations.txt
    FAIL  lvs          6 of 7 items passed, 212 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS
    FAIL  drc          2 of 8 items passed, 605 s
            fail rule/V1.M2.EN.2: 24827 of 'enclosure of V1 by M2 on one side : 5nm'
    SIGNOFF FAIL marg (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record

The cause is in the stage, not the router. Its DEF wrote every net as one
path changing layer by vias, and the router's patch shapes (``RECT`` on M2
beside a via) were gone, where the route without the ECO keeps them; the
GDS merge also warned 13 times of joined M2 paths with short end segments,
the 13 missing wires. The stage had extracted parasitics for its closing
report before it wrote the database, and ``extract_parasitics`` orders the
routed wires again in the database. The same extraction at the start of the
stage most likely explains the million violations of the first try, whose
kept wires would have lost their patches too; that has not been tested.

The stage now writes the database before its closing extraction. The first
extraction still reorders the routed wires, which is harmless while every
wire is routed again afterwards; an ECO that keeps the untouched wires
needs that extraction in a session of its own.

Sign-off 07: the ECO with the database written first
----------------------------------------------------

The ECO stage of this commit ran again on the same route. It made the same
edits, and detailed routing again ended with no violation (45 minutes, a
peak of 32.0 GB); the GDS merge gave no joined-path warning. The whole
sign-off then ran with the pending list brought up to date, and recorded
its figures in ``runs/signoff.csv`` (``--record``)::

    OPEN  electrical   9 of 13 items passed, 270 s
            fail slew/func/SS: 26 pins over; worst _098985_/C 0.3811 ns (at most 0.32), wire12580/Y 0.3784 ns (at most 0.32)
            fail slew/func/FF: 9 pins over; worst place9426/A 0.3239 ns (at most 0.32), _092638_/A2 0.323 ns (at most 0.32)
    OPEN  slack        32 of 33 items passed, 273 s
            fail setup/func/SS: -0.013138 ns (at least 0), u_sequencer.u_bist.bist_en$_DFF_P_/QN to u_hb4.u_mem/wd_in[67]; 6 of 22229 endpoints miss, by 0.02933 ns in all
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  drc          3 of 3 items passed, 559 s
    PASS  routing      6 of 6 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 761 s
    SIGNOFF OPEN marg (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift-mode slew items repeat the functional ones. All nine own checks
passed on this layout (``make own-signoff``), and the hand-off views were
written from it (``flow/views.sh``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 11 (sign-off 04)
     - Flow 12, no ECO (sign-off 05)
     - Flow 12 with the ECO (sign-off 07)
   * - skew over every core_clk sink, func SS / FF
     - 108.9 / 83.6 ps
     - 134.0 / 115.1 ps
     - 71.7 / 53.2 ps (shift SS 68.3)
   * - setup, func SS / TT / FF
     - +3.4 / +185.1 / +248.7 ps
     - -34.1 ps at SS (5 endpoints)
     - -13.1 ps (6 endpoints) / +163.4 / +232.5 ps
   * - hold, worst of both modes, SS / TT / FF
     - +32.6 / +18.9 / -1.5 ps (shift)
     - -8.0 ps at FF (2 endpoints)
     - +36.7 / +18.7 / +9.2 ps
   * - slew over 320 ps, SS / FF
     - 37 / 7 pins
     - 30 / 5 pins
     - 26 / 9 pins, worst 381 ps
   * - capacitance over the limit
     - 1 pin at FF
     - 2 pins (26.26 fF at FF)
     - none
   * - ports without a buffer
     - 8
     - 9
     - none
   * - rtl check
     - open (2,196 registers)
     - passes (pending rows stale)
     - passes
   * - drop, VDD / VSS at 1.0 times (own scripts)
     - 0.89% / 0.87%
     - 0.77% / 1.04%
     - 0.67% / 0.85%, clock cells the same
   * - utilization (own script) / SLVT share
     - 53.11% / 3.95%
     - 53.04% / 4.30%
     - 53.05% / 4.30%
   * - power, power-virus workload at TT
     - 57.9 mW
     - 57.6 mW
     - 57.6 mW

What is left: setup at SS on six paths from ``u_sequencer.u_bist.bist_en``
into HB4's write data, where the ECO's own extraction read -6.1 ps and its
repair aims at 0 ps, and 26 slew pins that sign-off sees and the ECO's
``repair_design`` does not (it found 7). A second ECO round with a setup
margin and a slew margin is the next step; the trim of early leaf drivers
was not needed on this layout.

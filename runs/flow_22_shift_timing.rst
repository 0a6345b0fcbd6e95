Flow 22: shift mode timed at every scan flip-flop
=================================================

Until commit 49f5196, ``constraints/shift.sdc`` held ``scan_en`` at 1 by
case analysis on the port. ``scan_en`` also drives the ``SE`` pin of every
functional clock gate (``ICGx8DC`` copies of ``marg_icg``). In the kit's
Liberty the gate's ``GCLK`` has an unconditional ``CLK`` to ``GCLK`` arc
and a conditional ``combinational_fall`` arc with ``when : "(ENA) + (!ENA
* SE)"``. With ``SE`` constant at 1 that condition is constant 1, and
OpenSTA marks the unconditional arc "Disabled by constant", so no rising
edge passed a gate in shift mode. Every path that starts or ends at a flop
behind a gate went untimed in shift, and ``func.sdc`` holds ``scan_en`` at
0, which closes the chain-end gates. The scan ports of the chains whose
first or last flop sits behind a gate were timed in no mode, and sign-off
15 to 21's shift figures covered the ungated flops only. The shift views
had been written with ``scan_en`` free to get around the same fault, but
``marg_shift.sdc`` kept the port's case analysis. Sign-off's constrained
check passed with those constraints and did not list the untimed pins,
whose clock a constant had stopped, so a check of our own now covers
them.

The fix
-------

Commit 49f5196 holds ``scan_en`` at 1 on the ``SE`` pin of each scan
flip-flop and on the ``B`` pin of each of the 34 chain-end gates, and
leaves the port and the clock gates' ``SE`` pins free. ``scan_en`` then
has setup and hold checks of its own, at the clock gates, at the shift
mode's 10 ns. The views and ``scripts/clock_sta.py`` no longer take any
case analysis off. ``scripts/shift_paths.tcl`` asks for the setup and the
hold slack of every scan port and every scan flop's ``SI`` pin and fails
on an infinite one. On flow 22's placed database::

    marg SDC: scan_en held at 10442 scan flops and 34 chain-end gates
    shift paths: 0 untimed checks on scan inputs
    shift paths: 0 untimed checks on scan outputs
    shift paths: 0 untimed checks on SI pins
    shift paths: PASS every scan port and SI pin has a timed setup and hold path

and with the old constraints, kept as ``tests/cases/shift_port_case.sdc``
(10 of the 17 scan inputs, 10 scan outputs and 6,703 ``SI`` pins, each
counted once for setup and once for hold)::

    shift paths: 20 untimed checks on scan inputs
    shift paths: 20 untimed checks on scan outputs
    shift paths: 13406 untimed checks on SI pins

CI runs both, and the one-gate case of ``tests/cases/shift_gate`` with the
constant on the flops (pass) and at the port (fail). The CI pre-test of
commit 49f5196 (``.ci/run`` in a clean clone with an empty home folder, on
cores 8 to 14 beside the flow) passed in 21 minutes. Commit f986008 runs
the shift path checks and the floorplan checks beside the early sign-off,
and its pre-test, with nothing else on the machine, passed in 1,240 s.

No flow stage reads ``shift.sdc`` (the flow's repairs use
``constraints/flow.sdc``, which leaves ``scan_en`` free), so commit
6a2ea1b took it out of the stages' inputs, and the layout did not need to
change.

The run
-------

The machine was replaced again and its build folders were lost. Flow 22
ran the stages with ``make final`` at commit 6a2ea1b in a fresh clone,
pinned to cores 0 to 7 at the flow's eight threads, from 23:05 to 01:25
(synth 23:08, floorplan 23:10, place 23:22, cts 23:27, route 00:45, eco
01:20, final 01:25). Global routing ended with no overflow and the
detailed route with 0 violations (26,585 after the first pass); the ECO's
lines are those of flows 18 to 21. The final database has the sha256 of
flows 19 to 21 (``1c999bfac888...``), the GDS with its 168 record dates
set to zero gives ``e4aad63ba2a2...`` as in flows 18 to 21, and the
picture is byte for byte ``flow_17_routed.png``.

The extra timed endpoints and the one extra case analysis moved two of
the recorded figures, so sign-off's timing group ran alone with
``--record`` on the final database at commit 1ad840f (8 min 46 s, every
check passed), and commit b1eb771 holds the new ``runs/signoff.csv``::

    figures: period_ns=1.111 setup_slack_ns=0.022389 hold_slack_ns=0.003226 timed_endpoints=44090 exceptions=11 excepted_endpoints=208 max_delays_ns=1

``exceptions`` went from 10 to 11 and ``timed_endpoints`` from 43,771 to
44,090. Then ``make signoff`` ran at b1eb771 in the same clone, whose
stages' inputs are those of 6a2ea1b, so it kept every stage and went on to
sign-off 22, the own scripts, the whole-die DRC and the views.

Shift timing
------------

Slack in shift mode from the timing group's run, against sign-off 15 to
21 (the same layout):

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Sign-offs 15 to 21
     - Timing group, flow 22
   * - setup, SS
     - +609.7 ps
     - +609.7 ps
   * - setup, TT and FF
     - not listed
     - +703.5 and +755.6 ps
   * - hold, SS, TT, FF
     - +34.6, +18.0, +3.2 ps
     - +34.6, +18.0, +3.2 ps
   * - output setup, SS
     - not listed
     - +7,560.8 ps
   * - flops timed
     - ungated ones only
     - all 10,442

The worst setup path is still the ``core_rst_n`` bound, and the worst hold
paths are those of func mode, where the flow's repairs already timed the
gated flops. The scan ports alone were read in a session of our own on
the flow's SPEF (``6_final.spef``), with ``shift.sdc`` and propagated
clocks::

    scanports: SLOW in_hold 17 paths worst 58.8 ps scan_in[16] to u_sequencer.u_event_xfer.u_sync_req.sync_meta[1]$_DFF_P_/SI
    scanports: SLOW out_hold 17 paths worst 142.7 ps u_update.g_lane[1].u_lane.u_fma.rank1[97]$_DFF_P_/QN to scan_out[1]
    scanports: FAST in_hold 17 paths worst 20.6 ps scan_in[0] to u_stream_in.pin_data[3]$_DFF_P_/SI
    scanports: FAST out_hold 17 paths worst 83.7 ps u_update.g_lane[1].u_lane.u_fma.rank1[97]$_DFF_P_/QN to scan_out[1]

So the scan inputs meet the budget's 0 ns minimum, counted from the
reference register's clock arrival, with 20.6 ps to spare at FF, on
``scan_in[0]`` into ``u_stream_in.pin_data[3]`` behind the load buffer's
clock gate. Setup on the scan ports has more than 7.5 ns at both corners.

Sign-off 22 and the rest of ``make signoff``
--------------------------------------------

``make signoff`` at b1eb771 ran from 01:35 to 03:04 (1 h 29 min) on cores
0 to 7: sign-off 22 to 01:58, the own scripts to 02:08, the whole-die DRC
to 02:59 (its KLayout runs widened to all 15 cores at 02:11) and the views
to 03:04. Its log holds no error. Every sign-off group passed::

    PASS  slack        33 of 33 items passed, 314 s
    PASS  constrained  19 of 19 items passed, 727 s
    PASS  exceptions   3 of 3 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  rtl          6 of 6 items passed, 1337 s
    PASS  mutants      2 of 2 items passed, 1405 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its slack figures are those of the timing group's run above, and power
(57.7 mW), the placed cells (76,828) and the default mutant draw (27 of
30, 18 of 20 in control) are those of sign-offs 15 to 21.

All ten own scripts passed (``own-signoff: 10 passed, 0 failed``), the
nine older ones with the figures of flows 17 to 21. Skew in shift mode is
71.4 ps at SS and 56.1 ps at FF, as before, since ``clock_skew.py`` had
taken the case analysis off ``scan_en`` for its arrivals::

    clock_skew: core_clk shift slow: skew 71.4 ps, insertion 294.7 to 366.1 ps
    clock_skew: core_clk shift fast: skew 56.1 ps, insertion 185.0 to 241.1 ps
    shift paths: PASS every scan port and SI pin has a timed setup and hold path

``make drc-whole-die`` rejected its bad inputs, counted the same
transistor and tap shapes as flows 19 to 21 (187,014 n-type, 197,360
p-type, 3,095 taps of each kind) and the same markers in every part
(106,306, 94,473, 218,262 and 50, latch-up 0), and passed with every
marker in a stock rule.

``make views`` wrote every view and its checks passed. The shift views
now come from ``shift.sdc`` as it stands, with 521 arcs each (flow 21's
were written with ``scan_en`` free), and ``marg_shift.sdc`` holds the
case analysis on 10,476 pins and on ``test_mode``::

    /work/flow22/build/views/marg_slow_shift.lib: 384 pins, 521 arcs, area 41132.790 um2, 0.63 V
    views: PASS .../marg_slow_shift.lib .../marg_fast_shift.lib against .../marg.lef

Not run here: the seeded mutant draws, the drc samples of seeds 2 to 60,
``make bench-lanes2`` and ``make drc-mode-compare``. None of them reads
the shift constraints, and the RTL, the bench and the GDS are those of
flow 21.

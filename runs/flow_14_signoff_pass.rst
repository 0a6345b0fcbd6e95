Flow 14: the ECO with the flow's dont-use list, SIGNOFF PASS
============================================================

Flow 13 left 14 slew pins at SS, all on nets driven by hold delay cells
that the ECO's ``repair_design`` took as buffers, because the ECO session
set no dont-use list. Flow 14 is the same route as flows 12 and 13
(synthesis to the route from commit 0264131), taken through the ECO and
final stages of commit 9b65cc4, whose ``flow/eco.tcl`` sets the flow's
dont-use list after it reads the constraints. Nothing else changed.

ECO stage
---------

The ECO read the same route as flow 13, so its starting figures are the
same. The repairs differ only in the cells they chose::

    eco: before slow setup -34.13 ps hold 27.79 ps
    eco: before fast setup 240.51 ps hold -7.00 ps
    eco: before max slew violations 30
    [INFO RSZ-0038] Inserted 17 buffers in 27 nets.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: eco: 53 new, resized or moved cells, 102 nets with new pins

Counted in the database after the ECO, no new cell is one that the list
bars. The 17 hold buffers are ``HB4xp67_ASAP7_75t_L``, and the two clock
split copies are ``BUFx24_ASAP7_75t_L``, as their originals. The detailed
route of the changed nets again stopped on the scan-enable pins of the same
two untouched flip-flops (DRT-1231), and the stage routed every net again
from the guides: 47 minutes, a peak of 32.3 GB, no violation and no
antenna violation. The stage took 63 minutes and the final stage 3. The
final report, whose extraction now has the vias' resistance, read +9.5 ps
of setup and no slew violation.

Sign-off 09
-----------

The pending list was emptied before the run, since the final report showed
nothing open. The whole sign-off then passed and recorded its figures in
``runs/signoff.csv`` (``--record``)::

    PASS  slack        33 of 33 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 177 s
    PASS  drc          3 of 3 items passed, 1159 s
            note: the deck ran on 87 of the die's 432 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1395 s
            note: not a full proof: 288 of 33237 compare points rest on 20000 random cycles
    SIGNOFF PASS marg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 13 (sign-off 08)
     - Flow 14 (sign-off 09)
   * - setup, func SS / TT / FF
     - +14.9 / +159.1 / +228.2 ps
     - +9.5 / +163.7 / +231.6 ps
   * - setup, shift SS
     - +589.7 ps
     - +591.7 ps
   * - hold, worst of both modes, SS / TT / FF
     - +35.9 / +17.5 / +7.8 ps
     - +35.5 / +20.3 / +9.4 ps
   * - slew over 320 ps, SS / FF
     - 14 / 0 pins, worst 397 ps
     - none, worst 314 ps at SS
   * - capacitance, worst pin
     - met
     - 15.45 fF against 23.04
   * - cell area, power (power-virus workload at TT)
     - 10,723 um2, 57.6 mW
     - 10,724 um2, 57.6 mW
   * - skew over every core_clk sink, func SS / FF (own script)
     - 70.9 / 53.0 ps
     - 72.8 / 52.6 ps (shift SS 68.5)
   * - drop, VDD / VSS at 1.0 times (own scripts)
     - 0.67% / 0.85%
     - 0.67% / 0.85%, clock cells the same
   * - utilization / SLVT share (own scripts)
     - 53.06% / 4.31%
     - 53.06% / 4.32%

All nine own checks passed on this layout (``make own-signoff``): the scan
flush through 17 chains and 10,442 flops, no unknown control output in
1,799 samples on the RTL and the final netlist, and the figures above. The
drop maps at 1.25 times the power-virus power are ``flow_14_ir_vdd.png``
and ``flow_14_ir_vss.png`` (0 to 3% of 0.7 V, white above), with the ten
worst cells of each rail in ``flow_14_ir_hot_spots.txt``. The hand-off views
were written from this layout (``flow/views.sh``).

The worst setup path at SS now ends on a clock gate's enable
(``u_bank_if.grad_pending`` to ``u_stream_in.u_buffer_icg.u_cell_leaf26/ENA``),
and the worst hold path at FF is a shift register in the hazard tracker.

What was not checked
--------------------

Sign-off's drc group ran the kit's deck on 87 of the die's 432 windows, as
it does by default, so the other windows were not checked by the deck; the
router's own check covers the whole die and found no violation. The rtl
check pairs every register, but 288 of its 33,237 compare points rest on
20,000 random cycles and not on a proof. The four mutant survivors of the
draw are caught only by unit tests.

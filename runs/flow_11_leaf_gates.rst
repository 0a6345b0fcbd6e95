Flow 11: clock gates at leaf level, the HB row mirrored, an ECO stage
=====================================================================

Flow 10 measured 448.8 ps of skew over every core_clk sink at SS. The gates'
own CLK pins arrived up to a subtree's delay ahead of their flip-flops, and
the macros' gates had been moved up the tree for input hold. Flow 11 changes
the clock structure as the specification's clocking section now describes
it, and adds three smaller fixes:

- every clock gate is copied once per cluster of up to 24 flip-flops
  (ICGx8DC), ungated clusters get a leaf buffer, and the tree builder only
  balances these leaf drivers (``-clk_nets {core_clk apb_clk}``);
- the HB row stands in R180 and MX, so each HB clock pin is at the south end
  of its pin edge and its gate can stand beside it;
- after the tree, a leaf driver more than 62 ps ahead of the latest sink gets
  one buffer ahead of its input (``flow/post_cts.tcl``);
- the macros are clocked with the flip-flops, and the tree stage's hold
  repair aims 20 ps higher at their data inputs, because sign-off read
  30 ps less there than the flow's estimate in flow 09;
- each ``scan_out`` port gets a port buffer behind its enable gate;
- a new ``eco`` stage repairs hold, slew, setup and bare ports on the routed
  database with extracted parasitics, then routes the changes.

The flow of commit e850d63 ran from synthesis to the route (8 threads on
seven cores). The tree stage logged::

    pre cts: 17 clock gates (9 at macros), 311 gate copies, 256 leaf buffers on the ungated clock
    post cts: trim round 1, 584 leaf drivers, sinks from 320.7 to 390.6 ps (69.9)
    post cts: trim round 3, 584 leaf drivers, sinks from 324.7 to 390.6 ps (65.9)
    post cts: 18 trim buffers ahead of leaf drivers
    [INFO RSZ-0032] Inserted 2233 hold buffers.

A first attempt gave every endpoint a hold margin of 35 ps. It found
14,873 endpoints to repair after the tree, so we stopped it and kept the
margin of 15 ps with the extra 20 ps at the macro pins alone. The global
route had no overflow (35.6% on M2, 31.3% on M3, 22.4% on M4), and
detailed routing took 57 minutes at a peak of 33 GB and ended with no
violation.

The ECO stage crashed
---------------------

On its extracted view the ECO stage found setup at -2.3 ps at SS, hold met
(+17.9 ps at SS, +5.3 ps at FF, which is under its own 10 ps margin), 37 slew
violations and 8 ports without a buffer. It added 21 cells and took 42 nets
off for routing again, but detailed routing then reported
``checkConnectivity break`` on hundreds of nets that it had not touched and
ended in a segmentation fault after 19 minutes. The final stage therefore ran
on the routed database without the ECO (``make do-finish do-gds`` by hand on
``5_route.odb``), and the ECO stage stays in the flow unproven. The sign-off command's notes on closing describe a similar fault on ASAP7
blocks (DRT-1231 on untouched nets) and a fix: destroy every wire, keep the
guides and route again. That is the next step.

Result
------

The whole sign-off ran on this layout (sign-off 04), with the own scripts
beside it. It ended in SIGNOFF FAIL with 25 checks passed, because the
pending list still named flow 09's misses: setup at SS now passes and needs
no row, while the shift hold at ``scan_in[6]`` and one capacitance pin at FF
had none. With the list brought up to date, a run of the slack and
electrical groups alone (``--only slack,electrical``) shows both open::

    OPEN  electrical   4 of 13 items passed, 240 s
    OPEN  slack        32 of 33 items passed, 241 s

The rtl check is open as before, with the same 2,196 registers, and every
other check passes, drc, lvs, grid, ir and macros included. The hand-off
views were written from this layout (``flow/views.sh``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 10
     - Flow 11
   * - skew over every core_clk sink, func SS / FF
     - 448.8 / 253.3 ps
     - 108.9 / 83.6 ps (shift 98.2 / 79.2)
   * - sinks within that spread, SS func
     -
     - 98% within 310.3 to 367.4 ps
   * - setup, func SS
     - -1.4 ps
     - met
   * - hold, func SS / shift FF
     - -19.3 ps / met
     - met / -1.5 ps (``scan_in[6]``)
   * - slew over 320 ps, SS
     - 34 pins, worst 703 ps at HB2's gate
     - 37 pins, worst 370 ps at ``scan_out_buffer_13``
   * - ports without a buffer
     - 19
     - 8 ``scan_in`` ports
   * - drop at clock cells, VDD / VSS at 1.0 times
     - 0.73% / 0.84%
     - 0.89% / 0.87%
   * - SLVT share
     -
     - 3.95%
   * - utilization (own script)
     -
     - 53.11%

Routing changed the clock arrivals from the tree's placement estimate: 98%
of the sinks lie within 57 ps, but lane 2's gate copies arrive at 294 ps and
GR's write clock at 403 ps. The trim acts only on the estimate after the
tree, so a trim on the routed clock is needed as well. No macro clock gate
is among the slew violations now. The remaining ones are on long port and
scan wires that the ECO stage would have repaired.

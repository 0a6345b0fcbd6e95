Flow 10: GR's supply on the grid, routed
========================================

Flow 09 had left GR's VDD pins off the grid, because the grid of that route
still joined GR's M4 pins to M6 as for a GR in R90. ``flow/pdn.tcl`` joins
them to the M5 straps since commit 990612c. We ran the flow of commit
9110213 from synthesis to GDS (``flow/stage.sh``, 8 threads on eight cores)
and ran the whole sign-off on it (``signoff run signoff/marg.toml``, sign-off 03), with the clock skew and drop scripts beside it.

The run took 1 h 58 min. Detailed routing alone took 86 minutes at a peak of
32 GB and ended with no violation, against 55 minutes in flow 09.

Result
------

The supply faults are gone, and VDD's drop is solved for the first time::

    PASS grid         connected/VDD 0 pins and shapes are cut off
    PASS macros       supply/fakeregfile_64x64 0 faults
    PASS lvs          opens 0 of 77615 nets open
    pass drop/VDD     0.72957 % (at most 2.4), 5.11 mV at clkbuf_2_3__f_u_update.g_lane[0].u_lane.gclk
    pass drop/VSS     0.84443 % (at most 2.4), 5.91 mV at clkbuf_0_u_update.g_lane[2].u_lane.gclk
    ir_clock_cells: VDD worst drop at a clock cell 0.730% at 1.0 times power, 0.912% at 1.25 times, limit 1.6% at 1.0 times
    ir_clock_cells: VSS worst bounce at a clock cell 0.844% at 1.0 times power, 1.056% at 1.25 times, limit 1.6% at 1.0 times
    ir_clock_cells: PASS
    ir_maps: PASS

The verdict is SIGNOFF FAIL. Five pending rows (grid, macros, ir, lvs and
hold at FF) now have nothing under them and must go, and setup at SS misses
by 1.4 ps on one FMA path. The rest is as in flow 09.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 09 (sign-off 02)
     - Flow 10
   * - setup, func SS
     - +0.9 ps
     - -1.4 ps (1 endpoint)
   * - hold, func SS / TT / FF
     - -14.9 / -0.02 / -0.98 ps
     - -19.3 / -6.1 ps / met
   * - slew over 320 ps, SS
     - 61 pins, worst 717 ps
     - 34 pins, worst 703 ps (HB2's clock gate)
   * - ports without a buffer
     - 17
     - 19 (two ``scan_in`` as well)
   * - static drop VDD / VSS
     - not solved / 2.14%
     - 0.73% / 0.84%
   * - skew over every core_clk sink, func SS / FF
     - 385.6 / 220.9 ps
     - 448.8 / 253.3 ps
   * - power, TT, power virus
     - 60.6 mW
     - 60.8 mW

Flow 10 changes nothing but the grid, so it serves as the reference for
flow 11, which carries the clock and ECO changes. Not run on this layout:
the scan flush, the four-state simulation, utilization, the SLVT share and
the clock slew script.

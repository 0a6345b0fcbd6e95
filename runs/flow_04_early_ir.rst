Flow 04: early static IR of the placed RTL
==========================================

``flow/ir_early.sh`` solves both rails of the placed database at the typical
corner (0.7 V) with OpenROAD's analyze_power_grid. Power is Liberty switching
at the default activity with the SDC's clocks, plus 2.0 mW on top of each
macro's own Liberty power. The sources are the 216 VDD and 256 VSS points of
``signoff/marg_sources.toml`` on the M9 straps under the 19 feeding pads (9
VDD, 10 VSS, and the monitor's VDD site at (216.1, 162.9) um left out). M8 and
M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3).

Cause and fix
-------------

With the stock M5 pitch the solve missed the limit of 2.4% on both rails::

    VDD: worst 16.90 mV, 2.41% (misses 2.4%)
    VSS: worst 19.00 mV, 2.71% (misses 2.4%)

Re-solving the same placement with only the grid changed showed that the
drop sits below M5: halving the M5 pitch took the rails to 1.58% and 1.78%,
and halving M6 as well only to 1.36% and 1.54%. We kept M6 at 5.4 um for its
routing tracks and set M5 to 2.7 um, then placed again.

.. list-table::
   :header-rows: 1

   * - Grid
     - Total power
     - VDD drop
     - VSS bounce
   * - M5 at 5.4 um (stock)
     - 81.2 mW
     - 16.90 mV, 2.41%
     - 19.00 mV, 2.71%
   * - M5 at 2.7 um, same placement
     - 81.2 mW
     - 1.58%
     - 1.78%
   * - M5 and M6 at 2.7 um, same placement
     - 81.2 mW
     - 1.36%
     - 1.54%
   * - M5 at 2.7 um, placed again (kept)
     - 83.9 mW
     - 11.10 mV, 1.59%
     - 11.90 mV, 1.70%

Hot spots of the kept grid, in um:

.. list-table::
   :header-rows: 1

   * - Rail
     - Hot spots (drop)
   * - VDD
     - (100.6, 10.5) 11.2 mV, (162.2, 78.0) 10.7 mV, (54.1, 27.8) 10.1 mV, (165.1, 120.2) 8.9 mV
   * - VSS
     - (52.0, 26.5) 11.9 mV, (159.3, 120.4) 11.0 mV, (91.9, 10.3) 10.1 mV, (170.2, 113.4) 9.3 mV

The south edge, which its pads only half cover, and the pivot unit between
the HB row and the DB pair are the hot zones, as the plan expected.

What this does not cover: the power is an estimate at default activity, not
the power-virus run, and there is no clock tree yet. The 1.6% limit at clock
buffers and gates is not judged before the tree exists.

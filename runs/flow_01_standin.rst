Flow 01: stand-in netlist through placement
===========================================

Before the RTL was complete we ran the whole flow through detailed placement
on a stand-in of our own (not committed): the exact ``marg`` ports, the eight
macro wrappers with their real macros and clock gates, ``marg_sync``
synchronizers, ``*xfer_hold*`` bridge registers and six-stage FMA-like
pipelines on both clocks. The point was to exercise the floorplan, grid, scan
and constraint scripts, not to judge timing.

Outline
-------

``flow/outline.py`` sized the outline from the synthesis report at 52%
utilization over the core less the keep-out. Plain flops are counted at their
scan twin's area, because the flow swaps them after floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Stand-in
   * - cells from synthesis (logic cells, no buffers or ties)
     - 41,863 (39,142)
   * - standard cell area from synthesis
     - 5,186.8 um2
   * - scan swap of 4,232 flops
     - +308.5 um2
   * - taps, estimated
     - 83.6 um2
   * - macros (LEF outlines)
     - 10,065.4 um2
   * - core at 201.366 x 154.440 um, die at 203.526 x 156.600 um
     - utilization 51.8%

The stand-in is smaller than the planned 6,600 um2 of cells, so its die is
smaller than the specification's 207 x 159 um. The real outline is taken from
the first synthesis of the RTL (flow 02).

What ran
--------

``flow/stage.sh synth``, ``floorplan`` and ``place`` (ORFS, 8 threads), then
``flow/place_checks.tcl``, ``flow/floorplan_check.sh``, the bad case, the
bump generator, ``flow/ir_early.sh`` and ``signoff run --early``.

* Synthesis took 2 min 13 s, floorplan 1 min 8 s and placement 8 min 55 s
  (global placement with timing repair 3 min 42 s).
* The macros landed as planned: HB0 to HB4 at y = 71.28 um in MY, R0, MY, R0,
  MY with 14.06 um channels and 4.02 and 4.07 um backs, DB0 and DB1 in R0 with
  their tops 0.74 um below the keep-out, GR in R90 under HB3 and HB4.
* 108 rows were shortened at the keep-out and 5 narrow row pieces blocked.
  The keep-out holds no row, cell, pin or supply shape.
* The scan swap turned 4,232 flops into SDFH. The stitcher built 16 chains of
  200 or 201 core_clk flops and one of 1,026 apb_clk flops.
* ``check_placement`` and ``check_power_grid`` (VDD, VSS) were clean and
  ``check_setup`` reported nothing. The floorplan check passed all its rules,
  and the bad case (``tests/cases/floorplan_bad.tcl``) failed 9 of them.

Faults found and fixed on the way
---------------------------------

The first floorplan wrote an SDC whose exceptions had lost their objects::

    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_clocks {core_clk}] 1000.0000
    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The scan swap replaces each flop instance, and OpenSTA drops a deleted
instance from every exception that names it. The floorplan hook now clears
the timing data after the swap and reads the SDC again.

``tapcell`` ignored the keep-out's placement blockage, and 105 rows with
their taps ran under it. The floorplan script now shortens those rows itself.

The first early sign-off failed ``sdc``::

    fail driver/func: core_clk, core_rst_n: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/shift: s_axis_tready: 4 fF (above 0 and at least 10)

Loads now differ by mode (10 fF on every output in shift). Without a driver
the check fails the other way (no set_driving_cell), so the two ports need a
``[[timing.port]]`` entry in the func mode of the configuration. With that
entry in a trial copy of the configuration the early run gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passing.

Early IR
--------

At the typical corner with default activity and 2.0 mW on top of each
macro's Liberty power, the total was 78.6 mW. The outline gives only 11 feed
sites (4 columns at x = 38.5 to 188.5 um, 3 rows at y = 41.6 to 141.6 um),
because the 50 um grid is anchored at the keep-out centre.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst
     - Limit 2.4%
     - Hot spots
   * - VDD
     - 16.70 mV, 2.39%
     - met, 0.01 point to spare
     - (128, 59), (129, 21), (138, 47) um
   * - VSS
     - 14.80 mV, 2.11%
     - met
     - (166, 5), (178, 10), (182, 21) um

The hot spots lie in the south, where no pad reaches the die. Timing on the
stand-in (WNS -160 ps) says nothing about the RTL and is not recorded.

.. image:: flow_01_standin_placed.png

Flow 05: the CI flow from a clean build
=======================================

``make ci-place`` (``flow/ci_place.sh``) builds in a folder of its own
(``build/flow/ci``), so it never disturbs the working results. It runs
synthesis and floorplan as the main flow does, then placement with global
placement's timing-driven passes off, because CI judges structure and
constraints and not timing. A first version stopped at global placement,
where ``check_power_grid`` failed on every cell off its row and 67 cells still
overlapped the keep-out::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL keep-out empty (67 intruders: {cell _072015_} ...)

Both are judged on a legal placement only, so CI now legalizes as well.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow through detailed placement
     - 11 min (synthesis 2 min 25 s, global placement 1 min 35 s)
   * - SDC queries
     - every constraint matches
   * - check_setup
     - clean
   * - check_placement, macros
     - legal, 8 macros fixed, inside the core, on grid, clear of each other and the keep-out
   * - check_power_grid
     - VDD and VSS connected
   * - floorplan and scan check
     - 0 of its rules failed (utilization 52.1%, SLVT 10.1%)
   * - the check's bad case
     - 9 rules failed, as expected
   * - ``signoff run signoff/marg.toml --early``
     - FAIL, sdc: driver/func on core_clk and core_rst_n
   * - everything
     - 14 min 22 s

The one failure is in the configuration, not the SDC. In func mode no
``[[timing.port]]`` entry covers core_clk and core_rst_n, so their
BUFx2_ASAP7_75t_R driver is refused, and without a driver the same check
fails for the missing set_driving_cell. A trial copy of the configuration
with an entry that names the driver for those two ports passed lock,
placement, constrained, exceptions and sdc (SIGNOFF PARTIAL) on the same
placement. CI stays red until the configuration has that entry.

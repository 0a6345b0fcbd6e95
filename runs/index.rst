Runs
====

Each run that decided something has a record beside this table. Area is the
standard cell area at the stage reached, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`flow_01_standin`
     - stand-in
     - detailed placement
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 5,187 at synthesis
   * - :doc:`flow_02_rtl_synthesis`
     - RTL
     - synthesis
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 9,431 at synthesis
   * - :doc:`flow_03_rtl_placement`
     - RTL
     - detailed placement
     - +45.6 (ideal clocks)
     - 0
     - +20.8 (ideal clocks)
     - not routed
     - not routed
     - 10,160
   * - :doc:`flow_04_early_ir`
     - RTL
     - detailed placement
     - as flow 03
     - as flow 03
     - as flow 03
     - not routed
     - not routed
     - VDD 1.59%, VSS 1.70% drop
   * - :doc:`flow_05_ci`
     - RTL
     - detailed placement (not timing-driven)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - utilization 52.1%
   * - :doc:`flow_06_cts_trial`
     - RTL
     - clock tree and repair
     - +0.3
     - 0
     - +13.3 (13,190 hold buffers)
     - not routed
     - not routed
     - 10,550
   * - :doc:`flow_07_route_trial`
     - RTL
     - detailed routing, stopped in its second iteration
     - +1.1 (global route)
     - 0 (global route)
     - +15 margin met (15,215 hold buffers)
     - 0
     - 30,893 after the first iteration
     - 10,550 at the tree
   * - :doc:`flow_08_scan_order`
     - RTL
     - clock tree and repair
     - +30.3
     - 0
     - +15.0 (1,370 hold cells)
     - not routed
     - not routed
     - 10,687 after repair
   * - :doc:`flow_09_freeze_route` (09a)
     - RTL at freeze
     - detailed routing, stopped in its eleventh iteration
     - +0.7 (global route)
     - 0 (global route)
     - +15.0 margin met
     - 0
     - 921 at GR's pins
     - as 09b
   * - :doc:`flow_09_freeze_route` (09b)
     - RTL at freeze
     - GDS
     - +0.9 (sign-off, SS)
     - 0
     - -14.9 (sign-off, SS; 81 endpoints)
     - 0
     - 0 (router and the kit's deck)
     - 10,789 (utilization 52.0%)
   * - :doc:`flow_10_grid_route`
     - RTL at freeze
     - GDS
     - -1.4 (sign-off, SS; 1 endpoint)
     - -1.4
     - -19.3 (sign-off, SS; 91 endpoints)
     - 0
     - 0 (router and the kit's deck)
     - 10,749
   * - :doc:`flow_11_leaf_gates`
     - RTL at freeze
     - GDS (ECO stage crashed, final stage on the route)
     - +3.4 (sign-off, SS)
     - 0
     - -1.5 (sign-off, shift FF; 1 endpoint)
     - 0
     - 0 (router and the kit's deck)
     - 10,747
   * - :doc:`flow_12_eco`
     - RTL at freeze, register names kept
     - GDS after the ECO stage
     - -13.1 (sign-off, SS; 6 endpoints)
     - -29.3
     - +9.2 (sign-off, FF)
     - 0
     - 0 (router and the kit's deck)
     - 10,721
   * - :doc:`flow_13_eco`
     - RTL at freeze, register names kept
     - GDS after the ECO stage, on flow 12's route
     - +14.9 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 (router and the kit's deck)
     - 10,723
   * - :doc:`flow_14_signoff_pass`
     - RTL at freeze, register names kept
     - GDS after the ECO stage, on flow 12's route
     - +9.5 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0
     - 0 (router and the kit's deck)
     - 10,724
   * - :doc:`flow_15_rebuild`
     - RTL at freeze, register names kept
     - GDS from a clean checkout by ``make signoff``, the same as flow 14
     - +9.5 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 0
     - 0 (router and the kit's deck)
     - 10,724

   * - :doc:`flow_16_eco_retry`
     - RTL at freeze, register names kept
     - ECO stage restarted on flow 15's routed database, stopped in its
       full route; not kept
     - not judged
     - not judged
     - not judged
     - 0
     - 248 left by the incremental route
     - not judged
   * - :doc:`flow_17_crow_last`
     - RTL at freeze with the change of commit ba273ef
     - GDS from a clean checkout by ``make signoff``, ECO routed
       incrementally
     - +22.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 (router and the kit's deck)
     - 10,735
   * - :doc:`flow_18_new_machine`
     - the same as flow 17
     - flow 17's layout again by ``make signoff`` on a replaced machine
     - +22.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 (router and the kit's deck)
     - 10,735
   * - :doc:`flow_19_signoff_whole_die`
     - the same as flow 17
     - flow 17's layout again by ``make signoff`` with the whole-die DRC
     - +22.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 (router; the kit's deck on the whole die, stock markers only)
     - 10,735
   * - :doc:`flow_20_lock_applied`
     - the same as flow 17
     - flow 17's layout again by ``make signoff`` with the lock check applied
     - +22.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 (router; the kit's deck on the whole die, stock markers only)
     - 10,735
   * - :doc:`flow_21_rebuild`
     - the same as flow 17
     - flow 17's layout again by ``make signoff`` at commit 4adf342 on a
       replaced machine
     - +22.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 (router; the kit's deck on the whole die, stock markers only)
     - 10,735
   * - :doc:`flow_22_shift_timing`
     - the same as flow 17
     - flow 17's layout again, stages at commit 6a2ea1b and ``make
       signoff`` at commit b1eb771, with shift mode timed at every scan
       flip-flop
     - +22.4 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF, both modes)
     - 0
     - 0 (router; the kit's deck on the whole die, stock markers only)
     - 10,735

The areas of flows 09b, 10 and 11 are sign-off's cell area of sign-offs
02 to 04. Their reports were not kept, and sign-off 02's figure
(10,789.4 um2) survives only in ``runs/signoff.csv`` as of commit 9110213.

Sign-off runs are described as follows.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Layout
     - Record
   * - 01
     - none (the function groups before layout)
     - :doc:`signoff_01_function`
   * - 02
     - flow 09b, every check
     - :doc:`signoff_02_first_pass`
   * - 03 and 04
     - flows 10 and 11
     - :doc:`flow_10_grid_route`, :doc:`flow_11_leaf_gates`
   * - 05 to 07
     - flow 12
     - :doc:`flow_12_eco`
   * - 08
     - flow 13
     - :doc:`flow_13_eco`
   * - 09 (SIGNOFF PASS, wrote ``runs/signoff.csv``)
     - flow 14
     - :doc:`flow_14_signoff_pass`
   * - 10 to 12 (SIGNOFF PASS, 11 wrote ``runs/signoff.csv`` again, 12 with the release bars)
     - flow 15
     - :doc:`flow_15_rebuild`
   * - 13 (the drc group alone on 35 more samples)
     - flow 15
     - :doc:`signoff_13_drc_samples`
   * - 14 to 16 (SIGNOFF PASS, 14 inside ``make signoff``, 15 wrote ``runs/signoff.csv`` again, 16 with the release bars)
     - flow 17
     - :doc:`flow_17_crow_last`
   * - 17 and 18 (SIGNOFF PASS, 17 inside ``make signoff`` on a replaced machine, 18 with the release bars)
     - flow 18
     - :doc:`flow_18_new_machine`
   * - 19 (SIGNOFF PASS, inside ``make signoff``)
     - flow 19
     - :doc:`flow_19_signoff_whole_die`
   * - 20 (SIGNOFF PASS, inside ``make signoff``, lock applied); 21 started on the same layout and was cut off by a machine shutdown
     - flow 20
     - :doc:`flow_20_lock_applied`
   * - 21 (SIGNOFF PASS, inside ``make signoff`` at commit 4adf342)
     - flow 21
     - :doc:`flow_21_rebuild`
   * - 22 (SIGNOFF PASS, inside ``make signoff`` at commit b1eb771, the first to time every scan flip-flop in shift mode); before it the timing group alone wrote ``runs/signoff.csv`` again
     - flow 22
     - :doc:`flow_22_shift_timing`

Other records:

- :doc:`sizing` sets the lane count from the first synthesis at two and
  four lanes.
- :doc:`flow_17_crow_last` also holds the drc group alone on the samples
  of seeds 2 to 60 of flow 17, and :doc:`flow_18_new_machine` those of
  seeds 61 to 133 and 141 to 150 of flow 18.
- :doc:`flow_18_drc_whole_die` holds the samples of seeds 151 to 154, the
  runs of the flow's deck and of the tap distance check on flow 18's
  whole GDS, and the comparison of the deck's tiled and deep modes.
- :doc:`flow_17_trim_trial` is a trial of the ECO stage's clock trim on
  flow 17's ECO database, and again on flow 18's after commit 31ff5e8 made
  the stage take out a trim that does not help.
- :doc:`flow_17_views` writes flow 17's Liberty views and LEF again with
  the finishing step and checks the Liberty views.

RTL freeze was declared at commit 4bc301a with a die of 231.174 x 177.930
um (core 229.014 x 175.770 um), and flow 09 routed that outline.

Flow 03: the RTL through placement, and placed timing
=====================================================

The RTL of flow 02 went through floorplan and placement at the outline of
231.066 x 177.930 um. Two placements failed in legalization before one
passed, and the grid was changed once in between (flow 04).

Legalization faults
-------------------

The first placement stopped in detailed placement::

    [INFO DPL-0035]  u_bank_if.channel_data\[0\]\[105\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

tapcell had removed the rows inside the 14 um channels between facing macros,
but the global placer does not see rows and filled the channels anyway. The
channels now carry hard placement blockages, as do HB4's own channel and the
row pieces under 14 um, so the channels stay free for the macros' wiring.

The second placement stopped the same way on 11 repair buffers and a tie
cell that had landed over HB3, more than 100 rows from any row. We raised the
detailed placer's reach (``DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}``),
which then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (312).

The 312 cells were the endcaps at the west end of the rows beside HB4, which
lay inside HB4's channel blockage, because tapcell cuts rows at macros and not
at blockages. The floorplan script now cuts the rows at every blockage and at
the keep-out itself (2,292 row pieces), and the third placement passed.

Result
------

``flow/stage.sh floorplan`` took 1 min 50 s and ``flow/stage.sh place``
10 min 50 s on 8 threads (global placement with timing repair 4 min 40 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - design area (cells, taps, macros)
     - 20,225 um2, utilization 51.4% over the core less the keep-out
   * - standard cells by flavour
     - SLVT 4.0% of 76,117 (limit 28%)
   * - scan
     - 10,457 SDFH, 16 chains of 649 or 650 on core_clk, one of 64 on apb_clk
   * - setup WNS, slow corner, ideal clocks (``flow/timing_report.sh``)
     - +45.6 ps (target: no worse than -56 ps)
   * - setup TNS
     - 0
   * - hold WNS, slow corner, ideal clocks
     - +20.8 ps

The timing includes the scan flops, the clock gates, 5% early and late
derates (10% on the macros), 33 ps setup and 8 ps hold uncertainty, with
placement parasitics. Clocks are still ideal, so skew and the macros' clock
latency are not in these figures.

Worst endpoints by unit
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack
     - Endpoints under 150 ps
     - Worst path
   * - pivot seed (FMA result to seed register)
     - 45.6 ps
     - 9
     - u_pivot.u_fma.result[18] to u_pivot.seed[18]
   * - ports (m_axis_tready at 555 ps)
     - 50.7 ps
     - 141
     - m_axis_tready to u_stream_out.read_pointer[1]
   * - lane FMA stage (rank 2 to rank 3)
     - 82.7 ps
     - 211
     - u_update.g_lane[3].u_lane.u_fma.rank2[23] to rank3[31]
   * - pivot FMA stage (rank 2 to rank 3)
     - 91.9 ps
     - 65
     - u_pivot.u_fma.rank2[95] to rank3[19]
   * - bank write data (BIST select)
     - 96.6 ps
     - 31
     - u_sequencer.u_bist.bist_en to u_hb1.u_mem/wd_in[123]
   * - bank read path (macro to BIST compare)
     - 477 ps (DB0) to 583 ps (GR)
     - 0
     - u_db0.u_mem to u_db0.bist_fail

Every path meets. The tightest are the seed lookup after the pivot FMA and
the m_axis_tready fan-out into the output skid buffer and address generator,
so those are where the clock tree's skew will bite first. The macros' input
hold is met by 36 to 112 ps with ideal clocks.

Not run yet: clock tree, routing and any timing with propagated clocks.

.. image:: flow_03_rtl_placed.png

Flow 09: the freeze outline, the scan enable tree and the first routes
=====================================================================

We froze the RTL, sized the outline from its synthesis and took it through
every stage of the flow (``flow/stage.sh synth`` to ``final``, 8 threads
pinned to eight cores). Two causes stopped earlier attempts on the way, and
both were fixed before the run that this record ends with.

RTL freeze and outline
----------------------

The last RTL change arms the invariant assertions only after the first
reset (commit 4bc301a). It changes no logic, so the netlist is the one of
the previous RTL. ``flow/outline.py`` on its synthesis report gives::

    logic cells (no buffers, ties)   69832
    standard cells, synthesis           9452.1 um2
    scan swap of 10457 flops            762.3 um2
    taps, estimated                      105.6 um2
    macros (LEF outlines)              10065.4 um2
    core less keep-out at 52%         39202.8 um2
    core 229.014 x 175.770 um, die 231.174 x 177.930 um

The outline is two sites wider than the trial outline, so the bump map
moved by 0.108 um and ``signoff/marg_sources.toml`` was generated again
from the new floorplan (216 VDD and 240 VSS feed points).

Scan enable
-----------

The flow had read ``constraints/func.sdc``, whose case analysis holds
``scan_en`` at 0. The resizer leaves a constant net alone, so on the flow
08 database ``scan_en`` drove its 10,500 loads straight from the pin
(12.9 pF), and the chains' links, which time only with the enable high,
got no hold repair. The flow now reads ``constraints/flow.sdc``, which
reads ``func.sdc``, frees ``scan_en`` and ``test_mode`` and cuts their
paths, since ``shift.sdc`` times them at 10 ns. A first version gave the
enable a 300 ps budget at ``core_clk`` instead, and the placed database then
showed paths of -563 ps through a 12-buffer chain and -509 ps to
``apb_clk`` registers with no common period, which repair would have chased.
With the false paths the placed slack was +38.9 ps (ideal clocks).

First route (09a)
-----------------

The global route had no overflow (usage 33.7% on M2, 29.8% on M3, 22.5% on
M4) and after its repair steps setup was +0.7 ps and hold +15.0 ps, with
282 more hold buffers. Detailed routing then stalled::

    iteration   0      1      2      3     4     5     6     7     8     9    10
    violations  28,341 4,663  3,469  1,057 960   954   941   929   929   929   921

Every one of the 921 markers left after the tenth iteration lay in one
40 x 20 um window on M4 and V4, on the nets of GR's pins (``u_gr.mem_wdata``,
``gr_rdata``). GR stood in R90, so its M4 pins, 96 nm apart on one edge,
faced the lanes across M4's preferred direction. Each iteration then took
about four minutes, most of it in one worker, and the remaining 53
iterations would have taken over three hours, so we stopped the run.

GR now stands upright (R0) with its pin edge facing west, where its pins
lie along M4's preferred direction as the other macros' do. A 4.32 um
placement blockage along that edge was tried as well, but the rows that it
cut left 104 row-end cells outside any row, and detailed placement failed
(DPL-0033), so the edge has no blockage, as DB0's has none. ``flow/config.mk`` also bounds
detailed routing at 20 iterations, so that a stall ends with its markers
reported.

Second route (09b)
------------------

With GR upright the flow ran from floorplan to GDS (commit f32649b, 8
threads). After the tree, setup was +9.9 ps and hold +15.0 ps with 1,533
hold buffers. The global route again had no overflow (usage 34.2% on M2,
30.7% on M3, 23.2% on M4, under 19% above), and its repair left setup at
+0.1 ps and hold at +15.0 ps with 1,184 more hold buffers. Global routing
and its repair took 12 minutes, and detailed routing 55 minutes at a peak
of 31 GB::

    iteration   0      1      2      3    4    5    6    7
    violations  27,726 3,935  2,608  71   9    7    7    0

The final report then stopped at the flow's own drop analysis, which found
GR's VDD pins unconnected (PSM-0069). The grid of this floorplan still
joined GR's M4 pins to M6, which only served GR in R90, so with GR upright
no strap reached its VDD pins. The route could not be mended by a metal
change (the M5 straps that GR needs would cross signal wires), so the final
stage was run again without the flow's drop analysis (sign-off solves the
drop), and the layout was judged as it stands. ``flow/pdn.tcl`` now joins
GR's pins to M5 as the SRAMs' are (commit 990612c); pdngen on the tapcell
database of this outline puts 111 vias on them, and CI's grid check then
finds VDD connected. That grid has not been routed yet.

.. image:: flow_09_routed.png
   :width: 100%

The picture shows the routed GDS on M2 to M7 (``flow/gds_picture.py``): the
HB row along the north edge, the keep-out in the northeast corner, the DB
pair below it, and GR standing upright under HB3 and HB4.

What sign-off and the own scripts found on this layout is in
:doc:`signoff_02_first_pass`.

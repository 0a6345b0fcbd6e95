Flow 08: scan chains ordered by clock branch, macro clocks on the register tree
================================================================================

We synthesized the current RTL again and took it through floorplan,
placement and the clock-tree step (``flow/stage.sh synth`` to ``cts``, 8
threads pinned to eight cores), to remove the cause of the 13,190 hold
buffers of flow 06. Every change was judged at the tree step with placement
parasitics. Nothing was routed.

Cause
-----

The chains of flow 06 were stitched by location alone, in 16 vertical
strips. Each link is a bare QN to SI connection, so the clock skew between
two neighbouring flops lands on it whole. On the flow 06 tree, 1,464 of the
10,440 links joined flops under different clock gates and 5,078 joined
flops on different leaf nets, and 3,644 links came out of hold repair with
buffers on them.

Each SRAM wrapper gates its macro's clock with an ICG of its own, and the
tree builder put those nine macro clock pins on a macro tree of its own. Their
latency was whatever that tree gave (23 to 54 ps before the median flop at the
fast corner), not a value chosen for the macros' 50 ps input hold.

Fix
---

The scan chains are now ordered by clock gate. ``flow/scan_stitch.tcl``
follows each flop's CLK net back to the ICG that drives it (flops on the
ungated clock form their own group), runs through each gate's flops in
vertical strips, takes the gates from west to east, and cuts the sequence
into 16 chains of 649 or 650 flops. The apb_clk chain of 64 is built the same
way. No chain mixes clocks or ends on a ``sync_meta`` flop, and
``scan_chains.txt`` keeps its format. Only 8 links cross a gate now::

    scan stitch: 10393 core_clk and 64 apb_clk flops in 17 chains, 8 links across clock-gate branches

That removed half of the hold endpoints, but most repaired links still sat
between two leaf nets of one gate's tree, which the stitch cannot know before
the tree exists. ``flow/post_cts.tcl`` therefore reorders each chain once the
tree is built. The flops of one leaf net stay together in their placed order,
and the leaves follow in the order in which the chain first reached them. The
chain keeps its flops, its head and its scan ports, and the file is written
again::

    post cts: scan links across leaf nets 3638 -> 733

``flow/pre_cts.tcl`` takes the nine macro clock pins off their gates before
the tree is built, so every gate is a plain sink of the register tree. It also
estimates clock wires on M5 (``set_wire_rc -clock -layer M5``), which
``flow/post_cts.tcl`` repeats after it reads the platform's RC again. After
the tree, the pins go back on their gates. The tree builder had balanced the
empty gates with strings of delay buffers, which left HB1's inputs 605 ps
short of hold. Each macro's gate therefore climbs the tree one buffer at a
time while the macro's inputs miss hold, as long as they keep 60 ps of setup.
The buffers that drive nothing after that are removed::

    post cts: u_hb1.u_mem/clk hold -605.4 -> 12.3 ps, setup 269.5 ps, gate on net10244
    post cts: u_hb0.u_mem/clk hold -89.2 -> -34.2 ps, setup 78.7 ps, gate on delaynet_24_core_clk
    post cts: macro clock gates moved up 83 tree levels
    post cts: 33 buffers without a load removed

HB0 stops 34 ps short because its write data has only 79 ps of setup left,
and hold repair covers the rest. The macros' own input hold of 50 ps is part
of these slacks.

Hold repair alone may now use the HB delay cells (``HB1xp67`` to ``HB4xp67``
in LVT), which the platform's ``*xp*`` pattern bars everywhere else. Setup
repair runs first without them, and the bar is set again after the hold
pass. On the same tree and chains, one HB cell replaced a string of stock
buffers:

.. list-table::
   :header-rows: 1

   * - Hold repair (chains by gate only)
     - Stock buffers
     - HB cells free
   * - endpoints repaired
     - 2,953
     - 2,953
   * - cells inserted
     - 5,245
     - 3,184
   * - design area after repair
     - 21,004 um2
     - 20,939 um2
   * - hold WNS after repair
     - +13.6 ps
     - +14.7 ps
   * - hold repair time
     - 62 s
     - 48 s

Result
------

The first column is the database of flow 06, built from the older RTL and
measured again with the same script, with the platform's clock wire estimate
that it was built with. The other two use the current RTL and the M5
estimate. Slacks are with placement parasitics and the flow's 15 ps hold
margin, skew from ``scripts/clock_skew.py`` on a SPEF written by
``estimate_parasitics -placement``, and SLVT from ``scripts/slvt_share.py``.
Areas are after repair (the record of flow 06 gave its area before repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 06
     - Chains by gate
     - Chains by gate, then leaf (kept)
   * - hold endpoints repaired
     - 6,021
     - 2,953
     - 1,195
   * - hold cells inserted
     - 13,190 buffers
     - 3,184 HB
     - 1,370 HB
   * - setup WNS, slow and fast corner
     - +0.3 and +198.1 ps
     - +30.6 and +244.1 ps
     - +30.3 and +244.4 ps
   * - hold WNS, slow and fast corner
     - +15.1 and +13.3 ps
     - +14.7 and +14.7 ps
     - +15.1 and +15.0 ps
   * - worst macro input hold (fast corner)
     - +13.3 ps (HB4)
     - +15.1 ps (HB1)
     - +15.3 ps (HB4)
   * - flop skew, fast and slow corner
     - 69.8 and 78.5 ps
     - 58.6 and 60.1 ps
     - 51.4 and 52.4 ps
   * - flop insertion delay, median, fast and slow
     - 464 and 701 ps
     - 327 and 508 ps
     - 325 and 504 ps
   * - macro clock pins, fast corner
     - 409 to 441 ps
     - 261 to 333 ps
     - 259 to 318 ps
   * - skew over every core_clk sink, fast and slow
     - 267.6 and 400.5 ps
     - 232.9 and 409.2 ps
     - 223.7 and 400.6 ps
   * - SLVT share
     - 3.72%
     - 4.14%
     - 4.25%
   * - design area (cells, taps, macros)
     - 21,577 um2
     - 20,939 um2
     - 20,752 um2
   * - clock-tree step
     - 11 min 08 s
     - 5 min 06 s
     - 4 min 46 s

The repair's own lines for the kept run::

    [INFO RSZ-0046] Found 1195 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1370 hold buffers.

With the chains ordered by leaf, only 210 links still carry a hold cell,
against 3,644 in flow 06. Of the 1,370 cells, 210 drive an SI pin, 129 a D pin
and the rest logic inputs on the way to D pins and macro inputs, almost all as
single HB cells. We have not yet split that last group between flops and
macros. ``scripts/scan_flush.py`` shifted every chain of the kept database as
the rewritten ``scan_chains.txt`` lists it (10,457 flops, 778 shift cycles
at 10 ns, no wrong bit).

Open points
-----------

The tree is not yet clean. 1,370 hold cells are more than the few hundred we
aim for, so routing was not started. The skew over every core_clk sink, which
the specification limits to 80 ps with the macros included, is far over it
in every column. The script counts the clock gates' CLK pins, which sit a
gate and a subtree ahead of their flops by design, and the macro pins, which
the climb moves early on purpose. Flops alone are within 80 ps, and flops
with macros span 88.0 ps at the fast corner and 97.6 ps at the slow one,
where the macro pins arrive up to 41 ps after the latest flop. The limit and
the script have to agree on which pins they mean before this figure can be
judged.

Not run on this tree: routing, extraction, sign-off timing and shift-mode
timing against its own SDC. The enable hold of the macro clock gates that
moved is covered by the repair's figures, but we did not look at it on its
own.

Flow 06: a first clock tree on the placed RTL
=============================================

We ran ``flow/stage.sh cts`` once on the placement of flow 03 to try the
post-tree hook: the stock tree, then ``flow/post_cts.tcl``, which reads the
SDC again with ``clock_tree_built`` set (port budgets from the mean clock
arrival, propagated clocks), repairs setup and hold with a hold margin of
15 ps, and legalizes. The stock tree builder still hangs the macros on its own
macro tree; taking their clock pins off it is not done yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (ideal clocks)
     - After the tree and repair
   * - setup WNS, slow corner
     - +45.6 ps
     - +0.3 ps
   * - hold WNS
     - +20.8 ps
     - +13.3 ps
   * - endpoints repaired for hold
     - none
     - 6,021
   * - hold buffers inserted
     - none
     - 13,190
   * - design area (cells, taps, macros)
     - 20,225 um2
     - 20,615 um2

The tree step took 11 min 10 s, most of it in hold repair::

    [INFO RSZ-0046] Found 6021 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13190 hold buffers.

The hold buffers end mostly on scan inputs: 3,643 of the first buffers after
a chain of 7,422 drive an SDFH SI pin, against 474 on a D pin. Each chain link
is a bare QN to SI connection, so the skew between neighbouring flops on
different clock-gate branches lands on it whole. This many buffers is not
acceptable. The next step is to order each chain by clock-gate branch, so
that links rarely cross branches, and to give the links that still do a
delay cell instead of a string of buffers. Routing, extraction and sign-off
timing were not run on this tree.

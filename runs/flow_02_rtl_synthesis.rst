Flow 02: first synthesis of the RTL and the outline
===================================================

The first synthesis of the complete RTL (design.json's 28 files) ran with the
flow's settings for 900 MHz: Yosys with read_slang, no adder map, ``-noabc``
in the generic passes, ABC's speed script against 1,111 ps, and the slow
corner's Liberty.

RVT had to stay loaded, because the SDC's port drivers and the RTL's clock
gates are RVT cells. In the first run it was also free for mapping, and ABC
took it for 74% of the cells (RVT 56,886, LVT 11,386, SLVT 8,160). RVT is now
in DONT_USE_CELLS next to DFFHQx4, and the second run is the one we keep.

.. list-table::
   :header-rows: 1

   * - Figure
     - RVT free
     - RVT barred (kept)
   * - cells, macros included
     - 76,440
     - 76,006
   * - logic cells (no buffers or ties)
     - 69,604
     - 69,604
   * - standard cell area
     - 9,463.1 um2
     - 9,431.2 um2
   * - flops (all DFFHQNx1)
     - 10,457
     - 10,457
   * - cells by flavour
     - R 74.4%, L 14.9%, SL 10.7%
     - L 89.2%, SL 10.8%, R 17 clock gates

The logic cell count is 34% above the plan's estimate of 52,000 and within
the ceiling of 104,000. The flops split as u_update 4,289 (of which the four
lanes 2,576 and the scalar and vector FIFOs 1,540), u_pivot 3,152, u_bank_if
1,150, u_sequencer 720, u_stream_out 668 and u_stream_in 455. Standard cells
with scan come to about 10,190 um2, above the plan's 6,600 to 8,000 um2.

Outline
-------

``flow/outline.py build/flow/reports/asap7/marg/base/synth_stat.txt``::

    standard cells, synthesis           9431.2 um2
    scan swap of 10457 flops             762.3 um2
    taps, estimated                      105.5 um2
    macros (LEF outlines)              10065.4 um2
    core less keep-out at 52%         39162.4 um2
    core 228.906 x 175.770 um, die 231.066 x 177.930 um
    utilization at that outline          0.518

The core is rounded up to the site (0.054 um) and row (0.27 um) grid, with a
1.08 um margin on every side, and the die keeps the aspect of 1.3. The die is
larger than the specification's range (207 x 159 to 216 x 166 um) because
the cell area is. With the bump grid anchored at the keep-out centre, this
outline places pad columns at x = 16.1, 66.1, 116.1, 166.1 and 216.1 um and
rows at y = 12.9, 62.9, 112.9 and 162.9 um.

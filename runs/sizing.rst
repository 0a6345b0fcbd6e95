Sizing: the lane count at the first synthesis
=============================================

The plan estimates about 52,000 cells with four lanes and allows two to
four lanes after trial synthesis. We synthesized the complete RTL with the
flow's settings (Yosys with read_slang, ABC's speed script at 1,111 ps,
slow-corner Liberty, LVT and SLVT mapping) at both legal lane counts. The
four-lane run is flow 02 (:doc:`flow_02_rtl_synthesis`). The two-lane run
used the same configuration with ``VERILOG_TOP_PARAMS="LANES 2"`` in a
separate build folder and ran synthesis only.

.. list-table::
   :header-rows: 1

   * - Figure (Yosys ``synth_stat``)
     - LANES = 4
     - LANES = 2
   * - cells, macros included
     - 76,006
     - 62,713
   * - chip area, macros included
     - 19,291 um2
     - 17,599 um2
   * - flip-flops
     - 10,457
     - 8,903
   * - pass_cycles (bench)
     - 1,209
     - 2,408 (``tests/lanes2``)

Two lanes would come nearer the 52,000-cell estimate, but a pass would
then take 2,408 cycles, and the specification's bound on ``pass_cycles``
is 1,216 cycles (1,200 plus fill, four lanes). Only four lanes meet it,
so we keep ``LANES = 4``. The four-lane netlist is 34% over the estimate
and within the specification's ceiling of 104,000 cells. Of the extra
cells, most sit in the five FMAs (about 6,500 cells each) and in the
operand FIFOs of the update array (1,540 flip-flops). The die grows with
it (flow 02: 231 x 178 um against the plan's 207 x 159 to 216 x 166 um).

Sign-off 01: the function groups on the RTL and the synthesized netlist
======================================================================

These runs judge what needs no layout. Each ran ``signoff run
signoff/marg.toml`` with ``--only`` and a folder of its own.

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
     - Figures
   * - lock, design, bench (``.ci/run`` on a clean clone)
     - pass
     - ten runs; ``bench_pass_cycles`` 1,209, ``bench_nonfinite_ppm`` 0,
       ``bench_update_start_ns`` 15,317, ``bench_update_end_ns`` 35,960
   * - mutants (``.ci/run``)
     - pass
     - 28 of 30 over all modules (bar 26), 18 of 20 in control (bar 14)
   * - coverage (RTL)
     - pass
     - 99.6% of lines, 99.0% of branches (bar 90%)
   * - gatesim, size (``-D results=`` a fresh synthesis of the current RTL)
     - synthesized netlist: pass; final netlist: not built yet
     - every bench run passes from three random starts and from all ones;
       69,445 logic cells (bar 156,000), 75,849 cells in all

The first mutants run caught 23 of 30. Its survivors led to three new bench
checks written from the specification: the PERF counters must add up to
the job seen at the ports, a BIST run with ``test_mode`` high must fail every
macro, and core resets land in FACTOR, UPDATE and BIST too. The run after
them caught 26. Two of its survivors were inside the lanes' FMAs: a low product
bit of the multiplier tree, which feeds only the sticky bit that random
data almost always sets anyway, and a leading-zero-count node, which shows
only on deep cancellation. The bench run ``exact`` (a generated job with
exact ties, products with zero low bits and cancellations of more than 24
bits in every lane) catches both, and the run after it caught 28 of 30
(control 18 of 20). The two left are the test enable of the BIST engine's
clock gate, which changes only power, and a bit of the unload hazard
lookup, which cannot fire in legal operation because unloading starts
after the last write-back.

The first mutants run also showed that the design as Yosys reads it
differed from the RTL: the pivot unit's variable part-select write cleared
three lanes there. It is written with constant part-selects now, and ``make
yosys-bench`` runs the whole bench on that reading in CI.

Not run: every group that needs the routed layout (timing, layout, decks,
equiv, rtl, structure, crossings, power, ir).

Sign-off 02: the first full pass on the routed freeze layout
============================================================

Every sign-off check ran on the routed layout of flow 09 (run 09b, flow of
commit f32649b), in four runs of ``signoff run signoff/marg.toml --only``
side by side (timing, layout, decks, and function with logic and project),
each with its own folder. Structure and crossings were run again after the
configuration's crossing entries and PWDATA allowance were corrected
(commit of the same name). The project's own scripts ran on the same
database (``make own-...``).

Sign-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - Figures and cause
   * - lock, design, bench, coverage, mutants, size, goals
     - pass
     - ``bench_pass_cycles`` 1,209 (at most 1,216); 99.6% of lines and
       99.0% of branches; mutants 28 of 30 and 18 of 20; 69,832 logic cells
   * - gatesim
     - pass
     - all eleven bench runs on the synthesized and on the final netlist,
       from three random starts and from all ones (22 of 22 items), BIST
       from APB included
   * - equiv
     - pass
     - final netlist proved equal to the synthesized one (6 of 6)
   * - rtl
     - fail
     - all 166 outputs proved equal to the RTL, but 2,196 of 10,055
       registers' next states and 544 of 1,117 macro inputs are not: 801
       RTL registers and 711 netlist registers have no partner, because
       synthesis maps some RTL arrays (``u_update.pipe_word`` and others)
       to registers with new names
   * - structure, crossings
     - pass (second run)
     - 50 crossings, each under a listed scheme
   * - placement, routing, drc
     - pass
     - utilization 52.0%, taps within 12.4 um; 0 router violations, opens
       or shorts; the kit's deck finds nothing in the GDS
   * - macros, grid, lvs
     - fail
     - ``u_gr.u_mem/VDD`` does not reach the grid (19 pin shapes cut off),
       and LVS finds the same VDD open (see flow 09)
   * - power
     - pass
     - 60.6 mW on ``test=power_virus`` at TT over the update passes:
       macros 22.9, clock 12.6, sequential 13.2, combinational 11.8,
       leakage 1.2 mW
   * - ir
     - error
     - VSS drops 2.14% against 2.4% (hot spot at GR); VDD is not solved,
       since it is not in one piece
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - clock-pin slew 45.8 ps at TT (at most 60); port skew 32.8 ps at SS
       (at most 55.6); signoff's register skew 82.6 ps, insertion 444 ps at
       SS
   * - slack
     - fail
     - setup met everywhere (func SS +0.9 ps, TT +130.6, FF +196.2; shift
       SS +480.0); hold missed in func at SS by 14.9 ps (81 endpoints, all
       into HB3's write-data pins), at TT by 0.02 ps and at FF by 0.98 ps,
       and in shift at FF by the same 0.98 ps
   * - electrical
     - fail
     - 61 pins over the 320 ps slew limit at SS, worst at the HB macros'
       clock gates (``u_hb1.u_icg.u_cell/GCLK`` 717 ps), which stand up to
       100 um from the macros' clock pins; 17 ``scan_out`` ports driven
       straight by their enable gates
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet; a full run with ``--record``
       writes it

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Script
     - Result
     - Figure
   * - scan flush (``scripts/scan_flush.py``)
     - pass
     - all 17 chains shift 10,457 flops as stitched on the final netlist;
       its cut and swapped chains are still rejected
   * - four-state reset check (``scripts/xcheck.py``)
     - pass
     - on the RTL and on the final netlist
   * - utilization (``scripts/utilization.py``)
     - pass
     - 53.2% (standard cells, taps and macros over the core less the
       keep-out)
   * - SLVT share (``scripts/slvt_share.py``)
     - pass
     - 4.1% of 77,768 cells (at most 28%)
   * - clock skew (``scripts/clock_skew.py``)
     - fail
     - 385.6 ps over every core_clk sink at SS in func (366.7 in shift,
       220.9 at FF), limit 80 ps
   * - clock-pin slew (``scripts/clock_slew.py``)
     - not judged
     - the SDC sets no ``set_max_transition -clock_path``
   * - IR at clock cells, IR maps
     - fail
     - no VDD voltages to read, since sign-off could not solve VDD

The scan flush first failed on this layout although every chain shifted
correctly: its tracer accepted an output gate only on the ``scan_en`` port's
own net, and the enable now reaches the gates through its buffer tree. The
tracer now follows that tree. The flops themselves were never in doubt
(0 wrong bits in every chain in both runs).

The single run of every check afterwards (``signoff run signoff/marg.toml
--record``, commit de0598c, 14 minutes) closed with::

    SIGNOFF OPEN marg (not signed off): 21 passed; open: rtl, macros, grid, ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item matched its row in ``signoff/pending``, and the run wrote
its main figures to ``runs/signoff.csv`` for the record check.

Alshain-MARG design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below
has its failing case, its severity, the fix now in the specification and
the test or run that covers it. A second reading of the plan gave the
cases S1 to S5, handled the same way. Where a covering test has not run
yet, or fails, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two lanes the second half-word leaves the FMA a cycle late, so
       ``L = 10``. The write of word ``w`` then lands in the cycle that
       reads word ``w + 5`` in the same bank, and every fifth word stalls
       (``pass_cycles`` about 2,650 against 2,416).
     - serious
     - ``L = S + 3`` with four lanes and ``S + 4`` with two, at most 9,
       never a multiple of five, odd with two lanes. ``S = 6`` and ``S =
       5``, so ``L = 9`` in both builds.
     - the update array's no-stall assertion in every bench run at four
       lanes, and ``tests/lanes2`` (the keyframe job on a two-lane build)
   * - R2
     - A padding position and its mirror round differently (``r =
       0x3EAAAAAB``, couplings 1 and 3, ``H = 1``: 0.0 against
       -2^-25), so mirrored padding would not come back consistent.
     - low
     - Padding is ignored on input and sent as +0.0.
     - case ``padding``; every bench run checks every padding lane
   * - R3
     - The done event crossed as a toggle: a reset of one domain alone
       clears one side, and ``irq_done`` rises with no job.
     - serious
     - Four-phase handshake, receiver acts on a rising request only,
       events masked while either synchronized reset is seen.
     - bench run ``resets``: each reset alone after an odd and an even
       number of jobs, ``irq_done`` and ``DONE`` stay low
   * - R4
     - A closed clock gate swallows the synchronous reset: under output
       back-pressure ``m_axis_tvalid`` stays high through a core reset and
       a stale beat leaves afterwards. With an idle builder
       ``s_axis_tready`` stays high in reset.
     - serious
     - The clock-gate wrapper ORs the domain's synchronized reset into the
       enable.
     - bench run ``resets``: core reset under back-pressure and with an
       idle builder, port values checked every cycle of the reset
   * - R5
     - A core reset lands inside an APB read after the core raised its
       acknowledge: the APB side captures cleared data and ends with
       ``PSLVERR = 0``.
     - serious
     - Core-side acknowledge, held data and error bit survive a core
       reset while a request is pending; a request met by a core reset is
       answered with the error bit; minimum reset length 8 apb_clk
       cycles.
     - bench run ``resets``: core reset asserted in each apb_clk cycle of
       a read and a write handshake
   * - R6
     - A flagged pivot forced to ``r = 0`` meets an infinite coupling
       value and spreads NaN; a pivot above 2^126 has a subnormal
       reciprocal that is flushed with no flag; fully random operands
       overflow about one product in six, so the power virus goes quiet.
     - serious
     - A pivot is valid only if positive, normal and below 2^126; an
       invalid pivot's whole step is skipped. The power virus uses a
       positive-definite dropped block with finite exponents and fails
       above 1% non-finite output. One unrestricted full-range job is
       checked against the model.
     - bench runs ``pivots`` (each invalid kind, infinite couplings),
       ``power_virus`` (non-finite fraction printed) and ``fullrange``
   * - R7
     - With feeds only from pads wholly inside the die, the south and
       west 43 um have no bump, and the southwest corner drops about 5%
       against 2.4%.
     - serious
     - Edge sites feed through the part of their pad inside the die;
       macros charged 2.0 mW for their access rate; macro clocks gated by
       chip enable; M8 and M9 near-solid meshes; the grid solved with the
       real sources at floorplan.
     - early static IR solve of the placed RTL with the bump map's source
       points (flow 04: VDD 1.59%, VSS 1.70% against 2.4%, after the M5
       pitch was halved); ``signoff ir`` with the bump map's
       ``power.sources`` on the routed layout of flow 09 (sign-off 02),
       where GR's VDD pins were off the grid; on flow 10 (sign-off 03)
       with GR on the grid, VDD 0.73% and VSS 0.84%, and on flow 11
       (sign-off 04) the drop maps give VDD 0.89% and VSS 0.87%, and on
       flow 12 after the ECO (sign-off 07) VDD 0.67% and VSS 0.85%, and
       on flow 14 (sign-off 09) the same, and on flow 17 (sign-off 14)
       VDD 0.62% and VSS 0.75%, against 2.4%
   * - R8
     - The 1.6% limit at clock cells fails at the south root, at buffers at
       the channel tops and at the west port registers' gate.
     - serious
     - As R7, plus the core_clk root between a VDD and a VSS site. The
       clock cells are placed by the tree builder, not from the drop map.
     - the project's clock-cell drop script over sign-off's per-pin
       voltages: on flow 10 (sign-off 03) VDD 0.73% and VSS 0.84%,
       on flow 11 (sign-off 04) VDD 0.89% and VSS 0.87%, on flow 12 after
       the ECO (sign-off 07) and on flow 14 (sign-off 09) VDD 0.67% and
       VSS 0.85%, and on flow 17 (sign-off 14) VDD 0.62% and VSS 0.69%,
       at the worst clock cell against 1.6%
   * - R9
     - Seven 84 um macros in one north row take 185 um, plus the keep-out
       215 um, which fits only a die at the top of the estimate.
     - serious
     - DB0 and DB1 stand against the east edge below the keep-out; the HB
       row is about 134 um.
     - the frozen RTL placed and routed on the designed floorplan at the
       freeze outline of 231.174 x 177.930 um (flow 09), and the CI
       floorplan check on that outline (in a run of ``.ci/run`` on commit
       8607d4a made before landing, 0 of its rules failed and its bad
       case failed 9), with GR upright since the first route of flow 09
       stalled at GR's pins
   * - R10
     - The FMA stage budget of 0.95 ns left out clock-to-output, setup
       and a reset gate in every stage, leaving 0.80 to 0.83 ns.
     - moderate
     - ``S = 6`` with four lanes; only control and valid flip-flops are
       reset.
     - synthesis timing of each FMA rank at SS (``tests/fma``, worst
       slack 385 ps); placed timing at SS with scan flip-flops, clock
       gates, OCV and uncertainty (flow 03: WNS +45.6 ps, TNS 0, ideal
       clocks)
   * - S1
     - ``m_axis_tready`` registered at the pin: the output registers
       cannot know in time whether their beat transferred, so under
       back-pressure a beat is lost or sent twice.
     - serious
     - ``m_axis_tready`` drives the load enables of the output registers
       directly and is budgeted in the time left after its 555 ps input
       delay.
     - bench runs ``landmarks`` and ``backpressure`` (random and long
       back-pressure, AXI rules checked every cycle)
   * - S2
     - Power-virus activity averaged over the whole job counts the lanes
       at about 55% of their sustained rate in UPDATE.
     - serious
     - Power and IR are taken over the update passes only; the bench
       prints the window and the update array asserts that every lane
       issues in every triangle cycle.
     - bench run ``power_virus`` (``update_start_ns``, ``update_end_ns``)
       and the ``[power]`` window of the sign-off configuration
   * - S3
     - Random full-range operands make most pivots invalid and overflow
       the rest, so few passes run and IR sees too little activity.
     - serious
     - As R6: a positive-definite dropped block and finite exponents;
       the run fails unless all 15 passes run with finite results.
     - bench run ``power_virus`` (``PERF_PASSES = 15``, no non-finite
       output)
   * - S4
     - A core reset in mid-packet leaves the builder and solver out of
       step; a shifted stream can even parse as a header of matching
       length and produce a prior from shifted data with good status.
     - serious
     - A core reset also resets the builder's and solver's stream ends;
       both discard the open packet and traffic restarts at a header. The
       header carries a tag and reserved-zero fields, so a shifted beat is
       most unlikely to parse as a header.
     - bench run ``resets``: core reset in mid-load and in mid-unload,
       then a correct job
   * - S5
     - BIST started from APB can race a job arriving on the stream and
       overwrite its macros, or report a false failure.
     - serious
     - BIST is accepted in core_clk only when no job is open and no
       header is being taken; otherwise it is refused with a status bit.
       ``s_axis_tready`` is low from the second cycle after acceptance
       until one cycle after the run ends.
     - bench run ``apb``: BIST during a job, a job during BIST, and a
       header arriving as the request is decided

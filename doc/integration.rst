Alshain-MARG integration notes
==============================

``marg`` is delivered as one flat hard block. It sits between the Hessian
builder on its west side and the solver across the channel on its east
side, and software reaches it over APB from the south. These notes give
what the block needs from the SoC around it. Packets and registers are
specified in *Alshain-MARG interface*, and the design itself in
*Alshain-MARG specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Requirement
   * - ``core_clk``
     - 1.111 ns
     - functional clock of everything except the APB registers. Setup is
       closed at SS 0.63 V 100 C, hold at SS and at FF 0.77 V 0 C.
   * - ``apb_clk``
     - 10 ns
     - APB and interrupt clock, asynchronous to ``core_clk``
   * - both, in shift
     - 10 ns
     - each clock from its own port

The two clocks need no phase relation. Every signal between
them goes through the block's own synchronizers and handshakes, and every
crossing path is bounded by a maximum delay of 1.0 ns in the block's
constraints. Both clocks must run during any reset. The block's
constraints carry 33 ps of setup and 8 ps of hold uncertainty for clock
jitter, and its own tree must hold the skew across its ``core_clk`` sinks
to 80 ps.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted and
released at any time, because each is synchronized inside by two
flip-flops in its own domain. They can be asserted alone or together, in
either order. Each must be held low for at least 8 ``apb_clk`` cycles
(80 ns), which covers both synchronizers, a register handshake in flight
and every pipeline. What each reset does alone is given in *Alshain-MARG
interface*, section "Resets".

A load packet or prior packet that is cut by ``core_rst_n`` is not
continued after the reset. The SoC must therefore drive the same reset,
or one that covers it, into the builder's stream master and the solver's
stream slave, so that both drop the open packet and traffic restarts with
a header. Without it a shifted stream could be parsed as a new job.

Streams
-------

Both streams are AXI4-Stream with ``tdata`` (128 bits), ``tvalid``,
``tready`` and ``tlast`` only. There is no ``tkeep``, ``tstrb``, ``tuser``
or ``tid``. The builder must hold ``tvalid``, ``tdata`` and ``tlast``
until the beat transfers, as AXI4-Stream requires. Every stream input is
captured straight into a flip-flop, except ``m_axis_tready``, which drives
the load enables of the output registers, the output FIFO's pop and its
counters directly. The solver must therefore deliver ``m_axis_tready``
within its 555 ps budget.
``s_axis_tready`` and every ``m_axis`` output come from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 40

   * - Interface
     - Edge
     - Budget, each way
     - Driver and load assumed
   * - load stream ``s_axis_*``
     - west
     - 500 ps on ``core_clk``
     - BUFx2_ASAP7_75t_R, 4 fF
   * - prior stream ``m_axis_*``
     - east
     - 555 ps on ``core_clk``
     - BUFx2_ASAP7_75t_R, 15 fF
   * - APB and ``irq_done``
     - south
     - 4.0 ns on ``apb_clk``
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - south
     - 2.0 ns
     - BUFx2_ASAP7_75t_R, 10 fF

Budgets are the time the SoC may use outside the block. They count from
the clock arrival at one reference register, the one whose arrival is
nearest the mean over all of that clock's registers (macros excluded),
as the hand-off SDC's ``-reference_pin`` names it. In scan shift every
data port has 2.0 ns and a 10 fF load.

APB and interrupt
-----------------

The APB slave has a 12-bit byte address, 32-bit data, ``PREADY`` and
``PSLVERR``, and no ``PPROT`` or ``PSTRB``. Registers in the APB domain
answer without wait states. Registers in the core domain take four wait
states, and while the core domain is in reset they answer at once with
``PSLVERR``. The APB side sees that reset two or three ``apb_clk`` edges
late at both ends (*Alshain-MARG interface*, section "Where requests
meet"). ``irq_done`` is an active-high level from a flip-flop in the
``apb_clk`` domain. It stays high while an enabled bit of ``IRQ_STATUS``
is set and falls when software clears that bit by writing 1 to it or
disables it in ``IRQ_ENABLE``.

Test
----

In functional operation ``scan_en`` and ``test_mode`` must both be held
low. ``scan_en`` selects the scan path of every scan flip-flop and is also
the test enable of every clock gate, so the gates pass the clock while it
is high. ``test_mode`` blocks every macro chip enable and write, so scan
never disturbs the macros. The macros are tested by the memory BIST
instead, started from APB (``BIST_CTRL``).

There are 17 chains. Chains 0 to 15 are clocked by ``core_clk`` and chain
16 by ``apb_clk``, so no chain mixes clocks. Each chain starts at
``scan_in[n]`` and ends at ``scan_out[n]``. Both ends are gated with
``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low. The scan
flip-flops (SDFH) invert from scan input to output, so the data at
``scan_out[n]`` is inverted once per flip-flop in the chain. A parent
that times shift flat must hold ``scan_en`` as ``marg_shift.sdc`` does.
Held at 1 on a clock gate's ``SE`` pin, it makes OpenSTA disable the
gate's unconditional ``CLK`` to ``GCLK`` arc, so no rising edge reaches
the flops behind the gate and the scan ports of 10 of the 17 chains are
timed in no mode. The chains are
stitched by placement after global placement. Their order and lengths are
written beside the routed database (``scan_chains.txt``). Before
stitching, in the RTL and the synthesized netlist, ``scan_out`` is tied
low.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Ports
   * - west
     - 131
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``, from 5 um above the south edge to 5 um below
       HB0
   * - east
     - 131
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``, from 5 um above the south edge to 5 um below
       DB0
   * - south
     - 122
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``, the APB
       ports, ``irq_done``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``
       and ``scan_out[16:0]``

The pin placer orders the pins within these ranges, on the flow's default
layers: M4 for the west and east pins and M5 for the south pins. No pin
lies on the north edge.

Outline, keep-out and routing layers
------------------------------------

The die is 231.174 x 177.930 um with its origin at the southwest corner.
This is the outline of the frozen RTL (core 229.014 x 175.770 um inside a
1.08 um margin).
A 30 x 30 um keep-out in the northeast corner (x from 201.174 to
231.174 um, y from 147.930 to 177.930 um) is left for the SoC's process
and thermal monitor. It holds no row, cell, pin, routing on M1 to M9 or
power grid of the block, and the abstract has no obstruction there, so
the SoC can place the monitor inside the block's outline and route to it.
The block routes signals on M2 to M7, and M8 and M9 carry only its power
mesh, so no layer is left for SoC routes over the rest of the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on near-solid M8 and
M9 meshes. Supply enters from bumps on the SoC's 50 um grid, VDD and VSS
in a checkerboard, which the block expects anchored with a VDD site at
the centre of the keep-out. That site carries the monitor's own supply and
is not connected to the block. Every other site feeds the block's rail
through the M9 straps under its 16 um pad.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - y (um)
     - x = 16.174
     - x = 66.174
     - x = 116.174
     - x = 166.174 / 216.174
   * - 162.930
     - VDD
     - VSS
     - VDD
     - VSS / VDD, monitor
   * - 112.930
     - VSS
     - VDD
     - VSS
     - VDD / VSS
   * - 62.930
     - VDD
     - VSS
     - VDD
     - VSS / VDD
   * - 12.930
     - VSS
     - VDD
     - VSS
     - VDD / VSS

That gives nine VDD and ten VSS feeds. The feed points that sign-off uses
are generated from the floorplan into ``signoff/marg_sources.toml``. The
static drop limit of the block is 3% per rail at 1.25 times power-virus
power. If the SoC adds its own drop above the bumps, the budget has to be
shared between the two levels.

Hand-off views
--------------

``make views`` (``flow/views.sh``) writes the views of the routed block
into ``build/views``. None is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - ``marg.gds``
     - the final layout; the eight macros are empty boxes of their LEF
       outlines, as the kit's fakeram views have no layout
   * - ``marg.lef``
     - abstract with VDD and VSS pins on the M9 straps, signal pins on M4
       (east and west) and M5 (south), and obstructions on M1 to M9 and on
       the threshold-voltage implant layers over the whole outline but the
       keep-out. OpenROAD's ``write_abstract_lef`` obstructs the whole
       outline, so ``flow/views_lef.py`` cuts the keep-out out of every
       obstruction and then checks that no pin or obstruction lies in it
       and that the obstructions cover the rest of the outline on every
       metal (``make views-test`` shows each check failing on a bad input)
   * - ``marg_slow.lib``, ``marg_fast.lib``
     - timing models of the functional mode, each written in an OpenROAD
       session of its own from the functional constraints with every port
       driver left out, so the SoC's own drivers are not counted twice.
       ``flow/views_lib.py`` gives the cell the die's area (231.174 x
       177.930 um, 41,132.790 um2; the writer puts the sum of the
       instances' areas there), a voltage map of VDD at the corner's
       voltage and VSS at 0 V, ``pg_pin`` groups VDD and VSS, and
       ``related_power_pin`` and ``related_ground_pin`` on every pin. It
       then checks both views: they parse as Liberty, their pins and
       directions are the abstract's, they hold the same arcs, every
       stream port has an arc, and every delay and transition value of the
       fast view is below the slow view's, which a fast view with the slow
       corner's delays would break (``make views-test`` shows each of these
       failing on a bad input)
   * - ``marg_slow_shift.lib``, ``marg_fast_shift.lib``
     - timing models of scan shift, written and checked in the same way
       from the shift constraints, with every scan input and output
       required to have an arc. ``scan_en`` has setup and hold arcs of
       its own, from the clock gates' ``SE`` pins
   * - ``marg_func.sdc``, ``marg_shift.sdc``
     - each mode's constraints as its slow view read them, without
       drivers. In shift, ``scan_en`` is held at 1 on the ``SE`` pin of
       every scan flip-flop and on the chain-end gates, pin by pin, and
       not at the port
   * - ``marg.v``, ``marg.spef``
     - final netlist and its extracted parasitics

The views come from the layout of flow 17, which ``make signoff`` built
from a clean checkout of commit ba273ef and which passed the whole
sign-off (sign-offs 14 to 16). The Liberty views and the LEF were written
again from that layout with the finishing step above
(``runs/flow_17_views.rst``). Flows 18 to 22, ``make signoff`` on clean
checkouts of later commits, built the same layout and wrote every view
again, and the checks of the views passed each time. The LEF leaves the
keep-out open since commit 33f98d2 (``runs/flow_20_lock_applied.rst``).
Flow 22, ``make signoff`` at commit b1eb771, is the latest build of every
view and the first whose shift views and ``marg_shift.sdc`` come from the
shift constraints as they stand (``runs/flow_22_shift_timing.rst``).

The scan ports have no arcs in the functional views, since that mode holds
``test_mode`` and ``scan_en`` at 0, and a parent that times scan uses the
shift views. ``test_mode`` has no arc in any view, because both modes hold
it constant (0 in func, 1 in shift), so the SoC times it as a static
signal of the test mode.

Known limitations
-----------------

* Sign-off's drc group runs the kit's DRC deck on a sample of 87 of the
  die's 432 windows. ``make drc-whole-die`` runs the same deck on the whole
  die, and on the layout of flows 18 and 19 it found markers of the 18
  stock rules only (``runs/flow_18_drc_whole_die.rst``). The deck's own
  latch-up rule did not finish on the whole die, so a tap distance check
  that is stricter than that rule stands in for it and found no transistor
  without a tap within 30 um. Most of the deck runs in KLayout's tiled
  mode, whose result equals the whole die's only for rules that look no
  further than the tile margin. *Alshain-MARG own sign-off scripts*,
  section "Whole die", gives the argument and the comparisons that
  support it.
* The SRAM macros have a single typical timing view, which the flow uses
  at both corners with a 10% derate. Macro timing and macro power are
  estimates until a characterized view is available.
* A memory BIST run leaves the macros' contents undefined, which no job
  depends on.

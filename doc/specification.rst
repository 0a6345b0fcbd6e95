Alshain-MARG specification
==========================

Alshain-MARG is the marginalization and prior-update unit of the visual-
inertial odometry chip. The estimator keeps a sliding window of 96 states.
When it drops the oldest keyframe, or a batch of landmarks, it sends us
the Hessian and gradient of the window together with the states being
dropped. We eliminate up to 15 dropped states by Schur complement and
return the prior on the 96 kept states. The block is one flat hardened
level, ``marg``, in ASAP7 at 900 MHz, with eight SRAM macros and about
76,000 standard cells. Ports, packets and registers are in
*Alshain-MARG interface*.

Algorithm
---------

A job carries the kept block ``H_kk`` (96 x 96, symmetric, lower triangle
sent), the kept gradient ``b`` (96), the dropped block ``H_dd`` (m x m),
the dropped gradient ``y`` (m) and the coupling rows ``C`` (m x 96, row
``j`` is the coupling of dropped state ``j`` with every kept state). The
prior is

.. math::

   H' = H_{kk} - C^T H_{dd}^{-1} C, \qquad b' = b - C^T H_{dd}^{-1} y

We compute it by right-looking LDLT of the dropped block without row
exchanges. Step ``j`` takes the current pivot ``d = H_dd[j][j]``, forms its
reciprocal ``r_j`` and eliminates dropped state ``j`` from everything that
is still to come. All arithmetic is the FMA below, and a product ``x*y``
is ``fma(x, y, -0.0)``, which gives the rounded product with its own sign.
With ``n_j = -r_j`` the job runs in two phases.

FACTOR, for ``j = 0 .. m-1`` in order:

#. If ``d`` is not a valid pivot, skip the whole step.
#. ``x0 = seed(d)``, ``e = fma(-d, x0, 1.0)``, ``r_j = fma(x0, e, x0)``.
#. ``w_i = fma(n_j, H_dd[i][j], -0.0)`` for dropped ``i`` with ``j < i < m``.
#. ``H_dd[i][t] = fma(H_dd[i][j], w_t, H_dd[i][t])`` for ``j < t <= i < m``.
#. ``C[i][k] = fma(C[j][k], w_i, C[i][k])`` for ``j < i < m`` and every
   kept ``k``.
#. ``y[i] = fma(y[j], w_i, y[i])`` for ``j < i < m``.

Each element receives exactly one FMA per step, from operands that are
final for the step before, so the order of the elements within a step
does not change any result. After FACTOR, row ``C[j]`` and ``y[j]`` are
final for every ``j``.

UPDATE, one rank-1 pass for each valid step ``j`` in ascending order:

* ``v[t] = fma(n_j, C[j][t], -0.0)`` for ``t = 0 .. 95`` and
  ``g = fma(n_j, y[j], -0.0)``.
* ``H[i][t] = fma(C[j][i], v[t], H[i][t])`` for every stored position of
  the triangle, padding included.
* ``b[i] = fma(C[j][i], g, b[i])`` for ``i = 0 .. 95``.

A pivot is valid when it is a positive normal number below 2^126, that is
sign 0 and a biased exponent from 1 to 252. Its reciprocal is then normal
too. Zero, negative, subnormal, too large (2^126 and above), infinite and
NaN pivots are invalid. An invalid pivot's step applies no FACTOR update
and runs no pass, so an infinite coupling value cannot meet a zero
reciprocal and make a NaN. The status beat reports the index of the first
invalid pivot and the set of steps applied. The job still completes, so
the solver always receives a packet.

Positions above the diagonal in the 4 x 4 diagonal blocks are computed by
the lanes like any other position, but their input values are never used
and the output packer sends them as +0.0. They cannot be mirrored from
the lower triangle instead, because a padding position and its mirror
round differently (review finding R2).

Arithmetic
----------

Arithmetic is IEEE 754 binary32 with one rounding per FMA, round to
nearest, ties to even, and these departures, which keep the datapath
small:

* An input with a zero exponent field (zero or subnormal) is read as a
  zero of its own sign.
* Any NaN result is the quiet NaN ``0x7FC00000``.
* A finite nonzero result is rounded to 24 significant bits with an
  unbounded exponent. If the rounded magnitude is below 2^-126 it is
  flushed to a zero with the sign of the exact result. A value that rounds
  up to 2^-126 stays normal. A rounded magnitude of 2^128 or more gives an
  infinity.
* An exact zero result takes IEEE's sign for round to nearest: two zeros
  of the same sign keep it, and any other exact zero is +0.
* No exception flags are produced.

The reciprocal seed is a piecewise-linear table of 64 segments. For a
valid pivot ``d`` with fraction ``f = d[22:0]`` and biased exponent ``E``,
let ``idx = f[22:17]`` and ``t = f[16:9]``. The table entries are the
values of ``2/M - 1`` at the segment starts, in units of 2^-14:

.. math::

   A(i) = \left\lfloor \frac{2^{15}(64 - i) + (64 + i)}{2(64 + i)} \right\rfloor ,
   \qquad B(i) = A(i) - A(i + 1)

for ``i = 0 .. 64`` and ``0 .. 63``. The seed fraction is
``s = min(A(idx) - floor(B(idx) * t / 256), 16383)``. For ``f = 0`` the
seed is the exact reciprocal, exponent field ``254 - E`` and fraction 0.
Otherwise its exponent field is ``253 - E`` and its fraction ``s`` shifted
up by 9 bits. Over all 2^14 values of ``(idx, t)`` the seed is within
2^-12.68 of ``1/d``, so it carries at least 12 bits. One Newton step on
the pivot's FMA brings ``r`` within about one unit in the last place of
``1/d``. Because ``r`` is not correctly rounded, the reference model
defines it bit for bit and the RTL matches the model on every output
word.

The FMA is a radix-4 Booth multiplier with a Wallace tree, a 76-bit
alignment window for the addend, a prefix adder that gives both the sum
and the sum plus one, a leading-zero count and the rounding, in six
register ranks. The two-lane build leaves out the rank after the second
stage. The seed table is computed from the formula above at
elaboration, and the product ``B(idx) * t`` is formed from Booth rows kept
in carry-save form.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 52

   * - Macro
     - Kit cell
     - Count
     - Contents
   * - HB0 to HB4
     - fakeram_256x128
     - 5
     - kept triangle, 1,200 words, 240 rows a bank
   * - DB0, DB1
     - fakeram_256x128
     - 2
     - dropped block (36 words), coupling rows (24 m words) and dropped
       gradient (4 words)
   * - GR
     - fakeregfile_64x64 (one read and one write port)
     - 1
     - kept gradient, 48 words of two values

Triangle word ``w`` (the address of *Alshain-MARG interface*, section
"Load packet") lives in bank ``w mod 5`` at row ``w div 5``. Consecutive
words therefore rotate through the five banks, and a read and a write
that are ``L`` cycles apart meet different banks whenever ``L`` is not a
multiple of five. GR word ``p`` holds ``b[2p]`` in its low half and
``b[2p+1]`` in its high half.

The bank interface never divides by five. Every word stream it serves
(update read, update write, load and unload) runs in address order, so
each keeps its own bank and row counters, which step together, and
assertions check that the order holds.

The pivot unit owns DB0 and DB1 and addresses them with a 9-bit word
address, bit 8 selecting the macro and bits 7:0 the row:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Contents
     - Word address
     - Rows
   * - ``C[j]`` beat ``q``
     - ``24j + q``
     - DB0 rows 0 to 255 hold ``C[0]`` to ``C[9]`` and beats 0 to 15 of
       ``C[10]``, DB1 rows 0 to 103 the rest of ``C[10]`` and ``C[11]``
       to ``C[14]``
   * - dropped-block word ``w``
     - ``360 + w``
     - DB1 rows 104 to 139
   * - ``y`` beat ``q``
     - ``396 + q``
     - DB1 rows 140 to 143

The reciprocals ``r_j`` are kept in 15 registers of 32 bits, and the
current step's ``w_i`` in 15 more.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Clock
     - Contents
   * - Front end
     - core_clk
     - input skid buffer and packet parser, output packer and skid buffer,
       triangular address generator
   * - Pivot unit
     - core_clk
     - one FMA, reciprocal seed, FACTOR sequencer, DB storage, ``v`` and
       ``g`` preparation for UPDATE
   * - Update array
     - core_clk
     - ``LANES`` FMA lanes (4 in the hardened block, 2 also legal),
       operand FIFOs, pass sequencer
   * - Bank interface
     - core_clk
     - five-way bank select, read mux and read register, channel write
       registers, hazard tracker, GR ports
   * - Sequencer
     - both
     - APB registers, job control, clock-domain crossings, done
       interrupt, memory BIST

Three lanes are not allowed, because a three-lane pass would take as long
as a two-lane one. Only control and valid flip-flops are reset. Datapath
registers have no reset, which keeps a gate out of every FMA stage.

Front end
---------

Every ``s_axis`` input goes into a pin register with no logic in front of
it. A beat that the parser cannot take at once moves on to a skid
register, so the input buffer holds two beats. ``s_axis_tready`` is a
flip-flop that does not look at ``s_axis_tvalid`` and counts the pin
register as full whenever it is high. The parser checks the header,
counts the payload beats into regions and indices and passes each beat
through one register stage (``ld_*``) to the pivot unit, which always
takes it, or to the bank interface, which needs two cycles for a gradient
beat. FACTOR starts no earlier than four cycles after the parser signals
the end of the packet, and only once neither unit has a load write
pending.

On the output side the bank interface issues one macro read for each data
beat while the output buffer gives credit. The data lands two cycles
later in a four-entry FIFO. The credit is registered and exact, because it
counts the reads in flight as well as the FIFO entries. The output
registers take the FIFO head with its padding lanes cleared by their
position in the triangle, or the status beat once the FIFO is empty and
no read is in flight. ``m_axis_tready`` enters no flip-flop of its own. It
drives the output registers' load enables through one mux level, and also
the FIFO pop, the credit count, the triangle position and the counters
that follow the transfer of the last beat, all of which the 555 ps budget
covers in sign-off's timing.

FACTOR schedule
---------------

The pivot unit updates every word that a step changes (dropped-block,
``y`` and coupling words below row ``j``) with a four-lane
read-modify-write job in a four-cycle frame. The word is read on phase 0,
its four lanes issue into the FMA one a cycle, and the result is written
back 14 cycles after the read, on phase 2. Reads of the operand that a
run of jobs shares go on phase 1, so the three kinds of access never meet
on the single-port macros. That shared operand (``H_dd[i][j]`` for the
words of a dropped-block row, or beat ``q`` of ``C[j]`` for the same beat
of every later row) is read once into a source register.

A job always writes a whole word. Lanes outside the step's update
(padding, finished columns and rows of ``m`` or more) are written back as
``fma(x, 1.0, -0.0)``, which returns ``x``. A subnormal ``x`` comes back
as a zero of its sign, which is how every FMA reads it anyway. The pivot
is also passed through the FMA (``fma(d, 1.0, -0.0)``) on its way to the
seed table. For ``m = 15`` FACTOR runs 2,775 jobs, which take 11,100
cycles, plus about 50 cycles a step for the pivot, its reciprocal and the
``w`` column.

Update pipeline and the L rule
------------------------------

In UPDATE the lanes visit the triangle words in address order, one word a
cycle with four lanes. Within column block ``k`` the row scalar
``C[j][i]`` changes every cycle and the vector ``v[4k .. 4k+3]`` stays
fixed, so the lanes need one coupling word every fourth cycle and one
``v`` word a block. The pivot unit prepares them on its own FMA and
streams them into two FIFOs in the update array ahead of use. After the
1,200 triangle words, each pass has a gradient tail of 48 GR words on
lanes 0 and 1.

The pivot unit sends two operand streams for each valid step. The vector
words (``v``, and ``g`` for the tail) are computed on its FMA with one
word in flight at a time. The scalars are the raw coupling words of
``C[j]`` and wait in a three-entry queue at the pivot unit's output. The
update array takes them into a vector FIFO of four words and a scalar
FIFO of eight. A pass starts only when the vector FIFO holds at least two
words and the scalar FIFO at least four, and from then on the FIFOs stay
ahead of the lanes. The passes of a job run back to back, one every 1,248
cycles (1,200 triangle words and 48 gradient words). The update phase of
a job of ``P`` passes takes ``1,248 P + 44`` cycles (18,764 for the
keyframe job), and ``2,448 P + 44`` with two lanes.

The read-to-write-back distance ``L`` of a Hessian word is counted from
the edge at which its bank samples the read to the edge at which it
samples the write:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Cycles
     - Ends at
   * - macro read and read mux
     - 1
     - the read register, which is the FMA's input rank
   * - FMA
     - S
     - the FMA result register
   * - write-back wire
     - 1
     - the channel write register at the foot of the bank's channel,
       driven directly by the last FMA stage over up to 140 um
   * - macro write
     - 1
     - the macro samples the write

So ``L = S + 3`` with four lanes. With two lanes the second half of a
word enters the FMA a cycle after the first, so ``L = S + 4``. ``L`` must
be at most 9, never a multiple of five, and odd with two lanes, because
two-lane reads issue only on even cycles. We use ``S = 6`` with four lanes
and ``S = 5`` with two, so ``L = 9`` in both builds. With ``L = 9`` the
write in any cycle goes to bank ``(w + 1) mod 5`` while the read goes to
bank ``w mod 5``, so a pass never stalls. A word is read again only in
the next pass, at least 1,248 cycles later.

``pass_cycles`` counts one pass from the cycle of its first Hessian read
to the cycle in which its last Hessian write-back is sampled, both
counted. With four lanes that is ``1,200 + L = 1,209`` cycles, within the
bound of 1,216 (1,200 plus fill). With two lanes the triangle reads issue
on even cycles, the last at cycle 2,398, so a pass takes
``2,399 + L = 2,408`` cycles, within 2,416. The gradient tail reads one GR
word every cycle in both builds. The power-virus run prints the largest
pass of its job as ``FIGURE pass_cycles N``, read from ``PERF_PASS``.
Every pass takes exactly this long, so after a job of ``P`` passes
``PERF_PASS`` reads 1,209 and ``PERF_UPDATE`` reads
``1,248 (P - 1) + 1,209`` with four lanes (18,681 for the keyframe job).
With two lanes the passes start 2,448 cycles apart, and the two registers
read 2,408 and ``2,448 (P - 1) + 2,408``.

Writes follow a fixed schedule and never stall. The hazard tracker
stalls a read that would meet a write on the same bank in the same cycle
or that names a word still in the write-back pipeline. That can happen
only at phase edges and under output back-pressure during UNLOAD. A
stalled read still reaches the macro, because the stall does not gate the
chip enable, and its data is discarded. The tracker checks the update
port and the unloader separately. The update array asserts that UPDATE
never stalls, and the testbench runs that assertion at both lane counts
(review finding R1).

Job timing
----------

The phases do not overlap, so no single-port macro is shared by two
units in one cycle. The table gives the performance registers read after
a keyframe job (``m = 15``, solver always ready).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Phase
     - Cycles
     - Notes
   * - LOAD
     - 1,652
     - 1,625 beats, one extra cycle for each gradient beat, and the wait
       for the last load writes
   * - FACTOR
     - 11,844 to 11,847
     - one FMA, word jobs and the pivot chain (section "FACTOR
       schedule"). Because the word jobs keep to a free-running
       four-cycle frame, FACTOR takes up to three cycles more depending
       on the cycle in which it starts
   * - UPDATE
     - 18,681
     - ``PERF_UPDATE``, from the first Hessian read to the last Hessian
       write-back, so a little less than the phase, which also holds
       each pass's gradient tail (section "Update pipeline and the L
       rule")
   * - UNLOAD
     - 1,255
     - 1,225 beats, a one-cycle gap before each of the 24 gradient beats,
       the read latency and the close of the status beat

With the whole UPDATE phase that is about 33,500 cycles, or 37.2 us a
keyframe job.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Notes
   * - core_clk
     - 1.111 ns
     - setup at SS 0.63 V 100 C, hold at SS and at FF 0.77 V 0 C
   * - apb_clk
     - 10 ns
     - asynchronous to core_clk
   * - both, in shift
     - 10 ns
     - each from its own port

Uncertainty is 33 ps for setup and 8 ps for hold in both modes, with 5%
on-chip variation on cells and nets and 10% on the macros, whose timing
view is typical only. The modes are ``func`` and ``shift``. In ``shift``
``test_mode`` is 1 by case analysis, and so is ``scan_en`` at the scan
flip-flops and the chain-end gates. The clock gates' ``SE`` pins are left
out, because OpenSTA would pass no rising edge through a gate whose test
enable is held.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Interface
     - Edge
     - Budget, each way
     - Driver and load
   * - load stream ``s_axis_*``
     - west
     - 500 ps on core_clk
     - BUFx2, 4 fF
   * - prior stream ``m_axis_*``
     - east
     - 555 ps on core_clk
     - BUFx2, 15 fF (across a channel)
   * - APB and ``irq_done``
     - south
     - 4.0 ns on apb_clk
     - BUFx2, 10 fF
   * - test ``scan_*``
     - south
     - 2.0 ns
     - BUFx2, 10 fF
   * - resets
     - south
     - bounded by set_max_delay
     -

Budgets count from the clock arrival at one reference register, the one
whose arrival is nearest the mean over all of the clock's registers
(macros excluded). Every
crossing between the clocks is bounded by a maximum delay of at most
1.0 ns with no hold check.

Reset is synchronous, because ASAP7 scan flip-flops have no asynchronous
reset. ``core_rst_n`` and ``apb_rst_n`` are asynchronous inputs, each
synchronized in its own domain by two flip-flops, and both clocks run
during any reset. The clock-gate wrapper ORs its domain's synchronized
reset into the enable, so a gated register still sees the reset (review
finding R4). While a domain is in reset its ports accept nothing:
``s_axis_tready`` and ``m_axis_tvalid`` are low for the core, and APB
accesses to core registers end with ``PSLVERR``. What each reset does
alone, and what the other domain sees, is given in *Alshain-MARG
interface*, section "Resets".

Each reset must be held for at least 8 apb_clk cycles (80 ns, 72
core_clk cycles). The longest thing a reset must clear is a register
handshake in flight: the APB side needs two cycles to see a core reset
through its synchronizer and up to five more to finish the handshake that
the core side answers with the error bit (review finding R5). The core
pipelines need at most 12 core cycles.

Both reset synchronizers have two stages, and each domain sees the other
domain's synchronized reset through one more synchronizer, so that it can
mask events and refuse accesses while the other side is in reset.

Register traffic between the domains uses a four-phase request and
acknowledge with held data. The core-side acknowledge, held data and
error bit are not cleared by a core reset while a request is pending, and
a request that meets a core reset is answered with the error bit, so
``PSLVERR`` and the data come from the same qualified capture. The APB
side holds address, write flag and write data in the ``xfer_hold_*``
registers for the whole handshake, and the core side holds the response.
Only ``BIST_CTRL.START`` is writable in the core domain, so a single bit
of write data crosses. The done
event also uses a four-phase handshake, the receiving side acts only on a
rising request, and events are masked while either side's synchronized
reset is seen, so a reset of one domain alone never raises ``irq_done``
(review finding R3). The job-done and BIST-done events each have their
own handshake. An event that arrives while its handshake is in progress
is sent when that handshake ends, and several such events merge into
one. Nothing else crosses between the domains.

Full scan uses 16 chains on core_clk and one on apb_clk, so no chain
mixes clocks. Plain flip-flops are swapped for SDFH cells after floorplan
and stitched by placement after global placement. No chain ends on a
synchronizer's first stage. ``test_mode`` blocks every macro write and
chip enable. Clock gates are ICG cells behind a wrapper, one for each
lane, the pivot datapath, the BIST engine and each stream buffer, with
their test enable on ``scan_en``. Each SRAM wrapper also gates its
macro's clock with the macro's chip enable, because the kit's abstract
charges clock-pin energy on every edge.

Memory BIST runs March C- on all eight macros at once. One operation a
cycle is broadcast to the collars of the seven 256x128 macros (rows 0 to
255), and the same operation goes to the GR collar while the row is below
64. ``bist_en`` stays high for the whole run, so the functional ports of
every macro are held off until it ends.

Main sizes and margins
----------------------

*FMA stage budget.* Of the 1,111 ps period, 33 ps go to uncertainty, up
to 80 ps to skew, about 55 ps to on-chip variation and about 90 ps to the
flip-flop's clock-to-output and setup at SS. About 0.83 ns of logic is
left for each of the six FMA stages (review finding R10). That is why
datapath registers carry no reset gate.

*Bank read path.* The macro's clock-to-output is 218 ps, or 240 ps with
the 10% derate of a typical-only view. Up to 80 um of wire and the
five-way read mux follow, ending in the read register, which leaves
several hundred picoseconds. The macros are clocked with the flip-flops,
and their 50 ps input hold is met by delay cells at the data inputs. We
first planned to clock each macro early enough to meet that hold, but the
skew limit counts every clock gate's CLK pin, and a macro's gate arrives
about 45 ps before its macro, so no early macro clock fits inside the
80 ps (flow 09 measured 386 ps with the gates moved up the tree).

*Die.* The macros take 10,065 um2 (seven of 16.72 x 84 um and one of
8.36 x 28 um). We first estimated 6,600 to 8,000 um2 of standard cells with
scan. The synthesis of the frozen RTL gives 9,452 um2, and with the scan
swap (762 um2) and taps (106 um2) the cells need about 10,320 um2. At 52%
utilization over the core less the 900 um2 keep-out, the core must be
39,203 um2. At aspect 1.3 with a 1.08 um margin, rounded up to whole
sites and rows, that is a core of 229.014 x 175.770 um and a die of
231.174 x 177.930 um (``flow/outline.py``). This outline was fixed at RTL
freeze.

Floorplan and clocking
----------------------

The die is a rectangle of aspect 1.3, wide side horizontal. The five HB
macros stand along the north edge from the west corner in R180 and MX
pairs, pin edge to pin edge, with a channel of about 14 um in each pair
and 4 um between backs. HB4 faces its own channel to the east, and the
row is about 134 um long. Mirrored about the horizontal axis, each macro
has its clock pin at the south end of the pin edge, beside the rows under
the HB row, so that its clock gate can stand next to it, and the read bus
in the north half of the edge. Each bank's write register sits at the
foot of its channel. DB0 and DB1, which see about one access in four cycles,
stand upright against the east edge just below the keep-out, both in R0
with a channel between them, so DB1's pins face DB0's back and DB0's
pins face the pivot unit (review finding R9). GR stands upright under the HB row
between the HB2/HB3 and HB4 channels, its pin edge facing west. Its M4 pins lie
96 nm apart, and turned to face the lanes they stood across M4's
preferred direction, where detailed routing stalled (flow 09).
The bank interface and update array sit under HB2 to HB4, where the read
buses, the write-back bus and the lanes meet. The pivot unit sits between
the HB row and the DB pair. The load stream pins are on the west edge
below HB0, the prior stream pins on the east edge below the DB pair, and
the rest on the south edge. Rows under 14 um beside a macro are blocked,
since they would get no tap.

A 30 x 30 um keep-out in the northeast corner is reserved for the SoC's
process and thermal monitor. It has a placement blockage, routing
blockages on M1 to M9 and no power grid. Signals may use M1 to M7, and
M8 and M9 carry only power. The router takes M2 to M7, since M1 holds the
cells' own pins and the rails.

The core_clk tree is built from a root between a VDD and a VSS bump site.
Skew across every core_clk sink, macros and clock gates included, must be
at most 80 ps. A gate above a subtree would see its CLK pin that
subtree's delay ahead of its own flip-flops, so before the tree is built
every clock gate is copied once for each cluster of up to 24 of its
flip-flops (ICGx8DC), and each cluster of ungated flip-flops gets a leaf
buffer. The tree builder then balances only these leaf drivers from the
clock ports, with no macro tree, and a macro's gate stands beside the
macro's clock pin. After the tree, a leaf driver whose sinks arrive more
than 62 ps ahead of the latest sink gets one buffer ahead of its input,
provided its own latest sink stays within the latest. Clock wires are
estimated on the layer they use. The clock cells are placed by the tree
builder and not from the drop map, so the drop at every clock buffer and
gate is judged on the routed layout instead.

Routing moves the arrivals again: a tree buffer whose net runs far gives
its far loads a slow edge. The ECO stage reads the routed clock from
extracted parasitics at SS. A tree buffer with more than 20 ps of wire
delay to a load gets a copy halfway to the loads beyond half that delay,
fed from its own input net, and takes those loads off its net. When no
buffer needs a copy, a leaf driver whose sinks arrive more than 70 ps
ahead of the latest sink gets a delay buffer ahead of its input, as after
the tree. The same stage then buffers bare ports and repairs slew and
capacitance (10% margin), setup and hold (10 ps margin each) on the
extracted view, and routes the changed nets again. The margins cover what
the new routes of those nets cost. The extraction gives every via the
platform's resistance, since the technology LEF gives the cut layers none,
and it then reads the same slack as sign-off.

Power grid and bump map
-----------------------

The grid has M1 and M2 rails, M5, M6 and M7 straps over cells and macros
(the macros' M4 pins joined by M4 to M5 vias), and wide M8 and M9 straps
run as near-solid meshes of alternating VDD and VSS. Bump sites lie on
the SoC's 50 um grid, VDD and VSS in a checkerboard that continues past
the die edges. The grid is anchored so that one site sits at the centre
of the keep-out. That site is a VDD site, carries the monitor's supply
and feeds nothing. Every other site feeds its rail through the block's
M9 straps under the part of its 16 um pad that lies inside the die, so
sites on the die edge feed too (review finding R7). On the
231.174 x 177.930 um die the site columns are at x = 16.2, 66.2, 116.2,
166.2 and 216.2 um and the rows at y = 12.9, 62.9, 112.9 and 162.9 um.
The site at (216.2, 162.9) um is the monitor's, which leaves nine VDD and
ten VSS feeds.

The static-drop limit is 3% per rail at 1.25 times power-virus power.
Static drop is linear in current, so sign-off holds 2.4% at the
workload's own power, and the 2% limit at clock buffers and clock gates
becomes 1.6%. A 256x128 macro draws 5 mW at one access per cycle. The
power virus makes a read and a write every cycle across the five HB
banks, 0.4 accesses a bank, so each 256x128 macro is charged 2.0 mW and
GR 2 mW, on top of its Liberty power. DB0 and DB1 stay below that rate in
a keyframe job, at 0.23 and 0.29 accesses a cycle in FACTOR and 0.19 and
0.08 in UPDATE. The power-virus activity is taken over the update passes
only, where every lane issues every cycle, and not averaged over the
whole job, whose other phases would dilute it to about half. The dense
zone under HB2 to HB4 and the missing VDD site above the DB pair are the
hot spots to watch (review finding R8).

Power virus
-----------

The power-virus run is a full keyframe job (``m = 15``) with every pass
running. Its dropped block is a random positive-definite matrix, and its
couplings, kept block and gradients have random signs and mantissas with
the widest exponent spread that keeps every intermediate value finite,
so that every pass runs and every word keeps toggling (review finding
R6). The run fails if any pass is skipped or any output value is not
finite. It prints ``pass_cycles``, the non-finite fraction of the output
and the start and end of the update phase, which bound the activity
window for power and IR.

Verification
------------

The reference model (``model/marg_model``) defines every output word. Its
own tests (``make model-test``, pytest over ``model/tests``) check the
FP32 arithmetic against exact fractions, the FMA vectors, the packet
format and the generated job vectors. The job vectors in ``tests/cases/``
are load packets with the prior packets that the model returns for them,
and the testbench streams them through the block.

The FMA and the reciprocal seed are tested on their own against a second,
exact model of the arithmetic rules, over the vector sets in
``tests/cases/fma`` (specials, zeros, ties, cancellation, overflow, tiny
results, range edges, the Newton step, the seed table and random full
range operands). Unit testbenches under ``tests/unit/`` cover the pivot
unit against the model's FACTOR, the update array and the hazard tracker,
both stream buffers, and the sequencer with its crossings, resets and
BIST. ``make unit-test`` runs all of them.

The top-level testbench in ``tb/`` was written from *Alshain-MARG
interface*. It drives only the ports, compares every prior beat with the
model's, checks the AXI4-Stream rules and the padding lanes on every
beat, and reads the job registers after its jobs. Sign-off's bench
group runs it on the RTL under Verilator, twelve runs by name:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - ``keyframe``
     - one job with ``m = 15`` and the solver always ready, with 15 passes
       expected, ``pass_cycles`` against its bound, ``PERF_FACTOR``
       against the low end of its range in section "Job timing" and
       ``CONFIG``
   * - ``landmarks``
     - small jobs back to back, random gaps from the builder and random
       ready from the solver
   * - ``backpressure``
     - long stalls on both streams at the phase edges (after the header,
       before ``tlast``, at the status beat) and patterned and random
       ready during unload
   * - ``errors``
     - bad tag, ``m = 0``, a reserved bit set, ``tlast`` on the header, an
       early and a missing ``tlast``, each followed by a good job, first
       one at a time and then back to back behind open jobs, and two
       header-only jobs whose second ``DONE`` must arrive after the first
       is cleared
   * - ``pivots``
     - zero pivots of both signs, negative, too large, infinite, NaN and
       subnormal pivots, and infinite couplings
   * - ``fullrange``
     - an unrestricted full-range job, checked against the model (review
       finding R6)
   * - ``padding``
     - the case of review finding R2 (``m = 1``, ``r = 0x3EAAAAAB``), in
       which a padding position and its mirror round differently
   * - ``exact``
     - an ``m = 4`` job of exact products with ties, exact zeros and deep
       cancellations in FACTOR and in every lane, which reach the sticky
       bit and the normalization shifts that random data leaves alone
   * - ``apb``
     - reset values, read-only and write-only registers, a 0 written to
       ``BIST_CTRL``, 24 bad addresses, the interrupt, BIST runs and
       refusals, a job during BIST, and 20 races between a header and a
       BIST request
   * - ``resets``
     - both resets at the minimum length from random traffic, each reset
       alone after one and two jobs, an access in the first cycle after a
       reset, resets in mid-load, in mid-unload and under output
       back-pressure, and a core reset in each apb_clk cycle of a register
       read and write
   * - ``power_virus``
     - the keyframe job of section "Power virus", with the ``STATUS.PHASE``
       order, the non-finite count and the update window
   * - ``corners``
     - an ``m = 1`` job with lane 0 sums that normalize by 45 and 47 places
       and ``v`` words that round up to 2^-126, then four ``m = 2`` jobs
       sent one on each phase of the FACTOR frame, all with pivots whose
       seed rests on a single carry of the seed adder

Sign-off also measures line and branch coverage of these runs and runs
mutants of the RTL against them. We ran its default draw and three more
(``--seed 2`` to ``4``). The mutants below change nothing at the ports in
legal operation, so the top-level testbench cannot catch them, and a unit
test looks inside the unit for each:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Mutant
     - Why the ports do not show it
     - Unit test
   * - BIST clock gate's test enable inverted, or its enable stuck open
     - the idle engine's registers drive nothing that is read, so only
       clock power changes
     - ``tb_marg_sequencer`` counts the gated clock's edges while idle, in
       a run and with ``scan_en`` high
   * - reset value of the BIST engine's drain flag
     - the flag is read only during a run, and every start clears it
     - ``tb_marg_sequencer`` reads the flag after each reset
   * - a lane's clock gate stuck open
     - a lane loads its operands on their own enables and its result is
       used only with a valid write, so only clock power changes
     - ``tb_update`` counts every lane's clock edges while a job loads
   * - a stuck bit or a wrong age of a flight word in the hazard tracker
     - the first unload lookup comes three cycles after the last update
       read has left the tracker's window, and reads of each kind rise
       strictly within a pass, so a shifted entry never matches
     - ``tb_hazard`` looks up a word in flight at each age with each bit
       set and cleared
   * - a stuck bit of the triangle address word, or a wrong word after
       the last one
     - the bank interface takes bank and row from its own counters and
       uses the word only to restart at 0
     - ``tb_tri_addr`` checks every output in every cycle over whole
       passes for six sizes
   * - the load counter's wrap value in the bank interface
     - the first beat of every packet selects the first place directly
     - ``tb_update`` checks that every place counter is back at bank 0,
       row 0 after a whole triangle
   * - an extra DGRAD update of lane 2 or 3 in FACTOR
     - it changes only ``y[i]`` for ``i >= m``, which nothing reads and
       every packet loads again
     - ``tb_marg_pivot`` checks that those entries are written back
       unchanged, in an ``m = 10`` job after an ``m = 15`` one
   * - the longest-pass compare of ``PERF_PASS`` stuck true
     - with four lanes every pass takes exactly ``pass_cycles``
     - ``tb_job_ctrl`` runs passes of unequal length, the longest first
   * - bit 20 of the UPDATE span counter stuck at 0
     - an UPDATE span is at most about 18,700 cycles
     - ``tb_job_ctrl`` runs a span of 1,049,429 cycles

One more survivor, bit 0 of the shift amount inverted in the FMA's
``shift_raw > 97`` compare, is equivalent: ``x > 97`` equals ``x >= 98``,
and 98 is even, so ``x`` and ``x`` with bit 0 inverted always compare
alike. ``tests/equiv/equiv.py`` (``make unit-equiv``, in CI) proves it on
the FMA's RTL: with the registers of the FMA and its mutant cut open, a SAT
proof finds no shared state and inputs that give different outputs or next
state. Its bad input, bit 1 inverted, gives a counterexample with an amount
of 96.

Another, bit 2 of ``beat_next`` stuck at 1 where the pivot's DROP jobs
hand over to DGRAD, is equivalent as well. In the DGRAD region the pivot
reads only bits 1 and 0 of ``beat``, and it clears ``beat`` when it leaves
the region, so bits 4 to 2 are never read there. Sign-off sets this mutant
aside when its analysis finishes in time and counts it as a survivor when
it does not. ``tests/equiv/equiv.py`` proves it: a miter of the pivot unit
and its mutant, with shared inputs and the FMA, seed table and clock gate
cut out, keeps every output pair equal in every cycle from any start state
that the two copies share. SBY proves by k-induction an invariant that
holds every register pair equal but ``beat``, and the mutant's ``beat``
equal to the original's or, in the DGRAD region, 4 more. Its bad input,
bit 0 of that value stuck at 1, gives a counterexample in which
``db_addr`` differs five cycles from the shared start. The proof writes the
registers behind the unit's clock gate as enabled registers on the unit's
clock, which load alike at every rising edge. Both proofs take undefined
values as 0 in both copies.

The ``mutants`` targets of ``tests/unit/sequencer``, ``tests/unit/update``,
``tests/unit/pivot`` and ``tests/unit/job_ctrl`` apply these mutants to
copies of the RTL and show that the unit tests fail on each. CI runs them
(``make unit-mutants``), and each script fails when a mutant survives.

The two-lane build is checked with the keyframe job by ``make
bench-lanes2`` (``tests/lanes2``), outside sign-off. Scan shift, unknown
values after reset and the targets that sign-off does not measure have
their own scripts (*Alshain-MARG own sign-off scripts*). What ran and what
it gave is kept with the runs.


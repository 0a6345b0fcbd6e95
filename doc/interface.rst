Alshain-MARG interface
======================

The block takes one marginalization job at a time as a packet on the
Hessian load stream and returns the prior as a packet on the prior output
stream. Software configures and observes it over APB, and is told of
finished jobs by ``irq_done``. This document gives everything that is
seen at the ports and registers. The algorithm and arithmetic are in
*Alshain-MARG specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - load stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - load stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a load packet
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - load stream ready
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - prior stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - prior stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last beat of a prior packet (the status beat)
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - prior stream ready
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB controls
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer error
   * - ``irq_done``
     - out
     - 1
     - apb
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, blocks every macro chip enable and write
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     -
     - scan chains 0 to 15 on ``core_clk``, chain 16 on ``apb_clk``

Both streams are AXI4-Stream with ``tdata``, ``tvalid``, ``tready`` and
``tlast``. A beat transfers at a rising edge of ``core_clk`` where
``tvalid`` and ``tready`` are both high. Once ``m_axis_tvalid`` is high it
stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the
beat transfers. The block follows the same rule as a slave and accepts
beats whose ``tvalid`` is withdrawn early, though a builder must not do
that. Every stream and APB output comes from a flip-flop. Every stream
input goes straight into a flip-flop, except ``m_axis_tready``, which
drives the load enables of the output registers directly, because a
registered ready cannot tell the output registers in time whether the
beat they hold has transferred. The same signal also pops the output
FIFO and advances the credit and beat-position counters.

A 128-bit beat carries four FP32 values. Value ``l`` (lane ``l``, 0 to 3)
is in bits ``32*l+31`` to ``32*l``.

Load packet
-----------

A job is one packet. ``m`` is the number of dropped states (1 to 15).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Beats (from 0)
     - Count
     - Contents
   * - 0
     - 1
     - header
   * - 1 to 1200
     - 1,200
     - kept triangle ``H_kk``, words 0 to 1199
   * - 1201 to 1224
     - 24
     - kept gradient ``b_k``, beat ``p`` holds ``b[4p+l]`` in lane ``l``
   * - 1225 to 1260
     - 36
     - dropped block ``H_dd``, words 0 to 35
   * - 1261 to 1264
     - 4
     - dropped gradient ``y``, beat ``q`` holds ``y[4q+l]``
   * - 1265 to 1264 + 24m
     - 24m
     - coupling rows: row ``j`` beat ``q`` holds ``C[j][4q+l]``, the
       coupling of dropped state ``j`` with kept state ``4q+l``

``tlast`` is set on beat 1264 + 24m and on no other beat, so a packet has
1265 + 24m beats (1,289 for m = 1, 1,625 for m = 15).

The kept triangle is stored in column blocks of four. Word ``(i, k)``
holds ``H[i][4k+l]`` in lane ``l``, for column block ``k`` from 0 to 23
and row ``i`` from ``4k`` to 95. Its word address is

.. math:: w(i, k) = \sum_{k' < k} (96 - 4k') + (i - 4k)

so the words run down column block 0 (rows 0 to 95, words 0 to 95), then
column block 1 (rows 4 to 95, words 96 to 187), and so on to word 1199.
Lanes with ``4k+l > i`` lie above the diagonal and are padding. The
dropped block uses the same layout for 15 rows: word ``(i, k)`` for ``k``
from 0 to 3 and ``i`` from ``4k`` to 14, 36 words, with lane 3 of column
block 3 always padding. Padding, dropped-block entries with a row or
column of ``m`` or more, and ``y[m]`` to ``y[15]`` are not read, so any
value may stand there. Every bit of the header is checked.

Header beat:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Rule
   * - 3:0
     - ``m``
     - 1 to 15
   * - 15:4
     - reserved
     - zero
   * - 31:16
     - ``job_id``
     - any value, returned in the status beat
   * - 63:32
     - tag
     - ``0x4D415247``
   * - 127:64
     - reserved
     - zero

A header that breaks any rule is a header error.

Prior packet
------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Beats (from 0)
     - Count
     - Contents
   * - 0 to 1199
     - 1,200
     - prior triangle, words 0 to 1199 in the layout above, padding
       lanes sent as +0.0 (``0x00000000``)
   * - 1200 to 1223
     - 24
     - prior gradient, beat ``p`` holds ``b'[4p+l]``
   * - 1224
     - 1
     - status beat, with ``tlast``

When the load packet had a header or framing error the prior packet is
the status beat alone, with ``tlast``.

Status beat:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``m``
     - ``m`` of the header (as received, also on a header error)
   * - 7:4
     - reserved
     - zero
   * - 8
     - ``prior_valid``
     - the packet holds a prior
   * - 9
     - ``pivot_error``
     - at least one pivot was invalid and its step was skipped
   * - 10
     - ``header_error``
     - the header broke a rule
   * - 11
     - ``framing_error``
     - ``tlast`` came early or was missing at the expected last beat
   * - 15:12
     - reserved
     - zero
   * - 31:16
     - ``job_id``
     - ``job_id`` of the header (as received)
   * - 35:32
     - ``pivot_index``
     - index ``j`` of the first invalid pivot, zero when there is none
   * - 47:36
     - reserved
     - zero
   * - 62:48
     - ``steps``
     - bit ``j`` set when step ``j`` was applied (a valid pivot below
       ``m``)
   * - 95:63
     - reserved
     - zero
   * - 127:96
     - tag
     - ``0x4D415247``

Packet errors
-------------

A header error or framing error ends the job without a prior. The block
drains the load packet up to and including its ``tlast`` beat, discarding
it, and then sends the status beat alone. A framing error is either
``tlast`` on a beat before beat 1264 + 24m (this includes ``tlast`` on a
good header) or a missing ``tlast`` on beat 1264 + 24m. In the second case
the drain goes on to the next beat with ``tlast``. A header error sets
``header_error`` alone, wherever the packet's ``tlast`` falls. An invalid
pivot is not a packet error: the job completes and the prior has
``pivot_error`` set.

Job sequence and throughput
---------------------------

The block accepts a header only when no job is open. A job opens when its
header is taken from the input buffer. It closes at the first ``core_clk``
edge after the one at which its status beat transfers. ``STATUS.PHASE``
returns to idle at that edge, and a waiting header can be taken in the
cycle that it starts. Meanwhile ``s_axis_tready`` stays high only while
the input buffer (two beats) has room, so up to two beats of the next
packet can be accepted early and wait. While the buffer holds one beat
that cannot move on, ``s_axis_tready`` alternates high and low until a
second beat arrives. ``s_axis_tready`` also drops every other cycle during
the 24 kept-gradient beats, because each of them fills two register-file
words. A builder that sends at full rate to an idle block sees
``s_axis_tready`` low in 23 cycles, so the last beat transfers
1,287 + 24m cycles after the header (1,647 for m = 15). On the output
side ``m_axis_tvalid`` is low for one cycle before each of the 24
prior-gradient beats, because each of them takes two register-file
reads, and a full prior takes 1,249 cycles. Apart from that, the load
stream is accepted at one beat a cycle and the prior is sent at one beat
a cycle while ``m_axis_tready`` is high.
Phase lengths for a keyframe job are given in *Alshain-MARG
specification*, section "Job timing".

APB
---

The APB slave follows AMBA APB with ``PREADY`` and ``PSLVERR``. Addresses
are byte addresses of 32-bit registers. Registers in the APB domain answer
without wait states. Registers in the core domain answer after a
handshake across the clock domains, which adds four wait states, so such
a transfer takes six ``apb_clk`` cycles from its setup phase. An access
to an address not in the table below, or with ``apb_paddr[1:0]`` not
zero, ends without wait states with ``PSLVERR`` high, reads zero and
writes nothing. A write to a read-only register is ignored and ends
without an error.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 58

   * - Offset
     - Register
     - Domain
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - apb
     - RO
     - ``0x4D415247``
   * - 0x004
     - ``CONFIG``
     - apb
     - RO
     - [3:0] lanes, [7:4] FMA stages (6, or 5 in the two-lane build),
       [11:8] largest ``m`` (15)
   * - 0x010
     - ``IRQ_STATUS``
     - apb
     - W1C
     - [0] ``DONE``: a job finished. [1] ``BIST_DONE``: a BIST run
       finished. A bit is set by the fourth ``apb_clk`` edge after its
       event (the transfer of the status beat, or the edge at which
       ``STATUS.PHASE`` leaves BIST), and within 12 ``apb_clk`` cycles
       when an earlier event of the same kind is still crossing
   * - 0x014
     - ``IRQ_ENABLE``
     - apb
     - RW
     - [0] ``DONE``, [1] ``BIST_DONE``; ``irq_done`` is high while any
       enabled status bit is set
   * - 0x020
     - ``STATUS``
     - core
     - RO
     - [0] ``JOB_OPEN``, [1] ``BIST_BUSY``, [6:4] ``PHASE`` (0 idle, 1 load,
       2 factor, 3 update, 4 unload, 5 drain, 6 BIST), [31:16]
       ``JOB_COUNT``, jobs finished since core reset, wrapping. After a
       header or framing error ``PHASE`` shows 5 (drain) until the job
       closes, also while its status beat waits
   * - 0x024
     - ``JOB_STATUS``
     - core
     - RO
     - bits 31:0 of the last job's status beat
   * - 0x028
     - ``JOB_STEPS``
     - core
     - RO
     - bits 63:32 of the last job's status beat
   * - 0x030
     - ``BIST_CTRL``
     - core
     - WO
     - [0] ``START``: writing 1 requests a BIST run and writing 0 does
       nothing; reads zero
   * - 0x034
     - ``BIST_STATUS``
     - core
     - RO
     - [0] ``DONE``: a BIST run has finished since core reset. [1]
       ``PASS``: the last run found no fault. [2] ``REFUSED``: the last
       request was refused. [15:8] ``FAIL``: one bit a macro, HB0 to HB4
       in bits 8 to 12, DB0 and DB1 in 13 and 14, GR in 15
   * - 0x040
     - ``PERF_LOAD``
     - core
     - RO
     - cycles of the last job in which ``STATUS.PHASE`` showed load
   * - 0x044
     - ``PERF_FACTOR``
     - core
     - RO
     - cycles of the last job in which ``STATUS.PHASE`` showed factor
   * - 0x048
     - ``PERF_UPDATE``
     - core
     - RO
     - cycles of the last job's update phase, from the first Hessian read
       of its first pass to the last Hessian write-back of its last pass
       (the gradient tail that follows is not counted)
   * - 0x04C
     - ``PERF_UNLOAD``
     - core
     - RO
     - cycles of the last job in which ``STATUS.PHASE`` showed unload,
       up to and including the cycle after its status beat transferred.
       ``m_axis_tvalid`` first rises in the sixth of these cycles, so
       ``PERF_UNLOAD`` is 6 more than the cycles from the first cycle with
       ``m_axis_tvalid`` high to the transfer of the status beat, both
       counted (1,249 + 6 = 1,255 with a solver that is always ready)
   * - 0x050
     - ``PERF_PASS``
     - core
     - RO
     - the longest update pass of the last job, in cycles from its first
       Hessian read to its last Hessian write-back, both counted
   * - 0x054
     - ``PERF_PASSES``
     - core
     - RO
     - update passes run in the last job

Bits outside the listed fields read zero. Every register reads zero
after its domain's reset, except ``ID`` and ``CONFIG``. ``JOB_STATUS``,
``JOB_STEPS``, the performance registers and ``STATUS.JOB_COUNT`` change
together, at the second ``core_clk`` edge after the edge at which the
job's status beat transfers. Until then they describe the job before.

A job with a header or framing error sets only ``PERF_LOAD``, to the
cycles it spent in load before the error was found. For a framing error
that is the difference between the cycles in which the header and the
beat that shows the error leave the input buffer. It is zero when the
header itself broke a rule or carried ``tlast``. The other performance
registers read zero after such a job. A job in which every pivot was
invalid runs no pass, so ``PERF_UPDATE``, ``PERF_PASS`` and
``PERF_PASSES`` read zero after it.

Memory BIST
-----------

A BIST run tests all eight macros at once with March C- (six march
elements, ten operations a word) on a checkerboard background
(``0x5555...`` and its inverse) and takes about 2,600 ``core_clk``
cycles. Writing ``BIST_CTRL.START`` sends a request to the core domain,
where it is accepted only if no job is open, no header is being taken in
that cycle and no BIST is running. Otherwise it is refused: ``REFUSED`` is
set and nothing else changes. An accepted request clears ``REFUSED``,
``PASS`` and ``FAIL``. ``s_axis_tready`` is low from the second
``core_clk`` cycle after acceptance until one cycle after
``STATUS.PHASE`` leaves BIST, so a beat offered in the cycle after
acceptance can still be taken. That beat and any beats already in the
input buffer wait there until the run ends. At the
end of the run ``DONE``, ``PASS`` and ``FAIL`` are set together and
``IRQ_STATUS.BIST_DONE`` follows. A BIST run leaves the macros' contents
undefined, which does not matter, because every job loads all the words
it reads.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A header reaches the parser in the same ``core_clk`` cycle as an
       accepted-looking BIST request
     - The job wins: the header is taken, the job opens and the request is
       refused.
   * - BIST request while a job is open or a BIST runs
     - Refused (``REFUSED`` set); the job or run goes on unchanged.
   * - A load packet arrives during BIST
     - It waits: ``s_axis_tready`` is low until the run ends.
   * - APB write of 1 to an ``IRQ_STATUS`` bit in the same ``apb_clk``
       cycle as the hardware sets that bit
     - The set wins and the bit stays set, so no event is lost.
   * - APB write to ``IRQ_ENABLE`` while a status bit is set
     - ``irq_done`` follows the new enable from the next cycle.
   * - Back-pressure on the prior stream
     - Reading from the macros stops while the output buffer is full and
       resumes where it stopped. No data is lost or repeated.
   * - Back-pressure at a phase edge (load end, unload start, the gap
       between jobs)
     - The next header waits in the input buffer until the open job's
       status beat transfers. Reads that would meet a write still in the
       write-back pipeline wait in the hazard tracker.
   * - An APB access to a core-domain register while the core domain is
       in reset
     - Ends with ``PSLVERR`` high, without wait states, and reads zero.
       The APB side sees the core reset through a two-stage synchronizer,
       two or three ``apb_clk`` edges late at both ends. An access whose
       setup phase ends on the first or second ``apb_clk`` edge after
       ``core_rst_n`` falls still takes the handshake. From the fourth
       edge after the fall up to the second edge after the rise it ends
       with ``PSLVERR`` at once, and from the fourth edge after the rise
       it completes normally. On the third edge after either it may go
       either way.
   * - Core reset asserted during an APB access to a core-domain register
     - If the core had not yet answered, the access ends with
       ``PSLVERR`` high and reads zero. A write may have taken effect
       before the reset, and never takes effect after it. If the core had
       answered, the access ends normally with the data read before the
       reset.

Resets
------

Each reset is asynchronous at its port and synchronized in its own domain
(two stages), and then acts synchronously. Both clocks must run during
any reset. Each reset must be held low for at least 8 ``apb_clk`` cycles
(80 ns, 72 ``core_clk`` cycles). That covers both synchronizers, one
register handshake in flight and every pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect in its own domain
     - What the other domain sees
   * - ``core_rst_n`` alone
     - The open job and any BIST run are abandoned. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low from the third ``core_clk`` edge after
       ``core_rst_n`` falls (two synchronizer stages and the register)
       until the third edge after it rises, at which ``s_axis_tready``
       rises. Core registers return to zero. After the reset the parser
       expects a header, and the prior stream has no open packet: a
       packet cut by the reset is not continued.
     - APB-domain registers keep their values and ``irq_done`` does not
       rise. Accesses to core registers end with ``PSLVERR`` during the
       reset.
   * - ``apb_rst_n`` alone
     - APB-domain registers return to zero and ``irq_done`` falls. An
       access in progress, or one whose setup phase falls in the reset,
       is held with ``PREADY`` low and decoded afresh in its first cycle
       after the reset, so it completes if the master still holds it. A
       write to ``BIST_CTRL`` cut this way can reach the core twice.
     - The core goes on with its job. A job or BIST run that finishes
       while the APB side is in reset sets no ``IRQ_STATUS`` bit.
   * - Both together
     - Both of the above.
     -

Because a packet cut by a core reset is not continued, ``core_rst_n``
must also reset the builder's stream master and the solver's stream
slave. Both then discard the open packet, and traffic restarts with a
header. A ``DONE`` event is never raised by a reset of either domain
alone. A job that ends within about two ``apb_clk`` cycles before a core
reset may set no ``DONE``, since the reset clears its event before the
APB side takes it, and ``JOB_STATUS`` returns to zero with the reset.

Integration
-----------

Pin edges, budgets, clocks and resets as the SoC sees them are in
*Alshain-MARG integration notes*.

#################################################
Shirebrook-PDCP receive reorder engine: interface
#################################################

.. sectnum::
   :depth: 1
   :suffix: .

=====
Ports
=====

The block ``pdcp_rx_reorder`` has four descriptor streams on ``clk``, the
register ring on ``ring_clk`` and the test ports. Every port is a scalar or a
packed vector. A reset value applies from the assertion of the port's reset
until the end of the reset, and for the core outputs until the end of the init
sequence. The following table lists the ports.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 12 46

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 0.900 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     -
     - Ingress descriptor valid
   * - ``in_data``
     - in
     - 96
     - ``clk``
     -
     - Ingress descriptor (section `Streams`_)
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The block takes the descriptor
   * - ``upd_valid``
     - out
     - 1
     - ``clk``
     - 0
     - RX_DELIV update valid
   * - ``upd_data``
     - out
     - 41
     - ``clk``
     - not reset
     - {RX_DELIV[31:0], bearer[8:0]}
   * - ``upd_ready``
     - in
     - 1
     - ``clk``
     -
     - The packet engine takes the update
   * - ``dlv_valid``
     - out
     - 1
     - ``clk``
     - 0
     - Delivery valid
   * - ``dlv_data``
     - out
     - 96
     - ``clk``
     - not reset
     - Delivered descriptor, as it arrived
   * - ``dlv_ready``
     - in
     - 1
     - ``clk``
     -
     - The delivery is taken
   * - ``rel_valid``
     - out
     - 1
     - ``clk``
     - 0
     - Release valid
   * - ``rel_data``
     - out
     - 32
     - ``clk``
     - not reset
     - Buffer handle returned to the buffer manager
   * - ``rel_ready``
     - in
     - 1
     - ``clk``
     -
     - The release is taken
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Register ring clock, 5.000 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
     - Ring byte valid, from the west
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     -
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 0
     - Ring byte valid, to the east
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 0x00
     - Ring byte, 0x00 while ``ring_out_valid`` is low
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Scan shift clock, 10.000 ns, used only when ``test_mode`` is 1
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan enable, also the test enable of every clock gate, 0 in func
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Selects ``scan_clk`` in both domains and bypasses the reset
       synchronizers, 0 in func
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     -
     - Scan chain inputs, one bit a chain
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - not reset
     - Scan chain outputs, one bit a chain

Every output is driven by a flop. The core output valids and ``in_ready``
also pass an AND with the synchronized core reset, so they fall at once when
``rst_n`` is asserted. ``test_mode`` and ``scan_en`` change only while both
resets are asserted.

=======
Streams
=======

1. Handshake
============

Each stream uses valid and ready. A transfer takes place on a rising edge of
``clk`` at which both are high. Once valid is high it stays high, with its data
unchanged, until the transfer. The block keeps this rule on its outputs and
expects it on ``in_*``. Ready may rise and fall at any time, and no valid waits
for ready. No transfer takes place on ``in_*`` while the core is in reset or in
its init sequence, because ``in_ready`` is low then, and no output valid is
high.

2. Descriptor
=============

The descriptor on ``in_data`` and ``dlv_data`` has the following fields.

=============== ========== ======= ===================================
Field           Bits       Width   Meaning
=============== ========== ======= ===================================
bearer          [8:0]      9       data radio bearer, 0 to 511
COUNT           [40:9]     32      COUNT, reconstructed
handle          [72:41]    32      buffer handle
length          [88:73]    16      PDU length
flags           [95:89]    7       passed through unchanged
=============== ========== ======= ===================================

A delivery carries the descriptor exactly as it was accepted. ``upd_data``
holds the bearer in [8:0] and its new RX_DELIV in [40:9]. ``rel_data`` holds
the handle of a PDU that is not delivered.

=========
Behaviour
=========

Every accepted descriptor is handled by the reordering rules of section
Reordering rules of the Specification, and t-Reordering by its section
t-Reordering. The following observable facts complete those rules.

* Every accepted handle leaves exactly once, on ``dlv_*`` or on ``rel_*``,
  unless a core reset drops it while it is stored.
* A direct delivery is transferred seven cycles after its PDU at the
  earliest, with every ready high.
* An early PDU is released as overflow when its bearer holds ``limit`` PDUs
  or when the node pool is empty. The pool holds 4,096 nodes. A node counts as
  in use from the S3 of the PDU that takes it until shortly after the PDU
  leaves, so near a full pool an early PDU may be stored or overflowed, and
  both are correct.
* A duplicate of a stored PDU that arrives at the limit or with the pool empty
  is counted as overflow, not as a duplicate.
* The timer of a bearer starts at the tick when the operation that starts it
  passes the pipeline. With every ready high that is within 1,024 cycles of
  the acceptance of the PDU that caused it, including the run that the PDU
  may start. The expiry is taken no earlier than the tick at which the
  deadline is reached. Every PDU of the bearer accepted before that tick
  takes effect before the expiry, and the expiry is taken within 8,192
  ``clk`` cycles after the later of that tick and the S0 of the last such
  PDU, unless the bearer is busy then, in which case it is taken on a later
  sweep, or unless it waits for an entry of the release engine's run queue,
  as the next items give. PDUs of the bearer accepted from that tick on
  neither stop nor delay the expiry, however many arrive. One exception
  holds for an expiry taken three ticks or more after its deadline's tick: a
  PDU of its bearer that has then waited in the block for three ticks or
  more goes first, whenever it was accepted.
* An expiry takes an entry of the run queue while two of its eight entries
  are free. It takes the last free entry only where the run that entered the
  queue last was not an expiry's, so after each run that a PDU or a flush
  starts, one expiry may take the last entry, and the next goes to the PDUs
  again.
* While ``dlv_ready`` is low, expiries are taken until 11 runs wait in the
  block for the stream, or 12 where the last entry goes to an expiry, and
  later ones wait. With every ready high, an expiry is taken within
  N = 234,711 ``clk`` cycles of the later of its deadline and the rise of
  ``dlv_ready``, provided that its bearer is not busy when it is taken, that
  no PDU that goes first by the item above waits in the block then, and that
  the hold plus N stays below 2\ :sup:`15` ticks. A PDU that fills the
  gap at the head of its bearer's list starts a run, which may go ahead of a
  waiting expiry, and N allows for such runs. Section t-Reordering of the
  Specification derives N and gives an estimate, not a bound, for runs of
  several PDUs, 16,384 cycles at most where no PDU accepted after the rise
  starts a run.
* The waiting expiries of the even bearers, and those of the odd bearers, are
  each taken in ascending bearer order from the bearer at which the timer
  scan stopped, wrapping once. An expiry whose bearer is busy when it is
  taken is raised again on the next sweep, after the bearers that follow it.
* With ``in_valid`` and every ready high, ``in_ready`` is low for at most
  L = 1,457 cycles in a row, where no replayed PDU starts a run or a walk and
  no flush starts a run meanwhile and the block's replay queue has room. L
  exceeds the target of 1,024 cycles where runs deliver more than 39 PDUs.
  Replayed PDUs that start runs raise the bound to 22,513 cycles, and each
  flush that starts a run meanwhile adds up to 672 cycles, so flushes of
  bearers with stored PDUs sent back to back keep ``in_ready`` low for as long
  as they go on.
* While expiries wait, the block takes at least one descriptor every four
  cycles between such stalls where the PDUs it takes start no runs and do not
  park, one every eight where each parks once, and one in L cycles where they
  start runs.
* A bearer's ``armed`` bit is set when its timer starts and cleared when it
  stops, when its expiry is taken, and by a ``BEARER_RX_DELIV`` write or a
  flush. ``BEARER_STATUS`` therefore shows ``armed`` equal to the running
  bit.

On the sustained workload of section Budgets of the Specification the block
accepts and delivers at least 800 descriptors per 1,000 cycles, on average
over the measurement window, on the workload and on its shuffled form.

=========
Registers
=========

1. Access
=========

Registers are reached by frames on the register ring (section `Register
ring`_). Each access is one aligned 32-bit word at a byte address. Accesses
are taken one at a time. An access to a global register completes in a few
``clk`` cycles. An access to a per-bearer register (``BEARER_CFG``,
``BEARER_RX_DELIV``, ``BEARER_STATUS``, ``BEARER_FLUSH``) acts on the bearer
in ``BEARER_SEL`` and passes through the state pipeline as one operation,
between two operations of that bearer. While the bearer has a list operation
in flight, a write or a flush waits inside the block and completes after that
operation. A read does not wait. It gives the state that the last operation
left, so ``BEARER_STATUS`` shows busy, ``stored`` still counts the PDUs of a
run in flight, and RX_DELIV does not yet include the run's deliveries.

2. Register map
===============

Counters count from 0 after a core reset and wrap at 2\ :sup:`32`. Every
register resets with ``rst_n`` only. The following table gives the registers.

.. list-table::
   :header-rows: 1
   :widths: 14 20 7 14 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5044_0100
     - Block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x0000_0003
     - [0] init done, [1] core ready. No access is served before init ends,
       so a read always gives 3.
   * - 0x0008
     - ``TICK_PRESCALE``
     - RW
     - 0x0000_1000
     - [15:0] ``clk`` cycles a tick. A value below 4,096 acts and reads back
       as 4,096.
   * - 0x000C
     - ``TICK``
     - RO
     - 0x0000_0000
     - [15:0] current tick, counting from 0 at the end of the core reset,
       two cycles after ``rst_n`` rises, once every ``TICK_PRESCALE`` cycles
   * - 0x0010 + 4k, k = 0 to 7
     - ``DURATION_k``
     - RW
     - 0, 1, 2, 4, 8, 16, 32, 64
     - [14:0] t-Reordering duration of select k, in ticks
   * - 0x0040
     - ``BEARER_SEL``
     - RW
     - 0x0000_0000
     - [8:0] bearer of the per-bearer registers
   * - 0x0044
     - ``BEARER_CFG``
     - RW
     - 0x0000_03FF
     - [0] enable, [6:1] limit − 1, [9:7] duration select
   * - 0x0048
     - ``BEARER_RX_DELIV``
     - RW
     - 0x0000_0000
     - Read gives RX_DELIV. A write sets RX_DELIV and RX_NEXT to the value
       and stops the timer, only when the list is empty.
   * - 0x004C
     - ``BEARER_STATUS``
     - RO
     - 0x0000_0000
     - [6:0] stored PDUs, [7] timer running, [8] busy, [9] armed
   * - 0x0050
     - ``BEARER_FLUSH``
     - WO
     -
     - Any write flushes the bearer
   * - 0x0080
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - ``in_*`` transfers
   * - 0x0084
     - ``CNT_DELIVERED``
     - RO
     - 0
     - ``dlv_*`` transfers
   * - 0x0088
     - ``CNT_RELEASED``
     - RO
     - 0
     - ``rel_*`` transfers, flushes included
   * - 0x008C
     - ``CNT_DISCARDED``
     - RO
     - 0
     - PDUs of a disabled bearer, below RX_DELIV or outside the window
   * - 0x0090
     - ``CNT_DUPLICATES``
     - RO
     - 0
     - Duplicates found by an insert
   * - 0x0094
     - ``CNT_OVERFLOW``
     - RO
     - 0
     - Early PDUs released at the limit or with the pool empty
   * - 0x0098
     - ``CNT_EXPIRIES``
     - RO
     - 0
     - Expiries taken
   * - 0x009C
     - ``MAX_SEARCH_READS``
     - RO
     - 0
     - Most node reads of one insert's search since reset
   * - 0x00A0
     - ``MAX_REMARK_READS``
     - RO
     - 0
     - Most node reads of one insert's skip re-mark since reset

Bits not listed read as 0 and are ignored on write. ``BEARER_CFG`` of every
bearer resets to enable 1, limit 64 and duration select 7.

3. Per-bearer writes
====================

A write of ``BEARER_CFG`` takes effect from the next operation of the bearer.
Disabling a bearer discards its later PDUs (rule 1) but leaves its list and
its timer as they are, so an expiry still delivers the stored PDUs. A new
limit below the stored count keeps the stored PDUs. A new duration select
applies from the next timer start.

A write of ``BEARER_RX_DELIV`` with an empty list sets RX_DELIV = RX_NEXT =
the value, stops the timer, clears ``armed`` and publishes {value, bearer} on
the update stream. With a stored PDU it changes nothing and ends with status
0x01.

A write of ``BEARER_FLUSH`` releases every stored handle of the bearer on the
release stream, empties its list, stops its timer, clears ``armed`` and sets
RX_NEXT = RX_DELIV. It publishes no update. A flush of an empty list only
stops the timer and sets RX_NEXT = RX_DELIV.

4. Status
=========

Every access ends with one of the following status codes in its response.

========= ===============================================================
Status    Meaning
========= ===============================================================
0x00      Done
0x01      Address not mapped or not aligned, a write of a read-only or a
          read of a write-only register, or a ``BEARER_RX_DELIV`` write with
          a stored PDU. Nothing changes and the data is 0.
0x02      Aborted, because core-ready was low when the access started or fell
          while it waited. The data is 0.
0x03      Command other than read or write, or a frame of the wrong length.
          Nothing is accessed.
========= ===============================================================

=============
Register ring
=============

1. Frames
=========

The ring carries one byte a ``ring_clk`` cycle with a valid bit. A frame is a
run of consecutive valid bytes, and frames are separated by at least one idle
cycle. Only one frame is on the ring at a time, because the controller sends
the next request only after the response to the previous one has come back.

A read request has bytes 0 to 3 and a write bytes 0 to 7. The following table
gives a request frame.

======= ===================================================================
Byte    Content
======= ===================================================================
0       Hop count, [7] = 0, [6:0] hops to go
1       Command, 0x01 read or 0x02 write
2       Address [15:8]
3       Address [7:0]
4 to 7  Write data [31:24], [23:16], [15:8], [7:0]
======= ===================================================================

The following table gives a response frame, six bytes in all.

======= ===================================================================
Byte    Content
======= ===================================================================
0       0x80
1       Status (section `Registers`_)
2 to 5  Read data [31:24], [23:16], [15:8], [7:0], 0 for a write
======= ===================================================================

2. Addressing and forwarding
============================

A node is addressed by its position on the ring, so no strap is needed. A
request with a hop count above 0 leaves on ``ring_out_*`` with the count less
one. A request with hop count 0 is taken, and the node sends its response in
its place once the access is done. A frame whose byte 0 has bit 7 set is the
response of a node upstream and leaves unchanged. Every forwarded byte leaves
two ``ring_clk`` cycles after it arrives, so a forwarded frame keeps its
length and spacing. An access that does not pass the state pipeline, to a
global register or to an unmapped or unaligned address, takes 9 or 10
``ring_clk`` cycles at the rated clocks from the edge that samples the last byte of the request to the edge at
which the next node samples the first byte of the response. A per-bearer
access takes longer by its passage through the state pipeline and any wait
for its bearer.

3. Resets at the ring
=====================

During a core reset and the init sequence the ring node still forwards frames,
unless ``ring_rst_n`` was asserted with it, and an access to this node ends at
once with status 0x02. During a ring
reset, ``ring_out_valid`` is low and every frame that arrives is lost. After
``ring_rst_n`` rises, the node takes no frame until it samples core-ready high
and no acknowledge pending. With the core ready and idle, the first frame
taken is one whose first byte is sampled on the fifth rising edge of
``ring_clk`` after ``ring_rst_n`` rises, or later. A frame whose first byte
arrives before then is dropped as a whole, even where its later bytes arrive
after, and it gets no response. A frame cut short by a reset is never taken
for a new one.

===================
Timing at the ports
===================

The external delays count from the mean clock arrival at the block's port
registers, which the Liberty view gives as the clock latency of each port.
Minimum delays are 0 on every port, with a hold uncertainty of 10 ps. The
following table gives the external delays of the port budgets and the time
left to the block at the slow corner after the 27 ps setup uncertainty.

=========================== ============ ============= =====================
Ports                       Clock        Maximum delay Time inside the block
=========================== ============ ============= =====================
``in_valid``, ``in_data``   ``clk``      0.360 ns in   0.513 ns
``in_ready``                ``clk``      0.360 ns out  0.513 ns
``upd_valid``, ``upd_data`` ``clk``      0.405 ns out  0.468 ns
``upd_ready``               ``clk``      0.405 ns in   0.468 ns
``dlv_valid``, ``dlv_data`` ``clk``      0.405 ns out  0.468 ns
``dlv_ready``               ``clk``      0.405 ns in   0.468 ns
``rel_valid``, ``rel_data`` ``clk``      0.495 ns out  0.378 ns
``rel_ready``               ``clk``      0.495 ns in   0.378 ns
``ring_in_*``               ``ring_clk`` 2.500 ns in   2.473 ns
``ring_out_*``              ``ring_clk`` 2.500 ns out  2.473 ns
=========================== ============ ============= =====================

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded to one period
of its own domain from the pin to its synchronizer, without a hold check. In
shift mode the streams and the ring keep the delays above against
``scan_clk``, and ``scan_in`` and ``scan_out`` have 4.000 ns outside the
block each way. ``scan_en`` and ``test_mode`` are static in each mode.

======
Resets
======

The reasons for the minimum lengths are given in section Resets of the
Specification. The following table gives each reset's effect at the ports and
its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low
     - Effect at the ports
   * - ``rst_n``
     - 24 ``clk`` cycles
     - ``in_ready``, ``dlv_valid``, ``upd_valid`` and ``rel_valid`` fall at
       once and stay low until init ends, at most 600 ``clk`` cycles after
       ``rst_n`` rises. The first transfer on ``in_*`` can take place in the
       first cycle with ``in_ready`` high. All registers, counters and bearer
       state return to their reset values, and stored PDUs are lost. The
       ring keeps forwarding, and accesses to this node end with status 0x02
       until init ends.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid`` falls at the first ``ring_clk`` edge. The core and
       its streams are not affected. An access that the core had taken
       completes, and a write in it takes effect, but its response is not
       sent.

With both resets asserted, each acts as in the table, except that the ring
node forwards and takes no frame until init has ended. A frame whose first
byte is sampled on the fifth rising edge of ``ring_clk`` after ``in_ready``
rises, or later, is taken, and an earlier one may be dropped without a
response. A reset shorter than its minimum is not supported.

==================
Requests that meet
==================

The following table gives the outcome wherever two requests can meet on one
bearer, address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - PDUs of one bearer back to back, in any spacing
     - Each takes effect in arrival order on the state the one before left,
       as if they were handled one at a time.
   * - A PDU of a bearer with a list operation in flight
     - The PDU waits in the block and takes effect after the operation, still
       in arrival order for its bearer. Ingress is not stalled unless the
       replay queue runs short.
   * - PDUs of different bearers
     - Independent. Their outputs may leave in any order.
   * - An expiry and a release run of one bearer
     - The expiry is not taken while the run is in flight. It is taken on a
       later sweep if the timer is still running with the same deadline, and
       has no effect if the run's release-done stopped or restarted the
       timer.
   * - An expiry and a held delivery stream
     - The expiry is taken while two entries of the run queue are free, or
       the last one while the turn flag ``expiry_owed`` is set, and
       otherwise after ``dlv_ready`` rises, within the bound of section
       `Behaviour`_. It waits as well for every PDU of its bearer that goes
       first by section `Behaviour`_ and still waits in the block.
   * - An expiry and a new PDU, both waiting for an entry of the run queue
     - With no entry free, neither is taken. With one free, the expiry takes
       it while ``expiry_owed`` is set, that is after a run of a PDU or a
       flush has entered the queue and before an expiry has reached S1, and
       otherwise the new PDU takes it. With two or more free, the expiry goes first and the new
       PDU follows on an entry left free, in the next cycle at the earliest. A
       replayed PDU or a flush takes an entry that the expiry leaves before a
       new PDU does.
   * - An expiry and a PDU of its bearer accepted before the deadline's tick
     - The PDU takes effect first, even where it waits in the block behind a
       held stream or a list operation past the deadline's tick. The expiry
       is not taken while the PDU waits, and is taken on a later sweep.
   * - An expiry and PDUs of its bearer arriving near the deadline
     - Order free within the expiry window of section `Behaviour`_, which
       opens at the tick at which the deadline is reached. Either order gives
       an outcome of the rules.
   * - An expiry and a stream of PDUs of its bearer accepted from the
       deadline's tick on
     - Order free. The expiry is taken within the bound of section
       `Behaviour`_ while they go on. Each PDU
       that takes effect before the expiry is handled on the state before it,
       and each one after on the state that the expiry leaves.
   * - A per-bearer register access and PDUs of that bearer
     - Order free, because the two clocks are asynchronous. The access takes
       effect between two of the bearer's operations, never inside a list
       operation. It takes effect after every PDU of the bearer that has left
       the ingress buffer and the replay queue, and may take effect before one
       that still waits in either.
   * - A per-bearer register access and a busy bearer
     - A write or flush waits and completes after the list operation. A read
       is answered at once, with busy set.
   * - A global register write and traffic
     - Takes effect at once. A new ``TICK_PRESCALE`` acts one cycle after the
       write, and the tick in progress ends once it has counted the new value,
       at once if it has counted more. A new duration applies from the next
       timer start.
   * - A ring access and a core reset
     - An access that the core completed before the reset ends with its own
       status, and any other with 0x02. The reset clears whatever it wrote.
   * - A ring access and a ring reset
     - No response is sent. An access that the core had taken completes in
       the core, and the node takes no frame until it has.
   * - A walk and a release run on one bearer
     - Cannot happen, because a bearer has at most one list operation.
   * - Deliveries of one bearer
     - In ascending COUNT.
   * - Updates of one bearer
     - In increasing RX_DELIV between writes of ``BEARER_RX_DELIV``, each after
       every delivery below it has been queued, so an update may leave before
       those deliveries leave the port.
   * - Releases of one bearer
     - In the order of the operations that cause them. The handles of one
       flush leave in any order.
   * - Deliveries, updates and releases across bearers, and across the three
       streams
     - Order free, except as stated for updates.

====
Test
====

In shift mode ``scan_clk`` clocks both domains and ``scan_en`` is 1. The eight
chains run from ``scan_in[k]`` to ``scan_out[k]`` and are balanced within one
flop. Each chain inverts its data at every flop, and the chain lengths and
their parity are given with the hand-off views. ``scan_out`` is 0 in the RTL
and is connected only by the layout's stitching.

#####################################################
Shirebrook-PDCP receive reorder engine: specification
#####################################################

.. sectnum::
   :depth: 1
   :suffix: .

======
Design
======

1. Function
===========

The block ``pdcp_rx_reorder`` restores the order of the PDCP PDUs of 512 data
radio bearers in the central-unit user plane. The packet engine ahead of it has
already reconstructed COUNT, deciphered each PDU and checked its integrity, so a
PDU reaches the block as a 96-bit descriptor holding the bearer, the 32-bit
COUNT, a buffer handle, the length and seven flag bits. The SoC carries four
instances, which together serve 2,048 bearers.

A PDU whose COUNT is the next one expected for its bearer, and whose bearer has
nothing stored, leaves at once on the delivery stream. An early PDU is linked
into its bearer's list, sorted by COUNT, in a node pool shared by all bearers.
When the bearer's RX_DELIV advances, or t-Reordering expires, the stored PDUs
that have become deliverable leave from the head of the list in ascending
COUNT. Duplicates, PDUs below RX_DELIV and PDUs that cannot be stored return
their buffer handles to the buffer manager on the release stream. Every change
of RX_DELIV is published on the update stream, so the packet engine's COUNT
reconstruction follows the receive window.

The block runs at 1.11 GHz (0.900 ns) in ASAP7 and is implemented flat around
42 SRAM macros. Its registers are reached through the chip's 8-bit daisy-chained
register ring on a clock of its own.

2. Data flow
============

Descriptors enter through the ingress buffer, a skid buffer that also decodes
the fields and forms COUNT+1. The state pipeline takes one operation a
cycle. It reads the bearer's state words and timer word, classifies the PDU
against RX_DELIV and RX_NEXT, writes the new state back and issues the
outcome, which is one or two of the following:

* a direct delivery into the delivery queue, with an update into the update
  queue
* a walk job to one of the walkers, which links a newly allocated node into the
  bearer's list
* a release run to the release engine, which delivers the in-order run from the
  head of the list
* a handle into the release queue
* a place in the replay queue, when the bearer's list is busy with an earlier
  operation

The walkers, the node allocator and the release engine are the masters of the
node crossbar, which reaches the eight node banks. A walker or the release
engine ends its job with a message back to the state pipeline, which writes the
changes to the bearer state as an operation of its own (walk-done or
release-done) and clears the bearer's busy bit. The timer scan sweeps the timer
words in the cycles that the state pipeline leaves free and raises expiry
operations. Register accesses arrive from the ring node through a clock-domain
crossing and enter the state pipeline as configuration operations wherever they
touch one bearer.

3. Units
========

The RTL holds one module a file. The following table lists the units and the
instance names at the top level.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Instance
     - Function
   * - ``ingress_buffer``
     - ``u_ingress``
     - Skid buffer, field decode, COUNT+1
   * - ``state_pipe``
     - ``u_state``
     - Five-stage read-modify-write of bearer state, one operation a cycle
   * - ``replay_queue``
     - ``u_replay``
     - 32 PDUs of bearers whose list is busy
   * - ``timer_scan``
     - ``u_timer``
     - Tick prescaler, deadline sweep, expiry operations
   * - ``walker``
     - ``g_walker[w].u_walker``
     - Four interleaved walk contexts, appends and sorted inserts
   * - ``node_xbar``
     - ``u_xbar``
     - NUM_WALKERS+2 masters to eight banks, registered both ways
   * - ``node_bank``
     - ``g_bank[b].u_bank``
     - Round-robin arbiter and four node macros
   * - ``node_allocator``
     - ``u_alloc``
     - Fresh-node counter, eight free lists, ready queue of 16 pointers
   * - ``release_engine``
     - ``u_release``
     - Eight-entry run queue, four interleaved run contexts, node frees
   * - ``delivery_queue``, ``update_queue``, ``release_queue``
     - ``u_dlv_q``, ``u_upd_q``, ``u_rel_q``
     - The three outgoing streams
   * - ``csr_block``, ``ring_node``, ``cdc_handshake``
     - ``u_csr``, ``u_ring``, ``u_cdc``
     - Registers, counters, ring protocol and the crossing to the core
   * - ``sram_256x64``, ``regfile_128x64``, ``sram_256x32``
     - ``u_macro`` inside
     - Wrappers of the kit's macros
   * - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     -
     - Wrappers of the kit's clock gate, the clock select and the synchronizers

=====
Sizes
=====

The block is sized by one parameter, ``NUM_WALKERS``, the number of walkers.
It is planned at 8 and may lie from 3 to 10. The first synthesis at full size
sets it to the value whose cell count comes nearest 80,000, and it is fixed at
RTL freeze. The insert rate scales with it (section `Budgets`_), and the walkers
and their crossbar ports take most of the area.

The following table gives the fixed sizes.

=========================== ==========
Item                        Size
=========================== ==========
Bearers                     512
Node pool                   4,096 nodes in 8 banks of 512
Stored PDUs per bearer      1 to 64 (register ``limit``)
Receive window              2\ :sup:`17` COUNTs above RX_DELIV
Replay queue                32 PDUs
Walk contexts               4 x NUM_WALKERS
Release run queue           8 runs
Release contexts            4
Timer write queues          8 entries for each timer macro
SRAM macros                 42
=========================== ==========

The locked limits allow up to 160,000 cells. The first estimate of 80,000
cells at ``NUM_WALKERS`` = 8 was split as the following table shows.

===================================== =========
Part                                  Cells
===================================== =========
Walkers (8)                           36,000
Crossbar                              18,000
Bank arbiters and registers           5,000
State pipeline and queues             14,000
Allocator, release engine, registers  7,000
Total                                 80,000
===================================== =========

The first synthesis at full size gave 75,324 cells at six walkers, 81,723 at
seven and 87,725 at eight, macros included (chapter Constraints and synthesis,
section 6.2). A walker with its crossbar port costs about 6,200 cells, more
than the estimate's 4,500 for the walker alone, so seven walkers come nearest
the estimate, with 28 walk contexts. ``NUM_WALKERS`` = 7 is fixed at RTL freeze
(commit 5462eeb), whose synthesis gives 80,129 standard cells besides the 42
macros. Release 1.1 adds the clock gates of the macros and of the registers
with an enable and a reset, and synthesis gives 81,322 standard cells.

========================
Clocks, resets and modes
========================

1. Clocks
=========

The block has three clocks, asynchronous to one another. The following table
lists them.

============ ========== ======= ==================================================
Clock        Period     Mode    Domain
============ ========== ======= ==================================================
``clk``      0.900 ns   func    every unit but the ring node
``ring_clk`` 5.000 ns   func    ring node and the ring side of the crossing
``scan_clk`` 10.000 ns  shift   every scan flop, selected at each domain's root
============ ========== ======= ==================================================

Each domain's root is a ``clock_mux``, which selects ``scan_clk`` when
``test_mode`` is 1. The select is static in each mode, so the mux need not
switch without glitches, and ``test_mode`` must change only while both resets
are asserted. Setup uncertainty is 27 ps and hold uncertainty 10 ps on every
clock.

2. Resets
=========

Each domain has its own ``reset_sync``, which asserts at once and releases two
edges after its pin rises. Every other flop resets synchronously or not at all,
because the kit's scan flop has no asynchronous reset. The following table
gives what each reset does when asserted alone, and its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - Reset
     - Effect when asserted alone
     - Minimum low time
     - Reason for the minimum
   * - ``rst_n``
     - Resets the core domain, including the core side of the crossing, the
       registers and the counters. ``in_ready`` and every output valid of the
       core fall at once and stay low through the reset and the init sequence.
       Stored PDUs are dropped without releasing their handles. The ring node
       keeps forwarding frames, and every access to this node ends with status
       0x02 until core-ready is high again.
     - 24 ``clk`` cycles (21.6 ns)
     - Every core flop resets on one edge, and the synchronizer holds the
       domain two edges beyond the release. The length is set by the
       crossing. Core-ready falls at the first edge, and the ring node sees
       it through its two-flop synchronizer, ends any access with status
       0x02 and lowers its request within four ``ring_clk`` cycles (20 ns).
       With 24 cycles this happens before the core leaves reset, and the
       core side's wait after the release is a second guard.
   * - ``ring_rst_n``
     - Resets the ring node and the ring side of the crossing. The core, its
       registers and its traffic are untouched. An access that the core has
       already taken completes in the core and its response is discarded.
       Frames that arrive during the reset, or while the node then waits for
       the core, are dropped without a response.
     - 4 ``ring_clk`` cycles (20 ns)
     - The request falls at the first edge. Four cycles let the core see the
       fall through its synchronizer and hold core-ready low for an access it
       had already taken, before the ring node's synchronizers, reset to "not
       ready", sample core-ready and acknowledge again. They also give every
       two-flop stage of the ring side at least two edges in reset.

When both resets are asserted together, each domain behaves as in the table,
and the ring node leaves its wait only after the core's init sequence ends.

After ``rst_n`` rises, the init engine clears every bearer-state word and
timer word to the initial state of section `Reordering rules`_ and fills the
allocator's ready queue. It takes about 260 cycles and never more than 600. Only then do core-ready and ``in_ready`` rise.

After ``ring_rst_n`` rises, the ring node waits until it samples core-ready
high and acknowledge low before it forwards or takes another frame. A frame
whose first byte arrives during the wait is dropped as a whole, including the
bytes that arrive after the wait ends.

3. Modes
========

Three modes are signed off. The following table gives the static inputs of each.

========= ============= =========== =========================================================
Mode      ``test_mode`` ``scan_en`` Notes
========= ============= =========== =========================================================
func      0             0           ``clk`` and ``ring_clk`` in their domains
shift     1             1           ``scan_clk`` everywhere, reset pins drive the domains
                                    directly, every macro's chip enable held low
capture   1             0           ``scan_clk`` everywhere, reset pins drive the domains
                                    directly, functional logic and macros in use
========= ============= =========== =========================================================

In shift mode the reset synchronizers are bypassed, so the tester controls
reset without the two synchronizer flops, which are the only flops left out of
the chains.

========
Memories
========

1. Macros
=========

All 42 macros are the kit's and sit behind the project's wrappers. The
following table gives their use and organization.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Use
     - Macro
     - Count
     - Organization
   * - Node pool, link half
     - ``fakeram_256x64`` (1RW)
     - 16
     - Two in each bank, nodes 0 to 255 and 256 to 511
   * - Node pool, descriptor half
     - ``fakeram_256x64`` (1RW)
     - 16
     - Two in each bank, addressed as the link half
   * - Bearer state
     - ``fakeregfile_128x64`` (1R1W)
     - 8
     - Pair p = bearer[8:7], row = bearer[6:0], word 0 in one macro of the pair
       and word 1 in the other
   * - Timer and configuration
     - ``fakeram7_256x32`` (1RW)
     - 2
     - Macro bearer[0], address bearer[8:1]

A node pointer is 12 bits, {bank[2:0], index[8:0]}. Index bit 8 selects the
macro of the half and index[7:0] the word. A bank request reads or writes one
of the two words of a node, its link word or its descriptor word.

Read data appears after the edge that samples the address and holds until the
next read. A read and a write of one word in the same cycle returns the old
word. The kit's models of the two fakeram macros OR a write into the old word,
and its model of the register file has the wrong ports, so the project
simulates its own models of all three, with the kit's module and pin names.
Only a typical Liberty view exists for the macros, so their timing carries a
10% derate and every figure that rests on it is an estimate.

2. Bearer state
===============

Each bearer has two 64-bit words. RX_NEXT and RX_REORD are held as offsets
from RX_DELIV, because the three COUNTs in full with the list pointers would
need about 143 bits. A PDU more than 2\ :sup:`17` above RX_DELIV is discarded
(section `Reordering rules`_), so RX_NEXT − RX_DELIV lies from 0 to
2\ :sup:`17` and needs 18 bits. While the timer runs, RX_REORD − RX_DELIV lies
from 1 to 2\ :sup:`17`. When RX_DELIV advances by n, both offsets fall by n,
and ``reord_off`` stops at 0. It has no meaning while the timer is stopped.

The following table gives word 0.

=================== ======== ======================================================
Field               Bits     Meaning
=================== ======== ======================================================
``rx_deliv``        [31:0]   RX_DELIV
``next_off``        [49:32]  RX_NEXT − RX_DELIV, 0 to 2\ :sup:`17`
``stored``          [56:50]  PDUs in the list, 0 to 64, 0 means empty
``timer_running``   [57]     t-Reordering is running
``last_seg_len_m1`` [60:58]  length of the last segment less one
``spare``           [63:61]  written as 0
=================== ======== ======================================================

The following table gives word 1.

=================== ======== ======================================================
Field               Bits     Meaning
=================== ======== ======================================================
``reord_off``       [17:0]   RX_REORD − RX_DELIV, or 0 when that is not positive
``head``            [29:18]  first node of the list
``tail``            [41:30]  last node of the list
``last_skip``       [53:42]  skip node that starts the last segment
``head_count_lo``   [61:54]  COUNT[7:0] of the head node
``spare``           [63:62]  written as 0
=================== ======== ======================================================

The pointers and ``head_count_lo`` have no meaning while ``stored`` is 0. The
busy bits (one a bearer) are flops in the state pipeline, not part of these
words, because a walker or the release engine clears them directly.

3. Timer and configuration word
===============================

The following table gives the 32-bit word of each bearer in the timer macros.

=================== ======== ======================================================
Field               Bits     Meaning
=================== ======== ======================================================
``deadline``        [15:0]   tick at which t-Reordering expires
``armed``           [16]     the scan raises an expiry for this word
``enable``          [17]     bearer enabled
``limit_m1``        [23:18]  reorder limit less one (limit 1 to 64)
``duration_sel``    [26:24]  index into the duration table
``spare``           [31:27]  written as 0
=================== ======== ======================================================

The initial word has ``enable`` = 1, ``limit_m1`` = 63 and ``duration_sel`` = 7,
with ``armed`` and ``deadline`` at 0.

4. Node words
=============

A free node uses ``next`` and ``next_valid`` as its free-list link, and its
other fields have no meaning. The following table gives the link word of a
node.

=================== ======== ======================================================
Field               Bits     Meaning
=================== ======== ======================================================
``count``           [31:0]   COUNT of the stored PDU
``next``            [43:32]  next node of the list
``next_valid``      [44]     ``next`` is valid, 0 at the tail
``skip``            [56:45]  next skip node of the list
``skip_valid``      [57]     ``skip`` is valid, 0 in the last segment
``is_skip``         [58]     this node starts a segment
``seg_len_m1``      [61:59]  on a skip node, its segment's length less one
``spare``           [63:62]  written as 0
=================== ======== ======================================================

The following table gives the descriptor word, which holds every field of the
descriptor but COUNT.

=================== ======== ======================================================
Field               Bits     Meaning
=================== ======== ======================================================
``bearer``          [8:0]    bearer
``handle``          [40:9]   buffer handle
``length``          [56:41]  length
``flags``           [63:57]  flags
=================== ======== ======================================================

================
Reordering rules
================

1. Rules
========

Each bearer has RX_DELIV, RX_NEXT and RX_REORD (32-bit COUNTs), the
t-Reordering running flag, its list of at most ``limit`` stored PDUs and its
configuration (``enable``, ``limit``, ``duration_sel``). Every compare is
unsigned over 32 bits. After a core reset every bearer has RX_DELIV = RX_NEXT =
RX_REORD = 0, an empty list, the timer stopped, ``enable`` = 1, ``limit`` = 64
and ``duration_sel`` = 7.

The operations of one bearer take effect in the order in which its PDUs were
accepted. An expiry (rule 8) takes effect after every PDU of its bearer that
was accepted before the tick at which the deadline is reached, and in either
order with a PDU accepted from that tick until the expiry is taken. A PDU
with COUNT c for bearer b is handled by the first of rules 1 to 6 that
applies, and rules 7 to 10 follow.

1. If the bearer is disabled, the handle is released (counter ``discarded``).
2. If c < RX_DELIV, the handle is released (``discarded``).
3. If c − RX_DELIV ≥ 2\ :sup:`17`, the handle is released (``discarded``).
4. If c is already stored, the handle is released (``duplicates``). Duplicates
   are found by an insert's search, which runs only once a node is allocated,
   so rule 6 is tested first. A duplicate that arrives at the limit or with
   the pool empty is released as overflow.
5. If c = RX_DELIV, the PDU is delivered. Then every stored PDU with COUNT
   c+1, c+2 and so on without a gap is delivered in ascending order, and
   RX_DELIV becomes the first COUNT above c that is not delivered. If
   c ≥ RX_NEXT, RX_NEXT becomes c+1.
6. If c > RX_DELIV and ``stored`` = ``limit``, or the node pool has no free
   node, the handle is released (``overflow``) and no state changes.
   Otherwise the PDU is stored, and if c ≥ RX_NEXT, RX_NEXT becomes c+1.
7. After rule 5 or 6, and after an expiry, t-Reordering is updated. If it is
   running and RX_DELIV ≥ RX_REORD, it stops. If it is then not running and
   RX_DELIV < RX_NEXT, RX_REORD becomes RX_NEXT and it starts, with the
   deadline at the current tick plus duration[``duration_sel``].
8. When t-Reordering expires (section `t-Reordering`_), every stored PDU with
   COUNT below RX_REORD is delivered in ascending order, then those that
   follow without a gap from RX_REORD. RX_DELIV becomes the first COUNT at or
   above RX_REORD that is not delivered, and rule 7 is applied.
9. Every change of RX_DELIV is published on the update stream as {RX_DELIV,
   b}, once for each operation that changes it, with the final value of that
   operation. A write of ``BEARER_RX_DELIV`` publishes the value written, and
   a flush publishes nothing. Between such writes one bearer's updates leave
   in increasing order, each after every delivery below the new RX_DELIV has
   entered the delivery queue.
10. Within a bearer, deliveries leave in ascending COUNT. Across bearers the
    order of deliveries, releases and updates is free.

A stored PDU lies between RX_DELIV and RX_NEXT, so only a PDU with
RX_DELIV < c < RX_NEXT can be a duplicate, and an append (c ≥ RX_NEXT) never
finds one. A flush releases every stored handle of the bearer, empties its
list, stops its timer and sets RX_NEXT = RX_DELIV.

Accepted handles equal delivered plus released handles, except across a core
reset, which drops the stored PDUs. The behaviour is not specified for a bearer
whose COUNTs come within 2\ :sup:`17` of 2\ :sup:`32`, where the window would
wrap. The packet engine re-establishes a bearer long before that.

2. Outcome table
================

Stage S2 classifies every PDU with the differences that S1 has formed, with
d = c − RX_DELIV computed in S1 over 33 bits so that its borrow gives
c < RX_DELIV. The following table gives the outcome of each case, in the order
in which S2 tests them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome in S3
   * - Bearer busy, or an older PDU of the bearer in the replay queue or
       parking in S3 or S4
     - The PDU is written to the replay queue. Nothing else changes.
   * - Bearer disabled, d < 0 or d ≥ 2\ :sup:`17`
     - Handle to the release queue, ``discarded`` counted.
   * - d = 0, list empty
     - Delivery queue. RX_DELIV = c+1, RX_NEXT = max(RX_NEXT, c+1). Update
       {c+1, b}. t-Reordering rules.
   * - d = 0, list not empty, ``head_count_lo`` ≠ (c+1)[7:0]
     - Delivery queue. RX_DELIV = c+1. Update {c+1, b}. t-Reordering rules.
   * - d = 0, list not empty, ``head_count_lo`` = (c+1)[7:0]
     - Delivery queue, then an in-order run with expected = c+1. RX_DELIV =
       c+1 provisionally, busy set, no update. The release-done publishes the
       final RX_DELIV and applies the t-Reordering rules.
   * - d > 0, ``stored`` = ``limit`` or pool empty
     - Handle to the release queue, ``overflow`` counted. No state changes.
   * - d > 0, c ≥ RX_NEXT
     - Node allocated, append job to a walker, busy set. RX_NEXT = c+1,
       ``stored`` + 1, tail and the last-segment fields updated (for an empty
       list also head, ``last_skip`` and ``head_count_lo``). t-Reordering
       rules.
   * - d > 0, c < RX_NEXT
     - Node allocated, insert job to a walker, busy set, ``stored`` + 1.
       t-Reordering rules.

A false match of ``head_count_lo`` (the head's COUNT differs from c+1 by a
multiple of 256) costs an empty run, which delivers nothing and publishes c+1
at its release-done. On the workload it cannot happen, because the gaps are
below 256.

The other operations have the following outcomes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Outcome in S3
   * - Release-done
     - Writes RX_DELIV (in-order and expiry runs), ``head``,
       ``head_count_lo``, ``stored``, ``last_skip`` and ``last_seg_len_m1``
       from the engine's message, publishes the final RX_DELIV, applies the
       t-Reordering rules and clears busy. After a flush run it writes RX_NEXT
       = RX_DELIV and ``stored`` = 0, stops the timer and publishes nothing.
   * - Walk-done
     - Writes ``head``, ``head_count_lo``, ``last_skip``, ``last_seg_len_m1``
       and ``stored`` from the walker's message and clears busy. For a
       duplicate it releases the handle (``duplicates`` counted). The walker
       has already returned the new node.
   * - Expiry
     - See section `t-Reordering`_.
   * - Configuration
     - Reads or writes the bearer's configuration, RX_DELIV or status, or
       starts a flush (section Registers of the Interface document). A write
       or flush on a busy bearer is answered busy and the register block
       offers it again.

An append or insert that changes none of ``head``, ``last_skip``,
``last_seg_len_m1`` and ``stored`` ends by clearing busy without a walk-done.

3. Limit, pool, replay queue and backpressure
=============================================

The limit is checked against ``stored``, which S3 raises when it dispatches a
walk, so a walk in flight counts. Lowering the limit below ``stored`` keeps
the stored PDUs and overflows early PDUs until ``stored`` is below the new
limit.

The pool is empty when the allocator holds no free node, its prefetched
pointers included. Nodes freed by a run return to the free lists after their
last read and their write is acknowledged, so for a short time after a run
the pool may still report empty. An early PDU that arrives while nodes are on
their way back may be stored or overflowed, and either is correct. If the
allocator has free nodes but no prefetched pointer ready, S0 waits.

The replay queue never drops a PDU. Every new PDU reserves an entry at S0,
so new PDUs stop at S0 when no free entry is left unreserved, the ingress
buffer fills and ``in_ready`` falls. A replayed PDU keeps its entry until it
leaves S3 without parking again, and only the oldest entry of a bearer may
enter S0.

S0 issues an operation only when every queue or unit that its S3 may write has
room reserved for it: the delivery, update and release queues, the replay
queue, the run queue, a walker context, a free node pointer and the timer
write queue of its macro. S3 therefore never stalls. S0 grants the source of
highest priority whose needs are met, so an operation that cannot reserve
does not block one of another source that can.

Every PDU, new or replayed, reserves an entry of the run queue and a walker
context, whether or not it will start a run or a walk, and S3 returns what it
does not use. An expiry reserves an entry of the run queue while at least two
are free, or the last free entry while the turn flag ``expiry_owed`` is set.
The flag is set when a run of a new or replayed PDU or of a flush enters the
run queue, and cleared when an expiry reaches S1. The PDUs and flushes on one
side and the expiries on the other therefore share the last entry in turn.
After each run of a PDU or a flush, one expiry may take the last entry, or two
where the second is issued in the cycle before the first clears the flag, and
the entry after that goes to the PDUs and flushes again. A new PDU
waits for a bounded time (chapter `t-Reordering`_, section 5), and so does a
due expiry (section 4 of that chapter).

When an output stream is held not ready, its queue fills, the PDUs wait at S0
and ``in_ready`` falls. Walks and runs in flight continue until their own
outputs are blocked, and their done operations need no room in the delivery
queue, so they still pass S0. A release-done publishes an update, so a held
update stream also holds the bearers of finished runs busy. Once every ready
is high the block drains.

============
t-Reordering
============

1. Tick and durations
=====================

A 16-bit tick counter advances once every ``TICK_PRESCALE`` clk cycles. The
register resets to 4,096, and a value below 4,096 reads back and acts as
4,096. The duration table has eight 15-bit registers in ticks, which reset to
0, 1, 2, 4, 8, 16, 32 and 64 for selects 0 to 7.

2. Start, stop and expiry
=========================

S2 applies rule 7 of section `Reordering rules`_ and S3 writes the timer word
through the write queue. A start writes ``armed`` = 1 and ``deadline`` = tick +
duration[``duration_sel``], with the tick at the S3 of the operation. A stop
writes ``armed`` = 0, so a stopped timer raises no expiry. A stop and a start
in one operation make a single write. For a PDU that dispatches a run, rule 7
is applied at its release-done, so the timer starts then.

A word is expired when it is armed and (tick − ``deadline``) mod 2\ :sup:`16`
< 2\ :sup:`15`, that is when the deadline is at or before the tick over half
the tick range. The scan raises an expiry operation for an expired word,
carrying the deadline it read. The expiry operation rereads the timer word in
S0, searching the write queue, and S2 decides as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Bearer busy
     - Not taken, word unchanged. It stays armed and the next sweep raises it
       again.
   * - A PDU of the bearer that holds the expiry (below), in the replay
       queue or parking ahead, or in the ingress buffer while the expiry is
       in S1
     - Not taken, word unchanged, as for a busy bearer. The PDU takes effect
       first.
   * - Word armed, deadline equal to the expiry's, timer running
     - Taken. ``armed`` is cleared, an expiry run is dispatched with threshold
       and expected both RX_REORD, and ``expiries`` is counted.
   * - Word armed, deadline equal to the expiry's, timer stopped
     - Not taken, ``armed`` cleared.
   * - Word not armed
     - Not taken, word unchanged.
   * - Deadline different from the expiry's
     - Not taken, word unchanged. The timer was restarted after the scan read
       the word.

Every PDU that waits in the block counts the ticks since its acceptance, up
to 3: in the ingress buffer, in S1 to S3, in the replay queue and in its
candidate register. S0 gives the expiry the ticks since its deadline, tick
minus ``deadline`` for the tick of its S1, up to 2. A PDU holds the expiry
only where its count is the larger, which is exactly where it was accepted
before the tick at which the deadline is reached, as long as the expiry
reaches S1 within two ticks of that tick. Later PDUs of the bearer are
passed, so a bearer that keeps sending cannot keep its expiry out. An
expiry that reaches S1 three ticks or more after the deadline's tick also
waits for a PDU that has waited three ticks or more, whenever it was
accepted. Such a PDU has seen three ticks since its acceptance, so it has
waited more than two tick periods, 8,192 cycles at the smallest
``TICK_PRESCALE``. This happens only behind a long hold or a long list
operation, and the order rule allows it.

The expiry run delivers every stored PDU with COUNT < RX_REORD in ascending
order, then those that follow without a gap from RX_REORD. RX_DELIV becomes the
first COUNT at or above RX_REORD that is not delivered. The release-done
publishes it once and applies rule 7, so the timer starts again if
RX_DELIV < RX_NEXT. A running timer always has a stored PDU below RX_REORD, so
an expiry that is taken always dispatches a run.

3. Timer scan
=============

Each timer macro has its own scan pointer over its 256 words. A forced scan
read takes the macro when the scan has had no read for 15 cycles, and S0 then
holds any operation for that macro. Otherwise S0 reads first, a queued write
next and the scan last. A sweep of a macro therefore ends within 256 x 16 =
4,096 cycles, so the tick prescaler may not go below 4,096, and every word is
read at least once for each tick value. An expiry that finds a run queue
entry when it reaches S0 is taken within 8,192 clk cycles after the later
of the tick at which the deadline is reached and the S0 of the last PDU of
its bearer that holds it (section 2), unless the bearer is busy then, in
which case the next sweep raises it again. Where that tick is the later, the
expiry reaches S1 at most two ticks after it, so no later PDU holds it. An
expiry that waits for an entry is taken within the
bound N of section 4. Section Timer scan of chapter State pipeline, timer
scan and port queues gives the write queues and the expiry registers.

S2 compares deadlines only for equality. That is sound while an expiry
reaches S2 less than half the tick range after its deadline, 2\ :sup:`15`
ticks of at least 4,096 cycles each (120.8 ms at the least). A timer
restarted after the scan read its word then has a later deadline, which the
compare tells apart, and a word whose deadline equals the expiry's belongs to
a timer whose deadline has been reached. With every ready high, an expiry
reaches S2 within N cycles of the later of its deadline and the rise of a
held stream (section 4). Its timer can be restarted meanwhile. During a hold
a run of its bearer that fits in the held queues can end and its release-done
can start the timer again, and after the rise a PDU of the bearer can do the
same. Either restart gives a deadline that differs from the expiry's or one
that has been reached as well, so the compare is sound where the hold plus N
stays below 2\ :sup:`15` ticks. A longer hold also lets an overdue word leave
the expiry window while its scan stands still, because (tick − ``deadline``)
mod 2\ :sup:`16` then passes 2\ :sup:`15`. The word then reads as not expired,
and its expiry comes about 2\ :sup:`15` ticks late.

4. Expiry behind a held delivery stream
=======================================

While ``dlv_ready`` is low, the deliveries of runs collect in the delivery
queue (eight entries and its output register) and in the four output slots of
the release engine, 13 descriptors in all. A run with more to deliver then
stops in its context. The PDUs wait at S0 for the full delivery queue, so the
runs that enter the run queue are the expiries'. An expiry still passes S0
while at least two entries of the run queue are free, and takes the last one
only while ``expiry_owed`` is set. Expiries are
therefore taken until the four contexts and the run queue hold 11 runs that
wait, or 12 where the last entry goes to an expiry. Fewer are taken where
gap-filler runs already hold contexts or entries when ``dlv_ready`` falls,
and more where short runs end within the 13 descriptors. The next expired
word that the scan of a macro reads then stays in that macro's expiry
register, and its scan stops. If the scan has read the following word in the
same cycle and finds it expired too, its pointer is moved back to that word,
so the scan passes no expired word.

When ``dlv_ready`` rises, the contexts deliver again, and each run that leaves
the run queue for a context frees its entry. A context is freed when S0
accepts its release-done. It loads the next run from the queue in the
following cycle, and S0 sees the free entry two cycles after that load. The
waiting expiries take every entry that comes free while another stays free,
and the last free entry in turn with the PDUs and the flushes. The scan of
each macro goes on from the word at which it stopped.

The bound is counted in run ends. While an expiry waits at S0, fewer than two
entries are free and at most three operations in S1 to S3 hold one each, so
the run queue holds at least four runs and every context is busy. A run
delivers at most 64 PDUs. Each PDU takes two node requests, a link read and a
descriptor read, and the engine issues one request a cycle for its four
contexts, so it delivers at most one PDU every two cycles. Bank and crossbar
contention bring that to about one in 2.5 cycles, and 3 cycles are allowed
for each PDU. The end of a run, from its last delivery to the free entry seen
at S0, holds the link read of the node at which it stops, the mark of the new
head, the release-done through S0, the load of the next run and the count of
free entries. That takes about 18 cycles with the banks free, and 32 are
allowed. A run of one PDU therefore holds its context for about 25 cycles,
and the four contexts end about 0.16 such runs a cycle. From any cycle on,
the R-th run end comes within

    T(R) = 3 (64 R + 3 x 63) + 32 R = 224 R + 567 cycles

T(R) allows for the work of R runs of 64 PDUs, for the other three contexts
at most 63 PDUs along theirs and for the end of each of the R runs. T(3) is
1,239 cycles.

An expiry that waits at S0 is taken by the fourth run end after it enters its
expiry register. The expiry registers of the two macros are offered to S0
in turn, so at most one expiry of the other macro goes first. Each of the two
can be preceded by one run of a PDU or a flush, which takes the last entry
after an expiry's run, and the turn then gives the next free entry to an
expiry. An expiry that starts no run, because its bearer is busy or has an earlier
PDU waiting or because its timer has stopped, clears the turn at S1 like any other and returns its entry from
S3, so the turn opens again with the next run of a PDU or a flush. PDUs that start no runs
take a single free entry one after another and hold at most three entries in
S1 to S3, so they take at most three run ends before a run end leaves two
entries free.

With every ready high from the rise on, an expiry whose deadline passed while
the stream was held is taken within N cycles after ``dlv_ready`` rises. The
scan of its macro reaches its word within 256 reads, at least one in every 16
cycles while the expiry register is empty, 4,096 cycles in all. At most 255
expiries of the same macro are ahead of it, so it waits at S0 for at most
4 x 256 + 3 = 1,027 run ends, and

    N = 4,096 + T(1,027) = 234,711 cycles (211 us at 0.9 ns)

N holds under the following conditions:

* The expiry's bearer is not busy when the expiry reaches S2. A bearer that
  is busy then is raised on the next sweep, and N applies again from the end
  of its list operation.
* No PDU of the expiry's bearer that holds it (section 2) waits in the
  replay queue or parks ahead of the expiry when it reaches S2, and none
  waits in the ingress buffer when it reaches S1. Such an expiry is raised on
  the next sweep, and N applies again from the S0 of the last of those PDUs.
  PDUs accepted from the deadline's tick on hold it only where they have
  waited three ticks or more and the expiry reaches S1 three ticks or more
  after that tick.
* The expiry that S0 is offered has a slot in its timer write queue when an
  entry comes free. A missing slot costs one run end each time. It lasts only
  a few cycles, because the scan of a macro stops while its expiry register is
  full and its write queue drains in every cycle in which S0 reads the other
  macro.
* The hold plus N stays below 2\ :sup:`15` ticks (section 3). At
  ``TICK_PRESCALE`` = 4,096, N is 58 ticks, so the hold must stay below
  32,710 ticks, 120.5 ms.

N assumes 64 PDUs in every run. The work of the runs gives the estimate
4,096 + 3 (P + Q), where P is the number of PDUs that wait in the block for
delivery when ``dlv_ready`` rises and Q the number of PDUs accepted after the
rise that runs deliver before the expiry is taken. P is at most 4,096, the
size of the pool. Q is 0 where no PDU accepted after the rise fills the gap
at the head of a list before the expiry is taken, and otherwise at most 64
for each run of a PDU or a flush that enters the run queue ahead of it. The
estimate applies to runs of several PDUs and is not a bound. Where every run delivers one PDU,
the end of each run sets the rate, about 6.25 cycles a run over the four
contexts, and an expiry waits about 25 cycles for each expiry of its macro
ahead of it. Gap fillers sent in turn to 63 bearers that each hold the odd
offsets 1 to 127 above RX_DELIV are an example. Each filler delivers in a run
of its own one PDU stored before the rise, which P counts, so Q is 0 and the
estimate is 4,096 + 3 x 4,032 = 16,192 cycles. With the turn, the fillers'
runs take at most every other entry while an expiry waits, and the last of
256 waiting expiries of a macro is taken after about 4,096 + 256 x 25 =
10,500 cycles.

The expiries that wait are taken in the order in which the scan meets their
words. Within each timer macro, that is among the even bearers and among the
odd bearers, they follow ascending bearer order from the word at which the
scan stopped, wrapping once from the top of the macro. An expiry that meets
its bearer busy is raised again on the next sweep, after the bearers that
follow it. A held update stream has the same effect on the runs as a held
delivery stream, because every release-done needs room in the update queue.

While expiries wait, new PDUs that start no runs and do not park pass S0 at
least once every four cycles. Each holds the last entry from S0 until S3
returns it, and once an expiry has taken its turn, no expiry takes the last
entry again until a run of a PDU or a flush enters. Where every new PDU parks
once and returns as a replayed PDU, it holds the entry twice, and the rate
falls to one in eight cycles. Where the PDUs start runs, one PDU that starts a
run passes for every three run ends at most, and ``in_ready`` stays low for at most L
cycles in a row (section 5). On the sustained workload, 0.8 descriptors
offered a cycle, the accepted rate therefore falls to 0.25 or 0.125 a cycle,
or to one descriptor in L cycles, while a backlog of expiries drains.

The following table gives the figures that release 1.1 measured on the run
``expiry`` of the testbench (chapter Testbench, section 4.13), which holds
``dlv_ready`` through the deadlines of 48 bearers, and on the same case with
the whole pool stored (``+test=expiry_held +held_fillers=64 +held_fill=63``).
Release 1.1 let an expiry take the last free entry of the run queue at any
time, so its expiries taken during the hold and its ``in_ready`` figures do
not apply to the present rule. Its bound is the estimate 4,096 + 3P.

============================================== ============= =============
Figure, release 1.1                            ``expiry``    Whole pool
============================================== ============= =============
Expiries due while the stream is held          48            80
Expiries taken during the hold                 12            12
PDUs waiting when ``dlv_ready`` rises (P)      1,072         4,080
Estimate 4,096 + 3P                            7,312         16,336
Last expiry taken, cycles after the rise       2,111         8,667
Last held PDU delivered, cycles after the rise 2,697         10,540
``in_ready`` low after the rise, cycles        2,467         8,661
============================================== ============= =============

The last expiry is timed by the first read of ``CNT_EXPIRIES`` that counts
every one, so it is late by up to one ring access, about 100 cycles. On
release 1.1 the whole-pool case kept ``in_ready`` low for more than 4,096
cycles in a row, which the testbench's own liveness check does not allow, so
it is not one of the testbench's runs.

The next table gives the figures that the testbench measures on release 1.2
with the turn (chapter Testbench, section 13). In the three held-stream
cases no run of a PDU enters while expiries wait, so the turn is not used and
the figures equal those of the floor alone. The gap-filler case sends 3,840
gap fillers after the rise, each starting a run of one PDU, while 44
expiries wait, and bounds the last one by N for runs of one PDU, 8,681
cycles. With the floor alone it took 17,444 cycles and failed.

============================================== ========== =========== =========== ===========
Figure, release 1.2                            ``expiry`` Whole pool, Whole pool, Gap
                                                          delivery    update      fillers
                                                          held        held
============================================== ========== =========== =========== ===========
Bound checked                                  7,312      16,336      14,059      8,681
Last expiry taken, cycles after the rise       2,222      8,222       7,556       556
Longest ``in_ready`` low after rise, cycles    6          7           8           20
============================================== ========== =========== =========== ===========

5. Ingress stall
================

The bound L is the longest time for which ``in_ready`` stays low in a row
while ``in_valid`` is high and ``dlv_ready``, ``upd_ready``, ``rel_ready`` and
the register ring are ready. ``in_ready`` rises in the cycle after S0 takes
the descriptor at the head of the ingress buffer, so L is one cycle more than
the longest wait of that PDU at S0. The target for L is 1,024 cycles. With
every output ready the output queues drain, and the PDU can wait more than a
few cycles only for an entry of the run queue, a walker context, a node
pointer or an entry of the replay queue. An expiry's run enters on the last
free entry of the run queue at most once after each run of a PDU or a flush,
and a free walker context is taken only by a PDU, so these waits overlap and
do not add up.

With no entry free, the worst case is the one in which a run of a PDU has
just taken the last entry while expiries wait, so that ``expiry_owed`` is
set. The first entry that comes free then goes to an expiry, and where a
second comes free in the next cycle, before that expiry in S1 has cleared the
flag, it goes to a second expiry. The PDU therefore waits for at most three
run ends, T(3) = 3 (3 x 64 + 3 x 63) + 3 x 32 = 1,239 cycles (section 4).
In that time the release engine finishes the three runs that end, of at most
64 PDUs each, and moves the other three contexts by at most 63 PDUs each, at
3 cycles a PDU, and each of the three ends takes up to 32 cycles. The wait
does not grow with the number of expiries or PDUs that wait. An expiry that
starts no run, because its bearer is busy or has a PDU waiting, clears the
flag at S1 like any other and returns its entry from S3, so it holds the last entry for four
cycles and does not lengthen the wait.

The new PDU needs a walker context even where it will not walk, and when all
4 x ``NUM_WALKERS`` contexts are busy it waits for the first walk to end. The
longest walk is an insert at 63 stored, which reads at most 16 nodes to
search and 62 to re-mark, one read at a time. That is about 500 cycles at six
cycles a read, and 750 with the allowance for contention that turns the
release engine's 2 cycles a PDU into 3, within T(3). A walk's context comes
back when its end message is accepted, before the busy bit of its bearer
clears, and a parked PDU is offered to S0 only once that bit is clear. The
new PDU therefore takes the first context that comes back, unless a replayed
PDU that is already offered waits for one as well. With the pool full,
``pool_empty`` is high, so the PDU reserves no node pointer and does not wait
for one, and an early PDU is released as overflow. A node that a run frees
enters the allocator's ready queue at the edge at which ``pool_empty`` falls,
so the end of a full pool holds no PDU at S0 either. Where the ready queue
runs empty while nodes lie on the free lists, a pop refills it within a few
cycles.

Replayed PDUs rank above new PDUs at S0 and also reserve an entry of the run
queue. An entry of the replay queue is offered to S0 again only when its
bearer's busy bit is clear, that is after the S3 of the bearer's walk-done or
release-done, or after a walk that needs no walk-done has ended. Only one
replayed PDU is in flight at a time, so replays issue at most once every four
cycles, and that is the time for which a PDU holds the entry, from S0 until
S3 returns it. A train of replayed PDUs can therefore keep the last entry from
new PDUs for four cycles each, 128 cycles for the 32 entries of the replay
queue. A replayed PDU parks again only where an expiry or a flush has made its
bearer busy in the meantime, and it is then offered only after that list
operation ends. A replayed PDU or a flush that starts a run takes a last
entry and passes the turn to the expiries, so it costs up to three more run
ends, and a
replayed PDU that starts a walk can take the walker context that the new PDU
waits for.

A register access reaches S0 at most once per ring access, about 100 cycles,
so at most 13 fall within L. Each takes one S0 cycle, and a flush that starts
no run holds the last entry from S0 until S3 returns it, four cycles. A write
or flush that meets a busy bearer is offered again in the cycle after its
answer until the bearer's list operation ends. Such a flush keeps one run
queue entry to itself meanwhile, but it delays the entry of the new PDU by
one cycle at most.

The following table gives L where no replayed PDU starts a run or a walk and
no flush starts a run during the stall, and the replay queue has an entry
free for the new PDU.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Cycles
   * - Third run end, T(3)
     - 1,239
   * - Replayed PDUs of other bearers, 32 x 4 cycles
     - 128
   * - Operations of higher rank that need no entry (4 release-done,
       4 x ``NUM_WALKERS`` = 28 walk-done, 4 expiries that take a second free
       entry, 13 register accesses at up to 4 cycles each)
     - 88
   * - Forced scan read of the PDU's timer macro
     - 1
   * - ``in_ready`` register after the take
     - 1
   * - L
     - 1,457

L is 1,457 cycles, 1.31 us at 0.9 ns, and exceeds the target of 1,024 cycles.
The wait for the third run end drives it. With every context on a run of 64
PDUs, 1,239 cycles pass before the new PDU can have an entry, more than the
target alone. For ``NUM_WALKERS`` from 3 to 10, L is 1,429 + 4
``NUM_WALKERS``, 1,441 to 1,469 cycles. Where no run delivers more than m
PDUs, T(3) is 18 m + 87 and L is 18 m + 305, so the target is met where every
bearer's ``limit`` is 39 or less.

Outside those conditions the bound is larger, and the following table gives
the cases. None of them grows with the number of waiting expiries or PDUs. A
stall longer than L also admits more register accesses, up to 4 cycles in
every 100, which the figures leave out.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Case
     - Term that drives the bound
     - Cycles
   * - A replayed PDU or a flush starts a run
     - Up to three more run ends, 3 x 224 cycles
     - 672 more for each
   * - Replay queue full
     - Its oldest PDU waits for its bearer's run, which can be the 12th to
       end (4 contexts and 8 entries). It replays on one of the next three
       free entries and the new PDU takes one of the three after, 18 run
       ends, T(18) + 218
     - 4,817
   * - Every replay queue entry a gap filler of a list of 64, while expiries
       wait
     - Each of the 32 replayed runs takes a last entry and passes up to the
       next two to expiries, and the new PDU takes the entry of the 97th run
       end, T(97) + 218
     - 22,513

Where no flush starts a run during the stall, the worst case is 22,513 cycles
(20.3 us). It is set by the replay queue's 32 entries, each of which can hold
a gap filler whose run of 64 PDUs takes a last entry of the run queue before
the new PDU, and by the turn, which gives up to two entries after each such
run to expiries. Flushes have no bound of their own. Each flush that starts a run
costs 672 cycles and a flush can reach S0 once every ring access, so a
sequence of flushes of bearers with stored PDUs holds ``in_ready`` low for as
long as it lasts. The register software must not flush such bearers while
the run queue is full.

.. include:: units/state_pipe.rst

==========
Node lists
==========

1. Lists and skip pointers
==========================

Each bearer's stored PDUs form a singly linked list sorted by COUNT, from
``head`` to ``tail``. The list is cut into segments, and the first node of each
segment is a skip node, which points to the next skip node. The head is always
a skip node. Every segment holds one to eight nodes, every segment but the
first and the last holds exactly eight, and the first can be shorter after a
run has taken nodes from the head. At 64 stored a list has at most nine
segments, so an insert's search reads at most nine skip nodes and seven more
nodes, 16 in all. An insert into a segment with room lengthens it. An insert
into a full segment moves every later skip mark back by one node in the same
job, so the full segments keep eight nodes and the last one grows. The reads of
that re-mark are counted apart from the search.

2. Walks
========

An append (c ≥ RX_NEXT) writes the new node's link and descriptor words and
sets ``next`` of the old tail. When the last segment already holds eight
nodes, the new node starts a segment, and the old ``last_skip`` is given a skip
pointer to it. S3 has already written ``tail``, ``stored`` and the last-segment
fields, so an append ends by clearing busy.

An insert (RX_DELIV < c < RX_NEXT) reads from the head. It follows skip
pointers while the next skip node's COUNT is below c, then next pointers. A
node with COUNT c ends the search as a duplicate, and the walker returns the
new node to the allocator. Otherwise the node is linked in, and the later skip
marks are moved if its segment was full. An insert that lands in a segment
with room other than the last ends by clearing busy. Every other insert
changes ``head``, ``last_skip``, ``last_seg_len_m1`` or ``stored`` and ends
with a walk-done.

Every write is acknowledged by its bank once it is in the macro. A walker
clears busy or sends its walk-done only after all of its writes are
acknowledged.

3. Release runs
===============

The release engine takes runs from its eight-entry queue into four
interleaved contexts. An in-order run delivers nodes from the head while
their COUNT equals the expected COUNT, which rises by one with each. An expiry
run first delivers nodes while their COUNT is below the threshold, then
continues as an in-order run from the threshold. A flush run releases every
node's handle. Each node is freed after its last read. The first node not
taken becomes the new head and is marked as a skip node if it is not one. The
engine sends release-done only after its deliveries and releases have entered
their queues and its writes are acknowledged.

4. Bank access
==============

A master's request reaches data back at the master within six cycles, at
every bank and from every master, when the bank is free. The crossbar and the
banks are registered in both directions, and the cycles left over the
pipeline allow a repeater stage on the longest wires. Requests of one master
to one bank complete in issue order, and a write's acknowledge returns on the
same path as read data. The crossbar testbench measures the access at every
bank from every master.

.. include:: units/node_pool.rst

====================
Ordering and hazards
====================

The following table gives the rules that keep each bearer's list and outputs
consistent.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Statement
   * - One list operation
     - A bearer has at most one append, insert or run in flight. S3 sets its
       busy bit, and the walker, or the S3 of its walk-done or release-done,
       clears it.
   * - Parked PDUs
     - A PDU of a busy bearer is parked in the replay queue. S2 also parks a
       PDU when an older PDU of its bearer is in the replay queue or parks in
       S3 or S4, so a new PDU never overtakes a parked one. Only the
       oldest entry of a bearer may enter S0.
   * - Expiry and waiting PDUs
     - S2 leaves an expiry untaken, with the timer word unchanged, while a PDU
       of its bearer is in the replay queue or parks ahead of it, or while
       the ingress buffer held one when the expiry was in S1. The ingress
       buffer holds every accepted PDU that S0 has not taken, so an expiry
       never overtakes a PDU accepted before it passed S0. The next sweep
       raises it again.
   * - Forwarding
     - Back-to-back operations of one bearer take forwarded state and never
       stall. S1 takes the state of S3 before that of S4 before the macro
       read, and S2 takes the state of S3, timer word included, whether or not
       S3 writes, because the state behind a parked PDU or a dropped expiry is
       the current one.
   * - Busy in S2
     - S2 reads the busy bit with the set or clear of the operation in S3
       applied. A walk that ends without a walk-done clears the bit at a clock
       edge, so a PDU that is in S2 in that cycle still parks.
   * - Stale expiry
     - An expiry clears ``armed`` only if the deadline in the word equals the
       one it carries, so an expiry read before a restart leaves the restarted
       timer armed.
   * - Acknowledged writes
     - Busy is cleared, and walk-done or release-done is sent, only after every
       write of the job is acknowledged. A freed node is handed out again only
       after its free-list write is acknowledged.
   * - Delivery order
     - A direct delivery enters the delivery queue in S3, before the run of
       the same operation is dispatched. The release engine writes the queue
       below S3 in priority, through the same FIFO, so one bearer's
       deliveries leave in ascending COUNT.
   * - Crossbar order
     - Requests of one master to one bank complete in issue order.
   * - Frees
     - A node returns to a free list only after its last read, and the
       allocator never hands out a node twice.
   * - Updates
     - One bearer's updates leave in increasing RX_DELIV between writes of
       ``BEARER_RX_DELIV``, each after every delivery below the new RX_DELIV
       has entered the delivery queue.
   * - Reservation
     - S0 issues only with room reserved in every destination of S3, so S3
       never stalls and a done message is never blocked by a PDU.

Across bearers the order of deliveries, releases and updates is free.

.. include:: units/registers.rst

=======
Budgets
=======

1. Workload
===========

The budgets are computed for the sustained workload of the testbench. It
offers a descriptor in every cycle, each for a bearer picked at random among
512. Each bearer sends its COUNTs in blocks: 0 to 7 PDUs in order, then 1 to
5 PDUs sent ahead of a gap of 1 to 16 COUNTs, then the gap in order, each
figure drawn evenly. A block holds 15 PDUs on average, 3 of them early, so one
PDU in five is early. The block must accept and deliver 0.8 descriptors a
cycle on it (800 in 1,000 cycles). At that rate the workload has 0.16 early
PDUs a cycle, all of them appends, and 0.053 runs a cycle, each started by
the last PDU of a gap.

The testbench also offers this workload with each early group in random
order, as the last part of its run ``order`` (chapter Testbench, section
4.12). 8.3% of its PDUs are then inserts, into lists of at most five PDUs.
The run measured 851 accepted and 815 delivered per 1,000 cycles, with
``MAX_SEARCH_READS`` 4 and ``MAX_REMARK_READS`` 0, against 916 and 888 on
the workload. Section 2 gives the cause of the difference.

2. State pipeline
=================

The state pipeline takes one operation a cycle. The following table gives its
load on the workload.

============================= ==================== ================================
Operation                     Per cycle            Basis
============================= ==================== ================================
New PDUs                      0.800                accepted rate
Release-done                  0.053                one a run
Walk-done                     0                    appends need none
Replays                       below 0.01           busy share of a bearer below 1%
Expiries                      0                    every gap fills in time
Total                         0.86                 0.14 left for bursts
============================= ==================== ================================

Without ``head_count_lo`` each of the 8.5 gap PDUs of a block would start a
run, 1.57 operations for each PDU, which caps the accepted rate near 0.64. If
a timer stop left the word armed, every gap would also cost a stale expiry,
0.053 more. Replayed PDUs issue at most once every four cycles, which the
workload's replays stay far below.

The measured rates are set by the state pipeline, not by the walkers or the
banks. The following table gives the operations that S0 issued in the
18,000 cycles of each measurement window, per 1,000 cycles, as counted in a
copy of the testbench that reads the grants of S0.

============================= ============== =====================
Operation                     ``workload``   ``order``, shuffled
============================= ============== =====================
New PDUs                      917            851
Walk-done                     0              79
Release-done                  56             52
Replays                       7              10
Cycles with an operation      98.0%          99.2%
============================= ============== =====================

On both workloads S0 issues in nearly every cycle. With the early groups
shuffled, every insert lengthens the last segment of its list and ends with a
walk-done, and the walk-done operations take the place of new PDUs.

3. Banks
========

Each bank takes one request a cycle, which reads or writes one word of a
node. A write of part of a link word is merged in the bank and holds it for
three cycles. The following table gives the bank cycles on the workload.

=============================== =========== =======================================
Access                          Per cycle   Basis
=============================== =========== =======================================
Allocator                       0.32        a link read to take a node and a
                                            write to free it
Appends                         0.86        link and descriptor writes of the new
                                            node, merged write of the tail's next
                                            pointer, merged skip pointer on one
                                            append in eight
Runs                            0.32        link and descriptor reads of each
                                            node, no head mark because a run
                                            mostly empties the list
Total                           1.50        of 8, about 19% of each bank
=============================== =========== =======================================

An insert at 64 stored is the worst single job. It reads up to 16 nodes to
search and up to 63 to re-mark, with about three writes for each of the seven
skip marks it moves, about 100 accesses in all.

4. Walk and release contexts
============================

A hop of a walk or run is six cycles, the five of the access and one to
compute the next address. An append takes about 12 cycles (the tail read,
then the acknowledged writes), so the workload keeps about 2 of the
4 x ``NUM_WALKERS`` contexts busy. If every early PDU were a short insert of
about 30 cycles, 0.16 inserts a cycle would need 4.8 contexts, within the 12
contexts of the smallest size. At 64 stored an insert takes about 500 cycles,
so the 28 contexts of seven walkers sustain about 0.056 such inserts a
cycle.

A run of three nodes reads three nodes, one hop each, in about 20 cycles, so
0.053 runs a cycle keep about 1.1 of the four release contexts busy. A run
that leaves nodes behind reads one node more and marks the new head, about 30
cycles. The eight-entry run queue absorbs bursts of runs.

5. Timer macros
===============

Each timer macro serves about 0.43 S0 reads a cycle (half of the operations),
0.053 writes (a start and a stop for each gap, over two macros) and at least
0.0625 scan reads (256 words in 4,096 cycles), about 0.55 of its cycles in
all. A forced scan read, which costs S0 a cycle on that macro, needs 15 cycles
in a row without a free one and hardly ever occurs.

6. Queues
=========

The delivery queue takes 0.64 direct deliveries and 0.16 run deliveries a
cycle through one write port, 0.80 in all. The update queue takes about 0.64
updates a cycle. The release queue takes no handles on the workload.

7. State loop
=============

The state loop runs from the S3 register through S2's logic back into S3,
within one cycle. The following table gives its logic budget at the slow
corner.

========================================== ==========
Item                                       ps
========================================== ==========
Period                                     900
Setup uncertainty                          −27
Derate, 5% of the period                   −45
Flop clock-to-output and setup (scan flop) −115
Logic and local wires                      713
========================================== ==========

The loop holds a difference select, an 18-bit compare against ``next_off`` and
``reord_off``, the t-Reordering rules and the forwarding select, about 20
gate levels. SLVT cells may be used on it within the SLVT limit.

8. Port paths
=============

The internal budget of each port path is the period less the 27 ps setup
uncertainty and the port delay of the locked limits, as derived in chapter
Constraints and synthesis, section 3. The external delays count from the mean
clock arrival at the port registers, so the insertion delay of the tree drops
out. The port registers are kept on short branches of the tree near their
pins, to stay within the sign-off skew bound of that mean at every corner.

The release outputs have the least, 378 ps. About 100 ps of it go to the
register's clock-to-output and the output buffer, which leaves about 280 ps
of wire across the south strip. Minimum external delays are 0, so an input
path needs at least the hold uncertainty plus the skew of its register against
the mean.

=========
Floorplan
=========

1. Outline
==========

The core is sized from the synthesized netlist so that the standard cells
and the macros fill 58% of it, at 1.4:1 with the long edge south. The
following table gives the macro areas from the kit's abstracts.

======================== ====== ================ ============ ======================
Macro                    Count  Size (um)        Area (um²)   With 2 um halos (um²)
======================== ====== ================ ============ ======================
``fakeram_256x64``       32     16.72 x 42.00    22,471.7     30,499.8
``fakeregfile_128x64``   8      8.36 x 33.60     2,247.2      3,717.9
``fakeram7_256x32``      2      8.36 x 42.00     702.2        1,137.1
Total                    42                      25,421.1     35,354.9
======================== ====== ================ ============ ======================

The core width is the square root of 1.4 times the core area, rounded up to
whole sites (0.054 um), and the height is the width over 1.4, rounded up to
whole rows (0.270 um). The die adds 2.16 um on each side for the pins.

The U of banks sets a floor under the outline. The west column, the north row
with its 12 um channel and the east column need 6 x 47.44 + 12 = 296.64 um of
width, and the two banks of a column need 184 um of height above the south
strip, which may narrow from 28 um to 20 um. The core must be at least that
wide and high. The floorplan stage does not widen it, and macro placement
stops with an error where the U does not fit, so a smaller netlist needs a
utilization below 58%. With the first
estimate of 11,000 um² of cells the 58% core would be 296.51 x 211.95 um, just
too narrow, and it clears the U only above about 11,100 um².

The synthesis of commit 5462eeb at ``NUM_WALKERS`` = 7 has 12,169 um² of
cells, which gives a core of 301.266 x 215.190 um and a die of 305.586 x
219.510 um, the outline of layout run 14. Outside the halos the cells then
fill about 41% of the core, because the crossbar is bound by its wires. The
outline was fixed at RTL freeze from the synthesized area and joins the
locked limits. The gated netlist of release 1.1 (12,346 um² of cells) keeps
it, at 58.26% utilization.

2. Placement
============

A bank is a 2 x 2 block of its four macros. The link macros form the west
column, mirrored (MY), and the descriptor macros the east column in R0, so
the pin edges of both face a 10 um channel that holds the bank's arbiter and
registers. With 2 um halos a bank is 47.44 x 92.0 um. Every macro stays
upright, because its pins are on M4, and sits on the placement grid.

The following table gives the regions of the core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Place
   * - Banks 0 and 1
     - West column, above a 28 um strip along the south edge
   * - Banks 2 to 5
     - North row, split at the centre by a 12 um channel for ``clk``,
       ``rst_n`` and the test pins
   * - Banks 6 and 7
     - East column, above the same strip
   * - Bearer-state and timer macros
     - Five facing pairs in the south-west of the centre, beside the ingress
       pins
   * - State pipeline and replay queue
     - Between those macros and the walkers
   * - Walkers, crossbar masters, allocator, release engine
     - Centre
   * - Output queues
     - South centre and east, at their pins
   * - Ring node
     - South-west strip, at the ring pins

On layout run 14 no bank's channel lies more than 189 um of Manhattan
distance from the centre of the die, which one registered crossbar stage
covers in a cycle.

The four streams sit on the south edge in the packet engine's pin order, west
to east: ingress, update, delivery, release. The ring and ``scan_in`` enter
on the west edge in the strip below bank 0, and the ring and ``scan_out``
leave on the east edge below bank 6.

==========
Clock tree
==========

1. Structure
============

The core tree is planned from the floorplan and built cell by cell. A core
register or macro clock pin lies eight cells from ``clk``: the core clock mux,
a root buffer, the trunk's centre and branch buffers, a tap, a cluster buffer,
the clock gate of its register group (or a stand-in buffer for the
free-running registers) and the group's leaf buffer. A cluster that the
balance step of section 3 delays adds a ninth. The following table gives the
levels.

===== ================== ============================================ =============================
Level Cell               Place                                        Drives
===== ================== ============================================ =============================
1     core clock mux     beside the ``clk`` pin, north centre         the root
2     root               3 um south of the mux                        the centre, 104 um away
3     trunk centre       centre of the core                           4 branches, 129 um away each
4     branch             centre of each quadrant                      the taps of its 4 grid cells,
                                                                      64.5 um away each
5     tap                centre of each cell of a 4 x 4 grid          up to 12 clusters or 45 fF
6     cluster buffer     mean of its group drivers                    up to 12 drivers, 30 um, 30 fF
7     clock gate or      mean of its leaf buffers                     up to 3 leaf buffers, 30 um,
      stand-in buffer                                                 10 fF
8     leaf buffer        mean of its register group                   up to 48 registers, 50 um,
                                                                      33 fF
===== ================== ============================================ =============================

``clk`` enters at the north centre, and the 12 um channel between banks 3 and
4 carries the root's wire south to the centre of the core. From there the
trunk is an H-tree of fanout four, so each branch and each grid cell is
reached over equal wire, whatever the loads below. The trunk nets (root,
centre, branches, taps) are routed on M6 and M7, whose resistance is 0.6
times that of M5, with a rule of double width and spacing.

Registers are grouped by location, not by module. A set of registers is
halved along the longer side of its box until each group keeps the limits of
its level, and then the smallest group joins the neighbour with which it
forms the smallest box, as long as the joint group keeps them. A group's
load is the sum of its pin capacitances from the slow library and 0.2 fF per
um of wire, where the wire of n pins is taken as sqrt(n) / 2 times the box's
half perimeter and never less than it. The registers behind one clock gate
are grouped, a gate whose groups' leaf buffers do not fit one gate's limits
is copied, one copy for each set of leaf buffers, and each copy takes the
enable and test enable of the original. The free-running registers and the
two timer macros are grouped the same way. Clusters are formed from the
group drivers of one grid cell, and a grid cell whose clusters exceed one
tap's limits gets further taps at the same point.

2. Cell sizes
=============

The kit's clock gates drive little. At SS with the placement's estimates the
output slew rises by 12.9 ps per fF on ``ICGx1`` and 6.4 ps per fF on
``ICGx2``, so ``ICGx2`` reaches the 50 ps limit at 7 fF, about ten registers
with no wire. Each gate therefore drives leaf buffers alone, and the leaf
buffers drive the registers. Every gate is an ``ICGx4``, whose clock pin
loads 2.06 fF as that of ``ICGx1`` does, and copies share their original's
cell. The buffers give 4.2 (``BUFx4``), 2.3 (``BUFx6f``), 1.9 (``BUFx8``),
1.3 (``BUFx12f``), 1.2 (``BUFx16f``) and 0.8 (``BUFx24``) ps per fF. Leaf,
cluster and tap buffers are sized for about 30 ps of slew at their load, from
``HB1xp67`` for a single register up to ``BUFx24``. A macro clock pin loads
25 fF, so each macro has a group of its own. The trunk uses ``BUFx16f`` for
the root and the branches and ``BUFx24`` for the centre.

A gate clock pin loads the tree on every edge, whether or not its registers
are enabled. On the workload run of layout run 26, 895 gate copies and 1,394
gates in all put 2.9 pF on the cluster buffers, which then took 3.1 of the
8.3 mW of the clock tree, so a gate drives up to three leaf buffers near each
other.

3. Balance and insertion delay
==============================

Taps, clusters and leaves with light loads come out early. Once the cells
are legalized, the latest branches step up a size while it makes them
earlier, and then every tap, cluster and leaf steps down its size table one
size at a time, as long as the latest register below it stays within 10 ps
of the latest of the core and its registers' slew within 40 ps. A cluster
whose registers all stay more than 25 ps ahead of the latest gets a
``BUFx2`` in front of it.

The following table gives the expected arrival of ``clk`` at SS by level,
from the placement's estimates of layout run 22. The trunk's wires set most
of it, 104 + 129 + 64.5 um from the root to a tap.

===================================== ==================
Point                                 Arrival at SS (ps)
===================================== ==================
Core clock mux output                 37
Root output                           64
Trunk centre output                   119
Branch outputs                        196 to 200
Tap outputs                           242 to 257
Cluster outputs                       269 to 317
Gate and stand-in outputs             293 to 350
Registers and macro clock pins        327 to 390
===================================== ==================

On the extracted final layout of release 1.3 (layout run 29) the registers
arrive at 335.4 to 393.3 ps at SS and the macro clock pins at 357.7 to
386.4 ps (chapter Floorplan, power grid, scan and clock tree, section 8).

The plan misses two targets of the release. The latest arrival is above the
target of 350 ps, because the trunk alone reaches the taps at about 240 ps
over its 298 um of wire, which is the Manhattan distance from the ``clk`` pin
to the farthest tap, and four more levels follow it. The spread is above the
target of 44 ps, because the balance step can slow a light branch only down
to the smallest cell that keeps the slew bound, and registers under light
and heavy branches of one cluster share that cluster. Both stand in the
pending list with the measured figures of the final layout.

The ring tree is small and local to the ring node, and the tree builder
builds it from the ring clock mux, with a tree on each of its clock gates.

4. Gating and slew
==================

Each node macro's clock passes a clock gate enabled by its chip enable, and
each register file's read and write clocks a gate enabled by ``ren`` and
``wen``, because a macro draws its clock power on every edge. The two timer
macros are read by the scan on every cycle and stay on the free clock.
Clock gates are ``clock_gate`` wrappers on the kit's ICG cell, one for each
group of registers with a common enable (queue entries, walker and release
contexts), with ``scan_en`` as test enable, and the layout copies them by
location as section 1 gives. A copy gates exactly the registers that its
original gated, so the gated share is that of the netlist, 94.8% of the
flops, and 48 of the 50 macro clock pins are gated (chapter Floorplan, power
grid, scan and clock tree, section 9). The clock slew at every register clock
pin must stay within 60 ps at the typical corner, and the tree is built to
meet 50 ps at the slow corner.

==========
Power grid
==========

The grid has rails on M1 and M2 and straps on M5, M6 and M7. The block's
supply pins are VDD and VSS on M8 and M9, the layers of the chip's grid, and
signals route on M1 to M7 only. Every macro's M4 supply stripes are crossed
by M5 straps. Static drop must stay within 3% of the supply on each rail, with
2.5 mW for each ``fakeram_256x64``, 3.0 mW for each ``fakeregfile_128x64`` and
1.2 mW for each ``fakeram7_256x32``, 106.4 mW of macros in all, and the cells'
power from the workload's activity. The drop is measured from the block's own
M8 and M9 pins, so the chip's grid above them takes a share of its own.

====
Test
====

Scan covers every flop but the two flops of each reset synchronizer, in eight
chains balanced within one flop. The flops are replaced by scan flops after
the floorplan and stitched by location after the first global placement.
The chains run from ``scan_in`` on the west edge to ``scan_out`` on the east
edge. The kit's scan flop has only an inverted output, so a chain inverts at
each flop, and the chain lengths and their parity are reported by the flow.
``scan_out`` is tied to 0 in the RTL and driven by the chains only after
stitching.

Every clock gate takes ``scan_en`` as its test enable, so every gated clock
runs during shift. Standard cells are LVT and SLVT, with SLVT at most 28% of
the cells, and the flops and clock buffers are LVT.

.. include:: units/floorplan.rst

.. include:: units/constraints.rst

=========================
Sign-off and verification
=========================

1. Sign-off
===========

There is one level, ``pdcp_rx_reorder``, with the modes func, shift and
capture, each at the kit's SS, TT and FF corners. Setup is checked at SS
(0.63 V, 100 C) and hold at FF, with parasitics extracted and 5% derate on
cells and nets, 10% on the macros. The locked limits fix the following targets.

============================================== ======================================
Limit                                          Value
============================================== ======================================
``cells``                                      160,000 (twice the estimate)
``limits.ir_drop_pct``                         3
``routing.top_layer``                          M7
``power.macro_mw.fakeram_256x64``              2.5
``power.macro_mw.fakeregfile_128x64``          3.0
``power.macro_mw.fakeram7_256x32``             1.2
``timing.clock`` ``clk`` (func)                0.900 ns, uncertainty 0.010 / 0.027 ns
``timing.clock`` ``ring_clk`` (func)           5.000 ns, uncertainty 0.010 / 0.027 ns
``timing.clock`` ``scan_clk`` (shift)          10.000 ns, uncertainty 0.010 / 0.027 ns
``timing.port`` ``in_*``                       0 to 0.360 ns in and out
``timing.port`` ``upd_*``, ``dlv_*``           0 to 0.405 ns in and out
``timing.port`` ``rel_*``                      0 to 0.495 ns in and out
``timing.port`` ``ring_in_*``                  0 to 2.500 ns in
``timing.port`` ``ring_out_*``                 0 to 2.500 ns out
``goal`` ``bench_accepted_per_kcycle``         at least 800
``goal`` ``bench_delivered_per_kcycle``        at least 800
============================================== ======================================

The project's own scripts measure what the sign-off command does not:
utilization, the SLVT share, the share of flops behind a clock gate, the cell
composition of the final layout, clock skew and insertion delay, the bank
access at every bank, the scan shift through every chain and a four-state
reset simulation in which no control output is unknown after reset.

2. Verification
===============

The specification and an untimed reference model come before the RTL. The
self-checking testbench is written from the specification and the Interface
document, uses the reference model as its scoreboard, and is described in
chapter Testbench. Its workload run measures the throughput of chapter
`Budgets`_ and gives the activity for power. Two Murphi models check the
message protocol and the state pipeline cycle by cycle at two bearers and a
few nodes, as chapter Protocol and pipeline models describes with what they
leave out. The rules those models had to decide are stated in chapters
Reordering rules, t-Reordering, State pipeline, timer scan and port queues,
and Ordering and hazards.

.. include:: units/models.rst

.. include:: units/testbench.rst

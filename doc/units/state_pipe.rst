==========================================
State pipeline, timer scan and port queues
==========================================

1. Design
=========

The state subsystem holds the per-bearer reordering state and decides what
happens to every PDU. It consists of the following units.

=================  =====================  ==================================================
Unit               Instance               Function
=================  =====================  ==================================================
ingress_buffer     ``u_ingress``          skid buffer on ``in_*``, COUNT+1 precomputed
state_pipe         ``u_state``            S0 to S4, bearer state in eight 128 x 64 macros
replay_queue       ``u_state.u_replay``   32 parked PDUs of busy bearers
timer_scan         ``u_timer``            tick, timer words in two 256 x 32 macros, scan
delivery_queue     ``u_dlv_q``            ``dlv_*`` port, second write port for runs
update_queue       ``u_upd_q``            ``upd_*`` port
release_queue      ``u_rel_q``            ``rel_*`` port, second write port for runs
regfile_128x64     ``u_regfile``          wrapper of ``fakeregfile_128x64``, in ``u_state``
sram_256x32        ``u_sram``             wrapper of ``fakeram7_256x32``, in ``u_timer``
=================  =====================  ==================================================

The state pipeline issues at most one operation a cycle. An operation reads
the two state words and the timer word of one bearer in S0, computes the new
state in S2 and writes it back in S3. Stages S1 to S4 never stall. S0 issues
an operation only when every queue or unit that its S3 may write has a slot
reserved for it, so S3 can always complete.

Six sources compete in S0, in the following priority: release-done from the
release engine, walk-done from a walker, expiry from the timer scan,
configuration from the register block, a replayed PDU and a new PDU. The
highest-priority source that is valid and has all its reservations is issued,
so a source that waits for a slot does not hold back the sources below it.
An expiry is issued while at least two entries of the run queue are free. It
may also take the last free entry while the turn flag ``expiry_owed`` is set.
The flag is set when a run of a PDU or a flush enters the run queue from S3,
and cleared when an expiry reaches S1, whether or not that expiry is then
taken. An expiry issued in the cycle before the flag clears can take a second
last entry, so at most two expiries follow each run of a PDU or a flush. The
PDUs and flushes, which rank below the expiries, and the expiries then take
the last entry in turn.

2. Pipeline
===========

2.1 Stages
----------

Stage n of an operation issued in cycle t is cycle t+n. The following table
gives the work of each stage.

=====  ====================================================================
Stage  Work
=====  ====================================================================
S0     Priority select of the six sources, reservation of every destination,
       read of the bearer's regfile pair (``bearer[8:7]``, row
       ``bearer[6:0]``) and of its timer macro (``bearer[0]``, address
       ``bearer[8:1]``).
S1     Capture of the read words, replaced by the state held in S3 or S4 when
       the bearer matches. Search of the replay queue and the ingress buffer
       for the bearer. COUNT less the captured RX_DELIV and COUNT less the
       RX_DELIV that the operation in S2 may write, both as 33-bit
       differences.
S2     Busy bit, parking, classification, offsets, t-Reordering rules and
       the new state words and timer word. The state in S3 replaces the
       captured state when the bearer matches.
S3     Write of both state words, push of the timer word, and the outcome:
       delivery, update and release queue writes, walk job, node take, run
       dispatch, replay queue entry, busy bit set or clear, configuration
       response, counter events. Unused reservations are returned.
S4     The state written in S3, held one more cycle for S1.
=====  ====================================================================

A new PDU taken from ``in_*`` at clock edge E is in S3 in the cycle that ends
at edge E+5. A direct delivery is then transferred on ``dlv_*`` at edge E+7
at the earliest.

2.2 Forwarding
--------------

The regfile returns the old word when it is read and written in one cycle,
so the three operations behind a write must take its state from the pipeline.
The following table gives the path that operation B takes from an earlier
operation A of the same bearer.

==============  ============================  ==============================
B behind A by   Where B meets A               Path
==============  ============================  ==============================
1 cycle         B in S2, A in S3              S2 takes the S3 state
2 cycles        B in S1, A in S3              S1 captures the S3 state
3 cycles        B in S1, A in S4              S1 captures the S4 state
4 or more       B reads after A's write       regfile and timer word queue
==============  ============================  ==============================

No case stalls. The node pointer of an append is taken from the allocator in
S3, so the S3 state seen by S1 and S2 has ``alloc_ptr`` in place of head,
tail or last skip node where the append sets them. The busy bits are not
forwarded. S2 reads them directly and applies the set or clear of the
operation in S3 when the bearer matches.

2.3 State loop
--------------

The only one-cycle recurrence is the state loop from the S3 registers
(``s3_view_raw``, ``s3_advanced``, ``s3_park``) through S2 back into them.
RX_NEXT and RX_REORD are offsets from RX_DELIV (design review, DR-9), so
every change of RX_DELIV moves both offsets. The 32-bit subtractions are kept
out of the loop. S1 forms COUNT less the RX_DELIV it captured
(``s2_dist_old``) and COUNT less the RX_DELIV that the operation ahead writes
if it advances RX_DELIV (``s2_dist_adv``). S2 only selects one of the two,
with ``s3_advanced`` of the operation ahead, before an 18-bit compare against
RX_NEXT. The low part of each difference keeps 18 bits, because a
release-done takes the advance of RX_DELIV from it, and an expiry run that
delivers up to RX_REORD = RX_DELIV + 2^17 advances it by 2^17. Placed timing of this loop is read on the paths that end at
``u_state/s3_view_raw*`` and start at ``u_state/s3_*``.

The value that an operation writes when it advances RX_DELIV is carried in
the operation (``adv``). It is COUNT+1 for a PDU, the final RX_DELIV for a
release-done and the written value for a BEARER_RX_DELIV write.

The other adders are kept off the loop as well. The deadline for each of the
eight duration selects is formed every cycle from the tick of the next cycle
(``deadline_by_select``), so S2 only selects one, and RX_DELIV +
``reord_off`` for an expiry run is formed in S1.

2.4 Reservations
----------------

S0 reserves a slot in every destination that S3 of the operation may write,
and S3 returns each slot that it does not use. The following table gives the
destinations, their sizes and which operations reserve them.

====================  ======  ===============================  =======================================
Destination           Slots   Reserved by                      Counter
====================  ======  ===============================  =======================================
delivery queue        8       PDU                              ``space`` in the queue
update queue          8       PDU, release-done, CFG_INIT      ``space`` in the queue
release queue         8       PDU, walk-done                   ``space`` in the queue
replay queue          32      new PDU                          ``slots`` in the queue
walker context        4 each  PDU                              ``walker_credit`` for each walker
run queue             8       PDU, expiry, flush               ``run_credit``
node pointer          16      PDU, unless the pool is empty    ``alloc_level`` less ``nodes_held``
timer word queue      8 each  all but walk-done and CFG_READ   ``space`` for each macro
====================  ======  ===============================  =======================================

At most three operations hold reservations (S1 to S3), so the reservations
bind only when an output is held or a unit is saturated. A walker context
comes back when its end message is accepted, and a run queue slot when
``run_dequeue`` is asserted. An idle walker is chosen before a busy one.

A PDU, new or replayed, and a flush need one free run queue slot. An expiry
needs two, that is ``run_credit`` above 1, or one while ``expiry_owed`` is
set (section 1). After each run of a PDU or a flush, one or two expiries can
therefore take the last slot before it goes to a PDU or a flush again. An
expiry that reaches S1 clears the turn even where it starts no run, and then
returns its slot from S3. Every
PDU reserves a slot, and one that starts no run holds it from S0 until S3
returns it, so a single free slot passes one PDU every four cycles. The wait
of a new PDU is bounded (chapter t-Reordering, section 5), and so is the wait
of a due expiry (section 4 of that chapter).

The delivery and release queues each have a second write port for the release
engine. A push is accepted while one slot is free that no reservation holds.
The pipeline may reserve the last free slot only when no push is offered in
that cycle, so a run that fills a queue is never starved by new PDUs.

3. Stored state
===============

3.1 Bearer state words
----------------------

Each bearer has two 64-bit words, word 0 in macro ``2p`` and word 1 in macro
``2p+1`` of pair p = ``bearer[8:7]``, at row ``bearer[6:0]``. Both words are
written whole. The offsets are taken from RX_DELIV: RX_NEXT = RX_DELIV +
``next_off`` and RX_REORD = RX_DELIV + ``reord_off``. Word 0 holds the
following fields.

=========  ===================  ==========================================
Bits       Field                Content
=========  ===================  ==========================================
[31:0]     ``rx_deliv``         RX_DELIV
[49:32]    ``next_off``         RX_NEXT less RX_DELIV, 0 to 2^17
[56:50]    ``stored``           PDUs in the list, 0 to 64
[57]       ``timer_running``    t-Reordering running
[60:58]    ``last_seg_len_m1``  length less one of the last segment
[63:61]    spare                written 0
=========  ===================  ==========================================

Word 1 holds the following fields.

=========  ===================  ==========================================
Bits       Field                Content
=========  ===================  ==========================================
[17:0]     ``reord_off``        RX_REORD less RX_DELIV, 0 when RX_REORD
                                is at or below RX_DELIV
[29:18]    ``head``             first node of the list
[41:30]    ``tail``             last node of the list
[53:42]    ``last_skip``        first node of the last segment
[61:54]    ``head_count_lo``    COUNT[7:0] of the head node
[63:62]    spare                written 0
=========  ===================  ==========================================

Head, tail and the segment fields are meaningful only while ``stored`` is
not zero.

3.2 Timer word
--------------

Each bearer has one 32-bit timer word in macro ``bearer[0]`` at address
``bearer[8:1]``. It holds the following fields.

=========  ================  =============================================
Bits       Field             Content
=========  ================  =============================================
[15:0]     ``deadline``      tick at which t-Reordering expires
[16]       ``armed``         the scan raises an expiry for this word
[17]       ``enable``        bearer enabled (BEARER_CFG[0])
[23:18]    ``limit_m1``      reorder limit less one (BEARER_CFG[6:1])
[26:24]    ``duration_sel``  t-Reordering duration select (BEARER_CFG[9:7])
[31:27]    spare             written 0
=========  ================  =============================================

3.3 Init
--------

After reset the pipeline writes zero to all 128 rows of the eight regfiles in
128 cycles, and the timer scan writes every timer word in 256 cycles with
enable 1, limit 64, duration select 7 and the armed bit clear. The busy bits
are reset. ``init_done`` rises one cycle after both are finished and the
node allocator has asserted its own ``init_done``. ``in_ready``, ``cfg_ready``
and every other S0 grant stay low until then.

4. Operations
=============

4.1 PDU outcomes
----------------

The first row that applies decides. S2 classifies a PDU with COUNT c in the
order of the following table, with d = c less RX_DELIV as a 33-bit difference.

===================================  ==============================================================
Case                                 Outcome in S3
===================================  ==============================================================
bearer busy, or parked PDU ahead     PDU to the replay queue (section 5)
disabled, c < RX_DELIV, d >= 2^17    handle to the release queue, ``evt_discarded``
c = RX_DELIV, list empty or          delivery, RX_DELIV = c+1, RX_NEXT at least c+1, update
``head_count_lo`` /= (c+1)[7:0]      {c+1, bearer}, t-Reordering rules
c = RX_DELIV, ``head_count_lo`` =    delivery, RX_DELIV = c+1, busy set, run INORDER from
(c+1)[7:0]                           c+1, no update and no timer change until release-done
stored = limit, or pool empty at S0  handle to the release queue, ``evt_overflow``, no change
c >= RX_NEXT                         node taken, APPEND job, RX_NEXT = c+1, stored+1, busy set,
                                     t-Reordering rules
RX_DELIV < c < RX_NEXT               node taken, INSERT job, stored+1, busy set,
                                     t-Reordering rules
===================================  ==============================================================

A duplicate is found only by the walker of an INSERT job, which ends with a
walk-done that releases the handle. At the limit a duplicate is therefore
counted as overflow, not as a duplicate, although its handle is released in
both cases. A false match of ``head_count_lo`` costs an empty run whose
release-done publishes c+1.

An APPEND to an empty list writes head = tail = last skip node = the new
node, ``last_seg_len_m1`` = 0 and ``head_count_lo`` = c[7:0]. An APPEND to a
list whose last segment has 8 nodes makes the new node the last skip node and
writes ``last_seg_len_m1`` = 0. Any other APPEND writes tail and adds one to
``last_seg_len_m1``. The walk job carries the state before the PDU.

4.2 Other operations
--------------------

The following table gives the other operations.

===============  ==============================================================================
Operation        Effect in S2 and S3
===============  ==============================================================================
release-done     RX_DELIV = ``done.rx_deliv``, head, ``head_count_lo``, stored and segment
                 fields from ``done``, busy clear, t-Reordering rules, update {RX_DELIV,
                 bearer} unless the run was a flush
walk-done        head, ``head_count_lo``, last skip node, segment length and stored from the end
                 message, busy clear, handle released and ``evt_duplicate`` for a duplicate
expiry D         bearer busy, or a PDU of the bearer that holds the expiry (section 5) in
                 the replay queue or parking ahead, or in the ingress buffer while the
                 expiry was in S1: nothing. Armed and ``deadline``
                 = D: armed cleared, and if the timer runs, ``evt_expiry``, timer stopped and,
                 with a list, run EXPIRY with threshold = expected = RX_REORD. Otherwise
                 nothing.
CFG_READ         response with the configuration word, RX_DELIV and BEARER_STATUS, busy or not
CFG_WRITE        busy: CFG_BUSY. Otherwise enable, limit and duration select written.
CFG_INIT         busy: CFG_BUSY. List not empty: CFG_ERROR. Otherwise RX_DELIV = RX_NEXT =
                 data, timer stopped, armed cleared, update {data, bearer}.
CFG_FLUSH        busy: CFG_BUSY. Otherwise RX_NEXT = RX_DELIV, timer stopped, armed cleared,
                 and with a list, run FLUSH with expected = RX_DELIV and busy set.
===============  ==============================================================================

Every configuration operation that S0 takes gets exactly one response in its
S3. The status word is {``armed``, busy, ``timer_running``, ``stored``} in
bits [9:0]. A configuration operation waits for the busy bit only. It is not
ordered against PDUs of its bearer that are parked in the replay queue, and
those PDUs take effect after it.

4.3 t-Reordering rules
----------------------

The rules are applied in S2 after a delivery without a run, a store and a
release-done, with RX_DELIV moved by a step s (1, 0 or the advance of the
run, up to 2^17). The timer stops if it runs and ``reord_off`` <= s. It then starts if it
is stopped and the new ``next_off`` is not zero, with ``reord_off`` =
``next_off``, ``deadline`` = tick + duration[``duration_sel``] and the armed
bit set. A stop without a start clears the armed bit. Either change pushes
the timer word, so no stopped timer is left armed except when an expiry races
a stop. An expiry that is taken stops the timer, and the release-done of its
run applies the start rule.

5. Replay and parking
=====================

A PDU parks when its bearer is busy, and a new PDU parks also when an older
PDU of its bearer is in the replay queue or parks in S3 or S4. The replay
queue is searched in S1 with the replayed PDU in flight left out, and the
park decisions in S3 and S4 cover the PDUs that are not yet in the queue.

An expiry waits for the PDUs of its bearer that hold it: those accepted
before the tick at which its deadline is reached and, where the expiry
reaches S1 three ticks or more after that tick, those that have waited three
ticks or more. It is not taken, and leaves the timer word for the next
sweep, while such a PDU is in the replay queue or
parks ahead of it, or while the ingress buffer held one when the expiry was
in S1. The ingress buffer holds every accepted PDU that S0 has not taken,
and a PDU that S0 takes in the cycle after the expiry is still there during
the expiry's S1, so no earlier PDU takes effect after the expiry.

Each waiting PDU carries the ticks since its acceptance in two bits that
stop at 3 (``age``). The count is kept in the input, head and spare
registers of the ingress buffer, in the operation through S1 to S3, in every
replay queue entry and in the replay candidate, and steps with the tick in
each of them. A PDU accepted in the cycle of a tick step starts at 1. S0
gives an expiry, in the same field, tick minus ``deadline`` for the tick of
its S1, stopped at 2. In S1 the expiry searches the ingress buffer and the
replay queue, and compares the PDU parking in S3 and the one in S2, which may
park in S3 a cycle later. A PDU holds the expiry only where its count is
larger than the expiry's. That is exact while the expiry reaches S1 within
two ticks of its deadline's tick. Later, a PDU that has waited three ticks
or more also holds it. The search for a new PDU's parking is unchanged and
finds every older parked PDU of its bearer.

The queue has 32 entries in arrival order. Each entry carries a waiting bit
that follows the busy bit of its bearer. It is set when S3 sets the busy bit,
cleared when S3 or a walk end message clears it, and loaded from the busy bit
when the entry is written. The oldest entry that is not waiting is loaded
into a candidate register for S0. Only one replayed PDU is in flight at a
time, so replays issue at most once every four cycles. A replayed PDU keeps
its entry until it leaves S3. If it parks again, the entry stays in place and
the candidate is dropped and chosen again in the next cycle, so the oldest
entry of a bearer always replays first.

A new PDU reserves an entry in S0, so new PDUs stop when the entries that are
free and unreserved run out. The ingress buffer then fills and ``in_ready``
falls. An entry that leaves from the middle of the queue is free only when
the head passes it.

6. Timer scan
=============

6.1 Tick
--------

A prescaler counts clock cycles and advances the 16-bit tick every
``tick_prescale`` cycles. A value below 4096 acts as 4096. The limit is
registered, so a new value takes effect one cycle after it is written.

6.2 Timer word queue
--------------------

Timer words written by S3 wait in a queue of 8 entries for each macro until
the macro has a free cycle. Every read of a macro, by S0 or by the scan,
searches that macro's queue in the following cycle, and the newest matching
entry replaces the word read. A slot in the queue is reserved in S0, so the
queue never overflows. The queue is drained in order.

6.3 Scan
--------

In each cycle each macro serves one access in the following priority: the S0
read, a forced scan read, a queue write, a scan read. The scan of each macro
reads its 256 words in turn. When a macro has had no scan read for 15 cycles,
``scan_force`` is asserted for that macro, S0 issues no operation that reads
it, and the scan reads it in that cycle. Every word is therefore read at
least once in every 4,096 cycles while expiries are taken. The scan of a
macro stops, and forces no cycle, while its expiry register is full.

A word read by the scan raises an expiry {bearer, ``deadline``} when it is
armed and (tick less ``deadline``) mod 2^16 < 2^15. If the expiry register is
still full when the result is known, the scan pointer is moved back to that
word. The two expiry registers are offered to S0 in turn. The one offered
stays offered until S0 takes it, and the other is offered next if it is full.

7. Backpressure
===============

Every port output (``in_ready``, ``dlv_*``, ``upd_*``, ``rel_*``) comes from a
flop. A ready input drives only the output register enable, the read pointer
and the free-space count of its queue. When an output is held, its queue fills
and S0 stops issuing the operations that reserve it. Operations whose
destinations still have space, such as configuration reads, go on. Once every
ready is high the queues drain and S0 resumes. Release-done needs an update
slot, so a held ``upd_*`` also holds runs from completing.

8. Internal interfaces
======================

8.1 Ingress buffer
------------------

The ingress buffer holds an input register and a two-entry FIFO whose head
is the S0 source. ``in_ready`` is asserted while fewer than three
descriptors would be held in the next cycle. The following table gives its
internal ports.

======================  ===  =====================================================
Port                    Dir  Function
======================  ===  =====================================================
``enable``              in   ``init_done``, ``in_ready`` low until it rises
``out_valid``           out  descriptor at the head
``out_desc``            out  descriptor as it arrived
``out_count_plus1``     out  COUNT+1
``out_age``             out  ticks since the head descriptor was accepted, up to 3
``out_take``            in   S0 took the head
``tick_step``           in   the tick steps at the end of this cycle
``search_bearer``       in   bearer of the operation in S1
``search_overdue``      in   ticks since the deadline of the expiry in S1, up to 2
``search_hit``          out  a held descriptor (input register, head or spare) is of that bearer
                             and counts more ticks than ``search_overdue``
``evt_accepted``        out  one cycle after each ``in_*`` transfer
======================  ===  =====================================================

8.2 Timer scan
--------------

The timer scan has the following ports toward the state pipeline.

========================  ===  ================================================
Port                      Dir  Function
========================  ===  ================================================
``read_valid``            in   S0 issues, reads the word of ``read_bearer``
``read_bearer``           in   bearer of the S0 read
``read_word``             out  the word read, in the next cycle (S1)
``scan_force``            out  [m]: S0 must not read macro m in this cycle
``slot_ok``               out  [m]: a queue slot of macro m can be reserved
``slot_reserve``          in   S0 reserves a slot in macro ``slot_reserve_macro``
``slot_return``           in   S3 returns an unused slot of ``slot_return_macro``
``write_valid``           in   S3 writes ``write_word`` for ``write_bearer``
``exp_valid``             out  expiry {``exp_bearer``, ``exp_deadline``}
``exp_ready``             in   S0 took the expiry
``init_done``             out  every timer word written
``tick``                  out  current tick
``tick_next``             out  tick of the next cycle
``tick_step``             out  the tick steps at the end of this cycle
========================  ===  ================================================

8.3 Port queues
---------------

The delivery and release queues have ``push_valid``, ``push_data``
(``push_handle``) and ``push_ready`` for the release engine. The three port
queues share the following pipeline interface.

==================  ===  ==========================================================
Port                Dir  Function
==================  ===  ==========================================================
``pipe_ok``         out  a slot can be reserved in this cycle
``pipe_reserve``    in   S0 reserves a slot
``pipe_return``     in   S3 returns an unused slot
``pipe_write``      in   S3 writes ``pipe_data`` into a reserved slot
==================  ===  ==========================================================

9. Verification
===============

The following numbers and rules are needed to check the subsystem.

==============================================  ===========================================
Item                                            Value or rule
==============================================  ===========================================
in transfer to S3, to ``dlv_*`` transfer        5 cycles, 7 cycles, with ready high
S0 issue rate                                   one operation a cycle
same-bearer operations 1, 2 and 3 cycles apart  no stall, results as if serial
replay rate                                     one replayed PDU every 4 cycles at most
replay order                                    arrival order within a bearer
scan interval                                   every timer word read within 4,096 cycles
expiry                                          taken within 8,192 cycles of its tick, or of
                                                the S0 of the last PDU of its bearer that
                                                holds it, unless the bearer is busy or the
                                                expiry waits for a run queue slot, and then
                                                within N cycles (chapter t-Reordering,
                                                section 4)
expiry at S0                                    issued with ``run_credit`` above 1, or at 1
                                                while ``expiry_owed`` is set; at most two
                                                after each run of a PDU or a flush
ingress stall, every ready high                 ``in_ready`` low with ``in_valid`` high for at
                                                most L cycles in a row under the conditions
                                                of chapter t-Reordering, section 5
update order                                    increasing within a bearer, one for each
                                                operation that changes RX_DELIV
delivery before update                          a direct delivery and its update enter
                                                their queues in the same cycle
duplicate at the limit                          counted as overflow
BEARER_STATUS and BEARER_CFG reads              answered at once, busy or not
init                                            ``init_done`` after the allocator's and at
                                                least 257 cycles after reset
==============================================  ===========================================

The unit testbench of the subsystem drives it with a behavioural node pool
and checks every output against an untimed model of the reordering rules. It
covers same-bearer sequences one, two, three and four apart, every row of the
outcome tables, t-Reordering start, stop and expiry at duration selects 0, 1
and 2, full-rate traffic on the even bearers with timers running, replay
order with long walks, random configuration operations among traffic, output
backpressure and the sustained workload.

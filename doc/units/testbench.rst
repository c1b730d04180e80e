=========
Testbench
=========

1 Design
========

The top-level testbench ``pdcp_tb`` holds the block once, as instance
``dut``, and drives every port from outside. It is written from the
Interface document and the sections Reordering rules and t-Reordering of the
Specification. An untimed reference model of those rules serves as its
scoreboard, and every output of the block is held to it in every run. The
bench reaches nothing inside ``dut``, overrides no parameter, uses no DPI and
writes no file.

The bench consists of the files in the following table.

======================== ==================================================================
File                     Content
======================== ==================================================================
``tb/pdcp_ref_model.sv`` package ``pdcp_ref_model``: the reorder rules, bearer by bearer
``tb/pdcp_tb_pkg.sv``    package ``pdcp_tb_pkg``: stimulus queue, traffic generator, reports
``tb/pdcp_tb.sv``        module ``pdcp_tb``: clocks, resets, stream and ring drivers, checks
``tb/xbar_tb.sv``        module ``xbar_tb``: unit bench of ``node_xbar`` with eight ``node_bank``
``tb/scan_shift_tb.sv``  module ``scan_shift_tb``: scan shift of the routed netlist (section 8)
``tb/bench.f``           file list of the top-level bench, after the design's files
``tb/tb.mk``             make targets ``tb-verilator``, ``tb-four-state``, ``tb-xbar``, ``tb-xcheck``
======================== ==================================================================

``clk`` runs at the period given by ``+period_ns`` (0.9 ns by default) and
``ring_clk`` at 5.0 ns, from a start phase that depends on the seed.
``scan_clk``, ``scan_en`` and ``test_mode`` are held at 0 in every run but
``test_mode`` (section 4.8). Stimulus changes on ``clk`` are made with
nonblocking assignments after the rising edge, and ring bytes change on the
falling edge of ``ring_clk``. The bench draws its random numbers from its own
generator, so both simulators apply the same stimulus for a seed.

2 Reference model
=================

2.1 Views of a bearer
---------------------

The model keeps the state of each bearer (RX_DELIV, RX_NEXT, RX_REORD, the
timer, the configuration and the stored PDUs) together with the outputs that
the block still owes for it: the deliveries in order, the updates in order and
the releases. A PDU is applied to the model in the cycle it is accepted. The
block's outputs of one bearer are then matched against what the model owes,
while outputs of different bearers may come in any order.

An expiry is the only event whose place among a bearer's operations the bench
cannot know, because the Interface document leaves its order free within the
expiry window. The model therefore keeps more than one view of a bearer while
an expiry is possible. When a PDU or a register operation arrives while the
timer could have expired, the model adds a view in which the expiry came
first. When an output matches no view, the model tries each view with the
expiry applied at that point. Views that disagree with an output are
dropped, and an output that no view explains is an error. A bearer with more
than 32 open views stops the run, because the stimulus is then too dense to
judge.

The tick of the block is known to the bench only within a window. The window
is set from the release of the core reset, and narrowed by reading
``TICK``, whose value is sampled somewhere between the request and the
response. An expiry is possible once the upper bound of the tick reaches the
lower bound of the deadline. For watched bearers, which receive no traffic
while their timer runs, a view is dropped once the lower bound of the tick
has passed the upper bound of the deadline by 8,192 cycles plus 1,024 cycles
for the run and the output queues. A watched bearer with no view left has
missed its expiry.

2.2 Rules that need a decision
------------------------------

The model follows the Interface document where the Specification alone
allows a choice, as the following table shows.

============================================= ===============================================
Case                                          Model
============================================= ===============================================
Duplicate of a stored PDU at the limit        overflow, since the limit is tested first
Pool exhaustion                               the pool is empty at 4,096 stored PDUs, and
                                              tests are built so that no node is in flight
                                              then
Release order of one bearer                   in the order of the operations that cause
                                              them, those of one flush in any order
Update before the deliveries below it         allowed, since only their queueing is ordered
Per-bearer register access                    applied when the request frame has been sent,
                                              always on a bearer without traffic or owed
                                              outputs
Timer start tick                              between the tick at acceptance and the tick
                                              1,024 cycles later
============================================= ===============================================

3 Checks in every run
=====================

The following checks are made in every cycle of every run once the reset has
acted.

================================== ==================================================================
Check                              Rule
================================== ==================================================================
hold rule                          a valid output stays high with stable data until ready, in
                                   procedural code and as three assertions
known values                       ``in_ready`` and the three output valids are never X or Z, nor
                                   any data while its valid is high, nor ``ring_out_valid``
reset                              ``in_ready`` and every core output valid are low 0.1 ns after
                                   ``rst_n`` falls and at every edge until init ends
init                               ``in_ready`` rises within 604 cycles of ``rst_n`` rising, and no
                                   output valid rises before it
delivery                           each delivery is the next one the model owes its bearer, with
                                   all 96 bits as accepted, in ascending COUNT, and at least seven
                                   cycles after its PDU was accepted
update                             each update is the next one owed, increasing between writes of
                                   ``BEARER_RX_DELIV``
release                            each handle is owed by its bearer and leaves in operation order
handles                            every handle leaves exactly once, or is counted as dropped by a
                                   core reset, and a handle from before a core reset never leaves
liveness                           ``in_ready`` is not low for more than 4,096 cycles while a
                                   descriptor is offered and every ready is high
ring frames                        ``ring_out_data`` is 0 while ``ring_out_valid`` is low, and
                                   ``ring_out_valid`` is low from the first edge of a ring reset
ring latency                       a global register access is answered 9 or 10 ``ring_clk`` cycles
                                   after its last request byte, except in test mode
end of run                         every owed output has left, no ring frame is left unread, and
                                   the counters read over the ring match
================================== ==================================================================

At the end of each run the bench reads ``CNT_ACCEPTED``, ``CNT_DELIVERED``
and ``CNT_RELEASED`` and compares them with the transfers it counted since the
last core reset. ``CNT_DISCARDED``, ``CNT_DUPLICATES``, ``CNT_OVERFLOW`` and
``CNT_EXPIRIES`` are compared with the model, as a range where views remain
open. A watchdog ends each run after 400 us of simulated time.

4 Runs
======

Each run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL``
and calls ``$error``. The sign-off command takes twelve runs at most, so a
later test is added at the end of the run of its subject, after a core reset,
and can also be run alone with the plusargs that its section gives. The make
targets of section 9 also run the phases of sections 4.14 to 4.17 alone, with
seeds 13 to 16, and the runs of sections 4.18 and 4.19, with seeds 17 and
18, which only they run. Each check of those runs names its rule in its ``ERROR`` line. The sign-off command runs the bench once for each plusargs
entry of the following table, from the repository root, with
``+period_ns=0.9`` appended, and the lengths are those measured on the
design.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Plusargs
     - Cycles
     - Drives and checks
   * - ``+test=workload +seed=1``
     - 26,900
     - sustained workload over 512 bearers, figures, counters
   * - ``+test=order +seed=2``
     - 87,600
     - DR-1, DR-8, SP-1, SR-2 and SR-3 of the Design review, then the
       workload with shuffled early groups (section 4.12)
   * - ``+test=pipeline +seed=3``
     - 61,900
     - DR-2, DR-6 and SR-4, outputs held, busy bit of every bearer, runs
       that stop at a gap
   * - ``+test=expiry +seed=4``
     - 297,000
     - DR-4, DR-5 and SR-1, timer words one address bit apart,
       expiries behind a held delivery stream (section 4.13), then expiry
       order and the top of the window (sections 4.14 to 4.16)
   * - ``+test=discard +seed=5``
     - 81,600
     - discards, window, limit, duplicates, flushes against a held
       ``rel_ready``, pool exhausted twice, then the workload on the
       recycled pool
   * - ``+test=config +seed=6``
     - 56,500
     - ring protocol and every register, in mid-traffic
   * - ``+test=core_reset +seed=7``
     - 63,400
     - core reset alone, at minimum length, with outputs held, one re-mark
       after a reset, resets while the walkers read the banks
   * - ``+test=ring_reset +seed=8``
     - 41,000
     - ring reset alone, frames after it, DR-7, SP-2 and SP-6, a
       ``BEARER_CFG`` write of every duration select behind a held run, a
       ring reset between edges (section 4.17)
   * - ``+test=reset_offsets +seed=9``
     - 66,500
     - both resets together, resets at each cycle of a crossing
   * - ``+test=random_start +seed=10 +verilator+rand+reset+2``
     - 11,200
     - random start state, then reset and traffic
   * - ``+test=test_mode +seed=11``
     - 2,100
     - test mode: ``scan_clk`` in both domains, resets bypassing the
       synchronizers
   * - ``+test=contexts +seed=12``
     - 20,900
     - bursts of walks over the walker contexts: inserts before the head,
       duplicates and re-marks, with the search and re-mark figures

4.1 Workload
------------

A descriptor is offered in every cycle. Each cycle's descriptor goes to one
of the 512 bearers drawn at random, and each bearer follows a schedule of
blocks. A block holds 0 to 7 PDUs in order, then an early group of 1 to 5
PDUs sent ahead of a gap of 1 to 16 COUNTs, then the gap in order. One PDU
in five is early (the run prints the share it drew), the early groups are
sent in ascending COUNT as the Specification's workload assumes, so they are
appends. A bearer is offered a PDU about every 640 cycles, so a gap fills
within about 15,000 cycles, far inside the 258,000 cycles of the default
duration select 7 (64 ticks of 4,096 cycles), and no timer expires.

Traffic runs for 20,000 cycles. The window from cycle 2,000 to cycle 20,000 of
the traffic gives ``accepted_per_kcycle`` and ``delivered_per_kcycle``. Every
open block is then completed, so that every stored PDU is delivered, and the
run drains.

4.2 List order
--------------

The run ``order`` covers DR-1, DR-8, SP-1, SR-2 and SR-3 of the Design review
with directed sequences, given as COUNT offsets from RX_DELIV.

* Inserts before the head: 3, 2, 1, 0 on eight bearers, and 6, 4, 2, 5, 3, 1,
  0 on eight more.
* Duplicates at the limit (DR-1, SP-1): 64, then 2 to 63 by inserts before the
  tail, a duplicate of 10 at 63 stored, 65 to reach the limit, a duplicate of
  20 and the early PDU 1 at the limit (both overflow), then 0 and 1.
* Last-segment changes: 2, 4, ... 18 (nine appends, a last segment of one),
  then 17, 1, 3 and 5 as inserts, more appends and a shuffled tail, then the
  gaps and the runs.
* Fill to 64 by sorted inserts: 64 then 1 to 63 ascending, 64 down to 1, and
  two shuffled orders. ``MAX_SEARCH_READS`` must then be at most 16, and at
  least 7, the skip hops needed to reach the last segment of 63.
* Append race (SR-3): 1 stored on 64 bearers, then 2 (an append) with 0 right
  behind it, back to back, one apart and two apart, among the long inserts
  above.
* Bunched gap filling: COUNTs n+16 to n+19, then n to n+15, on bearers 256
  to 511 interleaved, at full rate. The in-order part accepts 4,096 PDUs and
  delivers 5,120, because the 1,024 stored PDUs leave with it, and its last
  round starts 256 release runs in 256 cycles. Its figures are printed with
  no threshold.
* Sustained gap filling (SR-2): bearers 0 to 259 each repeat blocks of 20
  COUNTs, n+16 to n+19 early and then n to n+15, the next block starting at
  n+20. Each bearer takes one PDU a round in bearer order and starts its
  first block as many rounds late as its number modulo 20, so every round of
  the window holds 52 early PDUs in 260. Each bearer sends three blocks. The
  window runs from round 20 to round 60, where every bearer is active, and
  the run must accept and deliver at least 800 descriptors in 1,000 cycles
  there.

In the sustained case only the last filler of a block starts a run, so a
block of 20 PDUs needs 21 operations of the state pipeline and the ceiling is
952 per 1,000 cycles. Without ``head_count_lo`` each of the 16 fillers would
start a run with its release-done, 36 operations for 20 PDUs, which gives
about 556.

4.3 State pipeline
------------------

The run ``pipeline`` places two or three operations of one bearer one, two,
three and four cycles apart, with in-order PDUs of other bearers between them,
for 8 pairs and 6 triples of offsets (in order, early, fill, insert before the
head, duplicate, below RX_DELIV). A full bearer (63 appends and one more to the
limit of 64) then gets PDUs 0 and 1 right behind the store that reaches the
limit, with 0 to 15 cycles between, as in SR-4. If 1 overtook 0, it would be
released as overflow. One bearer then takes every descriptor for 2,500 cycles,
with shuffled early groups, so that it is busy and its PDUs park. Last, traffic
over 128 bearers with 5% duplicates runs while each output in turn is held not
ready for 2,500 cycles, then with the readies at random at 30%, 50% and 70%,
and drains once all are high.

Every bearer then stores n+3 and takes n+1, an insert before the head, with
n one to four cycles behind it. The bearers go in blocks of one to four, so
that each distance is met on every group of 32 busy bits. Only the walk-done
of the insert sets ``head_count_lo`` to n+1, so n must park until the busy bit
clears, or the run that delivers n+1 never starts. n+2 then delivers the
rest.

Last, bearers 0 to 255 each store n+2 to n+9 and n+11, and take n and n+1
with ``dlv_ready`` high in 20% of the cycles. Each run delivers eight PDUs and
stops at n+11, so that the release engine's message must give the new head's
``head_count_lo``. The held deliveries keep every context of the engine busy,
and n+10 must then start a run in every bearer.

4.4 t-Reordering
----------------

The run ``expiry`` reads ``TICK`` to set its tick window and sets
``DURATION_7`` to 3 ticks. Even bearers take full-rate traffic with gaps of up
to 4, which fill long before their timers run out. Every odd bearer gets one
early PDU and nothing else, so 256 timers run out in the same tick, under
full-rate traffic, and each expiry must arrive within its bound (DR-4). A
second round starts the odd bearers' timers spread over 4,096 cycles. With
``DURATION_7`` at 0, 64 watched bearers each get three gaps (offsets 2, 5 and
8) at random cycles, so that two of their three expiries must restart the
timer, while the even bearers carry traffic whose every gap expires at the next
sweep (DR-5). With ``DURATION_7`` at 1 tick, every bearer then takes full-rate
traffic with gaps of up to 16, so that expiries meet release-done operations on
the same bearers (SR-1). A stale expiry that acted on a restarted timer would
deliver a stored PDU that no view owes. At the end every bearer is watched
until its last timer has run out.

The run ends with 32 pairs of bearers whose timer-word addresses differ in one
bit, two pairs for every bit of each macro, one with the bit set in the first
bearer and one with it clear. The first bearer of a pair uses duration select 6
at one tick and the second select 7 at four ticks. Each bearer takes one early
PDU, with one to six in-order PDUs of bearers 448 to 511 of the same macro
between the two and three after them. These read the macro in every cycle, so
the first timer write is still queued when the second bearer's word is read. A
word forwarded from the wrong queue entry gives the second bearer an expiry
three ticks early.

4.5 Discards and the pool
-------------------------

The run ``discard`` fills the pool on a fresh block to exactly 4,096 stored
PDUs over 79 bearers, offers 16 more early PDUs (overflow) and 16 in-order
ones (delivered), drains it and stores again. Then it checks COUNTs below
RX_DELIV, COUNTs at and beyond RX_DELIV + 2\ :sup:`17` and far below, with
RX_DELIV written to 0x7FFF_0000, 0x8000_0005 and 0xC000_0000, the limit
reached by appends and by inserts, duplicates of stored PDUs, and a disabled
bearer. Bearers 300 to 307 then store 63 PDUs each and are flushed one after
the other, while ``rel_ready`` is high in 25% of the cycles and bearers 0 to
63 take a PDU below RX_DELIV in every cycle. The flush handles and the
discarded handles then compete for the last slots of the release queue. The
pool is exhausted once more at the end, so that a node lost on the way shows
as an early overflow.

4.6 Registers and the ring
--------------------------

The run ``config`` reads every register after reset, then sends frames with a
bad address, an unaligned address, a write of every read-only register, a
read of ``BEARER_FLUSH``, bad commands and every wrong length, each with its
status. Frames with one, three and 127 hops and responses from upstream must
be forwarded unchanged but for the hop count, two ``ring_clk`` cycles after
they arrive. With traffic on bearers 0 to 255 it then writes and reads back
every ``DURATION_k`` (with the unused bits), ``BEARER_SEL`` and
``TICK_PRESCALE`` (also below 4,096), measures the tick at prescale 65,535 and
4,096, reads counters against the transfers seen, and on quiet bearers
disables and enables a bearer, sets a limit of 4, uses duration select 3 with
``DURATION_3`` at one tick (watched), writes ``BEARER_RX_DELIV`` on an empty
and on a filled list, and downwards so that the updates restart from the
lower value (SP-5), and flushes a list with its timer running.

4.7 Resets
----------

Every reset is asserted between clock edges and released between clock
edges. At power-on both resets are high at time 0 and fall 5 ps later,
before the first edge of either clock, and the outputs are checked 0.1 ns
after the fall. A reset that is low from time 0 gives Verilator no falling
edge, so the asynchronous clears of the reset synchronizers would keep their
random start values until the first ``clk`` edge, and an assertion of the
design sampled at that edge could fire from random state. The runs cover the
cases in the following table.

====================================================== ==================================================
Case                                                   Run and check
====================================================== ==================================================
core reset alone in mid-traffic, at 24 cycles          ``core_reset``: outputs low at once, stored PDUs
                                                       dropped, registers at reset values, counters from 0
first ``in_*`` transfer after a core reset             ``core_reset``, ``reset_offsets``: a descriptor held
                                                       valid through reset and init is taken in the first
                                                       cycle ``in_ready`` is high
ring access during a core reset and during init        ``core_reset``: status 0x02, frames still forwarded
core reset with outputs held and PDUs stored           ``core_reset``: no old handle leaves afterwards
ring reset alone in mid-traffic, at 4 cycles           ``ring_reset``: traffic and counters untouched,
                                                       registers keep their values
frame right after a ring reset                         ``ring_reset``: first byte on edge 1 or 4 after the
                                                       rise dropped, on edge 5 answered
ring reset while a request or a response is sent       ``ring_reset``: the cut frame has no effect
read and write of a busy bearer (SP-6, SP-2)           ``ring_reset``: with a run of 60 held by ``dlv_ready``,
                                                       ``BEARER_STATUS`` is answered at once with busy set
                                                       and 60 stored, and a ``BEARER_CFG`` write is answered
                                                       only after the run, with status 0x00
ring reset during a held access (DR-7)                 ``ring_reset``: a ``BEARER_CFG`` write waits behind a
                                                       run of 60 held by ``dlv_ready``; after the ring
                                                       reset a write gets no response and no effect until
                                                       the old access is done; then an access works
both resets together at minimum length                 ``reset_offsets``: frames dropped until init ends
core reset at each ``clk`` cycle of a crossing         ``reset_offsets``: from the last request byte to 4
                                                       cycles past the response, ok or 0x02
ring reset at each ``ring_clk`` cycle of a crossing    ``reset_offsets``: the write took effect or not,
                                                       no response, the next access works
random start state                                     ``random_start``
one re-mark after a core reset                         ``core_reset``: ``MAX_REMARK_READS`` is 0 after the
                                                       reset and 15 to 17 after the re-mark
====================================================== ==================================================

For ``random_start`` Verilator fills the design's state from random values
with ``+verilator+rand+reset+2``. The four-state simulator runs it with a
random two-state start of ``pdcp_rx_reorder``, as ``tb-four-state`` does.

The re-mark of ``core_reset`` is made on bearer 40, which holds S\ :sub:`0`
= n+2 to n+9, S\ :sub:`1` = n+11 to n+18, S\ :sub:`2` = n+19 to n+26 and
S\ :sub:`3` = n+27, all stored as appends. The insert of n+10 goes into the
full S\ :sub:`0` and re-marks from its successor n+11 up to the last skip node
n+27, which is also the tail. The walker must read n+12 to n+26 to find the
skip nodes and reads no node outside n+11 to n+27, so the count is 15 to 17.
Fifteen inserts into the last segments of other bearers, which re-mark
nothing, go ahead of it in a burst. On the design this places the re-mark in
the fourth context of the third walker, which no other run reaches with a
re-mark. ``+remark_ahead`` changes the number of inserts ahead.

4.8 Test mode
-------------

The run ``test_mode`` holds ``test_mode`` at 1 and ``scan_en`` at 0 from time
0. ``scan_clk`` runs at 10 ns and the ``clk`` and ``ring_clk`` pins are held
at 0, so only ``scan_clk`` can clock either domain, and the resets act through
the bypass of the synchronizers. The bench's own clocks follow ``scan_clk``,
so its drivers and checks run unchanged, except the ring latency, which the
Interface document gives only for the functional clocks. The run reads ``ID``,
writes and reads back ``DURATION_5``, and stores and delivers four PDUs on
each of 24 bearers spread over the 512, with two inserts each. It then
applies a core reset of minimum length, checks ``STATUS`` and the reset value
of ``DURATION_5``, repeats the traffic, applies a ring reset and reads the
counters.

The sign-off gatesim check makes every run of section 4 on the
synthesized and on the final netlist as well, ``test_mode`` among them. In
sign-off runs S6 and S7 the run passed on both netlists from every initial
state the check applies, with 2,099 rising edges of ``scan_clk`` and none of
``clk`` or ``ring_clk``, as the check's clock lines report. The synthesized
netlist has no scan chains, so the scan shift of section 8 runs on the final
netlist alone.

4.9 Walker contexts
-------------------

A walker takes a job into its lowest idle context, and the state pipeline
gives a walk to the lowest walker with every context idle, or else to the
lowest with one idle. The fifth of a burst of long walks therefore goes to
the first context of the fifth walker, and a later context of a walker is
used only when about 20 walks are open. Of the other runs only ``order`` and
``discard`` use the third context of the fifth walker at all, as a display in
a copy of the walker showed. The run ``contexts`` therefore offers bursts of
32 PDUs back to back, one on each of 32 bearers, each needing a walk that
outlasts most of the burst. Every burst is drained and followed by 2,000 idle
cycles, so that the next one starts with every walker idle.

Bearers 64 to 95 each store offsets 2 to 24 and 26 as appends, in three full
segments (2 to 9, 10 to 17, 18 to 24 with 26), and then take the following
bursts.

* Offset 1, an insert before the head. The new head starts a segment of its
  own, and ``last_skip`` must stay at the old last skip node 18.
* Offset 27, an append to the full last segment, which starts a segment and
  gives 18 its skip pointer, then offsets 28 to 34, which fill that segment.
* Offset 25, an insert into the segment of 18. Its search reads 12 nodes, and
  ``MAX_SEARCH_READS`` must then be at most 16.

A walk that moves ``last_skip`` to the new head gives the head a skip
pointer past every full segment. If it leaves ``last_seg_len_m1`` at 7, the
append of 27 does so at once. If it also counts the head into the last
segment, that length wraps to 0, 27 to 33 join the head's segment and the
append of 34 gives the head its skip pointer. Either way the search of 25
then reads 26 nodes, 2 to 24 and 26 among them.

Bearers 128 to 159 each store the lists of the re-mark of section 4.7,
S\ :sub:`0` = 2 to 9, S\ :sub:`1` = 11 to 18, S\ :sub:`2` = 19 to 26 and
S\ :sub:`3` = 27, and then take two bursts.

* Offset 26, a duplicate of a stored PDU, which the search reaches after
  the head, three skip nodes and seven more nodes.
* Offset 10, an insert into the full S\ :sub:`0`, which re-marks S\ :sub:`1`
  to S\ :sub:`3`. ``MAX_REMARK_READS`` must then be 15 to 17, as in section
  4.7. A context that took a duplicate in the burst before must now report a
  stored PDU. A duplicate flag left set sends a release that the model does
  not owe.

Last, offset 0 on every bearer delivers each list in order, and the counters
are read against the model.

4.10 Workload on a recycled pool
--------------------------------

The allocator hands out the 4,096 nodes that were never used before any node
of a free list, so the workload of section 4.1, which stores far fewer,
takes every node from the never-used count. The run ``discard`` therefore
ends with the workload of section 4.1, after its second fill and drain of
the pool (section 4.5), when every node comes from a free list or straight
back from a run. The Interface document asks 800 accepted and 800 delivered
descriptors per 1,000 cycles on the sustained workload whatever the pool has
held, so the run fails below 800 in its window.

4.11 Held writes and resets during walks
----------------------------------------

The run ``ring_reset`` ends by storing 40 PDUs on each of bearers 320 to
327. Each of them in turn takes its PDU 0 on a drained pipeline with
``dlv_ready`` held, so that its run of 41 deliveries keeps it busy, and
traffic on bearers 0 to 255 then queues behind the held stream. A
``BEARER_CFG`` write is then sent, with duration select k on bearer 320 + k
and limit 32 + 4k, and must stay unanswered for 80 ``ring_clk`` cycles.
Once ``dlv_ready`` is released the write must end with status 0x00, and
``BEARER_CFG`` must read back the value written. The write reaches the state
pipeline several hundred cycles after the crossing took it, and the eight
selects set bits 7 to 9 of the word both ways.

If PDU 0 were offered while the pipeline still carried the earlier traffic,
the held stream would fill the delivery queue before PDU 0 reached S0. The
write would then find the bearer idle and be answered at once, which the
Interface document allows, since the order of a register access among the
PDUs of its bearer is free. The pipeline is therefore drained before PDU 0 is
offered.

The run ``core_reset`` ends, after the re-mark of section 4.7, by filling
bearers 128 to 159 with COUNTs 2 to 41, offering the insert of 1 on each of
the 32 back to back, and applying a core reset of minimum length 2, 9 and 30
cycles after the last of them is accepted, with a fresh fill each time. The
inserts are then still reading the banks. After each reset the counters must
start from 0, and the inserts, runs and traffic that follow must pass every
check.

4.12 Shuffled workload
----------------------

The run ``order`` ends with a core reset and the workload of section 4.1, with
each early group sent in random order. The bearers, the share of early PDUs,
the gaps and the window are those of the workload, and an early PDU below one
sent before it in its group is a sorted insert, into a list of at most five
PDUs. The run prints its own figures (section 5), checks the order and
completeness of every output as in every run and reads the counters after the
drain. It fails if either figure is below 800 per 1,000 cycles or if
``MAX_SEARCH_READS`` is still 0. ``+test=workload_shuffled`` runs this part
alone.

The run measured the following figures.

=================================== =====================
Figure                              ``order``, shuffled
=================================== =====================
PDUs offered                        21,055
Early PDUs                          4,191 (199 per mille)
Inserts                             1,751
``shuffled_accepted_per_kcycle``    851
``shuffled_delivered_per_kcycle``   815
``shuffled_max_search_reads``       4
``shuffled_max_remark_reads``       0
``in_ready`` low with an offer      4,269 cycles
=================================== =====================

The workload itself gives 916 and 888 with ``in_ready`` low for 2,713 cycles.
In a copy of the bench that counts the grants of S0, the state pipeline
issued an operation in 99.2% of the window's cycles, against 98.0% on the
workload, and the 79 walk-done operations per 1,000 cycles of the inserts took
the place of new PDUs (chapter Budgets, section 2). The walkers, the crossbar
and the banks do not limit either rate.

4.13 Expiries behind a held delivery stream
-------------------------------------------

The run ``expiry`` ends with a core reset and the case of chapter
t-Reordering, section 4. ``DURATION_7`` is set to 2 ticks. Bearers 0 to 62
(even, timer macro 0) each store offsets 1 to 32, and the watched bearers
201 to 231 (odd, macro 1, consecutive words) each store offsets 1 to 3. The
first PDUs of all 48 bearers are sent first, so that their timers start
within about 50 cycles of one another. ``dlv_ready`` is then held low until
1,024 cycles after the last deadline can have been reached, and
``CNT_EXPIRIES`` is read. At least 12 expiries must have been taken, the
runs that the release engine holds, and some must still wait.

``dlv_ready`` then rises, and in-order PDUs on the odd bearers 301 to 509 are
offered at full rate for 6,000 cycles, so that S0 reads macro 1 in most cycles
once the release engine has room. The bench reads ``CNT_EXPIRIES`` over the
ring until it counts every expiry. A read sent N = 4,096 + 3P cycles or more
after the rise that still counts fewer fails the run, with P the PDUs stored
when ``dlv_ready`` rose (1,072). Every delivery is held to the model, and the
counters are read after the drain. The first delivery of each watched bearer
must follow the order of their words in some rotation, and may come after at
most three of the bearers behind it, one for each other context of the release
engine. A scan that passed an expired word would deliver that bearer a sweep
late, behind the others. ``+test=expiry_held`` runs this part alone, and
``+held_fillers`` and ``+held_fill`` change the number of even bearers and the
PDUs each stores.

The run gave the following results.

=================================================== =============
Figure                                              ``expiry``
=================================================== =============
Expiries taken during the hold                      12 of 48
Last expiry taken, cycles after the rise            2,111
Bound N                                             7,312
Last held PDU delivered, cycles after the rise      2,697
``in_ready`` low with an offer after the rise       2,467 cycles
=================================================== =============

The watched bearers 201 to 231 had their first deliveries 923, 930, 959, 993,
1,254, 1,293, 1,331, 1,368, 1,572, 1,608, 1,677, 1,726, 1,916, 1,952, 2,009
and 2,060 cycles after the rise, in the order of their words.

With ``+held_fillers=64 +held_fill=63`` the pool is full, 4,080 PDUs wait when
``dlv_ready`` rises, and the last expiry is taken 8,667 cycles after the
rise, against a bound of 16,336. That run fails the liveness check of
section 3, because new PDUs wait behind the expiries and ``in_ready`` stays
low from cycle 17,881 on, more than 4,096 cycles in a row:

.. code-block:: text

   ERROR at 19780000 ps, clk cycle 21978, in_ready: low since cycle 17881 with a descriptor offered and every ready high; bearer 96 still owes outputs, model RX_DELIV 64 RX_NEXT 64 RX_REORD 2 timer 0 deadline 2..3 stored 0 next delivery COUNT 19 handle 0f0004e0 next update 64 path E

4.14 Expiry behind a PDU at ingress
-----------------------------------

The run ``expiry`` continues after a core reset with an expiry whose bearer
has a PDU waiting in the block. ``DURATION_7`` is set to 4 ticks and bearer
30 stores COUNT 2, which starts its timer with RX_REORD 3. ``dlv_ready`` is
then held low, and COUNT 0 of bearers 40 to 49 is offered back to back,
followed by COUNT 1 of bearer 30. The ten direct deliveries fill the
delivery queue, so COUNT 1 is accepted and waits in the block. It must be
accepted at least 10,900 cycles before the first cycle at which the tick can
reach the deadline, or the run fails, because the case needs the PDU well
ahead of the expiry window. ``dlv_ready`` rises 11,000 cycles after the tick
has surely reached the deadline.

COUNT 1 was accepted before the expiry window opened, so by the order of
acceptance of chapter Reordering rules it is stored before the expiry is
taken. The phase names the first outputs that the bearer must give. The
bench holds each output of the bearer to that list as it leaves, ahead of
the reference model, and reports the first one that departs from it with
the rule. The following table gives the checks.

============================== ================================================
Check                          Rule
============================== ================================================
outputs of bearer 30           deliveries of COUNT 1 and 2 in that order, one
                               update to RX_DELIV 3 and no release, all within
                               11,264 cycles of the rise
``BEARER_STATUS``              0 after the drain, with ``BEARER_RX_DELIV`` 3
``CNT_EXPIRIES``               exactly 1
============================== ================================================

The bound of 11,264 cycles allows two sweeps of the scan, 1,024 cycles for the
run and 2,048 for COUNT 1 to take effect first. The counters are then held to
the model. ``+test=expiry_order_ingress`` runs the phase alone.

4.15 Expiry behind a PDU that waits for a walk
----------------------------------------------

After another core reset, with ``DURATION_7`` at 4 ticks, bearer 10 stores
COUNTs 2, 3 and 10 to 70, 63 PDUs in eight segments, so its timer runs with
RX_REORD 3. ``dlv_ready`` is held low and COUNT 5 of bearer 10 is sent, an
insert into the full first segment whose re-mark reads every later segment.
COUNT 0 of bearer 10 follows in the next cycle and then COUNT 0 of bearers
100 to 123. COUNT 0 of bearer 10 waits for the walk, and then for room in
the delivery queue, which the other bearers' PDUs have filled. It must be
accepted at least 6,700 cycles before the first cycle at which the tick can
reach the deadline. The hold ends 11,000 cycles after the tick has surely
reached the deadline.

COUNT 0 takes effect before the expiry, as a direct delivery that sets
RX_DELIV to 1, and the expiry then delivers 2 and 3. The following table
gives the checks.

============================== ================================================
Check                          Rule
============================== ================================================
outputs of bearer 10           delivery of COUNT 0 and update to RX_DELIV 1,
                               then deliveries of 2 and 3 and update to
                               RX_DELIV 4, no release, all within 11,264
                               cycles of the rise
``CNT_EXPIRIES``               exactly 1, read before the restarted timer can
                               run out
============================== ================================================

COUNTs 4 and 6 to 9 then fill the gaps, the rest of the list is delivered,
and the bearer's registers and the counters are held to the model.
``+test=expiry_order_replay`` runs the phase alone.

4.16 Expiry at the top of the window
------------------------------------

After another core reset, with ``DURATION_7`` at 1 tick, bearer 70 receives
COUNT 131,071, the highest COUNT inside its window (rule 3), so that RX_NEXT
and RX_REORD are 2\ :sup:`17` when its timer starts. Bearer 72 receives
131,070 as a control case. Both bearers are watched as in section 2.1. The
expiry of bearer 70 sets RX_DELIV = RX_REORD = RX_NEXT = 131,072, and rule 7
then leaves its timer stopped. Next, ``DURATION_7`` is set to 4 ticks and
COUNT 131,075 is sent to both bearers, an append above the new RX_DELIV that
starts the timer again. The following table gives the checks.

============================== ================================================
Check                          Rule
============================== ================================================
first outputs                  bearer 70 delivers 131,071 and publishes
                               131,072, bearer 72 delivers 131,070 and
                               publishes 131,071, within the bound for watched
                               bearers
``BEARER_STATUS`` of bearer 70 0 at each of 12 reads over about three ticks
                               after the expiry
``BEARER_STATUS`` of bearer 72 0 after those reads
``CNT_EXPIRIES``               exactly 2 after those reads
``BEARER_STATUS`` of bearer 70 0x281 once COUNT 131,075 has been stored (one
                               PDU, timer running and armed)
============================== ================================================

The restarted timers then run out and deliver 131,075, and both bearers'
registers and the counters are held to the model.
``+test=window_edge_expiry`` runs the phase alone.

4.17 Ring reset between edges
-----------------------------

The run ``ring_reset`` ends with a read of ``ID``. While byte 0 of its
response (0x80) is on ``ring_out_*``, ``ring_rst_n`` is asserted at the
falling edge of ``ring_clk``, half a cycle before the next rising edge. Every
output is driven by a flop (Interface document, section Ports), and
``ring_out_valid`` falls at the first ``ring_clk`` edge of a ring reset
(section Resets), so both outputs hold until that edge and fall together at
it. The following table gives the values checked.

=================================== ==================== ===================
Instant                             ``ring_out_valid``   ``ring_out_data``
=================================== ==================== ===================
0.1 ns after ``ring_rst_n`` falls   1                    0x80
0.1 ns before the next rising edge  1                    0x80
0.1 ns after that edge              0                    0x00
=================================== ==================== ===================

The reset is released 1.3 ns after the fifth rising edge, 23.8 ns after it
was asserted, and a read of ``ID`` must then be answered with 0x5044_0100.
``+test=ring_reset_edge`` runs the phase alone after the power-on resets.

4.18 Expiry against later PDUs of its bearer
--------------------------------------------

The run ``expiry_later_pdus`` stands alone. After the power-on resets, with
``TICK_PRESCALE`` at 4,096 and ``DURATION_7`` at 2 ticks, bearer 77 stores
COUNT 1 to 64 early in a tick, with COUNT 0 lost, so its list is at the
limit of 64 and its timer runs with RX_REORD 2. The bearer then sends one
PDU every second cycle, COUNT 65 onward, each released as overflow, and in
the cycles between an in-order PDU of one of bearers 400 to 511 arrives with
a seeded chance of one half. The stream goes on until 20,600 cycles after
the tick at which the deadline is reached.

The PDUs of bearer 77 accepted from that tick on are in either order with
the expiry (chapter Reordering rules), so they must not hold it back. The
bench keeps its own count of the prescaler from the end of the core reset
and checks it against two reads of ``TICK``. The following table gives the
checks.

============================== ================================================
Check                          Rule
============================== ================================================
``CNT_EXPIRIES``               read back to back, 0 before the deadline's tick
                               and above 0 by 8,192 cycles after it
outputs of bearer 77           deliveries of COUNT 1 to 64 in order and one
                               update to RX_DELIV 65, within 8,192 + 1,024
                               cycles of the deadline's tick, none before it
every other output             the scoreboard, and at the end the bearer's
                               registers and the counters against the model
============================== ================================================

The run prints the cycles from the deadline's tick to the delivery of
COUNT 1 (``later_expiry_cycles``) and the PDUs of bearer 77 accepted in that
time (``later_pdus_before_expiry``). ``+later_spacing`` and
``+later_stream_past`` change the spacing of its PDUs and the end of the
stream.

4.19 Expiry behind a PDU in each replay queue entry
--------------------------------------------------

The run ``expiry_order_replay_entries`` stands alone. It repeats the case of
section 4.15 32 times, each time after the power-on resets, and before the
case it parks and replays one PDU for each earlier repetition: bearer 200 +
i stores COUNT 1, and COUNT 0 and COUNT 2 follow in consecutive cycles.
COUNT 0 starts the delivery run of COUNT 1, which holds the bearer busy, so
COUNT 2 parks behind it. The replay queue takes a new entry for each park
from the core reset on, so the waiting COUNT 0 of bearer 10 lies in a
different entry in each repetition. The checks are those of section 4.15 in
each repetition, and those of the parked bearers are the scoreboard's. The
run stops after the first repetition with an error.

A probe of the replay queue's tail pointer, in a scratch build of the
four-state simulator outside the make targets, showed each parking step
taking one entry and COUNT 0 of bearer 10 lying in entry 30 with no parks
ahead and in entry (30 + parks) mod 32 in the others, so in each of the 32
entries once. The probe is not part of the run: a design in which a
parking step took other than one entry would leave some entries out
unseen.

5 Figures
=========

The bench prints the following figures.

=================================== ================= ===================================================
Figure                              Run               Meaning
=================================== ================= ===================================================
``accepted_per_kcycle``             workload          ``in_*`` transfers per 1,000 cycles of the window
``delivered_per_kcycle``            workload          ``dlv_*`` transfers per 1,000 cycles of the window
``cycles``                          workload          cycles from the first offer to the drained end
``max_search_reads``                workload,         ``MAX_SEARCH_READS`` at the end, at most 16
                                    order
``max_remark_reads``                workload,         ``MAX_REMARK_READS`` at the end, at most 63
                                    order
``gap_fill_accepted_per_kcycle``    order             ``in_*`` transfers per 1,000 cycles of the
                                                      sustained gap filling window, at least 800
``gap_fill_delivered_per_kcycle``   order             ``dlv_*`` transfers per 1,000 cycles of the
                                                      same window, at least 800
``gap_burst_accepted_per_kcycle``   order             in-order part of the bunched gap filling,
                                                      4,096 PDUs over its cycles
``gap_burst_delivered_per_kcycle``  order             ``dlv_*`` transfers per 1,000 cycles of the
                                                      same part
``gap_burst_delivery_busy_percent`` order             share of the cycles from the first in-order
                                                      PDU to the last delivery of the bunched
                                                      case that carry a delivery
``recycled_accepted_per_kcycle``    discard           ``in_*`` transfers per 1,000 cycles of the window
                                                      of section 4.10, at least 800
``recycled_delivered_per_kcycle``   discard           ``dlv_*`` transfers per 1,000 cycles of the same
                                                      window, at least 800
``shuffled_accepted_per_kcycle``    order             ``in_*`` transfers per 1,000 cycles of the
                                                      shuffled workload's window, at least 800
``shuffled_delivered_per_kcycle``   order             ``dlv_*`` transfers per 1,000 cycles of the
                                                      same window, at least 800
``shuffled_max_search_reads``       order             ``MAX_SEARCH_READS`` after the shuffled
                                                      workload, 1 to 16
``shuffled_max_remark_reads``       order             ``MAX_REMARK_READS`` after the shuffled
                                                      workload, at most 63
``bank_access_cycles_B``            xbar_tb           worst request-to-data cycles at bank B over all
                                                      masters, uncontended, at most 6
=================================== ================= ===================================================

The workload's early groups are appends, so its own search and re-mark
figures are 0. The run ``order`` gives them at 64 stored, and for the
shuffled workload on lists of at most five PDUs. The sign-off command turns
each figure into ``bench_`` and its name, taken from the workload run or else
from the first run that prints it, so the shuffled figures have names of
their own and the goals on ``bench_accepted_per_kcycle`` and
``bench_delivered_per_kcycle`` stay on the workload run.

6 Crossbar and bank testbench
=============================

``xbar_tb`` drives ``node_xbar`` with its ten masters (eight walkers, the
allocator and the release engine) and eight ``node_bank`` instances, from the
master and bank ports described by the node subsystem. It writes every word
of every node, then measures, one request at a time, the cycles from the
edge at which a master's request is first offered to the edge at which its
response is taken, for both words at every bank from every master, and
checks at most 6. It then checks masked writes of every mask on every bank
with a read right behind, a stream of 600 requests from every master to
random banks at once, and all masters on one bank. Writes go only to nodes
owned by their master, so that every read has one right answer. Every
response must carry the tag of the master's oldest open request, so
responses keep the order in which requests were taken across all banks, and
no bank request may follow a masked write within two cycles. Both
simulators give 4 cycles at every bank.

7 Four-state check
==================

``tb-xcheck`` runs ``+test=xcheck`` in the four-state simulator: reset, init,
96 PDUs on 32 bearers and a register read, with the checks of section 3, in
about 1,000 cycles. It then runs the same test with ``+no_reset``, in which
neither reset is ever asserted and the checks start at cycle 30. That run
must fail on an unknown control output, and does:

.. code-block:: text

   ERROR at 27000 ps, clk cycle 30, outputs: X or Z on a control output: in_ready x dlv_valid 0 upd_valid 0 rel_valid 0

``tb-xcheck`` fails if the run with reset fails or if the run without reset
passes.

8 Scan shift simulation
=======================

``scan_shift_tb`` holds the routed netlist (``final/final.v`` of the layout)
in shift mode and pushes a pattern through each of the eight scan chains,
from ``scan_in[c]`` on the west edge to ``scan_out[c]`` on the east edge. The
bench drives and reads ports only. ``scripts/scan_shift.py`` traces the chains
in the netlist, writes the cell models and the file list under
``build/scan/``, runs the bench in the four-state simulator and prints one
line for each chain.

8.1 Stimulus
------------

With these values both clock muxes pass ``scan_clk``, the reset synchronizers
are bypassed, and the macros' chip enables are held low by ``scan_en``. The
bench drives the ports as the following table gives.

============================== ================================================
Port                           Value
============================== ================================================
``test_mode``, ``scan_en``     1
``scan_clk``                   10 ns period, first rising edge at 10 ns
``clk``, ``ring_clk``          0
``rst_n``, ``ring_rst_n``      1
other inputs                   0
``scan_in[7:0]``               the pattern, changed in the middle of each low
                               phase of ``scan_clk``
============================== ================================================

The run lasts as many cycles as the longest chain has flops, plus 256. Each
chain gets the pattern of the following table.

============== =======================================================
Cycles         Bit driven on ``scan_in[c]``
============== =======================================================
0 to 31        1 at cycle 4 + c only (walking one)
32 to 63       0 at cycle 36 + c only (walking zero)
64 to 127      parity of the cycle plus c (alternating)
128 and later  PRBS-15 (x\ :sup:`15` + x\ :sup:`14` + 1), seed 1 + 1187 c
============== =======================================================

8.2 Trace and check
-------------------

Each chain is traced from ``scan_out[c]`` back to ``scan_in[c]`` through the
SI pin of each scan flop and through one-input stateless cells, whose function
(buffer or inverter) is read from the kit's model. The trace fails when it
reaches another port, a cell of another kind, an undriven net or a loop, when
a scan flop of the netlist is on no chain, and when the chains differ by more
than one flop. A chain of L flops and N inverters inverts when L + N is odd,
because the scan flop has only the output QN.

The bench samples ``scan_out`` in the middle of each low phase, before it
drives the next bit. From cycle L on, the bit sampled at cycle t must be the
bit driven at cycle t - L, inverted where the chain inverts, and X or Z counts
as wrong. Every chain thus has at least 256 bits checked, the walking one and
walking zero among them, so a chain one flop longer or shorter fails. The
check passes when no bit of any chain is wrong and the simulator exits with 0.
A netlist that cannot be read, a cell without a model or a run without the
bench's verdict fails the check.

8.3 Models
----------

The netlist uses the kit's LVT and SLVT cells, whose models the kit gives
under RVT names only. The script therefore writes
``build/scan/cells/asap7_cells.v`` at each run, with every model of the kit
once for each flavour, so that no model file of the kit is kept in the
repository. The kit's models of ``ICGx1`` and ``AO22x2`` are used here, not
those of ``tb/cells``, and the macros are the behavioural models of
``macros/``. Specify blocks are left out, since the kit's paths are all of
zero delay.

Every cell therefore switches in zero time. A flop whose clock passes more
cells than its neighbour's could then take the neighbour's new value in the
same time step, so the scan flops' outputs are given 10 ps in the copy. Every
capture of an edge then comes before any output changes.

8.4 Broken netlists
-------------------

``make scan-shift-fails`` writes two broken copies of the netlist under
``build/scan/broken/`` with ``tests/cases/scan_break.py`` and passes only when
the check rejects each of them for the expected reason, as the following
table gives.

============== ================================================ ==========================================
Copy           Fault                                            Expected rejection
============== ================================================ ==========================================
``swap.v``     the SI pins of two scan flops swapped            the trace, with flops on no chain
``enable.v``   the SE pin of one scan flop tied to 0            the simulation, on the chain of that flop
                                                                only
============== ================================================ ==========================================

Swapped scan inputs cut a loop of flops out of a chain, or join two chains,
which the trace rejects before any simulation. A scan enable tied low leaves
the chain whole for the trace, so only the shift can show it.

8.5 Make targets
----------------

The simulator's command line is ``SCAN_SHIFT_SIM`` in
``tools/scan_shift.mk``, which is included unless it is already defined.
``SCAN_NETLIST`` names the netlist (by default
``build/pdcp_rx_reorder/final/final.v``) and ``SCAN_DIR`` the working folder
(by default ``build/scan``). Neither target runs the layout, and both fail
when the netlist is missing. ``scripts/scan_shift.mk`` holds the targets of
the following table.

==================== ==========================================================
Target               Runs
==================== ==========================================================
scan-shift           the trace and the shift of every chain of the netlist
scan-shift-fails     the check on the two broken copies of section 8.4
==================== ==========================================================

8.6 Results
-----------

The buffers are those of the repair on the links, and on release 1.0 the
scan buffer of every flop as well. The repair left an even number of
inverters on every chain, so a chain inverts where its number of flops is
odd, and every chain passes. The following table gives the results on the
routed netlist of layout run 19 (release 1.1), with 19,164 scan flops, in
2,652 cycles, and the buffers of layout run 14 (release 1.0, after sign-off
run S7) beside them.

====== ====== ======== ========== ========== ============== ======== ======
Chain  Flops  Buffers  Run 14     Inverters  Polarity       Checked  Result
====== ====== ======== ========== ========== ============== ======== ======
0      2,396  164      2,812      96         non-inverting  256      pass
1      2,396  116      2,968      54         non-inverting  256      pass
2      2,396  167      2,886      36         non-inverting  256      pass
3      2,396  73       2,933      46         non-inverting  256      pass
4      2,395  88       2,838      52         inverting      257      pass
5      2,395  76       2,720      62         inverting      257      pass
6      2,395  83       2,712      48         inverting      257      pass
7      2,395  177      2,711      78         inverting      257      pass
====== ====== ======== ========== ========== ============== ======== ======

``make scan-shift`` takes about 5 s wall, of which the simulation takes 2.5 s
on 4 threads, and ``make scan-shift-fails`` about 10 s. Icarus Verilog gives
the same result for every chain on the same file list, with the specify
blocks left out, in 12 minutes.

On layout run 14 the copy with swapped scan inputs stops the trace with the
following lines. Run 19's copy stops alike, at chains 5 and 6.

.. code-block:: text

   scan shift: chain 3 reaches scan_in[4]
   scan shift: chain 4 reaches scan_in[3]
   scan shift: the chains do not trace
   SCAN SHIFT FAIL

On the copy with a scan enable tied low, chain 5 holds the broken flop and
fails, while the other seven chains pass.

.. code-block:: text

   5        2395     2720        130  inverting           257  FAIL, 257 wrong, first at cycle 2395, expected 1, got x
   SCAN SHIFT FAIL: 8 chains, 19,164 flops, 5 s

9 Make targets
==============

``tb/tb.mk`` is included by the top Makefile and runs from the repository
root. It writes the file lists ``build/tb/pdcp.f`` and ``build/tb/xbar.f``,
with ``rtl/pdcp_pkg.sv`` first, then ``rtl/*.sv``, ``macros/*.sv`` and
``tb/cells/*.v``. The Verilator command lines are in ``tb/tb.mk``. The
four-state simulator's command lines are the make functions ``sim_run`` and
``sim_run_random`` in ``tools/sim.mk``, which ``tb/tb.mk`` includes unless
they are already defined. The following table gives the targets.

============== ===================================================================
Target         Runs
============== ===================================================================
tb-verilator   every run of section 4 in Verilator, built as the sign-off build
tb-four-state  every run of section 4 in the four-state simulator
tb-xbar        ``xbar_tb`` in both simulators, with its figures
tb-xcheck      the four-state check with reset, and without reset as a failure
============== ===================================================================

Each target runs every run, prints one line for each, and fails if any failed.
Logs are in ``build/tb``.

10 Results
==========

The following table gives the outcome of every run on the design, in Verilator
(built as the sign-off build) and in the four-state simulator, with the
processor time of the Verilator run.

============================ ========= ============ ========= ===================================================
Run                          Verilator Four-state   Time (s)  Note
============================ ========= ============ ========= ===================================================
workload                     pass      pass         0.77
order                        pass      pass         2.47      SR-2 sustained gap filling at 950 per 1,000 cycles,
                                                              shuffled workload at 851 and 815
pipeline                     pass      pass         2.40
expiry                       pass      pass         8.02      held expiries all taken 2,111 cycles after the rise,
                                                              sections 4.14 to 4.16 at its end
discard                      pass      pass         2.19      recycled pool at 917 accepted, 880 delivered
config                       pass      pass         1.52
core_reset                   pass      pass         2.50      ``MAX_REMARK_READS`` 17 after the one re-mark
ring_reset                   pass      pass         0.99      section 4.17 at its end
reset_offsets                pass      pass         1.53
random_start                 pass      pass         0.32
test_mode                    pass      pass         0.06
contexts                     pass      pass         0.48      ``MAX_SEARCH_READS`` 12, ``MAX_REMARK_READS`` 17
expiry_order_ingress         pass      pass         0.69      section 4.14 alone
expiry_order_replay          pass      pass         0.78      section 4.15 alone
window_edge_expiry           pass      pass         0.73      section 4.16 alone
ring_reset_edge              pass      pass         0.02      section 4.17 alone
expiry_later_pdus            pass      pass         0.96      section 4.18, expiry 178 cycles after the deadline's
                                                              tick, 89 later PDUs accepted first
expiry_order_replay_entries  pass      pass         40.9      section 4.19, 32 repetitions, about 1.5 million
                                                              cycles
xbar_tb                      pass      pass         0.06
xcheck                       pass      pass
============================ ========= ============ ========= ===================================================

The times are those of one measurement of the design of release 1.5, 23.2 s
of processor time for the twelve runs of the sign-off command together,
against its limit of 40 s, and 0.96 s for the run of section 4.18 on the
RTL of release 1.6. ``make tb-four-state`` ran all seventeen runs in the
four-state simulator in 34 s of wall time, their compilation included. The
run of section 4.19 took 40.9 s of processor time in Verilator, measured
while the machine ran about twenty other threads, in which ``expiry`` took
12.7 s. With it, ``make tb-four-state`` ran all eighteen runs in 69 s under
the same load. On the RTL of release 1.4 the four runs of sections 4.14 to 4.17 fail, and so
do ``expiry`` and ``ring_reset`` with the same first lines. The other ten
runs pass there. On the RTL of release 1.5 (commit c60561b) the run of
section 4.18 fails on both of its bounds, in both simulators, with the
expiry 20,649 cycles after the deadline's tick and 10,299 later PDUs of
bearer 77 accepted first, 49 cycles after the bearer stops::

    ERROR ... ring_out_data: CNT_EXPIRIES still 0 when read at cycle 20628, 8299 cycles after the tick at which the deadline of bearer 77 is reached, 8192 allowed
    ERROR ... dlv_valid: bearer 77 still owes its expiry run 9217 cycles after the tick at which the deadline is reached, 8192 allowed for the expiry and 1024 for its run
    FIGURE later_expiry_cycles 20649

The check was seen to fail on two bad inputs as well, with the bound set to
1,024 cycles and with RX_DELIV 66 expected.

The first version of the SR-2 check asked 800 accepted PDUs per 1,000 cycles
over the in-order part of the bunched gap filling, and measured 626. That part
delivers 5,120 descriptors for the 4,096 it accepts, on a delivery stream that
carries one a cycle, so its ceiling is 800 for any design, reached only with a
delivery in every cycle. The check was therefore moved to the sustained
pattern of section 4.2, where the run accepts and delivers 950 per 1,000
cycles against the ceiling of 952. The bunched figures stay as a record. They
show the delivery stream busy in 76% of the cycles of that case, so the
design also stays below the ceiling of the bunched case, whose last round
starts 256 release runs in 256 cycles against a release run queue of 8.

The resets were first held low from time 0. Verilator then gave the
asynchronous clears no falling edge, and ``random_start`` stopped at time 0 on
an assertion of the design sampled from random state, as the following line
of the run with ``+verilator+seed+11`` shows.

.. code-block:: text

   [0] %Error: node_allocator.sv:280: Assertion failed in pdcp_tb.dut.u_alloc: node_allocator: ready queue overflow

The following table gives ``random_start`` before and after the resets were
made to fall at 5 ps.

===================================== ================= ===================
Random start                          Resets low at 0   Resets fall at 5 ps
===================================== ================= ===================
``+verilator+seed+1`` to ``+10``      pass              pass
``+verilator+seed+11``                fail at time 0    pass
``+verilator+seed+12`` to ``+20``     not run           pass
four-state, random starts 1 to 5      not run           pass
===================================== ================= ===================

The figures measured on the design are given in the following table.

================================ =======
Figure                           Value
================================ =======
accepted_per_kcycle              916
delivered_per_kcycle             888
cycles                           25,393
max_search_reads (order)         15
max_remark_reads (order)         50
gap_fill_accepted_per_kcycle     950
gap_fill_delivered_per_kcycle    950
gap_burst_accepted_per_kcycle    626
gap_burst_delivered_per_kcycle   775
gap_burst_delivery_busy_percent  76
bank_access_cycles_0 to _7       4
================================ =======

11 Mutants
==========

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first run of the check
caught 21 of the first draw. The runs were then extended as section 4
describes, and the check was run again on the same draw. The following table
gives the survivors of the first run and their outcome.

====== ============================================== ================ =================================
Mutant Change                                         Caught by        Reason
====== ============================================== ================ =================================
0      re-mark read count of walker 2, context 3,     ``core_reset``   one re-mark after a core reset,
       bit 2 of the increment stuck at 0                               ``MAX_REMARK_READS`` 15 to 17
2      timer write queue search of macro 0, bit 4 of  ``expiry``       timer word pairs one address bit
       the queued address stuck at 0                                   apart
6      free-list round robin of the allocator, a      survives         see below
       constant bit inverted
12     replay queue, the PDU in flight from entry 12  survives         see below
       not left out of the park search
14     crossing, ``acc_wdata[8]`` inverted while no   survives         see below
       access is loaded
18     release queue, ``!push_valid`` inverted in     ``discard``      flushes against a held
       ``pipe_ok``                                                     ``rel_ready``
22     core clock mux, ``scan_clk`` input stuck at 1  ``test_mode``    test mode run
28     busy bits of bearers 288 to 319 never set      ``discard``,     busy sweep over every bearer
                                                      ``pipeline``
29     release engine context 3, bit 1 of the head    ``pipeline``     runs that stop at a gap
       COUNT inverted
====== ============================================== ================ =================================

The check names the first run that failed. Mutant 28 also fails ``pipeline``
in its busy sweep, which was written for it, as a run of the mutant alone
showed.

The three survivors of the first draw change nothing that the Interface
document or the Specification fixes at the ports. Each was looked at again
with the mutated model of the check, which the bench can be built against
with the mutant selected by ``+signoff_mutant``, as the check's own command
lines do.

* Mutant 6 makes the allocator pop the lowest free list that is not busy,
  in place of the round robin. The lists are used only once the 4,096
  never-used nodes are gone. Every node is still handed out and returned, so
  only the bank of a node changes, and with it the bank conflicts of later
  walks. The documents fix neither the order in which the lists are popped
  nor the bank of a node. The one rule at the ports that bank conflicts
  could break is the rate of the sustained workload, which the run
  ``discard`` now checks on nodes from the free lists (section 4.10). The
  mutated model gives 917 accepted and 878 delivered there, against 917
  accepted and 880 delivered per 1,000 cycles on the design.
* Mutant 12 acts on entry 12 of the replay queue alone, since the mutated
  model compares the index of the PDU in flight with 12 only. While the
  replayed PDU of that entry is in flight, a new PDU of its bearer that
  reaches S1 parks behind it instead of passing. The PDU in flight is ahead
  of it, and the parked PDU is replayed once the other has left S3, so the
  bearer keeps its order and one PDU is delayed by a few cycles. The
  Interface document gives a direct delivery a lower bound of seven cycles
  only, and the outcome table of section Reordering rules parks a PDU while
  an older PDU of its bearer holds an entry, as the PDU in flight does. The
  extra entry is held for a few cycles, so ingress can stall only where the
  queue runs short, which the Interface document allows.
* Mutant 14 inverts bit 8 of the latched write data in every cycle in which
  no access is loaded. The register block reads ``acc_wdata`` only while
  ``acc_valid`` is high, in the cycle after the load, when it still holds
  the loaded value. A global register is written in that cycle. A
  per-bearer access copies the word into its configuration operation then,
  and offers that copy again for as long as its bearer is busy. Bit 8 exists
  in ``TICK_PRESCALE``, every ``DURATION_k``, ``BEARER_SEL``, ``BEARER_CFG``
  (duration select bit 1), ``BEARER_RX_DELIV`` and ``BEARER_FLUSH``, whose
  data is ignored. ``TICK_PRESCALE``, ``DURATION_k`` and
  ``BEARER_RX_DELIV`` are written with bit 8 set and clear in ``config``,
  and ``BEARER_SEL`` in ``config`` and ``core_reset``. The run
  ``ring_reset`` (section 4.11) writes ``BEARER_CFG`` with bit 8 set and
  clear behind a held run, so that the state pipeline takes the write
  several hundred cycles after the load, and it passes on the mutated model
  of mutant 14 with every value read back as written.

Sign-off run S6 was the first with ``contexts``. The check was then run alone
on two later states of the bench, each on the same draw: commit 0f38c72
(``--only design,mutants``), with the runs of sections 4.9 to 4.11, and
commit eb7eed6 (``--only mutants``), with the held expiries of section 4.13
but not the tests of sections 4.10 and 4.11. Sign-off run S7 ran the check
on the bench with both, on the same draw. The following table gives the
check before and after the new tests, in S6, in the two runs alone and in S7.

====================== ============= ============= ============= ============= ============= =============
Draw                   First run     After         S6            0f38c72       eb7eed6       S7
====================== ============= ============= ============= ============= ============= =============
all modules, 30        21 caught     27 caught     27 caught     27 caught     27 caught     27 caught
control logic, 20      15 caught     15 caught     17 caught     18 caught     18 caught     19 caught
====================== ============= ============= ============= ============= ============= =============

The check of commit 0f38c72 took 488 s with four jobs and caught mutant 101
with ``contexts``. The check of commit eb7eed6 took 491 s and caught 94 in
``expiry``. Mutants 6, 12 and 14 of the first draw and 107 of the control
draw survive both, for the reasons given above and in section 11.1.
Sign-off run S7 (commit d8c408c), the first with every test of section 4,
caught both 94 and 101, and 6, 12, 14 and 107 survive.

Release 1.1 changed the RTL (clock gates in front of the macros and of the
registers with an enable and a reset), so the check drew its mutants anew,
with the testbench of release 1.0 unchanged. Sign-off run S9 caught 27 of 30
over all modules and 19 of 20 in the control draw, with the following
survivors.

====== ======= ========================================================== ===============
Mutant Draw    Change                                                     Release 1.0
====== ======= ========================================================== ===============
7      all     bit 0 of the constant in ``8'd1 << pop_pointer`` inverted,   mutant 6
               in ``u_alloc.pop_priority``
13     all     the core reset stuck at 1 as the condition of               new
               ``settle_count <= 6'd0`` in ``u_cdc``
16     all     the core clock mux's ``select`` stuck at 1 at pin B2 of      new
               its AO22
106    control bank 0: ``rsp_valid`` not cleared by the core reset          mutant 107
====== ======= ========================================================== ===============

Mutants 7 and 106 are release 1.0's 6 and 107 under new numbers, with the
reasons given above and in section 11.1. Release 1.0's 12 and 14 are not
among the survivors. Mutant 16 ORs ``scan_clk`` into the core clock in
functional mode. Every functional run holds ``scan_clk`` low, so the fault
can show only where ``scan_clk`` toggles while ``test_mode`` is 0, which no run
does and the integration notes do not allow. Mutant 13 leaves the crossing's
settle count uncleared by a core reset, so that it resumes from where the
reset found it. It was not analysed further. The testbench is locked for
release 1.1, so both are listed as weaknesses rather than met by new tests.

11.1 Survivors of the control draw
----------------------------------

Each of the five survivors of the control draw before ``contexts`` was
reproduced in a copy of the RTL, restricted to the named instance by its
generate index, its ``WALKER_ID`` or a parameter of the copy. The bench was
built against each copy with the Verilator options of the sign-off build.
The eleven runs of section 4 before ``contexts`` pass on every copy, as the
check reported. The following table gives the outcome of ``contexts`` as it
was first written on each copy, and the sign-off check of run S6 on the same
draw.

====== ========================================== ========= ========= ============================================
Mutant Change                                     Copy      S6        First failing line of ``contexts`` on the copy
====== ========================================== ========= ========= ============================================
101    walker 4, context 0: ``last_skip`` set to  caught    survives  ``MAX_SEARCH_READS 26 above 16 after
       the new head at every insert before the                        inserts before the head``
       head
102    walker 4, context 0: ``cur`` kept at the   caught    caught    ``MAX_REMARK_READS 19 after re-marks of 15
       demoted skip node in the mark step of a                        to 17 node reads``
       re-mark
108    walker 4, context 2: ``duplicate`` not     caught    caught    ``release of handle 0000000a that was never
       cleared when a job starts                                      accepted since the last core reset``
94     timer macro 1: the scan pointer never      survives  survives  none
       rewinds
107    bank 0: ``rsp_valid`` not cleared by the   survives  survives  none
       core reset
====== ========================================== ========= ========= ============================================

The four-state simulator gives the same lines for 101 and 102. On the copy
of 108 it stops earlier, on a stall of ``in_ready`` at cycle 8,066, because
the flag that is never cleared starts unknown there.

Mutant 101 survived S6 because the check mutates a net, not a statement. In
the netlist that it reads from the RTL, the condition ``!rsp_word.skip_valid
&& last_length != 3'd7`` is one net that selects both ``last_skip <= node``
and ``last_length <= last_length + 3'd1``, and stuck at 1 it moves both. The
copy had changed the assignment of ``last_skip`` alone. After the insert
before the head of a list whose last segment is full, the mutated model
therefore leaves ``last_skip`` at the new head and ``last_seg_len_m1`` at 7 +
1, which wraps to 0. The append of 27 then joins the head's segment instead
of starting one, no skip pointer moves, and the search of 25 passes 18 and
reads 12 nodes, as on the design. On the copy ``last_seg_len_m1`` stayed at
7, so 27 started a segment and gave the head its skip pointer. The bench
built against the mutated model of S6, run with ``+signoff_mutant=101`` and
``+verilator+rand+reset+1`` as the check runs it, showed the 12 reads.

``contexts`` now appends 28 to 34 before the insert of 25 (section 4.9). On
the mutated model the append of 34 starts a segment and gives the head its
skip pointer past the full segments, and ``contexts`` fails with
``MAX_SEARCH_READS 26 above 16 after inserts before the head``, as on the
copy, while the design still reads 12, with each reset initialisation of
the simulator (0, 1 and 2). The longer run still fails on the mutated models
of 102, 103 and 108.

The mutants caught by ``contexts`` act as follows.

* Mutant 101 leaves ``last_skip`` at the new head after an insert before the
  head of a list with several segments or a full last one. The append that
  next starts a segment then gives its skip pointer to the head instead of
  the old last skip node, so the skip chain runs from the head straight to
  the new segment. The list stays in order, because the search then follows
  next pointers, and only the read count shows the fault.
* Mutant 102 reads each skip node that the re-mark demotes a second time
  before it goes on. The marks come out right, so the lists of section 4.9
  show it only as two more reads, 19 instead of 17.
* Mutant 108 reports every job that its context takes after a duplicate as a
  duplicate. The insert of 10 then ends with its COUNT in place of its
  handle, which leaves on ``rel_*`` as handle 0x0000000a.

The two survivors of ``contexts`` act as follows.

* Mutant 94 removes the rewind of timer macro 1. When the scan reads an
  expired word while the expiry register still holds the expiry before it,
  the word is then read again only in the next sweep, up to 4,096 cycles
  later. The first read after the tick reaches the deadline comes within one
  sweep, so the expiry is still taken within the 8,192 cycles that the
  Specification allows, and section 11.2 gives the run that catches it.
* Mutant 107 lets ``rsp_valid`` of bank 0 follow the access stage during a
  core reset. The access stage is cleared at the first edge of the reset, so
  ``rsp_valid`` is low from the second edge on. Its only reader, the return
  register of the crossbar, is held in reset at both edges, and a core reset
  lasts at least 24 cycles, so no state that outlives the reset differs but
  the data of that register, which is read only with its valid. The run
  ``core_reset`` applies core resets while 32 inserts read the banks
  (section 4.11). A display added to a copy of the bench shows that at the
  present timing none of these resets meets bank 0 with its access stage
  loaded. The same resets made as a run of their own, on the lists of
  another history, met it 9 cycles into the walks, and the mutated model of
  107 then held ``rsp_valid`` high at the second edge and passed every
  check.

11.2 Mutant 94 and the held expiries
------------------------------------

The expiries of mutant 94 differ from the design's only where the scan meets a
full expiry register, which the ports bring about by holding ``dlv_ready``
until the release engine is full. Two copies of the RTL, outside the
repository, reproduce the mutant, one with the rewind of macro 1 stuck at 0 and
one with the rewind of both macros stuck at 0. The bench was built against each
with the Verilator options of the sign-off build, and every run of section 4
was made on each. Only ``expiry`` fails, on both copies, in the part of section
4.13, with the following line for macro 1 alone.

.. code-block:: text

   ERROR at 92889000 ps, clk cycle 103210, dlv_data: watched bearers 201 to 231 left out of the scan's order, first deliveries at 923 1577 930 1619 959 1683 996 1720 1253 1904 1289 1949 1323 2014 1358 2060

The following table gives the part of section 4.13 on the design and on the
two copies.

=================================== ============ ============ ============
Figure                              Design       Macro 1      Both macros
=================================== ============ ============ ============
Expiries taken during the hold      12           12           12
Last expiry taken after the rise    2,111        2,111        2,000
Bound N                             7,312        7,312        7,312
Watched bearers out of scan order   none         8 of 16      8 of 16
Run ``expiry``                      pass         fail         fail
=================================== ============ ============ ============

The bound alone does not separate the copies from the design. While the release
engine frees the entries of its run queue one by one, the scan reads one word
after another in the cycles that S0 leaves free. Each word that it reads while
the register is full is lost for that sweep on the copies, so every second
watched word waits for the next sweep, about 650 cycles later, behind the words
after it. That sweep ends within the time that the release engine needs for the
PDUs ahead, so the last expiry comes no later, but bearers 203, 207, 211 and so
on are delivered after the bearers that follow them. A word that the design's
scan had read before its deadline is met as late in the next sweep, so the
bound of the Specification has to allow a sweep for any word, and only the
order of the scan tells the copies apart. The sign-off mutants check, run alone
on the same draw, caught its own model of 94 in ``expiry`` as well (section
11).

11.3 Tick steps of the replay queue entries
-------------------------------------------

The mutant draw of sign-off run S24, on the RTL of release 1.6, has a
survivor 10 that inverts the low bit of the tick step of replay queue entry
6's age. In the run of section 4.15 the waiting COUNT 0 of bearer 10 lies in
entry 30, and no other run parks an earlier PDU of an expiry's bearer across
a tick, so no run read entry 6's age where it mattered. The run of section
4.19 places that PDU in each of the 32 entries in turn.

Copies of the RTL outside the repository reproduce the fault in one entry
each, in two forms: the low bit of the entry's next age inverted at every
update of the ages (a park into any entry or a tick step), or at a tick step
only. The four-state simulator ran the run of section 4.19 on each of the 64
copies, and it failed on every one, in the repetition that places COUNT 0 in
the faulty entry, with the first line below for entry 6. The run of section
4.15 alone passes on the copy of entry 6 in the first form.

.. code-block:: text

   ERROR at 293732000 ps, clk cycle 326369, dlv_data: bearer 10 delivered COUNT 2 where COUNT 0 was due; COUNT 0 was accepted 6899 cycles before the tick could reach the deadline, so it takes effect before the expiry (Reordering rules, order of acceptance)

The run is not one of the sign-off command's twelve, so that command's
mutant check does not run it, and its draws still count such a mutant as a
survivor. The copies model the fault in the RTL. The netlist mutant of S24
was not rebuilt against the run.

12 Known weaknesses
====================

* The reference model and the behavioural stand-in the bench was brought up
  on were written from the same reading of the documents, so a shared
  misreading passes both.
* An expiry that races a release-done (SR-1) is reached by chance, from the
  many gap fills that meet a one-tick timer. No run forces the scan to read a
  word in the few cycles before the restart.
* Per-bearer register accesses are made on bearers with no traffic of their
  own, or behind a held run of the bearer (``ring_reset``), so the free
  order of such an access among a bearer's PDUs is not exercised.
* The bench does not check that an update leaves only after the deliveries
  below it have entered the delivery queue, since the queue is not visible.
* The pool is exhausted only with every node at rest. The case in which nodes
  are on their way back to the free lists, where either outcome is correct,
  is left out.
* The workload stores no sorted inserts, as the Specification's workload
  assumes. Inserts under load are covered by the shuffled workload of
  section 4.12, into lists of at most five PDUs only, and long inserts by the
  directed fills of the run ``order``.
* Timer deadlines are bounded by a window of about one tick, so an expiry that
  comes within one tick too early or too late is not seen, and a tick period
  a few cycles off (a prescaler that counts 4,097) passes.
* ``scan_en`` stays 0 in ``pdcp_tb``, and ``test_mode`` is 1 only in the run
  ``test_mode``, which has both domains on one clock. The scan paths are
  simulated only by the scan shift of section 8, on the routed netlist.
* The re-mark after a core reset reaches the fourth context of the third
  walker only at the timing of the present design. A change of walker timing
  can move it to another context, where the check still holds but no longer
  covers that context.
* The scan shift simulates shift alone. No capture cycle is run, the resets
  stay high, and the zero-delay cells leave the shift paths' timing to the
  static timing of shift mode.
* The scan shift takes each chain's length and polarity from the same netlist
  that it simulates, since the project keeps no other description of the
  chains. A change of order within a chain passes, and so does a change of
  polarity that leaves every chain whole.
* The bursts of ``contexts`` reach a given walker context only at the timing
  of the present design. A display in a copy of the walker showed that the
  bursts of duplicates, re-marks and inserts of 25 reach all 28 contexts of
  the seven walkers, and the burst of inserts before the head 21 of them,
  the first context of every walker among them. A change of walker timing
  can move the walks to other contexts.
* The check of ``contexts`` on the search reads holds every list to the
  bound of 16 of the Specification, not to the 12 reads that the list of
  section 4.9 needs. A fault that adds fewer than five reads to that search
  passes.
* Mutant 108 is caught only because the burst of duplicates comes just
  before the burst of re-marks in ``contexts``, so that the flag left set
  meets the next job of the same context.
* The workload on free-list nodes runs once, after a single fill and drain
  of the pool, which leaves the eight lists about evenly filled. A pool
  whose lists are uneven, where the order of the pops would matter most, is
  not run (mutant 6 of section 11).
* The bench cannot see which PDUs park. No run places a new PDU right behind
  a replayed PDU of its own bearer on purpose, and a change that parks more
  PDUs than the rules ask shows only where it breaks an order or a rate
  (mutant 12 of section 11).
* Core resets during walks are applied at three offsets of one burst of
  inserts, so whether a given bank has a response in flight at the reset
  depends on the timing of the present design. At present no reset of
  ``core_reset`` meets bank 0 with a response in flight.
* The bound on expiries behind a held stream is run with the delivery stream
  held only. A held update stream stops the runs in the same way, at their
  release-done, and is not run, nor is a held release stream with flush runs
  in the release engine.
* The term of 3 cycles for each waiting PDU in that bound rests on the
  release engine's measured rate of about one PDU in 2.5 cycles, not on a
  proof, and the run of the list meets it with 1,072 PDUs only. The full pool
  is met only by the run of section 4.13 with ``+held_fillers=64
  +held_fill=63``, which fails the liveness check.
* The liveness limit of section 3 is the bench's own, and the documents give
  no bound on how long ``in_ready`` may stay low. Behind the expiries of a
  full pool it stays low for 8,661 cycles after ``dlv_ready`` rises, since
  every new PDU reserves an entry of the run queue.
* The scan order of the waiting expiries is checked on the 16 consecutive
  words of macro 1 only, and the check lets a bearer come after three that
  follow it. The expiries of macro 0 are held to the bound alone.
* COUNTs within 2\ :sup:`17` of 2\ :sup:`32` are not used, since the
  behaviour there is not specified.
* The SR-2 check has not been seen to fail, since no design without
  ``head_count_lo`` has been run. Its figure of about 556 for such a design
  is derived from the operation count, not measured.
* The scoreboard knows the tick only within about one tick, so it still
  takes either order of an expiry and a PDU accepted up to about one tick
  plus 1,024 cycles before the deadline. Only the directed checks of
  sections 4.14 and 4.15 hold the order of acceptance, with at least 6,700
  cycles of margin, and their holds run up to about 19,000 cycles past the
  earliest possible deadline rather than exactly 11,000.
* No run holds a stream while PDUs that fill a bearer's list still wait, so
  the partial expiry runs of that case are not checked on their own. Section
  4.15 holds ``dlv_ready`` only, not ``upd_ready``, and section 4.17 asserts
  the ring reset only while ``ring_out_valid`` is high.
* The bench stops after five errors, so on a design that fails an early
  phase of ``expiry`` the later phases do not run. Each phase of sections
  4.14 to 4.17 also runs alone for that reason.
* The scoreboard alone passes an expiry that later PDUs of its bearer keep
  out, since it keeps the expiry's outcome open while PDUs arrive. The run
  of section 4.18 therefore checks the bound itself, to within one read of
  ``CNT_EXPIRIES``, about 200 cycles, so an expiry taken less than one read
  after the bound passes.
* The run of section 4.18 checks the first expiry of bearer 77 only. Once
  its timer has started, ``DURATION_7`` goes to 64 ticks and a flush ends the
  last timer, because the model would otherwise fork an outcome at every PDU
  of the stream.
* The run of section 4.19 is outside the sign-off command's twelve runs,
  which would take about a million more cycles with it, so the sign-off
  mutant check does not run it (section 11.3).
* In that run bearer 77 is never busy, so its later PDUs wait only in the
  ingress buffer. No run keeps later PDUs of an expiry's bearer in the
  replay queue or parking, which the pipeline model covers at its size
  alone.
* The sustained gap filling uses one shape only, an early group of four in
  ascending COUNT ahead of a gap of 16, with one run a block. Other gap and
  group sizes under SR-2 are covered only by the workload.

13 ECO testbench
================

The ECO of the state pipeline changes one rule of S0. An expiry is granted an
entry of the run queue while at least two are free, and the last free entry
only while the turn flag ``expiry_owed`` is set. A run of a new or replayed PDU
or of a flush sets the flag as it enters the run queue, and an expiry clears it
when it reaches S1, so the PDUs and flushes share the last entry with the
expiries in turn (Specification, chapter t-Reordering, sections 4 and 5). Its
testbench change is kept as ``eco/tb.patch``, which the ECO copy applies after
the RTL patch, and ``tb/`` stays as release 1.1 froze it. The patch changes
``tb/pdcp_tb.sv`` only. It keeps every check of sections 3 and 4, adds phases
to the runs ``expiry``, ``pipeline`` and ``core_reset``, and brings one
figure of section 4.13 to the new rule (section 13.2). The twelve plusargs
entries of section 4 are unchanged.

13.1 Ingress stall behind held streams
--------------------------------------

Each phase of this section is the case of section 4.13 with one output stream
held through the deadlines. Once the stream rises, in-order PDUs on the odd
bearers 301 to 509 are offered at full rate until every expiry is counted,
and for at least 6,000 cycles. From the rise to the drained end of the phase
the bench measures the longest stretch of cycles with ``in_valid`` high,
``in_ready`` low and every output ready high. A stretch longer than
``INGRESS_STALL_BOUND`` ends the run with ``BENCH FAIL``. The constant is the
bound L = 1,457 cycles of the Specification (chapter t-Reordering, section 5),
which applies while no replayed PDU starts a run or a walk and no flush starts
a run. The checks of section 4.13 apply unchanged in every phase: the expiries
taken in the hold, the bound 4,096 + 3P, the scan order of the watched bearers
and the counters after the drain. The bound is the Specification's estimate
4,096 + 3 (P + Q) with Q = 0, because the PDUs offered after the rise are
in-order PDUs of empty bearers, which start no runs.

Each whole-pool phase prints three figures, and the phase of section 4.13
prints none.

================================== ================================================
Figure                             Meaning
================================== ================================================
``ingress_stall_max_cycles``       longest stretch of ``in_ready`` low with an
                                   offer and every ready high after the rise
``expiry_last_after_rise_cycles``  cycles from the rise to the answer of the read
                                   of ``CNT_EXPIRIES`` that counts every expiry
``expiry_bound_margin_cycles``     the bound 4,096 + 3P less the last expiry,
                                   at least 0
================================== ================================================

A poll that reaches the bound fails the run and prints the answer of its last
read as the last expiry, so the margin is then negative.

The following table gives the phases. Every phase starts with both resets,
as section 4.13 does, and the watched bearers 201 to 231 store three PDUs
each in all of them.

=========== =================== ============= ================ ================
Run         Phase               Held stream   Fillers stored   Figures printed
=========== =================== ============= ================ ================
expiry      section 4.13        ``dlv_ready`` 32 x 32          none, notes only
expiry      whole pool          ``dlv_ready`` 64 x 63          all three
pipeline    whole pool          ``upd_ready`` 64 x 63          all three
=========== =================== ============= ================ ================

The whole-pool phases store 4,080 PDUs. The phase behind the held update
stream ends the run ``pipeline``, whose subject is held outputs, because the
sign-off command keeps the last value of a figure that one run prints twice.
Each of the two runs therefore gives its own value of each figure. The
sign-off command takes ``bench_`` and the figure's name from ``pipeline``, the
first run that prints it, and ``bench_min_`` and ``bench_max_`` over both
runs, so ``bench_min_expiry_bound_margin_cycles`` must be at least 0. The
plusargs ``+test=expiry_held +held_fillers=64 +held_fill=63`` run the first
whole-pool phase alone, and ``+held_upd`` added to them holds the update
stream instead.

Behind a held update stream every run delivers its PDUs and then waits at its
release-done, which needs room in the update queue. Fewer PDUs wait at the
rise (P = 3,321), and the watched bearers whose runs were taken in the hold
have delivered before it. Those bearers are left out of the scan order
check, which holds the others as in section 4.13.

13.2 Expiries taken in the hold
-------------------------------

Section 4.13 asks at least 12 expiries in the hold, the four contexts of the
release engine and the eight entries of its run queue. An expiry takes the
last free entry only in turn with a run of a PDU or a flush, and during the
hold the PDUs wait for the full delivery queue. A hold therefore keeps 11
runs that wait, or 12 where the last entry goes to an expiry, and the patched
bench asks at least 11 (``HELD_RUNS`` = 4 + 8 - 1). The patched RTL takes
exactly 11 in both phases behind a held delivery stream. The release 1.1
bench therefore failed ``expiry`` on the patched RTL of the earlier form of the
rule, and ``+test=expiry_held +held_fillers=64 +held_fill=63`` alike, with the
following line. It has not been run on the present rule.

.. code-block:: text

   ERROR at 83863000 ps, clk cycle 93181, ring_out_data: 11 of 48 expiries taken while dlv_ready was held, 12 to 47 expected

The upper limit stays one below the expiries due. Behind a held update stream
20 expiries are taken on the patched RTL and 21 on release 1.1, because the
runs whose release-done entered the update queue before it filled have left
their contexts.

13.3 Core resets during init and in traffic
--------------------------------------------

The run ``core_reset`` ends with two phases of core resets at minimum length,
each asserted alone with the ring out of reset.

* Resets during init. After 1,500 cycles of traffic over the 512 bearers, a
  core reset is followed by eleven more, each asserted 2, 6, ... 42 cycles
  after ``rst_n`` of the one before rose. The crossing is then still counting
  out its wait after the release before, or has just ended it. At 2 cycles
  the synchronizer has not yet released the domain, and the two resets act as
  one. A descriptor is offered from the first reset on and must be taken in
  the first cycle with ``in_ready`` high after the last. A read of ``ID`` sent
  in the first ``ring_clk`` cycle after that must end with status 0x02 or
  with the value, and a read 16 ``ring_clk`` cycles later must return it.
* Resets in traffic. Eight times, full-rate traffic over the 512 bearers with
  every ready high runs for 400 to 599 cycles, and a core reset is applied
  with a descriptor held through it, which must be taken in the first cycle
  with ``in_ready`` high. The traffic keeps the walkers and the release
  engine on the banks, so a reset can meet a response on its way back to a
  master. A read of ``STATUS`` follows in the first ``ring_clk`` cycle after
  the last init, then 1,000 cycles of traffic, the drain and the counters.

13.4 Mutants 13 and 106
-----------------------

Both phases of section 13.3 were written for the two survivors of release 1.1
that act in a core reset (section 11). Each was reproduced in a copy of the
patched RTL of the earlier form of the rule, under which an expiry never took
the last free entry, outside the repository, mutant 13 with the clear of
``settle_count`` in ``u_cdc`` under a condition that is always false, and
mutant 106 with ``rsp_valid`` of bank 0 alone loaded from ``access_valid``
in reset, selected by a parameter of the copy. Each copy also carries a
display that reports when the fault acts. The bench was built against each
copy and against an unmutated copy with the same displays, with the Verilator
options of ``tb/tb.mk``, in a version that also folds every output port
into a checksum at each ``clk`` edge. The checksum of each run on a mutated
copy is compared with that of the same run on the unmutated copy. The
following table gives the outcome of the twelve runs.

====== ================================================= ============== ======================
Mutant Fault acting                                      Runs failed    Port checksum
====== ================================================= ============== ======================
13     every release resumes the count, 104 in all       none of 12     equal in every run
106    bank 0 loaded at a reset edge, 3 times            none of 12     equal in every run
====== ================================================= ============== ======================

On mutant 13 the count starts from 16 to 59 at the releases of section 13.3,
where the design starts from 0 at every release, and the resets during init
find the design's count at 4 to 28. Mutant 106 acted at two of the eight
resets in traffic and at the joint resets of ``reset_offsets``. Neither fault
reaches a port at a reset of minimum length or longer, for the following
reasons, so no run of the bench can catch them.

* Mutant 13. The settle count gates only the crossing's exit from its wait
  after a reset, together with ``init_done``. ``init_done`` needs the init
  clearing of the bearer state, which takes 128 cycles from the release, and
  the timer init, which takes 256. The count runs in every cycle in which it
  has not settled, so from any value it settles within 32 cycles of the
  release. ``init_done`` therefore never rises before the count has settled,
  on the design or on the mutant, and the wait ends in the same cycle. The
  display of the copies for the wait seeing ``init_done`` with the count not
  settled never fired.
* Mutant 106. The access stage of bank 0 is cleared at the first edge of a
  core reset, so ``rsp_valid`` is low from the second edge on, as on the
  design. The synchronizer holds the domain at least two edges after any
  pulse of ``rst_n``. The only state that differs after the reset is the data
  of the crossbar's return register of the master that bank 0 was answering,
  which loads at the second edge while its valid is held in reset. The next
  response to that master loads it again before its valid rises, and every
  master reads the register only with its valid.

The guard of the crossing therefore adds nothing at the ports while init lasts
longer than 32 cycles, and the reset of bank 0's ``rsp_valid`` nothing while a
core reset lasts two edges.

13.5 Results
------------

The following table gives the twelve runs of the patched bench, in the
sign-off command (``--only lock,design,bench``) on the patched copy and in
Verilator, with the options of ``tb/tb.mk``, on the frozen ``rtl/`` of release
1.1, with the processor times and lengths of the sign-off runs.

================= ========= =========== ========= ======== ==========================================
Run               Patched   Release 1.1 Time (s)  Cycles   Note
================= ========= =========== ========= ======== ==========================================
workload          pass      pass        1.24      26,900
order             pass      pass        3.19      87,600
pipeline          pass      fail        2.24      85,500   held update stream, section 13.1
expiry            pass      fail        5.21      198,400  held delivery stream, sections 13.1 and 13.8
discard           pass      pass        2.32      81,600
config            pass      pass        1.50      56,500
core_reset        pass      pass        2.67      82,000   resets of section 13.3
ring_reset        pass      pass        1.00      40,700
reset_offsets     pass      pass        1.80      66,500
random_start      pass      pass        0.32      11,200
test_mode         pass      pass        0.06      2,100
contexts          pass      pass        0.49      20,900
================= ========= =========== ========= ======== ==========================================

The twelve runs take 22.0 s of processor time together, against the limit of
40 s, and the sign-off bench check took 58 s with its build. The phase of
section 13.8 adds 70,200 cycles and about 1.4 s to the run ``expiry``. The
run reaches its first held phase at cycle 83,181, against 79,148 on release
1.1, and the phases before the one of section 13.8 are 4,100 cycles longer
than under the earlier form of the rule. The difference arises in its phases
of section 4.4, before the held streams. The release 1.1 lines below were
taken before the phase of section 13.8 was added. On release 1.1 the new
checks fail as the ECO expects, with the following lines.

.. code-block:: text

   ERROR at 89329000 ps, clk cycle 99254, in_ready: low 1935 cycles in a row with a descriptor offered and every ready high after dlv_ready rose with 1072 PDUs stored, 1457 allowed
   ERROR at 109806000 ps, clk cycle 122007, in_ready: low since cycle 117910 with a descriptor offered and every ready high; bearer 96 still owes outputs, model RX_DELIV 64 RX_NEXT 64 RX_REORD 2 timer 0 deadline 2..3 stored 0 next delivery COUNT 19 handle 05008af7 next update 64 path E
   ERROR at 112219000 ps, clk cycle 124687, in_ready: low 5235 cycles in a row with a descriptor offered and every ready high after dlv_ready rose with 4080 PDUs stored, 1457 allowed
   BENCH FAIL expiry: 3 errors
   ERROR at 73907000 ps, clk cycle 82119, in_ready: low since cycle 78022 with a descriptor offered and every ready high; bearer 94 still owes outputs, model RX_DELIV 64 RX_NEXT 64 RX_REORD 2 timer 0 deadline 2..3 stored 0 next delivery COUNT 63 handle 04003d13 next update 64 path E
   ERROR at 76352000 ps, clk cycle 84835, in_ready: low 5280 cycles in a row with a descriptor offered and every ready high after upd_ready rose with 3321 PDUs stored, 1457 allowed
   BENCH FAIL pipeline: 2 errors

The second and fourth lines are the liveness check of section 3, which fails
as well. The stall of 1,935 cycles in the phase of section 4.13 exceeds L as
well as the earlier 1,024. Every other check of the phases passes on release
1.1, including the 12 expiries that it takes in each hold behind the delivery
stream, which the patched bench also accepts. The following table gives the
phases of section 13.1 on both. The margins of the phase of section 4.13 are
taken from its notes, since it prints no figures.

============================================== =========== =========== =========== =========== =========== ===========
Figure                                         4.13, ECO   4.13, 1.1   Pool, ECO   Pool, 1.1   Update, ECO Update, 1.1
============================================== =========== =========== =========== =========== =========== ===========
Expiries due                                   48          48          80          80          80          80
Expiries taken during the hold                 11          12          11          12          20          21
PDUs waiting at the rise (P)                   1,072       1,072       4,080       4,080       3,321       3,321
Bound 4,096 + 3P                               7,312       7,312       16,336      16,336      14,059      14,059
Last expiry taken, cycles after the rise       2,222       2,111       8,222       8,666       7,556       7,000
Bound margin, cycles                           5,090       5,201       8,114       7,670       6,503       7,059
Last held PDU delivered, cycles after the rise 2,757       2,697       9,213       10,540      8,765       8,850
``in_ready`` low with an offer, cycles in all  1,766       2,467       4,405       8,660       3,851       6,994
Longest stretch of ``in_ready`` low, cycles    6           1,935       7           5,235       8           5,280
============================================== =========== =========== =========== =========== =========== ===========

The last expiry is timed by the first read of ``CNT_EXPIRIES`` that counts
every one, as in section 4.13. The sign-off command gives the following
figures of the whole-pool phases on the patched copy.

===================================== ========== ========== ==========
Figure                                ``bench_`` ``min``    ``max``
===================================== ========== ========== ==========
``ingress_stall_max_cycles``          8          7          8
``expiry_last_after_rise_cycles``     7,556      7,556      8,222
``expiry_bound_margin_cycles``        6,503      6,503      8,114
===================================== ========== ========== ==========

Every ECO figure of the table equals, to the cycle, the figure that the
earlier form of the rule gave, under which an expiry never took the last free
entry. The PDUs offered after the rise start no runs and no flush is sent, so
no run of a PDU or a flush enters the run queue while expiries wait,
``expiry_owed`` is not set then and the turn does not act.
The 11 expiries of each hold behind the delivery stream show that it was not
set when the hold began either. On the patched RTL a new PDU waits at most 8
cycles in a row behind any backlog of these phases, against the L of 1,457
cycles, while the expiries behind the whole pool are still taken at about half
of the bound. Sharing the free entries with the PDUs moves the last expiry by
111 to 556 cycles against release 1.1, earlier behind the held delivery
stream with the whole pool and later in the two other phases.

13.6 Mutant check
-----------------

The sign-off mutants check (``--only mutants``, four jobs) was run once on
the patched copy of the earlier form of the rule, under which an expiry never
took the last free entry, with the patched bench of that time, and took
533 s. It has not been run on the present rule. It passed with the
following result, and its survivors carry the numbers and changes of the
survivors of sign-off run S9.

====================== ================= ==================== ===================
Draw                   Caught            Needed               Survivors
====================== ================= ==================== ===================
all modules, 30        27, one by a hang 26                   7, 13, 16
control logic, 20      19                14                   106
====================== ================= ==================== ===================

Mutant 14 of the first draw was proved equivalent and replaced. Mutant 26
hung ``random_start``, which counts as caught. Mutants 13 and 106 survive for
the reasons of section 13.4, and 7 and 16 for those of section 11.

13.7 Coverage and limits
------------------------

Of the weaknesses of section 12, the patched bench answers three. The bound
on held expiries is now run behind a held update stream as well, the whole
pool is met by runs of the bench, and the stall of ``in_ready`` behind the
expiries has a bound of its own. The following remain or are new.

* ``INGRESS_STALL_BOUND`` is the Specification's L of 1,457 cycles. The
  patched RTL stays below 9 cycles, so a bound far tighter than L would still
  pass on these phases.
* The phase of section 13.8 sets ``expiry_owed`` while expiries wait, but
  with runs of one PDU. The worst case of L, a PDU behind three run ends of
  64 PDUs, is still not reached. Gap fillers of stored lists of 64 that
  start runs after the rise would reach it.
* The expiry check holds the estimate 4,096 + 3P, not N = 234,711 cycles.
  It stays valid only while no PDU offered after the rise starts a run, so
  that Q is 0.
* The stall bound is held only after a held stream rises, in the three phases
  of section 13.1. Elsewhere the liveness check of section 3 still allows
  4,096 cycles.
* A held release stream, with flush runs in the release engine, is still not
  run.
* No reset test can show mutants 13 and 106, as section 13.4 explains. The
  argument for each was checked by simulation of the copies, not by a proof.
* The four-state simulator, the gate-level simulation and the coverage check
  of the sign-off command were not run on the patched bench. On the present
  rule only the sign-off checks ``lock``, ``design`` and ``bench`` were run,
  on the patched copy, and the Verilator runs of section 13.5 on release 1.1.
  The mutant check of section 13.6 belongs to the earlier form of the rule.

13.8 Expiries against gap fillers
---------------------------------

The run ``expiry`` ends with a phase in which every new PDU starts a run
while expiries wait, so ``expiry_owed`` is set again after each expiry that
clears it. It starts with both resets. Filler bearers 0 to 59 store the odd
offsets 1 to 127 above RX_DELIV, 64 PDUs each, under the reset duration of
64 ticks. The delivery stream is then held, and expiry bearers 384 to 447, 32
on each timer macro, store offset 1 under a duration of 2 ticks. Select 7
goes back to 64 ticks before the rise, because each filler bearer restarts
its timer at its first run. The hold lasts until 1,024 cycles after the last
deadline is surely reached. From the rise on, with every ready high, the even
offsets 0 to 126 are offered back to back, one to each filler bearer in turn.
Each filler is delivered at once and starts a run that delivers one stored
PDU, 3,840 runs in all. The plusargs ``+test=expiry_turn`` run the phase alone.

The phase asserts the following, each with ``BENCH FAIL``:

* At least one of the 64 expiries still waits when the hold ends.
* Every expiry is counted in ``CNT_EXPIRIES`` within the bound N\ :sub:`1`
  after the rise, polled one ring access at a time.
* ``in_ready`` is never low for more than ``INGRESS_STALL_BOUND`` cycles in a
  row with ``in_valid`` high and every ready high after the rise.
* The counters after the drain match the model.

Every run of the phase delivers one PDU, so the bound uses the run-end time
that the Specification gives for runs of at most m PDUs (chapter
t-Reordering, sections 4 and 5), T\ :sub:`m`\ (R) = 3 (m R + 3 (m − 1)) + 32 R,
with m = 1. The last expiry of a macro with 32 expiries waits for at most
4 x 32 + 3 = 131 run ends after one sweep of the scan, so N\ :sub:`1` =
4,096 + 35 x 131 = 8,681 cycles. The estimate 4,096 + 3 (P + Q) is not used,
because the Specification states it for runs of several PDUs. Polling goes on
past a failed bound until every expiry is counted, for up to 60,000 cycles,
so the figure gives the last expiry on a rule that fails as well. The phase
prints the following figures.

================================== ================================================
Figure                             Meaning
================================== ================================================
``turn_expiry_last_cycles``        cycles from the rise to the answer of the read
                                   of ``CNT_EXPIRIES`` that counts every expiry
``turn_ingress_stall_max_cycles``  longest stretch of ``in_ready`` low with an
                                   offer and every ready high after the rise
================================== ================================================

The bench was also built with the options of ``tb/tb.mk`` against a copy of
``rtl/`` patched with the earlier form of the rule, under which an expiry
never takes the last free entry, and run with ``+test=expiry_turn
+seed=4``. The following table gives the figures on both copies.

=============================================== =========== ===========
Figure                                          Turn        Floor only
=============================================== =========== ===========
Expiries due                                    64          64
Expiries taken during the hold                  20          20
PDUs stored at the rise                         3,895       3,895
Bound N\ :sub:`1`                               8,681       8,681
Last expiry taken, cycles after the rise        556         17,444
Expiries taken at the bound                     64          23
Gap fillers accepted, cycles after the rise     22,462      22,918
Longest stretch of ``in_ready`` low, cycles     20          22
Result                                          pass        fail
=============================================== =========== ===========

On the earlier rule the fillers take nearly every entry that comes free while
expiries wait. Only 3 of the 44 waiting expiries are taken by the bound, and
the last one 17,444 cycles after the rise, while fillers are still offered.
The phase alone fails with the following line. The whole run ``expiry`` on
that copy fails with the same check and no other, 8,778 cycles after its rise.

.. code-block:: text

   ERROR at 50133000 ps, clk cycle 55703, ring_out_data: 23 of 64 expiries taken 8777 cycles after dlv_ready rose with gap fillers starting runs, 8681 allowed

With the turn every other free entry goes to an expiry, and the last one is
taken 556 cycles after the rise, well inside N\ :sub:`1`. The phase does not
reach the worst case of L, since its runs end in about 25 cycles each.

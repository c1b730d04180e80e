============================
Protocol and pipeline models
============================

1. Design
=========

Two Murphi models check the reorder protocol before and beside the RTL. The
message model (``model/pdcp_protocol.m``) takes each operation of the state
pipeline as one step and interleaves the messages between the ingress buffer,
the state pipeline, the walker, the release engine, the timer scan and the
three output queues in every possible order. The pipeline model
(``model/state_pipe.m``) runs the state pipeline cycle by cycle, from S0 to
S4, with its forwarding paths, busy bits, replay queue, done entries,
reservations and timer word queues. Both are sized at the smallest point at
which two bearers contend for one node pool, one walker and the output
queues, and two PDUs of one bearer meet in the pipeline.

Each model carries a reference of the reordering rules of the
specification. The reference is applied when an operation commits in S3 and
marks every handle that the rules deliver or release. Each write into an
output queue is checked against these marks when it happens, so an output
queue holds only a count. A message that its receiver does not expect in
its present state is an error.

The models are checked with Rumur. ``make model``, from ``model/model.mk``,
generates each verifier, compiles it with ``cc -O2
-mcx16`` and runs it on four threads with a limit of 600 s. A run passes only
when the verifier exits 0 within the limit and reports no error. ``make
model-variants`` runs the broken variants and the known counterexamples of
section 6.2, each of which must fail with its expected error. Neither target
is part of CI.

2. Checked properties
=====================

The following table gives each property and how the models check it.

=====================  ==========================================================================
Property               Check
=====================  ==========================================================================
one list operation     invariant: a bearer's busy bit is set exactly when one walk job, walk-done,
                       run job, run or release-done of that bearer exists
node ownership         invariant: every node is found exactly once in the free list, a walk job,
                       the node taken by S3, or a bearer's list followed from the head that its
                       pending operation works on
data                   a handle leaves only if the reference delivers or releases it, and only
                       once. A drained state has every accepted handle gone and every node free
arrival order          assertion: a PDU commits only when no older PDU of its bearer waits
expiry order           assertion (pipeline model): an expiry is taken only when no waiting PDU of
                       its bearer was accepted before the tick that reached the deadline, and a
                       due expiry of a bearer that is not busy is left only for such a PDU
                       (section 4.4)
delivery order         assertion: each delivery is the lowest COUNT pending for its bearer, and the
                       reference delivers in ascending COUNT
updates                assertion: increasing, never beyond the reference RX_DELIV, never while a
                       delivery below the new value is pending
idle bearer            invariant: a bearer with no list operation and nothing in S3 holds the
                       reference RX_DELIV, RX_NEXT, RX_REORD, timer state and sorted list, its
                       ``head_count_lo`` matches the head, and a running timer has its word armed
                       with the current deadline
reservations           assertion (pipeline model): every S3 write was reserved in S0, and no queue,
                       context or entry is written while full, the run queue included
last run entry         assertion (pipeline model): when a due expiry and a new PDU with all their
                       other reservations wait at S0 and one run queue entry is free, S0 issues
                       the expiry while the turn flag is set, unless a done entry takes S0, and
                       otherwise does not issue the expiry
PDU wait               invariant (pipeline model): a new PDU that lacks only a run queue entry waits
                       for at most two runs to leave the run queue while an expiry is due
expiry wait            invariant (pipeline model): a due expiry that lacks only the last run queue
                       entry is passed by at most one PDU that takes that entry and dispatches a
                       run
deadlock               liveness: from every reachable state a drained state can be reached with the
                       streams ready. The pipeline model also reports every state other than a
                       drained one in which no rule changes the state
=====================  ==========================================================================

3. Message model
================

3.1 Units and messages
----------------------

The state pipeline takes one operation at a time and performs S0 to S3 in one
step. The sources are taken in any order, which covers the priority of S0. An
operation is taken only when every queue or unit that it may write has room.
The following table gives the units and the messages between them.

==================  ===========================================================================
Unit                Model
==================  ===========================================================================
ingress             any bearer and COUNT for each handle, in handle order, one-entry buffer
state pipeline      new PDU, replayed PDU, walk-done, release-done, expiry and flush
walker              two contexts. A walk ends with a busy clear (append, plain insert) or a
                    walk-done entry (insert before the head, duplicate)
release engine      run queue of one and one context, one node a step, then a release-done entry
timer               one word a bearer with armed bit and deadline, one expiry register, scan and
                    tick
outputs             delivery, release and update queues of one entry, transfers at any time
==================  ===========================================================================

3.2 Configurations
------------------

The message model is run in two configurations. The main one has four
handles and no flush. The flush configuration has three handles and one flush
of either bearer at any time, since a fourth handle takes that run past the
limit.

4. Pipeline model
=================

4.1 Stages
----------

A rule of the model is one clock cycle of the pipeline. The following table
gives what the model does in each stage.

=====  ====================================================================================
Stage  Model
=====  ====================================================================================
S0     highest-priority source that is valid and has all its reservations: release-done,
       walk-done, expiry, replayed PDU, new PDU. An expiry needs two free run queue
       entries, or one in its turn (section 4.2). Node pointer reserved for a PDU while
       one is free beyond those held by S1 and S2. Regfile read and timer word read, the
       timer word from the newest queued write when there is one
S1     captures the S3 state, else the S4 state, else the macro read of the bearer
S2     takes the S3 state when the bearer matches, busy bit with the set or clear of S3,
       parking, classification, t-Reordering rules, node taken at the edge into S3. An
       expiry is left for a later sweep while its bearer is busy, while S3 parks a PDU of
       its bearer or the replay queue holds one other than the replayed PDU in S3, or when
       the ingress buffer held one while the expiry was in S1, counting only PDUs that
       have aged (section 4.4)
S3     reference commit, regfile write, timer word queued, busy set or clear, replay entry,
       queue writes, walk job, run job
S4     written state, kept only when the operation entering S1 has the same bearer
=====  ====================================================================================

The walker, the release engine, the stream transfers and the tick act at the
edges between two cycles, in any order and any number of times. The timer
macro of a bearer serves, in order, the S0 read, the oldest queued write and
a scan read. A scan read raises an expiry when the word is armed, its deadline
is reached and the expiry register is empty.

4.2 Reservations
----------------

The following table gives the destinations that each operation reserves in
S0 and the depth of each in the model.

===================  =====  ==================================
Destination          Depth  Reserved by
===================  =====  ==================================
delivery queue       2      PDU
release queue        2      PDU, walk-done
update queue         2      PDU, release-done
replay queue         2      new PDU
walker context       2      PDU
run queue            2      PDU, expiry (see below)
timer word queue     2      PDU, release-done, expiry
node pointer         3      PDU, while a node is free
===================  =====  ==================================

The release engine writes a delivery only into an entry that no reservation
holds. There are as many walk-done entries as walker contexts, and one
release-done entry for the one release context.

The free run queue entries are counted as the block's ``run_credit`` is. The
depth is reduced by the runs in the queue and by every PDU and expiry in S1 to
S3, and an entry comes back when the release engine takes a run or when S3
dispatches none. A PDU is issued while one entry is free. An expiry is issued
while two are free, and also with one free in its turn. The turn is the
block's register ``expiry_owed``: it is set at the end of a cycle in which S3
dispatches a run of a PDU into the run queue and cleared at the end of a
cycle in which an expiry is in S1, the clear winning. An expiry issued in the
cycle before the clear can take a second last entry. PDU runs and expiries
therefore take the last entry in turn. In the block a configuration flush
counts as a PDU run, but the pipeline model has no flush. The flag starts
clear, as the block's reset leaves it.

The following table gives the switches of the run queue rule.

====================  ===================  =============================================
``EXPIRY_RUN_FLOOR``  ``EXPIRY_RUN_TURN``  Rule
====================  ===================  =============================================
false                 any                  release 1.1, an expiry takes any free entry
true                  false                floor alone, an expiry needs two free entries
true                  true                 release 1.2, the floor and the turn
====================  ===================  =============================================

4.3 Waits at S0
---------------

Two counters bound the waits at S0. The PDU wait counter counts the runs that
the release engine takes from the run queue while an expiry is due and a new
PDU waits that has every reservation but a run queue entry, with none free.
It is cleared when S0 issues the new PDU, and its bound
(``PDU_WAIT_BOUND``) is two. The expiry wait counter marks each PDU that S0
issues while a due expiry has every reservation but the last free run queue
entry, and counts the marked PDUs that dispatch a run in S3. It is cleared,
with the marks, when S0 issues the expiry, and its bound
(``EXPIRY_WAIT_BOUND``) is one. The marks add state, so the expiry wait
counter counts only in the runs ``state_pipe_expiry_loss``,
``state_pipe_floor_only`` and ``state_pipe_expiry_two``.

4.4 Expiry order
----------------

The operations of one bearer take effect in the order in which its PDUs
were accepted. An expiry is in free order only with the PDUs of its bearer
accepted from the tick at which its deadline is reached. The model checks
this with two flags on each waiting PDU and one on each bearer.

The bearer flag ``opened`` is set when a tick reaches the reference
deadline, or when S3 writes a deadline that is already reached. It is
cleared when the reference drops the deadline. A PDU's flag ``aged`` is set
by the first tick after its acceptance. Its flag ``early`` is set on
acceptance while ``opened`` is clear. Each armed write of the timer word in
S3 marks every waiting PDU of the bearer again, as early unless the new
deadline is already reached and the PDU has not aged. An expiry that
commits while a waiting PDU of its bearer is early is an error. So is a due
expiry of a bearer that is not busy which S2 leaves for a later sweep while
none of the PDUs that hold it is early. The flags of a PDU are dropped when
it commits, so that states merge once it has left.

From release 1.6 the block counts, for each waiting PDU, the ticks since its
acceptance, up to three, and gives each expiry the ticks by which it is
overdue, up to two. A PDU holds the expiry only while its count is the
larger, in each place that the release 1.5 rule searched. A new PDU still
parks behind every parked PDU of its bearer, whatever its count. In the model
time stops at a reached deadline, so every expiry is examined at an overdue
count of zero, which S2 asserts, and a PDU holds it exactly when ``aged`` is
set. ``aged`` therefore stands for the block's count, and the reference reads
it only at a start that reaches its deadline at once. It is dropped where
neither an expiry of the bearer nor such a start can read it before the next
tick sets it, which takes the model below the states of release 1.5
(section 6.1).

An expiry in S1 samples the ingress buffer before S0 arbitration, so a PDU
that S0 takes in that cycle still counts, as in the block's search. The
switch ``EXPIRY_WAITS_FOR_PDUS`` set false restores the release 1.4 rule, in
which an expiry passes the waiting PDUs of its bearer. The switch
``EXPIRY_WAITS_FOR_EARLY`` set false restores the release 1.5 rule, in which
every waiting PDU of its bearer holds the expiry.

5. Sizes and abstractions
=========================

The following table gives the sizes of both models.

=========================  ================  ==============
Item                       Message model     Pipeline model
=========================  ================  ==============
bearers                    2                 2
nodes                      3                 3
handles                    4, 3 with flush   3, 4 in three variants
COUNT values               0 to 3            0 to 3
reorder limit              2                 2
``head_count_lo`` width    1 bit             1 bit
tick values                2                 2
durations                  0 and 1 tick      0 and 1 tick
walker contexts            2                 2
run queue and contexts     1 and 1           2 and 1
replay entries             2                 2
output queue entries       1                 2
timer word queue entries   none              2 a bearer
=========================  ================  ==============

``head_count_lo`` holds COUNT mod 2, so a false match and its empty run occur
at these sizes. The tick has two values and half a range of one. Time moves
only while an armed word waits for its deadline, and never while a reached
deadline is still held in a word, the expiry register or an expiry operation.
This stands for the block's bounds, a sweep within 4,096 cycles and ticks at
least 4,096 cycles apart. With no deadline left anywhere the tick is set to 0,
and the data of a handle that has left is dropped, so that states differing
only in history merge.

At a run queue of two entries, an expiry outside its turn is issued only when
the run queue is empty and no PDU or expiry is in S1 to S3. In the block, with
eight entries, the turn matters only while the queued runs and the operations
in S1 to S3 hold seven entries. The expiry wait run has three handles, because
at four handles the search does not finish within the limit (more than 120
million states in 600 s on three threads, stopped). The floor, expiry and wait
variants of section 6.2 have four handles, because their counterexamples need
a stored PDU for the expiry and two more PDUs, and they stop at their first
error.

6. Results
==========

6.1 Runs
--------

The following table gives the runs of ``make model`` on this machine (15
cores, four threads used). The figures are those of the verifier's last line,
which make prints. The message model's runs were taken while other jobs
kept a load average of three to six on the machine. The runs of the table
were taken by one ``make model`` with the rule of release 1.6, beside three
DRC runs of four threads each, at a load average of about sixteen.

======================  ==========  ===========  ==========  ======  ========
Run                     States      Rules fired  State bits  Time    Result
======================  ==========  ===========  ==========  ======  ========
pdcp_protocol           3,226,212   9,883,479    292         70 s    no error
pdcp_protocol_flush     691,076     2,034,209    275         11 s    no error
state_pipe              8,490,794   21,851,832   721         359 s   no error
state_pipe_expiry_loss  8,713,642   22,349,868   721         334 s   no error
======================  ==========  ===========  ==========  ======  ========

Most of the pipeline model's time goes to the liveness check, which Rumur
runs on one thread after the search. The two pipeline runs are therefore the
runs nearest the limit. The expiry wait run has three handles for that
reason (section 5). The expiry order flags of section 4.4 add about a third
to the pipeline model's states. With the wait of rule 11 and without the
flags, a run outside the make target reaches 6,449,860 states.

The rule of release 1.6 alone raises the states to 8,907,562 and 9,134,730,
because more expiries are taken. Dropping ``aged`` where it cannot be read
(section 4.4) brings them below the 8,802,280 and 9,033,398 states of
release 1.5. The timings vary by a tenth from run to run on this machine,
whatever the load average. Release 1.5's ``state_pipe`` took 275 s to 318 s
and its ``state_pipe_expiry_loss`` 328 s to 363 s, and with the rule of
release 1.6 the two took 298 s to 359 s. The limit was 300 s until both
pipeline runs had been stopped by it about as often as they passed, and is
now 600 s, so that a run that is stopped at it is one that has grown, not
one that met a busy machine. Any further state in the pipeline model still
needs a reduction elsewhere, since the liveness check runs on one thread.

The exact bounds at three handles were found with runs outside the make
target, in which one bound was lowered, on an earlier form of the turn that
read the kind of the last queued run. They were not run again on the
register, on which the make runs hold the bounds of two and one. The
following table gives them.

=================  =====  =========================================================
Bound              Value  Runs
=================  =====  =========================================================
PDU wait           1      bound 0 fails after 10,352 states. Bound 1 holds, 6,947,686
                          states in 338 s on one thread
expiry wait        1      bound 0 fails after 175,813 states. Bound 1 holds
                          (``state_pipe_expiry_loss``)
=================  =====  =========================================================

At four handles both waits reach two (findings 10 and 11), so the bound of
two on the PDU wait is exact there and the expiry wait bound of one fails.
Neither four-handle search finishes within the limit, so a bound of two is
not proven at four handles.

The following table compares the pipeline model's run under the three run
queue rules. It was measured before the expiry order check of section 4.4
was added. The turn adds the flag to the state and lets
expiries take the last free entry again, so more states are reached than
with the floor alone. With the check, the floor alone reaches 8,725,046
states.

=====================  ==========  ===========  ==========  ======
Pipeline model         States      Rules fired  State bits  Time
=====================  ==========  ===========  ==========  ======
any free entry         8,736,010   23,775,102   671         205 s
floor alone            6,476,278   17,160,350   683         158 s
floor and turn         6,579,634   17,430,246   689         199 s
=====================  ==========  ===========  ==========  ======

6.2 Broken variants and known counterexamples
---------------------------------------------

Each model has switches that restore an earlier rule. The following table
gives the variants of ``make model-variants``. Each runs on one thread, so
that the first error is always the same one, except ``state_pipe_wait_two``,
which one thread does not bring to its error within the limit and which runs
on four. Its state count therefore differs from run to run. The last three
``state_pipe`` runs have four handles and the expiry wait count, and
``state_pipe_wait_two`` lowers the PDU wait bound to one.

========================  ==================================  ==========  ===========================================
Variant                   Change                              States      Error found
========================  ==================================  ==========  ===========================================
state_pipe_no_s4          no S4 bypass into S1                14,888      handle delivered that the reference does
                                                                          not deliver
state_pipe_no_park        a new PDU parks only when busy      125,713     PDUs of one bearer committed out of
                                                                          arrival order
state_pipe_any_clear      every expiry clears the armed bit   1,571,808   idle bearer matches the reference
state_pipe_any_entry      release 1.1, any free run entry     54,510      expiry took the last run entry from a
                                                                          ready PDU
state_pipe_expiry_passes  release 1.4, an expiry passes the   180,791     expiry passed a PDU of its bearer
                          waiting PDUs of its bearer                      accepted before its deadline
state_pipe_expiry_held    release 1.5, every waiting PDU of   86,024      expiry left for a PDU of its bearer
                          its bearer holds an expiry                      accepted from its deadline's tick
state_pipe_floor_only     floor alone                         2,239,854   due expiry wait within its bound
state_pipe_expiry_two     none, release 1.2                   2,255,319   due expiry wait within its bound
state_pipe_wait_two       none, release 1.2, PDU wait bound   3,286,515   new PDU wait within its bound
                          of one
pdcp_protocol_no_park     a new PDU parks only when busy      2,951       PDUs of one bearer committed out of
                                                                          arrival order
pdcp_protocol_any_clear   every expiry clears the armed bit   1,370,866   idle bearer matches the reference
========================  ==================================  ==========  ===========================================

Release 1.1 fails the last run entry assertion (finding 7), and the floor
alone fails the expiry wait bound with its earlier counterexample (finding
9). The half of that assertion that issues the expiry in its turn is left
out with the floor alone, which never issues it, so no variant shows that
half failing. ``state_pipe_expiry_two`` and ``state_pipe_wait_two`` are counterexamples
of release 1.2 itself, kept in view as known results (findings 10 and 11).
Release 1.4 fails the expiry order assertion (finding 12), and release 1.5
fails the assertion on a held expiry (finding 13).

Runs outside the make target on the model of release 1.5, each leaving out
terms of rule 11, show which terms the model needs. Without the ingress term
the assertion fails after 233,348 states, and without the replay queue and
S3 terms after 181,691 states, both on one thread. Without the S3 term alone
the search on four threads reaches the same 8,802,280 states as
``state_pipe`` and finds no error, so the model does not show that term to
be needed.

A variant of each model in which time never advances, run outside the make
target on one thread, shows that the drain checks can fail. Before the turn
the pipeline model reported a deadlock after 136,410 states and the message
model a liveness violation after 727,210 states, because a stored PDU then
waits for an expiry that never comes. This variant was not run again on the
turn.

7. Findings
===========

Findings 1 to 5 are written up as stimuli with their expected outcomes in
``tests/cases``. Findings 7 to 13 are given here in enough detail for a
testbench case. In the block findings 7 to 11 need six more run queue entries
held first, for example by in-order runs of other bearers queued behind a
held delivery stream, because the model's run queue has two entries and the
block's eight. In findings 7 to 13 bearer 0 has a duration of zero ticks, so
its deadline is reached as soon as the timer starts, and bearer 1 has a
duration of one tick. The outputs are ready throughout.

1. Replay order (``model_replay_order.txt``). In an early version of the
   pipeline model the replay queue issued the oldest entry that was not in
   flight, and a replayed PDU also parked behind a younger PDU that parked in
   S3. Two copies of COUNT 0 of one bearer then left S3 in the wrong order,
   and the second was delivered. The park rule of SR-4 alone does not prevent
   this. Rules 6 and 7 of section 8 do.
2. Equal deadlines (``model_expiry_equal_deadline.txt``). In an early version
   of the message model an expiry waited while the two-value tick wrapped, so
   a stale expiry matched the new deadline of a restarted timer before that
   deadline was reached. In the block an equal deadline has been reached,
   because an expiry reaches S2 long before half the tick range (rule 12).
3. Stale expiry (``model_stale_expiry_restart.txt``). With the earlier rule
   that every expiry clears the armed bit, an expiry raised during a run reaches
   S2 just behind the release-done that restarts the timer, clears the new
   word's armed bit and strands COUNT 3 (SR-1). Both models find it.
4. S4 bypass (``model_s4_bypass.txt``). Without the S4 bypass a PDU three
   cycles behind another of its bearer reads the old word, as in DR-2. A
   second copy of COUNT 0 is delivered twice, and a PDU behind an append sees
   an empty list, so the appended node leaks.
5. Park rule (``model_park_behind_replay.txt``). Without the park rule of
   SR-4 a second copy of COUNT 0 passes a parked first copy once the busy bit
   clears. Both models find it.
6. A running timer always has a list. Neither model reaches an expiry that is
   taken with an empty list, so a taken expiry always dispatches a run and
   never writes the update queue itself.
7. Last run entry (``state_pipe_any_entry``, release 1.1). COUNT 1 of
   bearer 0 is stored and its timer expires while the append walk still holds
   the busy bit. The scan raises the same deadline again while the first
   expiry is in S1 to S3, because the word stays armed. COUNT 0 of bearer 0
   then waits at S0 with every reservation available and one run queue entry
   free, and S0 gives that entry to the second expiry. With the floor the PDU
   is issued in that cycle and the expiry waits. The turn keeps this, because
   the first expiry is still in flight.
8. PDU wait (release 1.1, found before the floor). COUNT 3 and then COUNT 0
   of bearer 0 arrive. COUNT 0 is delivered, a false match of
   ``head_count_lo`` dispatches an empty in-order run, and the timer expires.
   A second copy of COUNT 0 then waits at S0 while the empty run and then an
   expiry run leave the run queue, because the scan raises the same deadline
   again after each expiry and S0 gives each freed entry to the expiry first.
   With the floor the copy is issued after the first run leaves and is
   released as a duplicate.
9. Expiry wait (``state_pipe_floor_only``, floor alone). COUNT 1 of bearer 0
   and COUNT 1 of bearer 1 are stored, and the timer of bearer 0 expires.
   COUNT 0 of bearer 0 and COUNT 0 of bearer 1 then arrive back to back. Each
   is issued while exactly one run queue entry is free, so the expiry waits,
   and each fills the gap of its bearer and dispatches an in-order run, which
   together fill the run queue. With the floor alone, PDUs that fill gaps at
   this rate take every entry that the release engine frees, so the wait of
   an expiry is bounded only by the PDU traffic. With the turn and a PDU run
   as the last to enter, S0 issues the expiry instead of COUNT 0 of bearer 0.
10. Expiry wait of two (``state_pipe_expiry_two``, release 1.2). The stimulus
    of finding 9 with the turn flag clear. COUNT 0 of bearer 0 is issued with
    one entry free outside the expiry's turn. COUNT 1 of bearer 1 leaves S3 as
    a stored PDU and frees its entry, and COUNT 0 of bearer 1 takes that
    entry in the next cycle, because the flag is set only when the run of
    COUNT 0 of bearer 0 enters the run queue from S3. Both PDUs dispatch runs,
    so the expiry is passed by two PDU runs and the bound of one fails. This
    finding was first seen on a form of the turn that read the kind of the
    last queued run, and the register has the same cause. A testbench case
    should check that the expiry is issued once the two runs have left the
    queue. In the block every PDU that S0 issues before the first PDU run
    enters the run queue finds the flag clear, so more than two passes may
    occur at a depth of eight.
11. PDU wait of two (``state_pipe_wait_two``, release 1.2). Bearer 1 stores
    COUNT 3 and bearer 0 stores COUNT 2, and both timers expire. The expiry of
    bearer 0 dispatches a run, and the scan raises the expiry of bearer 1
    again. A second copy of COUNT 3 of bearer 1 parks behind the busy bit, and
    COUNT 0 of bearer 0 then waits at S0 for a run queue entry. The expiry run
    leaves the queue, COUNT 0 is held for one cycle by a full delivery queue,
    and S0 then gives the two free entries to the expiry of bearer 1 by the
    floor and to the replayed copy, which ranks above a new PDU. COUNT 0 of bearer 0 waits for a second run to leave, so the
    bound of two is reached. A testbench case should check that COUNT 0 is
    issued once the second run has left the queue.
12. Expiry order (``state_pipe_expiry_passes``, release 1.4). Bearer 1
    stores COUNT 1, and COUNT 0 of bearer 1 parks behind the busy bit of the
    append walk. The walk ends and a tick reaches the deadline. In the cycle
    in which S3 writes COUNT 0 into the replay queue, the scan raises the
    expiry. S0 issues the expiry ahead of the replayed PDU, which ranks below
    it, and S2 takes it, so its run delivers COUNT 1 and COUNT 0 is later
    released as lying below RX_DELIV. With rule 11 the expiry finds COUNT 0 in
    the replay queue and leaves the word armed. COUNT 0 is then delivered and
    its in-order run delivers COUNT 1. A testbench case should check that
    COUNT 0 is delivered before COUNT 1.
13. Expiry hold (``state_pipe_expiry_held``, release 1.5). Bearer 0 stores
    COUNT 1, and its timer starts with a deadline that is reached at once.
    The scan raises the expiry while the append walk holds the busy bit. In
    the same tick COUNT 0 of bearer 0 is accepted and waits in the ingress
    buffer while the expiry is in S1, so the ingress search holds the
    expiry, and S0 takes COUNT 0 in that cycle. The walk ends before the
    expiry reaches S2, so S2 leaves the expiry for a later sweep only for
    COUNT 0, which was accepted at the deadline's tick. With rule 11 COUNT 0
    has counted no tick, and S2 takes the expiry. Its run delivers COUNT 1
    and COUNT 0 is then released as lying below RX_DELIV, an order that the
    specification allows for a PDU accepted at the deadline's tick. A
    testbench case should check that the expiry is taken in the sweep that
    finds only such a PDU.

8. Rules for the specification
==============================

The models had to decide the following points. The specification must state
them.

1. S0 issues the highest-priority valid source whose reservations are all
   available. A source that waits for a reservation does not hold back the
   sources below it. An expiry is issued while at least two run queue
   entries are free. It takes the last free entry only while the turn flag
   ``expiry_owed`` is set, from the entry of a run of a PDU or a flush into
   the run queue until an expiry reaches S1. Otherwise the last free entry is
   left to new and replayed PDUs and to configuration flushes.
2. S0 reserves the destinations of section 4.2 for each operation. An expiry
   reserves no update entry, since a taken expiry always dispatches a run.
3. A reservation is counted against the occupancy at the start of the cycle.
   The release engine writes a delivery or a release only into an entry that
   no reservation holds.
4. S1 takes the state of S3 before that of S4 before the macro read, and S2
   takes the state of S3, whenever the bearer matches. The forwarded state
   contains the timer word and is taken whether or not S3 writes, because the
   state of a parked PDU or a dropped expiry in S3 is the current state.
5. S2 reads the busy bit and applies the set or clear of the operation in S3
   of the same bearer. A walk end without walk-done clears the bit at the
   clock edge, so a PDU in S2 in that cycle still parks.
6. A new PDU parks when its bearer is busy, when S3 parks a PDU of its bearer,
   or when the replay queue holds an entry of its bearer other than the
   replayed PDU in S3. A replayed PDU behind it in the pipeline is not left
   out. A replayed PDU parks only when its bearer is busy.
7. One replayed PDU is in flight at a time. The replay queue issues the oldest
   entry whose bearer is not busy, and an entry that parks again keeps its
   place, so the entries of a bearer replay in arrival order.
8. A PDU reserves a node pointer in S0 while one is free beyond those held by
   earlier PDUs in S1 and S2. An early PDU is released as overflow when the
   list is at its limit or no node was reserved. A duplicate at the limit or
   with no node is therefore counted as overflow.
9. A PDU that dispatches an in-order run publishes no update and leaves the
   t-Reordering rules to its release-done, which applies them with the final
   RX_DELIV. A taken expiry stops the timer, and the release-done of its run
   applies the start rule.
10. A timer stop without a restart writes the word with the armed bit clear.
    A start writes the new deadline with the armed bit set.
11. An expiry with deadline D does nothing, and leaves the word armed for a
    later sweep, when its bearer is busy, or when a PDU of its bearer accepted
    before the tick at which D is reached waits: S3 parks it, the replay queue
    holds it other than as the replayed PDU in flight, or the ingress buffer
    held it while the expiry was in S1. Such a PDU is told by its count of
    ticks since acceptance, saturating at three, being larger than the
    expiry's overdue count, the tick less D capped at two. A PDU accepted
    from that tick on holds the expiry only once the expiry is three ticks
    overdue and the PDU has waited three ticks, where the saturated counts no
    longer tell the two apart. Otherwise it is taken when the word is
    armed with deadline D and the timer runs, it clears the armed bit when the
    word is armed with deadline D and the timer is stopped, and it leaves the
    word unchanged in every other case.
12. An expiry must reach S2 within half the tick range (2^15 ticks) of the
    scan read that raised it, because S2 compares deadlines only for
    equality. While the outputs are ready the delay stays far below that. An
    expiry can wait longer while a held output keeps the run queue full, or
    while PDUs that dispatch runs pass it (findings 9 and 10). A check in S2 that the deadline is still
    reached at the current tick would remove the bound.
13. A scan read of a macro is made only in a cycle that neither S0 nor a
    queued write takes. A word read while a newer write waits can raise a
    stale expiry, which rule 11 makes harmless.
14. ``head_count_lo`` is written by S3 of an append to an empty list, by
    walk-done and by release-done. A false match dispatches an empty run,
    whose release-done publishes c+1 and applies the t-Reordering rules.
15. The release engine raises release-done only after the last delivery of
    its run has entered the delivery queue, so the update that it carries
    follows those deliveries.
16. A walker context is free once its end message is accepted, and the
    walk-done entries are as many as the contexts.

9. What the models leave out
============================

The models leave out the following.

* COUNT wrap, the window rule (rule 3 of the reordering rules) and disabled
  bearers, which release a handle exactly as a PDU below RX_DELIV does.
* Skip pointers, segment lengths and the last skip node. The walker links a
  node in one step and the release engine reads one node a step, so the bank
  latency, the crossbar and the write acknowledges of SR-3 are taken as
  given.
* Configuration operations other than the flush of the message model,
  BEARER_RX_DELIV writes, resets, init and counters.
* The offsets of RX_NEXT and RX_REORD and the differences formed in S1, which
  the models hold as small integers, so their widths are not checked.
* In the pipeline model, the forced scan cycle, the candidate register of the
  replay queue, the two expiry registers and the skid timing of ``in_ready``.
  The walker, the release engine, the streams and the tick act between cycles
  at any rate.
* In the pipeline model, an ingress buffer of more than one PDU. The block's
  buffer holds up to three, in its input register, head and spare, and the
  search by an expiry in S1 covers all three. The model's buffer holds one.
* The expiry order in the message model. It still takes an expiry in any
  order with the waiting PDUs of its bearer and has no expiry order check,
  so the wait of rule 11 is checked only in the pipeline model.
* Expiry order within the start tick at a duration of zero. Such a start
  reaches its deadline at once, so a PDU of bearer 0 accepted in the same
  tick, even before the start, counts as accepted at the deadline and may be
  passed. The check covers a PDU of bearer 0 only once a tick has passed
  since its acceptance.
* The block's counts of release 1.6 beyond zero. Every expiry is examined
  at an overdue count of zero, so the saturation of a PDU's count at three,
  the cap of the overdue count at two, an expiry examined ticks after its
  deadline, and the counts that the block carries from register to register
  (input, head, spare, S1 to S3, replay entry and replay candidate) are not
  checked. The model keeps one flag for each handle. Once an expiry is three
  ticks overdue, a PDU of its bearer that has waited three ticks holds it
  even if it was accepted after the deadline's tick, which the model does
  not reach.
* Starvation. The liveness check asks only that a drained state can be
  reached, and the handle count bounds every stream of PDUs, so an unbounded
  wait cannot be shown. Waits at S0 are bounded by the counters of section
  4.3 instead. Both bounds are proven at three handles only. At four handles
  the search was stopped, so neither wait is proven to stay within two
  there, and the bounds at the block's depth of eight are not checked. The
  rule that S0 leaves the last free queue entry to a waiting release-engine
  write is not checked. An expiry that S2 leaves for a later sweep under rule
  11 has already cleared the expiry wait counter at S0, so its wait behind
  the PDUs of its bearer is not bounded by either counter. The assertion of
  section 4.4 checks each such wait for an early PDU, but the model cannot
  show that a bearer that keeps sending no longer keeps its expiry out.
* In the pipeline model, the configuration source, so the turn of a
  configuration flush at the last free run queue entry is not checked. Time
  does not move while a reached deadline waits in the expiry register or in
  an armed word, so an expiry that waits past half the tick range is not
  reached either, nor a word that expiries leave armed that long while PDUs
  of its bearer wait.
* The run queue floor and turn in the message model. Its run queue has one
  entry, at which the floor would never let an expiry through, and its
  sources are taken in any order, which already contains every order that
  the floor and the turn allow.

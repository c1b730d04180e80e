=================================================================
Node pool: walkers, crossbar, banks, allocator and release engine
=================================================================

1. Design
=========

The node pool holds the stored PDUs of every bearer in 4,096 nodes, eight banks
of 512. The walkers link new nodes into the sorted lists, the release engine
takes runs from the list heads, and the node allocator keeps free nodes ready
for the state pipeline. These units reach the banks through one crossbar. The
following table lists the units.

==================  ==========================  ==============================================
Unit                Instance                    Function
==================  ==========================  ==============================================
walker              ``g_walker[w].u_walker``    four interleaved walk contexts, appends and
                                                sorted inserts, skip re-mark
node_xbar           ``u_xbar``                  one round-robin arbiter per bank, request
                                                multiplexers, return registers
node_bank           ``g_bank[b].u_bank``        request and response registers, merge of
                                                masked writes, four macros
node_allocator      ``u_alloc``                 fresh-node counter, eight free lists, 16 ready
                                                pointers
release_engine      ``u_release``               eight-entry run queue, four run contexts,
                                                four output slots
sram_256x64         ``u_link_lo`` and three     wrapper of ``fakeram_256x64`` (``u_macro``)
                    more in each bank
==================  ==========================  ==============================================

The crossbar has ``NUM_WALKERS`` + 2 masters. Walker w is master w, the
allocator is master ``NUM_WALKERS`` and the release engine is master
``NUM_WALKERS`` + 1. A node pointer is ``{bank[2:0], index[8:0]}``. In a bank,
``index[8]`` selects the macro pair and ``index[7:0]`` is the macro address.
Each node has a link word and a descriptor word, in two different macros of
its bank.

2. Node words
=============

2.1 Link word
-------------

The link word is ``link_word_t`` of the shared package. The following table
gives its fields.

==============  =======  ==============================================================
Field           Bits     Meaning
==============  =======  ==============================================================
count           [31:0]   COUNT of the PDU
next            [43:32]  next node of the list
next_valid      [44]     0 on the tail
skip            [56:45]  next skip node, on a skip node only
skip_valid      [57]     0 on the last skip node and on every plain node
is_skip         [58]     1 on a skip node
seg_len_m1      [61:59]  segment length less one, on a skip node only
spare           [63:62]  written 0
==============  =======  ==============================================================

The descriptor word is ``desc_word_t``: bearer [8:0], handle [40:9], length
[56:41] and flags [63:57]. It is written once, when the node is linked in.

2.2 Write mask
--------------

A link write carries a mask of four field groups. A set bit writes its group
and a clear bit keeps the stored bits. The following table gives the groups.

========  ========  =====================================
Mask bit  Bits      Group
========  ========  =====================================
0         [31:0]    count
1         [44:32]   next, next_valid
2         [57:45]   skip, skip_valid
3         [63:58]   is_skip, seg_len_m1, spare
========  ========  =====================================

Mask ``4'b1111`` is a full write. Any other link write is a masked write,
which the bank performs as a read, a merge and a write (section 7.5). A
descriptor write is always full and ignores the mask.

3. Skip pointers
================

3.1 Where the marks sit
-----------------------

A list of N nodes is cut into segments S\ :sub:`0` to S\ :sub:`m`. The first
node of each segment is its skip node, and the skip node of S\ :sub:`i` points
to that of S\ :sub:`i+1`. The following rules hold whenever the bearer is not
busy.

* The head is the skip node of S\ :sub:`0`.
* S\ :sub:`0` holds 1 to 8 nodes. Every segment S\ :sub:`i` with 0 < i < m
  holds exactly 8 nodes. The last segment S\ :sub:`m` holds 1 to 8 nodes. With
  m = 0 the one segment is both first and last.
* ``seg_len_m1`` of every skip node but the last is exact. The length of the
  last segment is ``last_seg_len_m1`` of the bearer state, and ``seg_len_m1``
  of the last skip node is not used.
* ``skip_valid`` is 1 on every skip node but the last, which is
  ``last_skip`` of the bearer state. A plain node has ``is_skip``,
  ``skip_valid`` and ``seg_len_m1`` all 0.

3.2 Append
----------

An append (c ≥ RX_NEXT) adds the new node as the tail. S3 has already written
``stored`` + 1 and ``tail`` = node, and the last-segment fields as follows.

* Empty list: ``head`` = ``tail`` = ``last_skip`` = node,
  ``last_seg_len_m1`` = 0, ``head_count_lo`` = c[7:0].
* Last segment full (``last_seg_len_m1`` = 7): ``last_skip`` = node,
  ``last_seg_len_m1`` = 0.
* Otherwise: ``last_seg_len_m1`` + 1.

The walker writes the node's descriptor word and its link word (full, ``is_skip``
= 1 for an empty list or a new segment), sets ``next`` of the old tail (mask
``0010``), and for a new segment gives the old ``last_skip`` its skip pointer
and ``seg_len_m1`` = 7 (mask ``1100``). An append ends with ``walk_done`` = 0.

3.3 Insert
----------

An insert (RX_DELIV < c < RX_NEXT) first searches. It reads the head, then
probes skip nodes while the probed COUNT is below c, then follows ``next``
inside the segment S\ :sub:`j` whose skip node is the last one below c, until
the first node above c (the successor). A node known from its probe is not read
again. A node with COUNT c makes the walk a duplicate. Otherwise the new
node is linked between its predecessor and successor, and every write but the
new node's own is masked. The segment rules are kept as the following table
gives.

=========================  ====================================================  =========
Case                       Writes                                                Walk-done
=========================  ====================================================  =========
Before the head, S\        New node takes the mark: its skip and ``seg_len_m1``  yes
:sub:`0` not full          plus 1 from the old head, ``next`` = old head.
                           The old head loses ``is_skip`` and its skip
                           pointer. With m = 0 the new node becomes
                           ``last_skip``.
Before the head, S\        New node is a segment of its own, skip pointer to     yes
:sub:`0` full              the old head, ``seg_len_m1`` = 0. The old head keeps
                           its mark.
Last segment, not full     Node linked. ``last_seg_len_m1`` + 1.                 yes
Last segment, full         Node linked. The old tail becomes a skip node with a  yes
                           segment of one, the last skip node points to it with
                           ``seg_len_m1`` = 7. ``last_skip`` = tail,
                           ``last_seg_len_m1`` = 0.
Other segment, not full    Node linked. ``seg_len_m1`` + 1 on the segment's      no
                           skip node. Only S\ :sub:`0` can be in this case.
Other segment, full        Node linked, then the re-mark of section 3.4.         yes
Duplicate                  None. The new node is freed. ``stored`` returns to    yes
                           its value before the job.
=========================  ====================================================  =========

Walk-done messages carry the absolute ``head``, ``head_count_lo``,
``last_skip``, ``last_seg_len_m1`` and ``stored``, and for a duplicate the
handle, which the walker reads back from the node's descriptor word.

3.4 Re-mark
-----------

An insert into a full segment S\ :sub:`j` that is not the last makes it nine
nodes long. The re-mark moves the mark of every later segment one node towards
the head, so S\ :sub:`j` to S\ :sub:`m-1` keep eight nodes and S\ :sub:`m`
gains one. The walker follows ``next`` from the successor and keeps the pending
mark P (first the skip node of S\ :sub:`j`) and the node before the one just
read. At each skip node X it clears X's mark (mask ``1100``), writes the skip
pointer of P to the node before X with ``seg_len_m1`` = 7, and makes that node
the pending mark. At the last skip node the pending mark becomes ``last_skip``
with ``last_seg_len_m1`` + 1. When the last segment was full it is split as in
the table of section 3.3, so the pending mark points to the tail, which becomes
the last skip node. The re-mark reads at most every node from the successor to
the last skip node, 62 at 63 stored, and the walker counts them apart from the
search.

3.5 Release
-----------

A run takes nodes from the head. When it stops at node X after taking at least
one node, X is the new head. If X is not a skip node, the release engine marks
it (mask ``1100``): ``is_skip`` = 1, the skip pointer of the segment X lies
in, and ``seg_len_m1`` = the nodes left in that segment from X, less one. If
that segment is the last, X becomes ``last_skip`` and ``last_seg_len_m1`` takes
the same value. The new first segment is therefore shorter, and the other
segments are unchanged. A run that takes no node leaves the list unchanged, and
a run that takes every node leaves ``stored`` = 0.

3.6 Search bound
----------------

The search reads at most 16 nodes at 63 stored, the most an insert can meet at
the limit of 64. Let the insert land in segment S\ :sub:`j` of a list with
segments S\ :sub:`0` to S\ :sub:`m`. The walker reads the head, probes the skip
nodes of S\ :sub:`1` to S\ :sub:`j`, probes that of S\ :sub:`j+1` when j < m,
and reads at most the L\ :sub:`j` - 1 plain nodes of S\ :sub:`j`.

* For j < m the count is at most 1 + j + 1 + 7 = j + 9 ≤ m + 8.
* For j = m it is at most 1 + m + L\ :sub:`m` - 1 = m + L\ :sub:`m`.

Because N ≥ 1 + 8(m - 1) + L\ :sub:`m`, N ≤ 63 gives m ≤ 8, and for m = 8
it gives L\ :sub:`m` ≤ 6. Both cases are therefore at most 16 reads. A
duplicate or an insert before the head stops earlier.

4. Walker
=========

4.1 Ports
---------

``WALKER_ID`` only names the walker in assertion messages, and the node port
is the master port of section 7.1. The following table gives the ports of
``walker #(parameter int WALKER_ID = 0)``.

========================  ===  =============  ===================================================
Port                      Dir  Type           Meaning
========================  ===  =============  ===================================================
clk, rst_n, scan_en       in   1              clock, synchronous reset, clock-gate test enable
job_valid                 in   1              job offered, taken when ``job_ready`` is high
job                       in   walk_job_t     job, with the bearer state before the PDU
job_ready                 out  1              registered: a context is idle
end_valid                 out  1              walk ended, every write acknowledged
end_msg                   out  walk_end_t     ``walk_done`` = 0: clear busy only
end_ready                 in   1              the context is idle once the message is taken
stat_valid                out  1              one cycle for each finished insert
stat_search_reads         out  7              node reads of the search, held at 127
stat_remark_reads         out  7              node reads of the re-mark, held at 127
free_valid, free_ptr      out  1, node_ptr_t  duplicate node to the allocator
free_ready                in   1              free taken
node_req_*, node_rsp_*    —    —              master port
========================  ===  =============  ===================================================

4.2 Contexts
------------

The walker has four contexts. A job goes into the lowest idle context, so
``job_ready`` stays high while any context is idle and the state pipeline may
offer a job in every cycle in which it is high. A context holds the job's
bearer, node, COUNT, ``stored``, ``head``, ``tail``, ``last_skip`` and
``last_seg_len_m1``, and the search registers: predecessor, current node, the
segment's skip node, its successor skip node and length, and the head's
COUNT[7:0]. Until its descriptor write has left, a context keeps the
descriptor (without the bearer, which it holds anyway) in the search registers,
which the walk does not need before its first request. A context issues one
read at a time and any number of writes, and counts its open writes.

4.3 Requests
------------

The walker has one request register. Pending descriptor writes go first,
lowest context first. The contexts then issue in round-robin order. A
context's request is built after the context multiplexer from its registers
and its phase. Reads carry the context in ``tag[1:0]``, and every response is
returned to that context.

4.4 End, free and figures
-------------------------

A context ends when its open writes are zero. A duplicate first reads the
node's descriptor word for the handle, waits for its writes, and then offers
the node on the free port. The end message is offered only after the free
has been taken. ``end_msg`` comes from the registers of the context in
``end_valid``, which stay fixed until the message is taken. ``stat_valid``
follows each taken end message of an insert, duplicates included.

5. Release engine
=================

5.1 Ports
---------

The following table gives the ports of ``release_engine``.

====================  ===  ==============  =====================================================
Port                  Dir  Type            Meaning
====================  ===  ==============  =====================================================
clk, rst_n, scan_en   in   1               clock, synchronous reset, clock-gate test enable
run_valid, run        in   1, run_job_t    run, offered only with a free queue entry
run_dequeue           out  1               registered: one run left the queue
done_valid, done      out  1, run_done_t   release-done for S0
done_ready            in   1               release-done taken
dlv_push_valid,       out  1,              delivery into the delivery queue
dlv_push                   descriptor_t
dlv_push_ready        in   1               delivery taken
rel_push_valid,       out  1, 32           handle of a flushed node into the release queue
rel_push_handle
rel_push_ready        in   1               release taken
free_valid, free_ptr  out  1, node_ptr_t   freed node to the allocator
free_ready            in   1               free taken
node_req_*,           —    —               master port
node_rsp_*
====================  ===  ==============  =====================================================

5.2 Runs
--------

Runs leave the eight-entry queue in order, one a cycle, into the lowest idle
context. The queue keeps ``expected`` and not ``threshold``, because both are
RX_REORD for an expiry run, which an assertion checks. A context reads a node's
link word and decides from it. The following table gives the take rule.

=========  =================================================================
Kind       Node taken when
=========  =================================================================
INORDER    COUNT = expected, then expected + 1
EXPIRY     COUNT < expected, or COUNT = expected and then expected + 1
FLUSH      always, expected unchanged
=========  =================================================================

A taken node's descriptor word is read next, and the link read of the next node
follows, so one context moves one node every six cycles. The node where the
run stops is marked as section 3.5 gives. ``done`` carries ``rx_deliv`` = the
final expected, ``head`` and ``head_count_lo`` of the new head, the remaining
``stored``, and ``last_skip`` and ``last_seg_len_m1``. With ``stored`` = 0 the
other list fields are not valid.

5.3 Output slots
----------------

The engine has four output slots, taken in order when a descriptor read is
issued and filled by its response, which the tag names. The oldest filled slot
is offered on ``dlv_push`` (COUNT from the link word, every other field from
the descriptor word) or, for a flush, on ``rel_push_handle``. Frees leave in
the same order from a second pointer, once the slot is filled. A slot is given
back when both its push and its free are taken. A context sends release-done
only when it owns no slot and its mark write is acknowledged, so every
delivery and free of the run has been taken before S0 sees the release-done.

6. Node allocator
=================

6.1 Ports
---------

The following table gives the ports of
``node_allocator #(parameter int NUM_WALKERS = 8)``.

====================  ===  ======================  ==============================================
Port                  Dir  Type                    Meaning
====================  ===  ======================  ==============================================
clk, rst_n, scan_en   in   1                       clock, synchronous reset, clock-gate test enable
alloc_valid           out  1                       registered: a ready pointer is offered
alloc_ptr             out  node_ptr_t              oldest ready pointer
alloc_level           out  5                       registered: ready pointers, 0 to 16
pool_empty            out  1                       registered: no free node anywhere
alloc_take            in   1                       take ``alloc_ptr``, only with ``alloc_valid``
init_done             out  1                       registered, stays high until reset
free_valid            in   [NUM_WALKERS:0]         walkers 0 to NUM_WALKERS - 1, then the
                                                   release engine
free_ptr              in   [NUM_WALKERS:0][11:0]   freed node
free_ready            out  [NUM_WALKERS:0]         free taken, one a cycle, round-robin
node_req_*,           —    —                       master port
node_rsp_*
====================  ===  ======================  ==============================================

6.2 Fresh nodes and free lists
------------------------------

Nodes that were never handed out since reset are counted by one 13-bit
counter. Node n of that count is ``{n[2:0], n[11:3]}``, so consecutive nodes
fall in different banks. Freed nodes that do not fit in the ready queue are
pushed onto the free list of their own bank. The allocator writes the node's
link word with ``next`` = the list head, and the node becomes the head. A pop
reads the head's link word, and the node joins the ready queue when the read
returns. A bank's list takes no push while its pop is in flight. The lists are
used only once the counter has passed 4,096. This is equivalent to eight free
lists built in the link words at init, because the counter stands for the
unbuilt tail of every list, and it needs no write to the banks at init.

6.3 Ready queue and init
------------------------

The ready queue holds 16 pointers. One pointer enters a cycle: a returned pop
first, then an accepted free, then a fresh node. A reservation counts the pops
in flight, so the queue never overflows. ``init_done`` rises when the queue
is first full, 16 cycles after reset. ``pool_empty`` is set when the queue,
the counter, every list, the pops and the free register are all empty.

7. Crossbar and banks
=====================

7.1 Master port
---------------

Each master has the following port towards ``node_xbar`` (names as seen by the
master).

==================  ===  =====  ==============================================================
Signal              Dir  Width  Meaning
==================  ===  =====  ==============================================================
node_req_valid      out  1      request, from the master's request register
node_req_ready      in   1      combinational grant: taken at the next edge
node_req_node       out  12     node pointer
node_req_desc       out  1      0 link word, 1 descriptor word
node_req_write      out  1      1 write, 0 read
node_req_mask       out  4      field groups of a link write
node_req_wdata      out  64     write data
node_req_tag        out  4      returned with the response
node_rsp_valid      in   1      registered, one cycle
node_rsp_write      in   1      1: acknowledgement of a write
node_rsp_tag        in   4      tag of the request
node_rsp_rdata      in   64     word read, undefined for a write
==================  ===  =====  ==============================================================

A master holds valid and every field until the transfer, and valid never
depends on ready. Every request gets exactly one response, and responses have
no backpressure. ``node_xbar`` takes the ports of all masters as packed arrays
(``m_req_*``, ``m_rsp_*``, index = master) and drives the banks on ``b_req_*``
with ``b_req_master`` and ``b_req_index`` added. A bank answers on
``b_rsp_valid``, ``b_rsp_master``, ``b_rsp_tag``, ``b_rsp_write`` and
``b_rsp_rdata``.

7.2 Bank port
-------------

The following table gives the ports of ``node_bank``.

=====================  ===  =====  =========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =========================================================
clk, rst_n, scan_en    in   1      scan_en also holds the macro chip enables low
req_valid              in   1      request, no ready
req_master, req_tag    in   4, 4   returned with the response
req_index              in   9      node index in the bank
req_desc, req_write    in   1, 1
req_mask, req_wdata    in   4, 64
rsp_valid              out  1      registered, one response for each request
rsp_master, rsp_tag    out  4, 4   registered
rsp_write              out  1      registered
rsp_rdata              out  64     registered, old word for a masked write
=====================  ===  =====  =========================================================

7.3 Arbitration
---------------

``node_xbar`` holds one round-robin arbiter for each bank, beside the masters,
so the grant reaches a master in the cycle of its request. Among the masters
that request a bank, the first after the one granted last wins. After a masked
write the arbiter grants nothing to that bank for two cycles. The winner's
fields cross to the bank through an AND-OR multiplexer. On the return side each
master has one return register, which takes the bank whose response names that
master. At most one bank answers a master in a cycle, because every access has
the same latency and a master is granted at most once a cycle.

7.4 Access timing
-----------------

The following table follows a request that leaves the master's request
register at edge t and is granted at once.

=====  ==============================================================================
Edge   Where the request is
=====  ==============================================================================
t      master's request register, ``node_req_valid`` and ``node_req_ready`` high
t+1    bank request register
t+2    macro samples address, enables and data
t+3    bank response register, read data from the macro, one 4:1 multiplexer deep
t+4    return register in ``node_xbar``, which is the master's response register
=====  ==============================================================================

Request to data is therefore four cycles at every bank. The two cycles left
under the six-cycle bound allow a repeater stage in each direction on the
longest wires. A request that meets a masked write of the two cycles before
waits up to two cycles, and each request granted before it to the same bank
adds at least one.

7.5 Masked writes
-----------------

A masked write taken at edge t+1 reads the macro at t+2. Its old word is in the
response register at t+3, when its acknowledgement leaves like any response,
and the merged word is written at t+4 from the response register and the
request register, which the two idle cycles leave unchanged. A request taken
by the bank at t+4 or later reaches the macro at t+5 or later and sees the
merged word. An assertion in ``node_bank`` checks the two idle cycles.

8. Ordering rules
=================

The following table gives the rules of the node pool that the rest of the
block relies on.

============================  ==================================================================
Rule                          Statement
============================  ==================================================================
Issue order                   A master's responses arrive in the order its requests were taken,
                              across all banks.
Acknowledged walks            A walker offers its end message only when every write of the job,
                              the descriptor write included, is acknowledged.
Acknowledged runs             The release engine offers release-done only when its mark write
                              is acknowledged and every push and free of the run is taken.
Frees                         A node is offered for freeing only after its last read has
                              returned and its last write is acknowledged. Nothing of a walk or
                              run touches it after that.
No node twice                 The allocator hands out a node once until it is freed. A listed
                              node is popped by a read that follows its push write in issue
                              order, and joins the ready queue only when that read returns.
One list operation            The node pool relies on the state pipeline's busy bit, so two
                              jobs or runs of one bearer are never in flight together.
============================  ==================================================================

9. Verification
===============

9.1 Rules to check
------------------

A verifier of the node pool needs the following checks and figures.

* The list of every bearer that is not busy satisfies section 3.1 and holds
  its stored COUNTs in ascending order with their descriptor words.
* ``stat_search_reads`` ≤ 16 for every insert, since ``stored`` ≤ 63 before an
  insert.
* No master other than the allocator touches a node that is not in a list or a
  job, and the allocator touches only free nodes.
* Each run's pushes are, per bearer, the nodes the take rule of section 5.2
  gives, in order. ``done.rx_deliv`` is the final expected COUNT.
* Request to data is 4 cycles at every bank from every master, and at most 6
  behind a masked write.
* ``init_done`` within 600 cycles of reset (16 measured). After every node has
  been stored and freed again, all 4,096 can be allocated once more.

9.2 Unit tests run
------------------

The node pool was also simulated on its own, in a unit test that is not part of
the repository's testbench, in Verilator and in four-state simulation: an
append-only list of 64, 64 inserts in random order, duplicates, runs of each
kind, 3,000 random operations on 64 bearers with 30% backpressure on every
output, the pool filled to 4,096 and emptied twice, and 3,000 more random
operations with nodes from the free lists. Every check of section 9.1 held at
3, 4, 8 and 10 walkers, with every insert case of section 3.3 met many times.
The largest search read 16 nodes, the bound, and the largest re-mark 54. A
separate test measured 4 cycles at every bank, macro and master and 6 cycles
for a read behind a masked write, and the crossbar testbench of the repository
passes on these units.

#####################################################
Shirebrook-PDCP receive reorder engine: design review
#####################################################

.. sectnum::
   :depth: 1
   :suffix: .

========
Findings
========

The plan was reviewed twice before design work, each time by working concrete
cases through it, and the specification was checked the same way while it was
written. A finding is a case that fails, and its fix is the one that the
specification adopts.

1. First review
===============

The following table gives the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Bearer 5 holds 102 at its head. An insert of 101 links a node ahead of
       the head, but nothing writes the new head into the bearer state, so
       101 is never delivered and its node leaks. A duplicate found at the
       limit also leaves ``stored`` one high for good.
     - high
     - Walk-done operation through S0, below release-done in priority, which
       writes head, count and skip fields and clears busy.
     - ``order``, pipeline model
   * - DR-2
     - PDU 100 of bearer 9 issues in cycle 0 and PDU 101 in cycle 3. Both read
       the old word, so 101 is stored as early and its write puts RX_DELIV
       back to 100.
     - high
     - S4 holds the written state a cycle longer. S1 takes state from S3 or
       S4 and S2 from S3 on a bearer match.
     - ``pipeline``, pipeline model
   * - DR-3
     - One release run at a time covers a node every six cycles, but the
       workload needs about 1.1 to 1.3 runs in flight, so delivery falls to
       about 0.77 a cycle.
     - high
     - Four interleaved run contexts.
     - ``workload``
   * - DR-4
     - A timer start in S3 meets an S0 read of the same 1RW timer macro about
       43% of the time, and at full rate the scan never finds a free cycle.
     - high
     - Buffered timer writes that reads search, scan in the cycles S0 leaves
       free with a forced read when it has waited (extended by SR-5).
     - ``expiry``
   * - DR-5
     - With duration select 0 the sweep passes the word before the timer
       starts, and an exact-match expiry is lost. An expiry read before a
       release-done restarts the timer acts on the new timer and releases 102
       to 104 as below RX_DELIV.
     - high
     - Armed bit, expiry at or after the deadline over half the tick range,
       and the expiry carries its deadline, which S2 checks.
     - ``expiry``, message and pipeline models
   * - DR-6
     - Bearer 5 is busy and a PDU of bearer 5 arrives every cycle. With
       ``in_ready`` dropped only when the replay queue is full, five accepted
       PDUs have no entry, and stalling S3 would block the release-done that
       clears busy.
     - high
     - S0 reserves room in every destination of S3, ``in_ready`` falls while
       the free entries do not cover the PDUs in flight, and done messages
       have their own entries.
     - ``pipeline``, pipeline model
   * - DR-7
     - A ring reset while the core holds an access (S0 stopped by
       ``dlv_ready`` low). The ring node's next access takes the old
       acknowledge as its own, reports success and never runs.
     - high
     - Core-ready is synchronized into ``ring_clk``. After its reset the ring
       node waits for core-ready high and acknowledge low.
     - ``ring_reset``
   * - DR-8
     - Skip marks set on every eighth append drift: 56 appends and seven
       inserts leave a 15-node segment and a 21-read search, and after a run
       frees the head's skip node a search reads about 60 nodes.
     - medium
     - The head is always a skip node, and a sorted insert moves every later
       skip mark back by one node.
     - ``order``
   * - DR-9
     - The three COUNTs in full with pointers and bookkeeping need about 143
       bits of the 128, and offsets put a 32-bit subtract in the S2 loop.
     - medium
     - RX_NEXT and RX_REORD as 18-bit offsets from RX_DELIV, with S1 forming
       the differences so that S2 only selects.
     - Placed timing of the S2 loop at SS, run record
   * - DR-10
     - The tree has 50 macro clock pins, not 42. The kit's fakeram models OR
       each write into the old word, so a pointer can never be rewritten in
       simulation.
     - low
     - Clock pin count corrected. The project simulates its own models of
       all three macros.
     - Clock tree run record, every testbench run

2. Second review
================

The following table gives the findings of the second review.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The scan raises an expiry with deadline D1. Before it reaches S2, a
       release-done restarts the timer with deadline D2. The expiry is not
       taken, but it clears ``armed``, so the new timer never expires and the
       bearer keeps its stored PDUs for good.
     - high
     - ``armed`` is cleared only when the deadline in the word equals the
       expiry's, otherwise the word is left as it is.
     - ``expiry``, message model
   * - SR-2
     - Every in-order PDU that arrives while the list is not empty starts a
       run. On the workload 8.5 gap PDUs of every 15 do, each run with its
       release-done, so the state pipeline carries 1.57 operations for each
       PDU and the accepted rate stays near 0.64.
     - high
     - ``head_count_lo`` in the bearer state. A run is dispatched only when it
       equals the new RX_DELIV[7:0], and a false match costs an empty run.
     - ``workload``, ``order``
   * - SR-3
     - Two appends of one bearer go to different walkers. The second
       walker's write of the first node's next pointer reaches the bank
       before the first walker's write of that node, which then clears the
       pointer and loses every later node, because busy was cleared when the
       write left the walker.
     - high
     - Every write is acknowledged by its bank. Busy, walk-done, release-done
       and the reuse of a freed node wait for every acknowledge.
     - ``order``, pipeline model
   * - SR-4
     - Bearer 7 holds ``limit`` PDUs and is busy, so PDU 100 (= RX_DELIV) is
       parked. Busy clears while PDU 101 is in S2, so 101 passes first, finds
       the limit and is released as overflow, although in arrival order both
       would have been delivered.
     - high
     - S2 also parks a PDU when an older PDU of its bearer is in the replay
       queue or in S3 on its way there, and only the oldest entry of a bearer
       enters S0.
     - ``pipeline``, pipeline model
   * - SR-5
     - S0 reserves the one-entry timer buffer of a macro for every operation
       that may start a timer, and the buffer frees only after S3 and a free
       macro cycle, so ingress stays near 0.5 a cycle. The single release-done
       entry does the same for runs.
     - high
     - An eight-entry write queue for each timer macro, searched by reads,
       and an eight-entry run queue ahead of the release contexts, with
       entries reserved at S0.
     - ``workload``, ``expiry``

3. Specification
================

The following table gives the faults found while the specification was
written.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Bearer 3 holds 64 PDUs with the limit at 64, and PDU 105, already
       stored, arrives again. S2 sees the limit before any search and
       releases it as overflow, while the rules asked for a duplicate. The
       block cannot find a duplicate without allocating a node.
     - low
     - The limit and pool checks come first, so such a PDU counts as
       overflow. Only the counter differs.
     - ``order``
   * - SP-2
     - With core-ready low while any access is in progress, a
       ``BEARER_CFG`` write issued while ``dlv_ready`` holds S0 lowers
       core-ready, the ring node answers 0x02 after two ``ring_clk`` cycles,
       and the write then takes effect anyway.
     - high
     - Core-ready falls only for an access whose request has already
       fallen, which is the case a ring reset leaves behind.
     - ``ring_reset``, whose ``BEARER_CFG`` writes behind a bearer held busy
       by ``dlv_ready`` must stay unanswered and then end with status 0x00
       (testbench chapter, section 4.7)
   * - SP-3
     - A timer stop that leaves ``armed`` set makes every gap end in a stale
       expiry at its deadline, 0.053 more operations a cycle on the workload,
       and leaves ``armed`` set in ``BEARER_STATUS`` for a stopped timer.
     - low
     - A stop writes the timer word with ``armed`` = 0.
     - ``config``, whose reads of ``BEARER_STATUS`` hold ``armed`` equal to
       the running bit
   * - SP-4
     - With 11,000 um² of cells the 58% outline rounds to 296.51 um of width,
       but the U of banks needs 296.64 um, so macro placement finds no room
       for the north row.
     - low
     - The core is at least as wide and high as the U needs, and the
       utilization falls below 58% where it must.
     - Not covered. The floorplan stage stops with an error below the U's
       width rather than widening the core. The frozen outline (core
       301.266 um wide) clears the U by 4.6 um.
   * - SP-5
     - A ``BEARER_RX_DELIV`` write of a value below RX_DELIV publishes a
       smaller RX_DELIV, so the bearer's updates cannot all leave in
       increasing order.
     - low
     - Updates increase between such writes. A write publishes its value as
       it is.
     - Not yet covered. The ``config`` run writes ``BEARER_RX_DELIV`` only
       upwards.
   * - SP-6
     - Every per-bearer access was to wait while its bearer is busy, so a read
       of ``BEARER_STATUS`` could never show the busy bit set, and a status
       poll of a bearer held busy by a stopped output would hang the ring.
     - low
     - Reads are answered at once, busy or not. Writes and flushes wait.
     - ``ring_reset``, whose read of ``BEARER_STATUS`` on a bearer busy
       with a held run of 60 must be answered at once with busy set
       (testbench chapter, section 4.7)

4. Review of the ECO of release 1.2
===================================

Release 1.2 changes the arbitration of S0 for the run queue (specification,
chapter t-Reordering, sections 4 and 5). The change was reviewed on the
requirements and the changed sections alone, first with the floor alone (an
expiry needs two free entries), which the review broke with finding ECO-1,
and the turn flag was added for it. The protocol model of the state pipeline
was run on both forms (models chapter). The following table gives the
findings.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - With the floor alone, the sustained workload (0.8 descriptors a
       cycle, one in five early, each early PDU delivered by a run of its
       own, 0.16 runs a cycle) keeps the run queue within one entry of full,
       so a due expiry waits for as long as the traffic lasts, with no held
       stream. The model found the same case at its size.
     - high
     - The turn flag ``expiry_owed``: after each run of a PDU or a flush an
       expiry may take the last entry, until an expiry reaches S1.
     - Pipeline model (expiry wait); the testbench's turn phase
       (testbench chapter, section 13)
   * - ECO-2
     - A one-PDU run was given 25 cycles in one place and 25 plus 32 in
       another, with no statement of when a context is freed.
     - medium
     - A context is freed when S0 accepts its release-done, and the end of
       a run is allowed 32 cycles throughout.
     - Specification text; not measured
   * - ECO-3
     - Q had two definitions, and "N is at most 16,384 where Q is 0" failed
       for 63 bearers of gap fillers, whose runs deliver only PDUs that P
       counts. The 8,192-cycle sentence of the timer scan no longer held.
     - medium
     - Q is defined once. N is a fixed bound counted in run ends, and
       4,096 + 3(P + Q) is kept as an estimate for runs of several PDUs.
     - The expiry phases check the estimate (testbench chapter,
       section 13); N itself is not reached by a run
   * - ECO-4
     - A hold of 2\ :sup:`15` + 100 ticks lets a word due during the hold
       read as not expired at the rise, so the scan passes it.
     - high
     - None in the design. The bound N is stated for a hold plus N below
       2\ :sup:`15` ticks (120.5 ms at ``TICK_PRESCALE`` = 4,096), and the
       integration notes forbid longer holds.
     - Not covered; no run holds a stream that long
   * - ECO-5
     - The replay rule was not stated, and a replayed PDU re-offered while
       its bearer is busy could take the last entry every four cycles.
     - medium
     - A parked PDU is offered only once its bearer's busy bit is clear, as
       the RTL does; replays that start runs or walks are outside L's
       conditions, with their own bounds.
     - Specification text; the pipeline run parks and replays PDUs
   * - ECO-6
     - The floor rate of one descriptor in four cycles ignored PDUs that park
       and replay (one in eight), the hold itself and repeated stalls.
     - medium
     - The rates and the buffering of the integration notes give each case.
     - Integration notes, section Ingress stalls
   * - ECO-7
     - L and N rest on 3 cycles a PDU, an average. With free nodes in one
       bank, nine masters share it, and a run of 64 PDUs can take 9 cycles a
       PDU.
     - medium
     - None. L and N are stated on the allowance and marked as estimates.
     - The held-stream phases measure the stall (8 cycles at most)
   * - ECO-8
     - "A hold lets at least 11 expiries through" fails where gap-filler
       runs fill contexts and entries when the stream falls.
     - low
     - "Until 11 runs wait, or 12 where the last entry goes to an expiry."
     - Specification text
   * - ECO-9
     - The expiry order claim failed for an expiry that meets its bearer
       busy.
     - low
     - Such an expiry is taken on a later sweep, after the bearers that
       follow it.
     - Specification text
   * - ECO-10
     - "Its timer cannot be restarted meanwhile" fails for a one-PDU run
       that ends within the 13 descriptors of a hold.
     - low
     - The argument rests on the compare: a restarted timer has another
       deadline.
     - Specification text
   * - ECO-11
     - L's terms fixed the walker count at 7, left the register accesses
       unexplained, and gave flushes no bound.
     - low
     - L is given for 3 to 10 walkers, the accesses are counted per ring
       access, and the register software must not flush bearers with stored
       PDUs while the run queue is full.
     - Specification text; not covered by a run
   * - ECO-12
     - With the turn, up to two expiries follow each run of a PDU, so a new
       PDU can wait for three run ends of 64 PDUs: L is 1,457 cycles, above
       the target of 1,024.
     - medium
     - None in this release. The target holds where every bearer's
       ``limit`` is 39 or less, and the integration notes give the
       buffering for L.
     - The held-stream phases measure 8 cycles; the worst case is not run

5. Review of the core clock plan of release 1.3
===============================================

Release 1.3 plans the core clock tree cell by cell (specification, chapter
Clock tree, sections 1 to 4). The plan was reviewed on the requirements and
that chapter alone, with the chapters Floorplan, Clocks, resets and modes and
Budgets on which it rests, and its figures were worked again from its own
numbers. The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CLK-1
     - The plan's own arrivals at SS (Clock tree, section 3) put registers
       and macro clock pins at 327 to 390 ps, 40 ps over the 350 ps limit,
       with a spread of 63 ps against the 44 ps limit. The trunk reaches the
       tap outputs at 242 to 257 ps, so cluster, gate and leaf would have to
       fit in 93 ps, while their stages take up to 60, 33 and 40 ps. The
       balance step only slows cells, so the latest 390 ps stays. Read as
       written, a subtree at 330 ps is not within 10 ps of the latest and
       never steps, and a group already on ``BUFx4`` cannot step at all.
     - high
     - The balance step now sizes the latest branches up before it steps
       early ones down, and delays early clusters by a cell, and the trunk
       runs on M6 and M7. Taps cannot drive the gates directly, because a
       branch would then drive about 35 taps over its quadrant. The latest
       arrival and the spread still miss their targets, and both stand in
       the pending list with the final layout's figures.
     - The final layout's clock arrival report at SS, latest and spread over
       core registers and macro clock pins
   * - CLK-2
     - A register clock pin loads about 0.7 fF, since ten registers make
       the 7 fF of ``ICGx2``. A group of 32 registers over 50 um then loads
       22.4 + 0.2 x 100 = 42.4 fF, above its own 30 fF, so a full group must
       fit within 38 um of half perimeter. At 30 fF only ``BUFx24`` gives
       about 30 ps, and the balance step may leave ``BUFx12f`` at 39 ps,
       inside its 45 ps. A net of 32 pins routes to about twice its half
       perimeter, so the load grows to about 37.6 fF and ``BUFx12f`` gives
       49 ps from the load alone, at the 50 ps limit before its own part.
     - medium
     - Adopted. A group's wire is taken as sqrt(n) / 2 times its half
       perimeter, and the balance step stops at 40 ps. The gates' own clock
       pins are not held to a bound by the step.
     - The slew measurement at every clock tree pin of the final layout at
       SS and TT
   * - CLK-3
     - A gate is clocked from its cluster output at 269 to 317 ps, and its
       registers about 58 to 73 ps later, after the gate (24 to 33 ps) and
       the leaf (34 to 40 ps). An enable formed late in the cycle, such as
       that of a walker context loaded from a bank's read data, therefore has
       up to 73 ps less than a path into the registers themselves, and the
       gate's setup on top. The copies also carry each enable to every group,
       three sites for a 96-bit queue entry.
     - medium
     - No change to the RTL, whose function and figures stay release 1.2's.
       The gates' enables are timed by sign-off's clock gating checks, and
       the lead is the gate and leaf delay of about 50 ps, against 225 ps on
       layout run 19.
     - Sign-off's setup check at SS in func, with the clock gating checks on
       the gates' enable pins of the final layout
   * - CLK-4
     - The quadrant boundaries of the H-tree (x = 150.6 um and y = 107.6 um
       of the core) run through the centre, where the walkers and the
       crossbar sit. Two registers a few um apart can then share only the
       trunk centre at 119 ps, with up to 271 ps of tree below it on each
       side. A hold check at 5% OCV charges 0.05 x (271 + 271) = 27 ps for
       this, beyond the 10 ps uncertainty and the skew between the two, up
       to 63 ps before balancing. Two registers under one leaf pay none of
       it, a scan link in shift has no logic to cover it, and the plan sets
       no bound on the skew between neighbouring groups.
     - medium
     - No bound was added. The chains are stitched again by leaf group
       after the tree, and the hold repair pads what misses, so the hold
       buffers are counted against the 3,405.
     - Sign-off's hold check at SS and FF in func, shift and capture, and the
       hold buffer count of the final layout
   * - CLK-5
     - In shift and capture ``scan_clk`` drives both the core tree and the
       ring tree. The ring tree is small and local to the ring node, while
       the core's registers are reached at 327 to 390 ps, 242 ps of it in
       the trunk before the taps. The ring node's flops are in the chains,
       so unless a chain holds ring flops alone, some link runs from a ring
       flop to a core flop whose clock arrives about 200 ps later at SS. In
       capture every path of the crossing from the ring side into the core
       side has the same skew.
     - medium
     - The flow's scan clock balance puts buffers in front of the scan
       clock input of the earlier domain's mux until the two means in shift
       lie within 15 ps (floorplan chapter, section 8), so no lock-up latch
       is needed, and capture is timed with the same trees.
     - Sign-off's hold check at SS and FF in shift and capture, and the scan
       shift simulation through every chain
   * - CLK-6
     - A 96-bit delivery queue entry behind one gate forms at least three
       groups of 32, so the final netlist holds three gates, each with a
       latch of its own, where the RTL and the synthesized netlist hold one.
       The plan does not say how the equivalence checker matches the copies,
       and a checker that pairs state points by name finds two latches with
       no partner.
     - medium
     - Copies are named after their original with a numbered suffix and
       share its cell. The routed netlist is proved against the synthesized
       one with registers paired by name and gate copies allowed, and the
       synthesized netlist against the RTL, so the two proofs take the
       routed netlist to the RTL. Against the RTL directly the proof ended
       without an answer.
     - The equivalence check of the final netlist against the RTL
   * - CLK-7
     - With grid cells of 75.3 x 53.8 um, 10 of the 16 tap points lie inside
       bank outlines (three in each column and four in the north row), and
       the two north branch points lie inside banks 2 and 5. A point inside
       a bank can move only to the bank's 6 um free channel or out of the
       bank, up to 10.4 um away, so such a tap gets up to about 21 um more
       than the 64.5 um of the others, and the H-tree's equal wire does not
       hold.
     - low
     - No change. The legalizer places each tap at the nearest free site,
       and the balance step carries the difference.
     - The final layout's clock arrival report at SS, by tap
   * - CLK-8
     - The timer macros stay on the free clock because the scan reads them on
       every cycle, but Budgets, section 5, puts each macro's use at about
       0.55 of its cycles, with at least 0.0625 scan reads. Gated by its chip
       enable, each would skip about 45% of its clock edges into 25 fF, and
       50 of the 50 macro clock pins would be gated.
     - low
     - No change, because release 1.3 keeps release 1.2's RTL. The timer
       macros' clock power stays in the clock tree's figure.
     - The power report of the workload run
   * - CLK-9
     - The case holds. Every core sink lies eight cells from ``clk``, within
       the 10, and the extra taps sit beside the first, not below it. The
       gated macro clock pins are 32 of the node macros and 16 of the
       register files, 48 of the 50. A copy gates the same flops as its
       original, so the 94.8% share of layout run 19 is kept, though at the
       target with no margin. A macro leaf at 25 fF cannot step below
       ``BUFx12f`` (34 ps, against 49 ps on ``BUFx8``).
     - none
     - None needed.
     - The final layout's clock tree trace at SS and the gating count of the
       final netlist

================================
Register ring and clock crossing
================================

1 Design
========

The block is configured through the chip's daisy-chained register ring. A
ring node on ``ring_clk`` receives byte frames on the west edge, forwards the
frames meant for other instances and executes the one addressed to itself. A
register access crosses into the core clock domain through a four-phase
request and acknowledge handshake, and the register block answers it in the
``clk`` domain. Per-bearer registers are read and written by configuration
operations that the register block issues to the state pipeline.

The units and wrappers of this group are listed in the following table.

============================ ============ ==========================================================
Module                       Clock        Function
============================ ============ ==========================================================
``ring_node``                ``ring_clk`` frame reception, hop count, forwarding, response frame
``cdc_handshake``            both         request and acknowledge crossing, core-ready level
``csr_block``                ``clk``      register map, event counters, walker statistics
``clock_gate``               any          wrapper of ``ICGx1_ASAP7_75t_L``
``clock_mux``                any          clock select on ``AO22x2_ASAP7_75t_L``
``sync_2ff``                 any          two-flop synchronizer, synchronous reset
``reset_sync``               any          reset synchronizer with test bypass
============================ ============ ==========================================================

2 Ring frames
=============

2.1 Framing
-----------

The ring carries one byte a ``ring_clk`` cycle on ``ring_in_data`` and
``ring_out_data``, qualified by ``ring_in_valid`` and ``ring_out_valid``. A
frame is a run of consecutive valid bytes, and two frames are separated by at
least one idle cycle. The controller sends a request only after the response
to its previous request has come back, so a single frame is on the ring at any
time. Both the ring inputs and the ring outputs are registered in the node.

A request frame has the following bytes.

====== ================================ ==========================
Byte   Content                          Present
====== ================================ ==========================
0      hop count, bit 7 = 0, [6:0] hops always
1      command, 0x01 read, 0x02 write   always
2      address [15:8]                   always
3      address [7:0]                    always
4      write data [31:24]               write only
5      write data [23:16]               write only
6      write data [15:8]                write only
7      write data [7:0]                 write only
====== ================================ ==========================

A read request is exactly 4 bytes long and a write request exactly 8. The
response frame that replaces an executed request is always 6 bytes long, as
the following table shows.

====== ====================================
Byte   Content
====== ====================================
0      0x80
1      status
2      read data [31:24], 0 for a write
3      read data [23:16]
4      read data [15:8]
5      read data [7:0]
====== ====================================

2.2 Status codes
----------------

The node checks the frame first, the crossing then checks core-ready, and the
register block checks the address last, so a frame has exactly one status.
Each response carries one of the following status codes.

====== ============================ ==========================================================
Code   Meaning                      Raised by
====== ============================ ==========================================================
0x00   access done                  ``csr_block``
0x01   bad address or direction     ``csr_block``, also a refused per-bearer operation
0x02   aborted                      ``cdc_handshake``, core-ready low at the start or falling during the access
0x03   bad command or length        ``ring_node``, the core is not accessed
====== ============================ ==========================================================

2.3 Node behaviour
------------------

The first byte of a frame decides what the node does with the whole frame, as
the following table shows.

========================== ================================================================
First byte                 Action
========================== ================================================================
bit 7 = 1                  response of a node upstream, forwarded unchanged
bit 7 = 0, hops > 0        forwarded with the hop count decreased by one
bit 7 = 0, hops = 0        taken, executed and replaced by a response frame
========================== ================================================================

A forwarded byte leaves the node two ``ring_clk`` cycles after it enters, so
the next node samples it at the second edge after this node sampled it. Frames
of any length are forwarded. A taken frame is checked when its last byte has
arrived. A command other than 0x01 and 0x02, or a length other than 4 for a
read and 8 for a write, gives status 0x03 without an access. The node counts
up to 15 bytes and holds that count for longer frames, so no long frame can
pass for a short one.

From the edge that samples the last byte of a request to the edge at which the
next node samples the first byte of the response, an access that does not
pass the state pipeline, to a global register or to an unmapped or unaligned
address, takes 9 or 10 ``ring_clk`` cycles at the rated clocks. A
per-bearer access adds the latency of the state pipeline and any retries.

The node drops a frame, without forwarding or answering it, in the following
cases:

- ``ring_rst_n`` is low when the frame starts,
- the node is waiting after its own reset for core-ready high and the
  acknowledge low (section 4.4),
- the node is still executing or answering a request.

Under the one-frame rule of section 2.1 the last case only arises from a
controller fault. Note that a node that waits after its reset also blocks the
frames for the instances behind it.

3 Register map
==============

3.1 Registers
-------------

Addresses are byte addresses and the data is 32 bits wide. The registers are
listed in the following table, with the reset value that a core reset gives.

============ ==================== ====== =============== ==========================================================
Address      Name                 Access Reset           Fields
============ ==================== ====== =============== ==========================================================
0x0000       ID                   RO     0x5044_0100     identification
0x0004       STATUS               RO     0x0000_0003     [0] init done, [1] core ready
0x0008       TICK_PRESCALE        RW     4096            [15:0] clk cycles a tick, below 4096 stored as 4096
0x000C       TICK                 RO     0               [15:0] current tick
0x0010+4k    DURATION_k, k = 0-7  RW     see 3.2         [14:0] t-Reordering duration in ticks
0x0040       BEARER_SEL           RW     0               [8:0] bearer of the next three registers and the flush
0x0044       BEARER_CFG           RW     see 3.3         [0] enable, [6:1] limit - 1, [9:7] duration select
0x0048       BEARER_RX_DELIV      RW     0               read RX_DELIV, write RX_DELIV = RX_NEXT = value
0x004C       BEARER_STATUS        RO     see 3.3         [6:0] stored, [7] timer running, [8] busy, [9] armed
0x0050       BEARER_FLUSH         WO     none            any write flushes the bearer
0x0080       CNT_ACCEPTED         RO     0               ingress transfers
0x0084       CNT_DELIVERED        RO     0               delivery transfers
0x0088       CNT_RELEASED         RO     0               release transfers
0x008C       CNT_DISCARDED        RO     0               disabled bearer, below RX_DELIV, outside the window
0x0090       CNT_DUPLICATES       RO     0               duplicates
0x0094       CNT_OVERFLOW         RO     0               early PDUs dropped at the limit or with an empty pool
0x0098       CNT_EXPIRIES         RO     0               expiries taken
0x009C       MAX_SEARCH_READS     RO     0               [6:0] largest node reads of one insert's search
0x00A0       MAX_REMARK_READS     RO     0               [6:0] largest node reads of one insert's skip re-mark
============ ==================== ====== =============== ==========================================================

Unused bits read as 0 and are ignored on a write. The counters wrap at 2^32
and cannot be written. A STATUS read through the ring always returns 3,
because the crossing serves no access before init has ended. The two maxima
cover every walker and are cleared only by a core reset.

Status 0x01 is returned, with read data 0 and no effect, for the following
accesses:

- an address that is not in the table, including any address with [15:8] or
  [1:0] not zero,
- a write to a read-only register,
- a read of BEARER_FLUSH,
- a refused per-bearer operation (section 3.3).

3.2 Timer registers
-------------------

The tick prescaler and the duration table drive the timer scan directly. The
duration registers have the following reset values.

========= ====== ====== ====== ====== ====== ====== ====== ======
Select    0      1      2      3      4      5      6      7
========= ====== ====== ====== ====== ====== ====== ====== ======
Ticks     0      1      2      4      8      16     32     64
========= ====== ====== ====== ====== ====== ====== ====== ======

3.3 Per-bearer registers
------------------------

An access to BEARER_CFG, BEARER_RX_DELIV, BEARER_STATUS or BEARER_FLUSH
becomes one configuration operation for the bearer in BEARER_SEL. The
operations are given in the following table.

===================== ========= ============== ============================ ==========================
Register              Direction Operation      Operation data               Read data
===================== ========= ============== ============================ ==========================
BEARER_CFG            read      ``CFG_READ``   write data, unused           ``config_word``
BEARER_CFG            write     ``CFG_WRITE``  write data                   0
BEARER_RX_DELIV       read      ``CFG_READ``   write data, unused           ``rx_deliv``
BEARER_RX_DELIV       write     ``CFG_INIT``   write data                   0
BEARER_STATUS         read      ``CFG_READ``   write data, unused           ``status_word``
BEARER_FLUSH          write     ``CFG_FLUSH``  write data, unused           0
===================== ========= ============== ============================ ==========================

The operation is held on ``cfg_valid`` until the state pipeline takes it with
``cfg_ready``. A response of ``CFG_BUSY`` makes the register block offer the
same operation again at once, so the access completes after the bearer's list
operation has ended. ``CFG_ERROR`` gives status 0x01. The state pipeline
answers ``CFG_ERROR`` to a BEARER_RX_DELIV write while the bearer's list is
not empty. The register block passes ``config_word`` and ``status_word`` on as
read, so the state pipeline must place their fields as in section 3.1. After a
core reset BEARER_CFG reads 0x3FF (enabled, limit 64, duration select 7).

4 Clock crossing
================

4.1 Signals
-----------

The crossing carries one access at a time. The signals that pass between the
two domains are given in the following table.

================================================ ====== ==============================================================
Signal                                           From   Rule
================================================ ====== ==============================================================
``request``                                      ring   flop, into ``sync_2ff`` in the core domain
``hold_addr``, ``hold_write``, ``hold_wdata``    ring   loaded when the request rises, stable while it is high
``acknowledge``                                  core   flop, into ``sync_2ff`` in the ring domain
``core_ready``                                   core   flop, into the same ``sync_2ff`` as the acknowledge
``response_rdata``, ``response_status``          core   loaded when the acknowledge rises, stable while it is high,
                                                        never reset
================================================ ====== ==============================================================

Core-ready is high when the core is out of reset, init is done, and no access
is in progress whose request has already fallen. During an ordinary access it
stays high, so a fall seen while the request is high can only come from a
core reset or from init.

4.2 Transfer
------------

Each ``sync_2ff`` adds two edges of its destination clock. A transfer runs in
the steps of the following table.

==== ======= ====================================================================================
Step Domain  Event
==== ======= ====================================================================================
1    ring    the node starts the access while core-ready is high and the acknowledge is low
2    ring    ``request`` rises and the operands are held
3    core    two edges later ``req_sync`` is high, the operands are copied, ``acc_valid`` pulses
4    core    ``csr_block`` answers with ``acc_done``, one cycle later for a global register
5    core    the response registers load and ``acknowledge`` rises
6    ring    two edges later the response is copied, ``request`` falls and ``ring_done`` pulses
7    core    two edges later ``req_sync`` is low and ``acknowledge`` falls
8    ring    two edges later ``ack_sync`` is low and the crossing is idle again
==== ======= ====================================================================================

The node sends its response frame after step 6 and may start the next access
after step 8.

4.3 Core side after a reset
---------------------------

After a core reset the core side stays in its wait state, with core-ready low,
until all of the following hold:

- 32 ``clk`` cycles have passed since the reset was released,
- init is done,
- ``req_sync`` is low.

The 32 cycles (28.8 ns) are longer than three ``ring_clk`` periods and two
``clk`` periods together. A ring side that raised a request on a stale high
core-ready therefore sees the fall and aborts before the core side can serve
that request. The last condition keeps a request raised before the reset from
being served after it. With both, the crossing does not depend on the length
of the core reset. The 32-cycle rule holds for ``ring_clk`` periods up to
9 ns.

4.4 Ring side after a reset
---------------------------

A ring reset drops ``request`` at the first ``ring_clk`` edge and clears the
ring-side synchronizer to acknowledge low and core-ready low. After the reset
the node waits for core-ready high and ``ack_sync`` low before it serves any
frame. Because the synchronizer settles both bits in the same cycle, the first
pair it shows is a true one. An access whose request was withdrawn by the
reset keeps core-ready low until it has ended in the core, so its
acknowledge is never taken for a later request.

4.5 Reset cases
---------------

In every case an access runs in the core at most once, and a response is never
given for another access than its own. The following table gives the outcome
of a reset in each phase of a transfer.

========================================== ============================================================================
Reset and phase                            Outcome
========================================== ============================================================================
ring, before step 2                        no access, no response, the frame is lost
ring, request high, core not yet serving   the core may still see the request and run the access, its response is
                                           discarded, core-ready stays low until it has ended
ring, core serving (steps 3 to 5)          the access completes in the core and its response is discarded, the node
                                           waits until core-ready is high again
ring, after step 5                         the core sees the request low and drops the acknowledge, nothing runs again
core, before step 2                        core-ready is low, a new access is answered 0x02 at once
core, request high (steps 2 to 5)          the ring side sees core-ready fall and answers 0x02, the access may have run
                                           before the reset but never runs after it
core, acknowledge high (step 5 on)         if the ring side saw the acknowledge first the answer is 0x00 with the data
                                           of the completed access, otherwise 0x02
both together                              as the ring reset alone, and the core state is the reset state
========================================== ============================================================================

Frames that arrive during a ring reset or during the wait after it get no
response, so the controller must time out and send them again.

4.6 Reset lengths
-----------------

The minimum lengths of the two resets are given in the following table, with
the requirement of each synchronizer and handshake in this group.

================== ===================== ==========================================================================
Reset              Minimum               What it must clear
================== ===================== ==========================================================================
``rst_n``          24 ``clk`` cycles     ``reset_sync`` holds the domain for two edges after release, the core side
                                         then holds core-ready low for 32 cycles, so this group needs one edge
``ring_rst_n``     4 ``ring_clk`` cycles ``reset_sync`` holds the ring domain for two edges, ``request`` stays low
                                         for at least four cycles including the wait, against about four ``clk``
                                         cycles for the core to see it fall and lower core-ready
================== ===================== ==========================================================================

Both minimums cover every synchronizer and handshake of this group with
margin, so they stand unchanged. The 24-cycle core reset is set by the other
units of the core.

4.7 Timing constraints
----------------------

The two clocks are asynchronous. The operand paths from ``hold_addr``,
``hold_write`` and ``hold_wdata`` to the core-side operand registers, and the
response paths from ``response_rdata`` and ``response_status`` to
``ring_rdata`` and ``ring_status``, are sampled at least two destination edges
after the source has settled. A maximum delay of 0.900 ns without clock
latency, one core clock period, bounds them in both directions and leaves
margin into ``ring_clk``. The first flop of each ``sync_2ff`` is the only other
receiver of a crossing signal.

5 Register block
================

A global register access takes one ``clk`` cycle from ``acc_valid`` to
``acc_done``. The seven event inputs are registered before the counters, and
each counter adds at most one a cycle. The walker statistics pass three
register stages (inputs, groups of four walkers, all groups) before they are
compared with the stored maximum, so an insert's figure appears in the
register four cycles after its ``stat_valid`` pulse.

6 Wrappers
==========

6.1 Clock gate
--------------

``clock_gate`` instantiates ``ICGx1_ASAP7_75t_L`` as ``u_cell``. The cell
latches ``enable`` or ``test_enable`` while the clock is low and gates the
clock with the latched value.

6.2 Clock mux
-------------

``clock_mux`` instantiates ``AO22x2_ASAP7_75t_L`` as ``u_cell``, because the
kit has no mux cell. As an instance it survives synthesis, and it gives timing
analysis a fixed cell at which the functional and scan clocks meet. The select
is inverted in RTL for the A side. The select follows ``test_mode``, which does
not change within a mode, so the mux needs no glitch-free switching.

6.3 Synchronizers
-----------------

``sync_2ff`` has two flops for each of its ``WIDTH`` bits, both reset
synchronously to 0. ``reset_sync`` has two flops with asynchronous assertion
and release two edges after ``rst_n_in`` rises. With ``test_mode`` high its
output follows ``rst_n_in``, so the two flops, which are not scanned, never
reset a domain in shift mode.

6.4 Macro and cell models
-------------------------

The project's simulation models of the macros and cells are plain behavioural
Verilog with the kit's module and pin names. They behave as the following
table shows.

========================== ===================================================================================
Model                      Behaviour
========================== ===================================================================================
``fakeram_256x64``,        one-cycle read with ``ce_in`` high and ``we_in`` low, a write replaces the word,
``fakeram7_256x32``        ``rd_out`` holds in every cycle without a read, including a write cycle
``fakeregfile_128x64``     read on ``rclk`` with ``ren_in``, write on ``wclk`` with ``wen_in`` and a bit mask
                           (``wmask_in`` bit 1 writes that bit), a read of a word written at the same edge
                           returns the old word, ``rdata_out`` holds without a read
``ICGx1_ASAP7_75t_L``      latch open while ``CLK`` is low, ``GCLK = CLK & (ENA | SE)`` latched
``AO22x2_ASAP7_75t_L``     ``Y = (A1 & A2) | (B1 & B2)``
========================== ===================================================================================

7 Ports
=======

7.1 ``ring_node``
-----------------

The node runs on ``ring_clk``, which the top connects to ``clk``, and is
reset by the ring domain's synchronized reset. The following table gives its
ports.

==================== ==== ===== ===========================================================
Port                 Dir  Width Description
==================== ==== ===== ===========================================================
``clk``              in   1     ring clock
``rst_n``            in   1     ring domain reset, synchronous, active low
``ring_in_valid``    in   1     ring byte valid, west
``ring_in_data``     in   8     ring byte, west
``ring_out_valid``   out  1     ring byte valid, east, registered
``ring_out_data``    out  8     ring byte, east, registered
``acc_start``        out  1     start an access, only while ``acc_idle`` is high
``acc_addr``         out  16    address, valid with ``acc_start``
``acc_write``        out  1     write, valid with ``acc_start``
``acc_wdata``        out  32    write data, valid with ``acc_start``
``acc_idle``         in   1     crossing idle
``core_ready``       in   1     core-ready, synchronized
``acc_done``         in   1     access ended, one-cycle pulse
``acc_rdata``        in   32    read data, valid with ``acc_done``
``acc_status``       in   8     status, valid with ``acc_done``
==================== ==== ===== ===========================================================

7.2 ``cdc_handshake``
---------------------

The ring-side ports run on ``ring_clk`` and the core-side ports on ``clk``.
The following table gives the ports.

==================== ==== ===== ===========================================================
Port                 Dir  Width Description
==================== ==== ===== ===========================================================
``ring_clk``         in   1     ring clock
``ring_rst_n``       in   1     ring domain reset
``ring_start``       in   1     start an access, taken while ``ring_idle`` is high
``ring_addr``        in   16    address
``ring_write``       in   1     write
``ring_wdata``       in   32    write data
``ring_idle``        out  1     no request and acknowledge low
``ring_core_ready``  out  1     core-ready, synchronized
``ring_done``        out  1     access ended or aborted, one-cycle pulse
``ring_rdata``       out  32    read data, valid with ``ring_done``
``ring_status``      out  8     status, 0x02 on an abort
``clk``              in   1     core clock
``rst_n``            in   1     core domain reset
``init_done``        in   1     core init done
``acc_valid``        out  1     access to ``csr_block``, one-cycle pulse
``acc_addr``         out  16    address, stable until the next access
``acc_write``        out  1     write
``acc_wdata``        out  32    write data
``acc_done``         in   1     ``csr_block`` done, one-cycle pulse
``acc_rdata``        in   32    read data, valid with ``acc_done``
``acc_status``       in   8     status, valid with ``acc_done``
==================== ==== ===== ===========================================================

7.3 ``csr_block``
-----------------

The register block has the parameter ``NUM_WALKERS`` and runs on ``clk``. The
following table gives its ports.

======================== ==== ================= ==============================================
Port                     Dir  Width             Description
======================== ==== ================= ==============================================
``clk``, ``rst_n``       in   1                 core clock and domain reset
``acc_valid``            in   1                 access, one-cycle pulse
``acc_addr``             in   16                address, stable during the access
``acc_write``            in   1                 write
``acc_wdata``            in   32                write data
``acc_done``             out  1                 access done, one-cycle pulse
``acc_rdata``            out  32                read data
``acc_status``           out  8                 0x00 or 0x01
``cfg_valid``            out  1                 configuration operation offered
``cfg``                  out  ``cfg_op_t``      operation
``cfg_ready``            in   1                 operation taken
``cfg_rsp_valid``        in   1                 response, one for each taken operation
``cfg_rsp``              in   ``cfg_rsp_t``     response
``tick_prescale``        out  16                tick prescaler, at least 4096
``duration_table``       out  120               duration k at [15k+14:15k]
``tick``                 in   16                current tick
``evt_*`` (seven)        in   1 each            one-cycle event pulses, in the counter order
``stat_valid``           in   ``NUM_WALKERS``   one finished insert a walker
``stat_search_reads``    in   7 a walker        search reads, walker w at [7w+6:7w]
``stat_remark_reads``    in   7 a walker        re-mark reads, same layout
``init_done``            in   1                 core init done
======================== ==== ================= ==============================================

7.4 Wrappers
------------

The wrappers have the following ports.

================ ============================================================================================
Module           Ports
================ ============================================================================================
``clock_gate``   ``clk``, ``enable``, ``test_enable`` in, ``gated_clk`` out
``clock_mux``    ``clk0``, ``clk1``, ``select`` in (``select`` = 1 takes ``clk1``), ``clk_out`` out
``sync_2ff``     parameter ``WIDTH``, ``clk``, ``rst_n``, ``d[WIDTH-1:0]`` in, ``q[WIDTH-1:0]`` out
``reset_sync``   ``clk``, ``rst_n_in``, ``test_mode`` in, ``rst_n_out`` out
================ ============================================================================================

8 Verification rules
====================

A testbench of this group checks the following rules.

1. A request with hop count 0 at a node that is ready gets exactly one
   response frame of 6 bytes, and every other frame is forwarded with the
   hop count rule of section 2.3 and a delay of two ``ring_clk`` cycles a node.
2. A frame dropped under section 2.3 gives no response and is not forwarded.
3. An access answered 0x00 has run exactly once in the core, and its read data
   is that of the access itself.
4. An access answered 0x02, or left without a response by a ring reset, has run
   at most once, never after a core reset that began while its request was
   high.
5. A frame with status 0x03 never reaches the core.
6. After a ring reset of at least 4 cycles and a core reset of at least 24
   cycles, alone or together, in any cycle of a transfer, the node serves
   frames again once core-ready is high, and the first access served is
   answered for itself.
7. Every register reads its reset value after a core reset, including the
   counters, the two maxima and the duration table.
8. TICK_PRESCALE reads 4096 after a write of any value below 4096.

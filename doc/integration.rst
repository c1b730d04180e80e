#########################################################
Shirebrook-PDCP receive reorder engine: integration notes
#########################################################

.. sectnum::
   :depth: 1
   :suffix: .

========
Hand-off
========

The block is delivered as one hardened macro, ``pdcp_rx_reorder``, with four
instances on the SoC. The following table gives the views handed to chip
integration, which make builds from the repository.

=================== ==========================================================
View                Content
=================== ==========================================================
GDS                 Layout, standard cells and macros merged
LEF                 Abstract with pins, obstructions on M1 to M7 and the
                    M8 and M9 supply pins
Liberty             Timing model of the ports at the SS, TT and FF corners
Netlist             Verilog netlist after routing, with scan stitched
SPEF                Extracted parasitics at each corner
SDC                 Constraints of the func and shift modes
Database            The signed-off layout database
Limits              ``pdcp_rx_reorder.limits.toml``, the block's locked targets
=================== ==========================================================

The outline is fixed at RTL freeze from the synthesized area (section
Floorplan of the Specification). Until sign-off passes, every miss stands in
the sign-off pending list with its figure, and the views are those of the
best routed database.

====
Pins
====

1. South edge
=============

The four streams sit on the south edge in the packet engine's order, west to
east. Within each stream the pins run valid, data from bit 0 upwards, then
ready, each stream in a span of the edge in proportion to its pin count, 10 um
in from each corner. The following table gives the order.

===== ================= ===== ===================================================
Order Stream            Pins  Sequence, west to east
===== ================= ===== ===================================================
1     Ingress           98    ``in_valid``, ``in_data[0]`` to ``in_data[95]``,
                              ``in_ready``
2     RX_DELIV update   43    ``upd_valid``, ``upd_data[0]`` to ``upd_data[40]``,
                              ``upd_ready``
3     Delivery          98    ``dlv_valid``, ``dlv_data[0]`` to ``dlv_data[95]``,
                              ``dlv_ready``
4     Release           34    ``rel_valid``, ``rel_data[0]`` to ``rel_data[31]``,
                              ``rel_ready``
===== ================= ===== ===================================================

South pins are on M5. The port budgets of section Timing at the ports of the
Interface document assume the packet engine's own registers at the other end
of these wires.

2. Other edges
==============

The following table gives the other pins. West and east pins are on M4,
between 2 and 26 um above the die's south edge, below the bank columns.

=========== ==================================================================
Edge        Pins
=========== ==================================================================
West        ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
            ``scan_in``
East        ``ring_out_valid``, ``ring_out_data``, ``scan_out``
North       ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``, within
            10 um of the centre
=========== ==================================================================

=================
Clocks and resets
=================

The chip must provide the following clocks. They are asynchronous to one
another. The port budgets count from the mean clock arrival at the block's
port registers, so the chip's tree must align the packet engine's port
registers with that arrival, which the Liberty view gives as the latency of
each port.

============ ========== ===============================================
Clock        Period     Use
============ ========== ===============================================
``clk``      0.900 ns   Core, the same clock as the packet engine's ports
``ring_clk`` 5.000 ns   Register ring
``scan_clk`` 10.000 ns  Scan shift, with ``test_mode`` = 1
============ ========== ===============================================

``rst_n`` must stay low for at least 24 ``clk`` cycles and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles, each with its clock running, because every
flop behind the synchronizers resets on a clock edge. Either reset may be
asserted alone. After ``rst_n`` rises the block runs its init sequence for at
most 600 ``clk`` cycles, with ``in_ready`` low. A core reset drops the
stored PDUs without releasing their handles, so the buffer manager must flush
each bearer through ``BEARER_FLUSH`` first where the handles matter.

``test_mode`` and ``scan_en`` are tied to 0 in functional operation and may
change only while both resets are asserted.

=============
Register ring
=============

The ring enters on the west edge and leaves on the east edge. An instance is
addressed by its hop count, the number of ring nodes between the ring
controller and it, so the four instances need no strap and differ only in
their place on the ring. Each node forwards a byte two ``ring_clk`` cycles
after it arrives. The controller must keep one frame on the ring at a time
and should send a frame no sooner than five ``ring_clk`` cycles after a ring
reset. A node that waits for its core after its own ring reset drops every
frame, so it also cuts off the instances behind it until its core is ready.
Frames lost this way get no response, and the controller must time out and
send them again. The frame format and the registers are given in the Interface
document.

====
Scan
====

The block has eight scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge, balanced within one flop, shifted at
100 MHz on ``scan_clk``. The kit's scan flop has only an inverted output, so
each chain inverts at every flop. The chain lengths and their parity come
with the hand-off views. Only the shift mode is timed. In shift mode the
reset synchronizers are bypassed, and the macros are held disabled.

=====
Power
=====

The block's supply pins are its VDD and VSS straps on M8 (horizontal) and M9
(vertical), 1.6 um wide at a 21.6 um pitch, on the layers of the chip's grid.
The chip's grid must land on them across the whole outline. Signals of the
block use M1 to M7 only, and the chip must not route signals over the block
on M8 or M9 where they would cut those straps.

The block's static drop is held within 3% of the supply on each rail,
measured from its own M8 and M9 pins, with 2.5 mW for each ``fakeram_256x64``,
3.0 mW for each ``fakeregfile_128x64`` and 1.2 mW for each
``fakeram7_256x32`` (106.4 mW of macros for each instance). The chip's grid
above those pins adds its own drop, so the chip's budget for the rails must
leave the block its 3%.

======
Limits
======

The block's targets stand in ``pdcp_rx_reorder.limits.toml``, which is handed
over with the views. It holds the clock periods and uncertainties, the port
budgets, the drop limit, the top routing layer, the macro power figures, the
planned cell count and the throughput goals, by the names given in section
Sign-off and verification of the Specification.

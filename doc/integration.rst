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
instances on the SoC. The outline is fixed at RTL freeze from the synthesized
area (section Floorplan of the Specification). Until sign-off passes, every
miss stands in the sign-off pending list with its figure, and the views are
those of the best routed database. The views of this release are built from
layout run 13, which sign-off run S4 passed.

1. Views
========

``make views`` has the layout tool write the views from the routed database,
``build/pdcp_rx_reorder/final/final.odb``, into
``build/pdcp_rx_reorder/views/``. The following table gives the files.

=============================== ============================================= ===============================
File                            Content                                       Made by
=============================== ============================================= ===============================
``pdcp_rx_reorder.gds``         Layout with the standard cells merged. The    copy of ``final/final.gds``,
                                macros stay empty cells, as in the kit.       merged by KLayout
``pdcp_rx_reorder.lef``         Abstract with the signal pins on M4 and M5,   ``flow/abstract.tcl``
                                obstructions over the whole outline on M1
                                to M7, and the VDD and VSS pins on M8 and M9
``pdcp_rx_reorder.v``           Netlist after routing, with scan stitched     ``flow/abstract.tcl``
                                and the tap, fill and decap cells
``pdcp_rx_reorder_SS.lib``,     Timing model of the ports in functional       ``flow/views.tcl``, one session
``_TT.lib``, ``_FF.lib``        mode, one corner to a file                    for each corner
``pdcp_rx_reorder_SS.spef``,    Parasitics of every signal net, from the      ``flow/views.tcl``, in the
``_TT.spef``, ``_FF.spef``      flow's extraction rules                       session of the same corner
``func.sdc``, ``shift.sdc``     Constraints of the two modes, as signed off   copies of ``constraints/``
=============================== ============================================= ===============================

The signed-off database, ``final/final.odb``, and the limits file of section
Limits are handed over with them. The M8 and M9 straps are left out of the
abstract's obstructions, so those layers hold the supply pins alone. Every
lower layer is blocked over the whole outline, and with the rule of section
Power the chip's signals pass around the block.

2. Timing views
===============

The Liberty files are written at the corners of the following table, each
from the ASAP7 libraries of its corner (LVT and SLVT). The three macros have
a typical view only, which serves every corner with the macro derates of the
functional constraints.

====== ============================ ======== ============
Corner File                         Supply   Temperature
====== ============================ ======== ============
SS     ``pdcp_rx_reorder_SS.lib``   0.63 V   100 C
TT     ``pdcp_rx_reorder_TT.lib``   0.70 V   25 C
FF     ``pdcp_rx_reorder_FF.lib``   0.77 V   0 C
====== ============================ ======== ============

Each file is written in a session with only its own corner's libraries
loaded, so that the fast model cannot take the slow corner's
clock-to-output, which would hide hold misses at the chip. The session reads
a copy of ``func.sdc`` without ``set_driving_cell``, made at run time,
because the model would otherwise count the slow library's BUFx2 into every
arc from an input. The 4 fF output load stays.

The arcs count from the block's ``clk`` and ``ring_clk`` pins and contain the
block's clock tree, so the chip must time them with propagated clocks. With
an ideal clock the timer takes the tree off the arcs again, and the SS
clock-to-output of ``dlv_valid`` on this layout then reads 286 ps instead
of 651 ps. The
arcs carry no derate, because the chip's own derates apply to them, while
the setup and hold values already contain the block's derates. With the
functional derates applied at the chip, the SS clock-to-output of
``dlv_valid`` reads 683.5 ps from the model against 683.1 ps in the block's
own timing.

The model leaves out the path exceptions given with ``-to``, which are the
bounds on the crossings between ``clk`` and ``ring_clk``. A port path that
crosses between the two clocks inside the block, such as a scan chain that
ends among the ring flops, may therefore come out tighter than in the block.
The Liberty files do not model shift mode, which is timed at the chip from
the netlist, the SPEF files and ``shift.sdc``.

The platform's extraction rules hold a single model, so the three SPEF files
carry the same resistance and capacitance on every net, though their node
numbers differ. Each is written in the session of its corner and read back
there before the model is written.

3. Checks
=========

After writing the views, ``make views`` hashes its inputs again and reads the
LEF and the three Liberty files in a fresh OpenROAD session. It fails unless
every check of the following table holds, and writes the figures to
``views/run/check.rpt``.

============================ ==================================================
Check                        Rule
============================ ==================================================
Inputs                       The database, GDS, constraints and scripts are
                             unchanged since the start of the run
Supply pins                  VDD and VSS have pins on M8 and M9 and on no
                             other layer
Signal pins                  On M4 and M5 only, the same names in the LEF and
                             in each Liberty file
Obstructions                 On each of M1 to M7
Clock-to-output              Later at SS than at FF, both max and min, for
                             nine outputs of both clocks
Setup or hold                More than 1 ps apart between SS and FF for each
                             of seven inputs of both clocks
============================ ==================================================

The figures come from a test top that holds the block, with propagated
clocks on its clock pins, zero port delays, 4 fF on each output and no
derate. A hold figure alone can come out nearly equal at both corners where
the clock and data paths scale alike (``ring_in_valid``: 33.0 and 33.9 ps on
layout run 13, with setup 56.1 and 12.5 ps), so either figure may differ.
``make views-fails`` gives the check a fast view copied from the slow one,
which it must reject; on run 13 it failed 16 checks.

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

1. Clocks
=========

The chip must provide the following clocks. They are asynchronous to one
another.

============ ========== ===============================================
Clock        Period     Use
============ ========== ===============================================
``clk``      0.900 ns   Core, the same clock as the packet engine's ports
``ring_clk`` 5.000 ns   Register ring
``scan_clk`` 10.000 ns  Scan shift, with ``test_mode`` = 1
============ ========== ===============================================

The port budgets count from the mean clock arrival at the block's port
registers, so the chip's tree must align the packet engine's port registers
with that arrival. The following table gives the mean arrival of each clock
at the registers on its port paths, measured from the clock pin, in each mode
and corner of the release sign-off run (section Release of the README). The
Liberty views carry the same latency in their arcs.

============ ====== ======== ======== ========
Clock        Mode   SS (ps)  TT (ps)  FF (ps)
============ ====== ======== ======== ========
``clk``      func   399.4    294.5    235.5
``ring_clk`` func   237.4    172.4    135.6
``scan_clk`` shift  431.9    311.2    244.3
============ ====== ======== ======== ========

In shift mode ``scan_clk`` passes the clock muxes of both domains, so it
reaches every flop through the trees of ``clk`` and ``ring_clk``. The skew
between the registers of one clock's port paths is at most 34.8 ps at any
corner.

2. Resets
=========

``rst_n`` must stay low for at least 24 ``clk`` cycles and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles, each with its clock running, because every
flop behind the synchronizers resets on a clock edge. Either reset may be
asserted alone. After ``rst_n`` rises the block runs its init sequence for at
most 600 ``clk`` cycles, with ``in_ready`` low. A core reset drops the
stored PDUs without releasing their handles, so the buffer manager must flush
each bearer through ``BEARER_FLUSH`` first where the handles matter.

Both resets are asserted asynchronously and released through a two-flop
synchronizer on their own clock. In test mode the synchronizers are
bypassed, and the reset pins act on the flops directly.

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

1. Modes
========

The following table gives the test pins in each mode. ``test_mode`` and
``scan_en`` must change only while both resets are asserted.

=========== ============= =========== ===================================================
Mode        ``test_mode`` ``scan_en`` Clocks and timing
=========== ============= =========== ===================================================
Functional  0             0           ``clk`` and ``ring_clk``; timed (``func.sdc``)
Shift       1             1           ``scan_clk`` at 100 MHz to both domains, reset
                                      synchronizers bypassed, macros disabled; timed
                                      (``shift.sdc``)
Capture     1             0           ``scan_clk`` to both domains with the functional
                                      logic; simulated, not timed
=========== ============= =========== ===================================================

Capture is simulated by the bench run ``test_mode`` on the RTL and on both
netlists, with ``scan_clk`` at 10 ns. It has no constraints of its own, so
its hold paths are covered only by the functional mode's timing of the same
trees.

2. Chains
=========

The block has eight scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge, stitched by location after placement. The
kit's scan flop has only an inverted output, so a chain inverts where its
number of flops is odd. The following table gives the chains of the release
layout, as the scan shift simulation of the final netlist traced them.

====== ====== ==============
Chain  Flops  Polarity
====== ====== ==============
0      2,396  non-inverting
1      2,396  non-inverting
2      2,396  non-inverting
3      2,396  non-inverting
4      2,395  inverting
5      2,395  inverting
6      2,395  inverting
7      2,395  inverting
====== ====== ==============

The 19,164 scan flops are every flop of the block except the four stages of
the two reset synchronizers. Each chain holds the core domain's flops first
and the ring domain's last.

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
``fakeram7_256x32`` (106.4 mW of macros for each instance). The release sign-off run read a
worst drop of 1.72% (VSS), and the drop analysis of the same grid read 1.48%
on VDD. The chip's grid above those pins adds its own drop, so the chip's
budget for the rails must leave the block its 3%.

======
Limits
======

The block's targets stand in ``pdcp_rx_reorder.limits.toml``, which is handed
over with the views. It holds the clock periods and uncertainties, the port
budgets, the drop limit, the top routing layer, the macro power figures, the
planned cell count and the throughput goals, by the names given in section
Sign-off and verification of the Specification.

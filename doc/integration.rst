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
those of the best routed database. The views of release 1.6 are built from
layout run 33, on which its release run S26 was made and which S26 rebuilt
byte for byte (release history, section Releases).
Release 1.5's views came from layout run 31, release 1.4's from layout run
30, release 1.3's from layout run 29, release 1.1 and 1.2's from layout runs
19 and 21, and release 1.0's from layout run 14.

1. Views
========

``make views`` writes the views from the routed database,
``build/pdcp_rx_reorder/final/final.odb``, into
``build/pdcp_rx_reorder/views/``. The abstract and the netlist come from one
session, and each corner's timing model, parasitics and constraints from a
session of their own, with only that corner's libraries loaded. The following
table gives the files.

=============================== ======== ======================================
File                            Corner   Built by
=============================== ======== ======================================
``pdcp_rx_reorder.gds``         all      final stage of layout run 33, copied
``pdcp_rx_reorder.lef``         all      ``flow/abstract.tcl`` on layout run 33
``pdcp_rx_reorder.v``           all      ``flow/abstract.tcl`` on layout run 33
``pdcp_rx_reorder_SS.lib``,     SS       ``flow/views.tcl``, SS session on
``_SS.spef``, ``func_SS.sdc``,           layout run 33
``shift_SS.sdc``,
``capture_SS.sdc``
``pdcp_rx_reorder_TT.lib``,     TT       ``flow/views.tcl``, TT session on
``_TT.spef``, ``func_TT.sdc``,           layout run 33
``shift_TT.sdc``,
``capture_TT.sdc``
``pdcp_rx_reorder_FF.lib``,     FF       ``flow/views.tcl``, FF session on
``_FF.spef``, ``func_FF.sdc``,           layout run 33
``shift_FF.sdc``,
``capture_FF.sdc``
=============================== ======== ======================================

The capture files are new in release 1.1. The views handed over with release
1.0 hold the functional and shift files only.

The GDS holds the layout with the standard cells merged by KLayout. The
macros stay empty cells, as in the kit. The netlist is the one after routing,
with scan stitched and the tap, fill and decap cells. The signed-off
database, ``final/final.odb``, and the limits file of section Limits are
handed over with them.

2. Abstract
===========

The LEF holds the 314 signal pins as they are placed (M5 on the north and
south edges, M4 on the west and east edges), the VDD and VSS pins on the M8
and M9 straps, and obstructions on each of M1 to M7. The straps are left out
of the obstructions, so M8 and M9 hold the supply pins alone.

Each obstruction covers the whole outline except an opening around every
signal pin on that pin's layer, one track pitch (0.048 um) wider than the
pin on every side. Without the openings the chip's router finds no access to
the pins, because the obstruction covers them. The openings are 0.570 um2 on
M4 and 4.404 um2 on M5 in all. ``flow/abstract.tcl`` stops with an error
where an opening would expose a wire, via, strap or cell of any net but the
pin's own. With the rule of section Power the chip's signals pass around the
block.

3. Timing views
===============

The three macros have a typical view only, which serves every corner with
the macro derates of the functional constraints. The Liberty files are written
at the corners of the following table, each from the ASAP7 libraries of its
corner (LVT and SLVT).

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
a copy of the functional constraints without ``set_driving_cell``, made at
run time, because the model would otherwise count the slow library's BUFx2
into every arc from an input. The 4 fF output load stays.

The arcs count from the block's ``clk`` and ``ring_clk`` pins and contain the
block's clock tree, so the chip must time them with propagated clocks. With
an ideal clock the timer takes the tree off the arcs again, and the SS
clock-to-output of ``dlv_valid`` on layout run 13 then read 286 ps instead
of 651 ps. The arcs carry no derate, because the chip's own derates apply to
them, while the setup and hold values already contain the block's derates.

``make views`` compares every arc of each corner's model with the same path
timed on the netlist with that corner's SPEF (``scripts/check_model_arcs.tcl``).
The model is timed in the test top of section Checks. The netlist is timed
as its own top with the test top's clocks, zero port delays, ideal input
slew and 4 fF on each output, the functional case analysis and the reset
hold exceptions, because its SPEF read into the test top left the block's
port nets partly annotated. Setup and hold are compared with the functional
derates and clock-to-output without them, as the model carries them, and
neither with clock uncertainty. An arc fails the views where its two figures
differ by more than 2 ps or 1% of the model's figure, whichever is larger,
unless ``scripts/model_arcs.listed`` names it with its cause. The following
table gives the 1,230 port arcs of each model on layout run 33.

====== ================ ========================================= ========================
Corner Largest, listed  Three worst arcs (model, netlist)         Largest, not listed
====== ================ ========================================= ========================
SS     6.35 ps          ``upd_ready`` setup rise (62.96, 69.31),  0.74 ps, ``upd_ready``
                        ``upd_ready`` setup fall (72.75, 73.49),  setup fall
                        ``ring_out_data[5]`` late fall (516.36,
                        515.76)
TT     3.95 ps          ``upd_ready`` setup rise (26.03, 29.98),  0.69 ps, ``upd_data[22]``
                        ``upd_data[22]`` late fall (395.28,       late fall
                        394.59), ``upd_data[28]`` late fall
                        (394.07, 393.38)
FF     3.00 ps          ``upd_ready`` setup rise (8.59, 11.59),   0.82 ps, ``upd_ready``
                        ``upd_ready`` setup fall (10.66, 11.48),  setup fall
                        ``dlv_data[7]`` late rise (301.80,
                        301.27)
====== ================ ========================================= ========================

Figures are in ps. ``scripts/model_arcs.listed`` names four arcs: the setup
of ``upd_ready``, ``dlv_ready`` and ``rel_ready`` rising and of ``dlv_ready``
falling. Where they differ, their latest path passes the arc of a full adder
(FAx1) from its CON output to SN, which the router's timer keeps and the
model leaves out, as OpenSTA does on reading the library. With that arc cut,
the netlist gives the model's figure to 0.01 ps. On layout run 33 only the
``upd_ready`` setup rise exceeds the limit, at every corner, and the other
three listed arcs are within it. A chip timed in OpenSTA or from the models
therefore sees up to 6.4 ps less setup at that input than the router's
timing of the netlist. The clock pins' own arcs (pulse width, least period
and clock tree path) are listed as not compared. The reset recovery bounds
of 900 and 5,000 ps are not in the model, and the chip must apply them
itself.

The model leaves out the path exceptions given with ``-to``, which are the
bounds on the crossings between ``clk`` and ``ring_clk``. A port path that
crosses between the two clocks inside the block, such as a scan chain that
ends among the ring flops, may therefore come out tighter than in the block.
The Liberty files do not model shift or capture mode, which are timed at the
chip from the netlist, the SPEF files and the shift and capture constraints.

Each SPEF file is the extraction that the repair stage and sign-off read:
the open extractor, run in OpenROAD with the platform's rules and the cut
resistances of the platform's setRC.tcl, on the routed database. Release 1.3's
views took the router's own extraction instead, which reads about 9% more
capacitance on signal nets. The rules hold a single model, so the three files
are identical. Each is written in the session of its corner and read back
there before the model and the constraints are written.

4. Constraints
==============

The block's own constraints place every port budget at the clock arrival of
a reference register, which the sign-off command's procedures pick from the
routed tree when the file is read. The hand-off files state those delays as
numbers, so they read in any timer without those procedures. Each is made
from its mode's constraints by ``flow/handoff_sdc.tcl`` in the session of its
corner, says that it is generated, and gives in a comment the register and
the arrival that its delays count from.

The arrivals differ by up to 216 ps between SS and FF, more than half the
smallest port budget, so each corner has its own pair of files. The following
table gives the arrivals at the reference register on layout run 33, early
and late, those of layout run 31 (release 1.5), and those of release 1.3's
views of layout run 29, which came from the router's own extraction.

=========== ====================== ====================== ======================
Clock       SS                     TT                     FF
=========== ====================== ====================== ======================
clk         315.1 to 370.5 ps      246.4 to 286.9 ps      207.1 to 239.7 ps
ring_clk    252.3 to 291.1 ps      184.2 to 212.2 ps      144.7 to 167.3 ps
scan_clk    477.1 to 554.5 ps      361.9 to 417.4 ps      294.8 to 338.5 ps
clk, 1.5    313.0 to 366.6 ps      243.6 to 284.1 ps      204.0 to 237.2 ps
ring, 1.5   304.3 to 350.2 ps      219.5 to 251.9 ps      172.8 to 197.9 ps
scan, 1.5   401.4 to 469.0 ps      307.9 to 358.4 ps      254.3 to 293.8 ps
clk, 1.3    311.0 to 367.1 ps      239.6 to 280.6 ps      198.2 to 232.0 ps
ring, 1.3   313.7 to 360.4 ps      225.0 to 257.7 ps      176.0 to 201.3 ps
scan, 1.3   376.3 to 439.2 ps      286.9 to 333.2 ps      234.4 to 272.4 ps
=========== ====================== ====================== ======================

An input delay is its budget plus the late arrival for ``-max`` and plus the
early arrival for ``-min``. An output delay is its budget less the early
arrival for ``-max`` and less the late arrival for ``-min``. That is the
timing that the reference register gave, except for the reconvergence credit
on the common clock path, which a number cannot carry. The input paths
therefore time as signed off, and the output paths come out 2.7 to 38.3 ps
tighter on layout run 33. Each file ends with ``set_propagated_clock [all_clocks]``, because
its numbers count from the routed tree. Capture has the port budgets and the
clock of shift, so its files differ from the shift files only in the case
analysis on ``scan_en``. The writer reads each file back in a mode of its own
beside the signed-off one and stops with an error if a port figure gains
slack.

The repair stage of the layout times these same files, written in a session
of each corner from the routed database, at SS and FF with a hold margin of
6 ps (layout run record, section 13). The hand-off files alone therefore
meet setup and hold at every corner and mode. ``make views`` times the
routed netlist with each corner's SPEF and hand-off file alone, in a session
that sources nothing, beside the block's own constraints
(``scripts/check_handoff_timing.tcl``), and fails on a negative slack, a
missing corner or mode, or a report line that it cannot read. The following
table gives the worst slack of layout run 33, with the hand-off file and with
the block's own constraints. Register paths run from a register or macro
clock pin to anything but an output, and read the same with both files.

====== ======= ================= ================= ========= =========
Corner Mode    Port setup        Port hold         Register  Register
               hand-off / own    hand-off / own    setup     hold
====== ======= ================= ================= ========= =========
SS     func    24.4 / 24.4       43.9 / 49.3       29.7      22.5
SS     shift   5,524.6 / 5,562.8 23.3 / 26.7       9,129.7   22.5
SS     capture 5,524.6 / 5,562.8 23.3 / 26.7       9,129.7   22.5
TT     func    130.5 / 130.5     27.1 / 32.1       229.1     11.9
TT     shift   5,657.7 / 5,685.3 13.2 / 16.4       9,329.1   11.9
TT     capture 5,657.7 / 5,685.3 13.2 / 16.4       9,329.1   11.9
FF     func    179.4 / 179.4     16.6 / 18.4       308.0     6.1
FF     shift   5,735.4 / 5,754.4 6.8 / 6.9         9,408.0   6.1
FF     capture 5,735.4 / 5,754.4 6.8 / 6.9         9,408.0   6.1
====== ======= ================= ================= ========= =========

Slacks are in ps, timed by the router's timer. The own column is the worst
port path of the block's own constraints, which need not be the same path.
On release 1.3's layout the hand-off files left -0.6 ps of output hold at FF
in shift and capture. The sign-off command reads the block's own
constraints in OpenSTA and its worst hold at FF is given in the README.

5. Checks
=========

After writing the views, ``make views`` hashes its inputs again and reads the
views in fresh OpenROAD sessions. It writes the figures to
``views/run/check.rpt`` and fails unless every check of the following table
holds.

============================ ==================================================
Check                        Rule
============================ ==================================================
Inputs                       The database, DEF, GDS, constraints and scripts
                             are unchanged since the start of the run
Size and pins                The LEF's size, pin names, directions, layers,
                             sides and rectangles equal those of the routed
                             layout, read from its DEF
Supply pins                  VDD and VSS have pins on M8 and M9 and on no
                             other layer, and no obstruction lies there
Signal pins                  On M4 and M5 only, the same names in the LEF and
                             in each Liberty file
Obstructions                 Each of M1 to M7 covered but for openings of at
                             most one pitch around that layer's pins, and no
                             pin covered
Clock-to-output              Later at SS than at FF, both max and min, for
                             nine outputs of both clocks
Setup or hold                More than 1 ps apart between SS and FF for each
                             of seven inputs of both clocks
Constraints                  Each of the nine files says it is generated,
                             names no sign-off procedure, has all 24 port
                             delays of its mode as numbers, and reads with no
                             message in a timer session that refuses to
                             source any file. Each corner's session judges the
                             files of all three modes
Model arcs                   Every port arc of each corner's model within 2 ps
                             or 1% of the netlist's figure, or listed with its
                             cause, and no netlist path without a model arc
Hand-off timing              Setup and hold met at every port and register
                             path with each hand-off file alone, at every
                             corner and mode, and no port path looser than
                             with the block's own constraints
============================ ==================================================

The timing figures come from a test top that holds the block, with
propagated clocks on its clock pins, zero port delays, 4 fF on each output
and no derate. A hold figure alone can come out nearly equal at both corners
where the clock and data paths scale alike (``ring_in_valid``: 33.0 and 33.9
ps on layout run 13, with setup 56.1 and 12.5 ps), so either figure may
differ.

``make views-fails`` gives the check a set with four faults and passes only
if the check names each of them: a fast view copied from the slow one, an
abstract with one pin moved to another edge, one put on M6 and one renamed
(``tests/cases/lef_faults.py``), functional constraints at SS that still
source the sign-off procedures, and no capture constraints at TT. On layout
run 19 it failed 31 checks, and 31 on layout run 33. It then passes only if
the arc comparison rejects the SS model under the FF model's name (5 of 1,230
arcs within the limit or listed on layout run 33) and the hand-off timing
rejects a functional file at SS with the ``rel_valid`` output budget raised
by 100 ps (setup -33.66 ps at ``rel_valid``). Run with a copy of the
constraints check that reads no capture file, the check failed three items,
one for each corner's capture file.

====
Pins
====

1. South edge
=============

The four streams sit on the south edge in the packet engine's order, west to
east. Within each stream the pins run valid, data from bit 0 upwards, then
ready, each stream in a span of the edge in proportion to its pin count. The
following table gives the order and the span of each stream's pin centres
from the die's west edge in release 1.6's layout, layout run 33, at 0.96 um a
pin. The spans are those of release 1.5's layout.

===== ================= ===== ===================== ====================================
Order Stream            Pins  Span (um)             Sequence, west to east
===== ================= ===== ===================== ====================================
1     Ingress           98    18.972 to 112.092     ``in_valid``, ``in_data[0]`` to
                                                    ``in_data[95]``, ``in_ready``
2     RX_DELIV update   43    113.052 to 153.372    ``upd_valid``, ``upd_data[0]`` to
                                                    ``upd_data[40]``, ``upd_ready``
3     Delivery          98    158.172 to 251.292    ``dlv_valid``, ``dlv_data[0]`` to
                                                    ``dlv_data[95]``, ``dlv_ready``
4     Release           34    260.892 to 292.572    ``rel_valid``, ``rel_data[0]`` to
                                                    ``rel_data[31]``, ``rel_ready``
===== ================= ===== ===================== ====================================

South pins are on M5. The chip must take every pin from the LEF of release
1.6, ``pdcp_rx_reorder.lef`` of section Views, which holds these spans. The
port budgets of section Timing at
the ports of the Interface document assume the packet engine's own registers
at the other end of these wires.

2. Other edges
==============

West and east pins are on M4, between 2 and 26 um above the die's south edge,
below the bank columns. The following table gives the pins of the other edges.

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

The chip must provide the following clocks, which are asynchronous to one
another.

============ ========== ===============================================
Clock        Period     Use
============ ========== ===============================================
``clk``      0.900 ns   Core, the same clock as the packet engine's ports
``ring_clk`` 5.000 ns   Register ring
``scan_clk`` 10.000 ns  Scan shift and capture, with ``test_mode`` = 1
============ ========== ===============================================

The port budgets count from the mean clock arrival at the block's port
registers, so the chip's tree must align the packet engine's port registers
with that arrival, and the Liberty views carry the same latency in their
arcs. The following table gives the mean arrival of each clock at the
registers on its port paths, measured from the clock pin, in each mode and
corner of release 1.6's layout, layout run 33, as its release run S26
measured it.

============ ======== =========== =========== ===========
Clock        Mode     SS (ps)     TT (ps)     FF (ps)
============ ======== =========== =========== ===========
``clk``      func     343.0       266.7       223.4
``ring_clk`` func     271.4       197.7       155.9
``scan_clk`` shift    516.1       389.8       316.7
``scan_clk`` capture  516.1       389.8       316.7
============ ======== =========== =========== ===========

In shift and capture ``scan_clk`` passes the clock muxes of both domains, so
it reaches every flop through the trees of ``clk`` and ``ring_clk``. A buffer
in front of each mux's scan clock input brings the two domains' mean arrivals
together in those modes. The skew between the registers of one clock's port
paths is at most 18.7 ps for ``clk``, 49.4 ps for ``ring_clk`` and 101.3 ps
for ``scan_clk`` at any corner, against the sign-off bounds of 45, 250 and
500 ps, all at SS.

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

==============
Ingress stalls
==============

An expiry takes an entry of the release engine's run queue while two are
free, and the last free entry only while a turn flag is set, from the entry
of a run that a new or replayed PDU or a flush starts until an expiry reaches
S1 (section t-Reordering of the Specification). After each such run, one or
two expiries may take the last entry, and the next goes to the PDUs and
flushes. A backlog of expiries, such
as the one that a held delivery or update stream leaves, therefore slows new
PDUs down but does not stop them. With ``in_valid`` and every ready high,
``in_ready`` is low for at most L = 1,457 cycles in a row, provided that no
replayed PDU starts a run or a walk, no flush starts a run during the stall
and the replay queue has room. L exceeds the target of 1,024 cycles because
the release engine may have to end three runs of 64 PDUs before the PDU gets
an entry, and it meets the target where every bearer's ``limit`` is 39 or
less.
The packet engine must hold the descriptors that it produces during a stall.
The following table gives the stalls at 0.9 ns and the buffering ahead of
``in_valid`` that each needs, at one descriptor a cycle and at the 0.8 a cycle
of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 21 21

   * - Case
     - Cycles
     - Time
     - Descriptors at 1.0 a cycle
     - Descriptors at 0.8 a cycle
   * - Bound L
     - 1,457
     - 1.31 us
     - 1,457
     - 1,166
   * - Replay queue full
     - 4,817
     - 4.34 us
     - 4,817
     - 3,854
   * - Gap fillers in all 32 entries of the replay queue, while expiries wait
     - 22,513
     - 20.3 us
     - 22,513
     - 18,010

A descriptor is 96 bits, so 1,457 of them take 17,484 bytes. Each flush of a
bearer with stored PDUs that starts a run during a stall adds up to 672 cycles
(605 ns), and flushes can follow each other at the rate of the ring, so the
register software must not flush such bearers while a backlog of expiries
drains.

Stalls of up to L cycles can follow each other with a single descriptor
between them, so the buffer for a backlog is set by the rate at which the
block takes descriptors while expiries wait, not by L. That rate is at least
one descriptor every four cycles where the PDUs start no runs and do not
park, one every eight where each PDU parks once and returns as a replayed PDU,
and one in L cycles where the PDUs start runs. A backlog lasts for the hold
and then until the last waiting expiry is taken. Where no PDU accepted after
the rise starts a run, the Specification estimates the second part at
4,096 + 3P cycles, at most 16,384 with the pool full. Sized for the rate of
one descriptor in eight cycles, a packet engine that offers 0.8 a cycle needs
room for 0.8 descriptors for each cycle of the hold and (0.8 − 0.125) x
16,384 = 11,059 more, or 9,011 more where no PDU parks. Where the PDUs start
runs, the backlog can last up to the bound N = 234,711 cycles, which at 0.8 a
cycle and one descriptor in L cycles is about 188,000 descriptors. No
buffer is sized for that, and ``in_ready`` then holds the packet engine back.

====
Scan
====

1. Modes
========

``test_mode`` must change only while both resets are asserted, and
``scan_en`` only while ``scan_clk`` is stopped low (section Capture below).
``scan_clk`` must stay low while ``test_mode`` is 0. The
following table gives the test pins in each mode.

=========== ============= =========== ===================================================
Mode        ``test_mode`` ``scan_en`` Clocks and timing
=========== ============= =========== ===================================================
Functional  0             0           ``clk`` and ``ring_clk``, timed with ``func.sdc``
Shift       1             1           ``scan_clk`` at 100 MHz to both domains, reset
                                      synchronizers bypassed, macros disabled, timed
                                      with ``shift.sdc``
Capture     1             0           ``scan_clk`` at 100 MHz to both domains with the
                                      functional logic, reset synchronizers bypassed,
                                      macros enabled, timed with ``capture.sdc``
=========== ============= =========== ===================================================

Capture is also simulated by the bench run ``test_mode`` on the RTL and on
both netlists, with ``scan_clk`` at 10 ns.

2. Chains
=========

The block has eight scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge, stitched by location after placement. The
kit's scan flop has only an inverted output, so a chain inverts where its
number of flops is odd. The following table gives the chains of release
1.6's layout, layout run 33, as the scan shift of its release run S26 read
them: chain c holds count / 8 flops, plus one where c < count mod 8.

====== ====== ==============
Chain  Flops  Polarity
====== ====== ==============
0      2,406  non-inverting
1      2,406  non-inverting
2      2,406  non-inverting
3      2,406  non-inverting
4      2,406  non-inverting
5      2,406  non-inverting
6      2,406  non-inverting
7      2,405  inverting
====== ====== ==============

The 19,247 scan flops are every flop of the block except the four stages of
the two reset synchronizers. Each chain holds the core domain's flops first
and the ring domain's last.

3. Capture
==========

The capture constraints assume the following sequence on the tester. The
functional clocks may run or stop, because the clock muxes deselect them
while ``test_mode`` is 1.

1. With both resets asserted and ``scan_clk`` stopped, ``test_mode`` is set
   to 1. Both resets are then released and stay high for the whole test.
2. With ``scan_en`` at 1 the chains are loaded at up to 100 MHz.
3. ``scan_clk`` is stopped low and ``scan_en`` falls. At least one
   ``scan_clk`` period (10 ns) passes before the next edge, because
   ``scan_en`` is held by case analysis in both modes and has no timed path.
4. The stream and ring inputs are forced and a single ``scan_clk`` pulse
   captures the functional logic of both domains. Inputs change no sooner
   than a ``scan_clk`` edge and no later than their port budget after it, and
   outputs are strobed within their budget before the capture edge.
5. ``scan_clk`` is stopped low, ``scan_en`` rises with the same 10 ns
   before the next edge, and the chains are unloaded while the next pattern
   is loaded.

The single pulse clocks both sides of the register access handshake
(``u_cdc``) on one edge, through the core tree and the ring tree. The capture
constraints therefore time these crossings as ordinary paths, and the pattern
generator may observe every flop, the handshake and synchronizer flops
included. A procedure that pulses the two domains apart, or that asserts a
reset during capture, is not covered by the constraints.

=====
Power
=====

The block's supply pins are its VDD and VSS straps on M8 (horizontal) and M9
(vertical), 1.6 um wide at a 21.6 um pitch, on the layers of the chip's grid.
The chip's grid must land on them across the whole outline. Signals of the
block use M1 to M7 only, and the chip must not route signals over the block
on M8 or M9 where they would cut those straps.

The block's static drop is held within 3% of the supply on each rail, measured
from its own M8 and M9 pins, with 2.5 mW for each ``fakeram_256x64``, 3.0 mW
for each ``fakeregfile_128x64`` and 1.2 mW for each ``fakeram7_256x32`` (106.4
mW of macros for each instance). Release 1.6's release run S26 read a drop
of 0.93% on VDD and 0.87% on VSS. The chip's grid above those pins adds its own drop, so the chip's budget for the
rails must leave the block its 3%.

======
Limits
======

The block's targets stand in ``pdcp_rx_reorder.limits.toml``, which is handed
over with the views. It holds the clock periods and uncertainties, the port
budgets, the drop limit, the top routing layer, the macro power figures, the
planned cell count, the throughput goals and the outline fixed at RTL
freeze (die area at most 67,080 um2), by the names given in section
Sign-off and verification of the Specification.

=================
Known weaknesses
=================

The following points are open at this release. None is a sign-off miss, and
each is given with its figure in the README and in the chapter named.

* The macros have typical timing views only. The block's constraints give
  them a derate of 10% early and late in place of 5%, and the Liberty views
  of the block carry that margin in their setup, hold and clock-to-output
  figures at every corner. The figures at SS and FF are therefore only as
  good as that derate.
* The views handed over with release 1.0 hold no capture constraints.
  Release 1.1 times capture in the layout's repairs and at sign-off, and its
  views carry ``capture_SS.sdc``, ``capture_TT.sdc`` and ``capture_FF.sdc``.
* The hand-off constraints give the output paths 2.7 to 38.3 ps less slack
  than the block's own constraints on layout run 33 (section Constraints),
  which is on the safe side at the chip. The repair stage times these files,
  so they meet hold with 6.1 ps at FF, but a chip that adds its own margin to the outputs
  finds less room there than the block's own constraints give.
* Hold inside the block has 6.07 ps of slack at FF on layout run 33
  (sign-off run S26), kept by the repair stage's margin of 6 ps for
  a chip that times the block flat with its own clock tree, slews and
  parasitics. No such flat chip run was made. The margin rests on the note
  that flat timing read hold inside a block 4 to 6 ps worse than the block
  alone, so a flat chip timing may still find misses of up to 1 ps.
* At ``upd_ready`` the setup of the Liberty model is up to 6.4 ps (SS)
  below the router's timing of the netlist,
  because the model and OpenSTA leave out a full adder's arc from one output
  to the other (section Timing views).
* The sign-off DRC deck reads a sample of the die's 10 um windows in each
  run. On release 1.6's layout, layout run 33, the release run's draw and
  27 further seeds read 510 of the 682 windows, 403 of the 407 that hold
  standard cells, and every run passed (sign-off run record, sections 38
  and 40). Release 1.5's layout had 395 of 414 read.
* Synthesis infers no clock gate for a register whose always block resets on
  ``rst_n``, so such registers sit behind RTL clock gates instead. 124 flops
  with an enable and a reset stay on the free-running clock, in groups under
  four bits or with an enable on nearly every cycle (floorplan chapter,
  section 9). This costs clock power only.
* The bound L = 1,457 cycles on an ingress stall exceeds the target of
  1,024 cycles, and holds only where no replayed PDU starts a run or a walk,
  no flush starts a run during the stall and the replay queue has room.
  Replayed gap fillers raise it to 22,513 cycles (section Ingress stalls).
* An expiry waiting behind runs is taken within N = 234,711 cycles of the
  later of its deadline and the rise of a held stream, where its bearer is
  not busy then and no PDU of it that goes first by the Interface's
  Behaviour item waits in the block (section t-Reordering of the
  Specification). Its deadline
  compare stays sound only while the hold plus N stays below 2\ :sup:`15`
  ticks, 120.8 ms at the least, so a stream must not be held for 120.5 ms or
  more at ``TICK_PRESCALE`` = 4,096.
* L, N and the expiry figures rest on an allowance of 3 cycles a PDU for the
  release engine, not on a guaranteed share of the banks. The testbench
  measures the stall and the expiries in the whole-pool cases (testbench
  chapter, section 13), not the worst case that sets L.


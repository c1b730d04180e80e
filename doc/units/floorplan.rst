==============================================
Floorplan, power grid, scan and clock tree
==============================================

The reorder engine is laid out flat, with its 42 macros placed by script
around the data flow of the node walk. The walkers and the crossbar sit in
the centre, the 32 node macros form a U of eight banks around them, and the
bearer state and timer macros sit in the south-west, next to the ingress pins
that feed the state pipeline. Every stream port is on the south edge in the
packet engine's order. The scripts are in ``flow/`` and find every macro by
its master and the hierarchy of its instance name, so that the floorplan
follows the netlist as the RTL changes. The figures below are those of
layout run 19, the layout of release 1.1, on the synthesis of the gated RTL
with ``NUM_WALKERS`` = 7 (81,366 cells with the 42 macros). Release 1.0's
figures (layout run 14) are in the layout run record.

1. Outline
==========

The core was sized from the synthesized netlist of the RTL freeze. Standard-cell
area plus macro area was 58% of the core, and the core is 1.4 times as wide as
it is high, with the long edge south:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.58}, \qquad
   W = \sqrt{1.4\,A_{core}}, \qquad H = W / 1.4

W is rounded up to the site width (0.054 um) and H to the row height
(0.270 um). The die adds a margin of 2.16 um (40 sites, 8 rows) on every
side, which holds the pins. The outline is fixed at RTL freeze, and the
settings give the core as numbers (``core_size``). The gated netlist of
release 1.1 holds 177 um2 more cells, so it fills the same core to 58.26%. A
core sized from it would have grown the die to 67,399 um2, over the goal of
67,080 um2. The floorplan stage writes the sizes to its log and to
``floorplan/floorplan.rpt``. The following table gives the sizes.

===================================== ====================
Quantity                              Value
===================================== ====================
Standard-cell area of the netlist     12,346 um2 (12,169 um2 at RTL freeze)
Macro area (42 macros)                25,421 um2
Core                                  301.266 x 215.190 um
Die                                   305.586 x 219.510 um, 67,079 um2
Utilization at the floorplan          58.26 % (57.98 % at RTL freeze)
===================================== ====================

2. Macros
=========

2.1 Orientation
---------------

Every signal pin of the three masters lies on the west edge of its LEF view,
on M4. The script reads that edge from the view and turns a macro with MY
where its pins must face east. The macros stay upright (R0 or MY), because
their pins are on M4 and the rows run east to west. Each macro's x lies on the
site grid (0.054 um) and its y on the M4 track grid (0.048 um), where every
signal pin of the three masters meets a track, and the macro is locked. Both
grids are on the manufacturing grid. Locations round up, so that no gap
between macros comes out below its nominal width.

2.2 Banks
---------

A bank is a block of two columns of two 256x64 macros. The link macros
form the west column and are mirrored (MY), and the descriptor macros form
the east column in R0, so both pin edges face a 10 um channel that holds the
bank's arbiter and registers. Nodes 0 to 255 are in the lower macro of each
column. With 2 um halos a bank measures 47.44 x 92.00 um (92.03 um with the
rounding to tracks).

Positions are the lower-left corners of the link macros, in microns from the
die origin. The eight banks form a U around the centre, as the following table
shows.

======= ================================= ==================== ==================
Bank    Region                            Lower link macro     Upper link macro
======= ================================= ==================== ==================
0       west column, above the strip      (4.212, 32.160)      (4.212, 78.192)
1       west column, north corner         (4.212, 127.392)     (4.212, 173.424)
2       north row, west                   (52.758, 127.392)    (52.758, 173.424)
3       north row, west of the channel    (101.358, 127.392)   (101.358, 173.424)
4       north row, east of the channel    (160.812, 127.392)   (160.812, 173.424)
5       north row, east                   (209.412, 127.392)   (209.412, 173.424)
6       east column, north corner         (258.012, 127.392)   (258.012, 173.424)
7       east column, above the strip      (258.012, 32.160)    (258.012, 78.192)
======= ================================= ==================== ==================

The columns stand on a south strip of 28 um and reach the north edge of the
core. Height beyond the two banks opens a channel between them, 3.19 um on
this netlist. A smaller netlist lowers the core, and the strip then
gives way down to 20 um before the floorplan stage stops with an error. In
the north row, banks 3 and 4 flank the 12 um centre channel that brings in
``clk``, ``rst_n`` and the test pins. Spare width (2.31 um on this netlist)
is shared out on both sides of banks 2 and 5. The banks' channels lie at most
189 um of Manhattan distance from the centre of the die (banks 1 and 6).

2.3 Bearer state and timer
--------------------------

The eight regfiles and the two timer macros form five facing pairs, each with
a 10 um channel between the two pin edges for its read and write registers.
A regfile pair holds word 0 (MY, west) and word 1 (R0, east) of the bearers
of one value of ``bearer[8:7]``. The four regfile pairs form a block of two
by two, and the timer pair stands east of the lower row, as the following
table shows.

=================== ============ ==================== ====================
Pair                Row          West macro (MY)      East macro (R0)
=================== ============ ==================== ====================
regfiles 0 and 1    lower        (59.616, 32.160)     (77.976, 32.160)
regfiles 2 and 3    lower        (94.338, 32.160)     (112.698, 32.160)
timers 0 and 1      lower        (129.060, 32.160)    (147.420, 32.160)
regfiles 4 and 5    upper        (59.616, 78.192)     (77.976, 78.192)
regfiles 6 and 7    upper        (94.338, 78.192)     (112.698, 78.192)
=================== ============ ==================== ====================

The block stands on the south strip, 8 um east of the west column, and
above the ingress pins. Footprints of neighbouring pairs are 4 um apart,
which leaves rows between the macros' backs. The state pipeline and the
replay queue are placed between this block and the walkers.

3. Channels and halos
=====================

Every macro has a 2 um halo. The tap step cuts the rows 2 um around each
macro, and a hard placement blockage covers each halo, so no cell can be
placed in one. The following table gives the channels that hold logic.

========================= ========== ============ ==================================
Channel                   Width      Rows         Logic
========================= ========== ============ ==================================
bank channel              10 um      6 um         bank arbiter and registers
state pair channel        10 um      6 um         regfile and timer registers
centre channel            12 um      12 um        clock, reset and test inputs
state corridor            8 um       8 um         between the west column and the
                                                  state block
south strip               28 um      28 um        ingress, ring node, output queues
stacked macros            4 um       none         two halos
========================= ========== ============ ==================================

4. Pins
=======

Signal pins are on M5 on the south and north edges and on M4 on the west and
east edges. The four streams share the south edge from 10 um to 10 um short
of the east corner, each in a span that follows its pin count (1.046 um a
pin), and each stream's pins are in order: valid, data from bit 0 up, ready.
The following table gives the sides and spans on this outline.

============================================================= ======= ================== =====
Ports                                                         Edge    Span (um)          Pins
============================================================= ======= ================== =====
``in_valid``, ``in_data``, ``in_ready``                       south   10.00 to 112.52    98
``upd_valid``, ``upd_data``, ``upd_ready``                    south   112.52 to 157.50   43
``dlv_valid``, ``dlv_data``, ``dlv_ready``                    south   157.50 to 260.02   98
``rel_valid``, ``rel_data``, ``rel_ready``                    south   260.02 to 295.59   34
``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_in``      west    2.00 to 26.00      19
``ring_out_*``, ``scan_out``                                  east    2.00 to 26.00      17
``clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``  north   centre, 10 wide    5
============================================================= ======= ================== =====

Pins keep at least 90% of their span's pitch between them, so the streams'
wires leave the edge at about the pitch of the bus. Both side spans lie in
the south strip, where the ring node is placed.

5. Power grid
=============

The grid has rails on M1 and M2 along the rows, straps on M5 to M7, and
straps on M8 and M9 that are the block's supply pins for the chip's grid. Every
strap layer carries VDD and VSS in turn at half its pitch. The following table
gives the straps.

======= ============ ========= ========= ========= ===================
Layer   Direction    Width     Pitch     Offset    Tracks taken
======= ============ ========= ========= ========= ===================
M1, M2  horizontal   0.018     0.540     rails     rails only
M5      vertical     0.120     4.32      0.30      11 %
M6      horizontal   0.288     8.64      0.50      9 %
M7      vertical     0.544     5.4       1.00      20 %
M8      horizontal   1.600     21.6      2.00      pins
M9      vertical     1.600     21.6      4.00      pins
======= ============ ========= ========= ========= ===================

The macros' supply stripes run east to west on M4 across each macro, every
0.768 um. The M5 straps run over the macros, and a macro grid drops vias from
each strap to every stripe that it crosses. At a pitch of 4.32 um with the two
nets 2.16 um apart, any span of 8.36 um (the narrowest macro) is crossed by at
least one VDD and one VSS strap, and a 256x64 macro by three or four of each.
The bearer-state regfiles have a grid of their own, because they draw the most
current for their area, about 13 mA each over 8.36 x 33.6 um. The eight took 73
mW in the power analysis of sign-off run S3. Their grid sets M5 straps of 0.12
um at a pitch of 1.08 um over each of them, with vias down to every M4 stripe
and up to every M6 strap that crosses them. It has no halo, so the rails of the
rows beside them keep the core's M5 straps (with a halo of 2 um the rails at
its edge lost their vias). Sign-off run S3, on the first grid with M7 at a
pitch of 10.8 um and no regfile grid, read 3.05% of drop on VSS at these
regfiles. A drop analysis of that layout was then run with only the grid
rebuilt, one variant at a time, with the instance powers and supply points of a
later sign-off drop run of the same netlist, which read 3.01% where S3 read
3.05%. The grid takes the last variant. The analysis gave the figures of the
following table.

=============================================== ============
Grid variant on the S3 layout                   VSS drop
=============================================== ============
first grid                                      3.01 %
M5 at 2.16 um                                   2.47 %
M6 at 4.32 um                                   2.19 %
M6 straps twice as wide                         2.60 %
M7 at 5.4 um                                    2.26 %
regfile grid alone                              2.51 %
regfile grid and M6 at 4.32 um                  1.92 %
regfile grid and M7 at 5.4 um                   1.70 %
=============================================== ============

The vias between M6 and M7 have a cut pitch of 0.078 um and those between M8
and M9 of 0.114 um, because the default arrays break the cut spacing and the
wire rules there. M8 and M9 get the extraction rules' resistance (8.4e-3 and
8.9e-3 per um) for the flow's own drop analysis.

At the placement stage the flow's static analysis takes the macro powers of
the specification's drop analysis (2.5 mW for each 256x64, 3 mW for each
regfile, 1.2 mW for each timer macro, 106 mW in all) and the estimated cell
power, 118 mW in all. Fed along the M9 pins at 0.63 V, the worst drop on
layout run 13 is 1.00% on VDD and 1.35% on VSS, against the limit of 3% per
rail. This is an estimate on the typical macro view and default switching
activity, and it missed the hot spot. The sign-off analysis, on the
workload's activity, gives each regfile 9.1 mW rather than 3 mW. The sign-off
figure comes from the workload's activity on the final layout.

6. Scan
=======

After the floorplan every functional flop is swapped for the kit's scan flop
of the same drive (``SDFHx1`` to ``SDFHx3``, LVT), with SE on ``scan_en``.
The two flops of each reset synchronizer keep their asynchronous cells and
stay off the chains, because no scan flop has an asynchronous reset. The
netlist of release 1.6 has 19,247 scan flops and four kept flops.

The chains are stitched after a first global placement. The flops are ordered
along a serpentine of horizontal bands about six flop pitches high, and the
sequence is cut into eight runs that differ by one flop at most (2,405 or
2,406 flops on release 1.6's layout), so each chain covers a compact strip of the die. Within a chain the
core domain's flops come first and the ring domain's last, so that a chain
steps between the two clock trees once at most. Chain c runs from ``scan_in[c]``
to ``scan_out[c]``, and the tie cell of each ``scan_out`` bit is removed. A
chain never ends on the first stage of a synchronizer, which trades places with
its predecessor. The scan flop has only an inverted output, so the chains
invert. ``scan_en`` gets a buffer tree from the repair, with a fanout of 32 at
most.

Every scan input hangs straight on the QN net of the flop before it, beside
the functional loads, and no scan buffer is added. Each ``scan_out`` has a
buffer of its own next to its pin (``scan_out_buffer_C``, ``BUFx2``), which
the chain's last flop feeds, and the ``scan_out`` nets are marked dont_touch,
so that each port keeps its buffer and a net of its own name. The netlist
writer would otherwise write the port as an assign statement. The repair
buffers a link only where its length, slew or hold asks for it, and may move
a scan input into the buffer tree of its flop's QN net. Every flop records
its chain and its place in the chain as properties of its instance
(``scan_chain``, ``scan_index``), because the wires then no longer tell
which flop comes before which.

Once the clock tree is built, each chain is stitched again in the same flops
and domain order, leaf group by leaf group of the tree. The groups follow the
tree depth first from the clock mux, so that neighbouring groups hang under
one branch as far down as the tree allows and share most of their clock
path. The restitch reads the chains from the records, and moves only the
scan inputs and the port buffers' inputs, each straight onto the QN net of
its new predecessor, so no functional pin moves. Repeaters of the old links
that are left without loads are removed, and so are those that fed only
them. The following table gives the scan cells of release 1.6's layout,
layout run 33, counted by ``make scan-links`` on the final layout.

.. include:: scan_links.rst

18,746 of the 19,247 scan inputs hang straight on a QN net. 139 repair
buffers sit on links alone, for length and slew where a chain steps between
leaf groups across its strip, and 129 hold buffers. The cells that a link
shares with logic are the QN nets' own fanout buffers and inverter pairs,
which the scan input joined in the repair.

7. Placement
============

The placement stage runs a global placement for the stitch, then a
timing-driven global placement with the functional constraints, a buffer at
every switching port, electrical repair, setup repair on the legal placement
with ideal clocks, and detailed placement. The following table gives the
results of layout run 29 at the SS corner.

================================== ==================
Figure                             Value
================================== ==================
Cells after repair (no taps)       91,415
Cell area (cells and taps)         14,673 and 414 um2
Utilization (cells, taps, macros)  62 %
Setup WNS / TNS                    +52.4 ps / 0 ps
Hold WNS, ideal clocks             -7.3 ps
SLVT share of cells                11.7 %
Tightest routing area              114 % of easy fill, none of the die over 100 %
Run time, floorplan to placement   30 s wall on 8 threads, 1.8 GB
================================== ==================

The worst path of each unit is in ``place/placed.units.rpt``. The worst are
the walkers' node request mask (+52.4 ps), the delivery queue's free-space
count (+72.0 ps), the release queue's (+80.8 ps) and the register block's
event counters (+87.0 ps). Every unit meets setup, so hold is left to the
clock tree stage.

8. Clock tree
=============

Each clock port gets its own tree below its clock mux: the core tree from
``clk`` and the ring tree from ``ring_clk``. In shift and capture ``scan_clk``
passes both muxes and uses the same trees. The core tree is built to the plan
of the specification (chapter Clock tree) by ``flow/clock_plan.tcl``, which
finds the mux, the gates and their registers by query. Every register group
gets a leaf buffer, each gate or stand-in buffer drives up to three leaf
buffers, a cluster buffer drives the group drivers of its part of a grid
cell, and a placed root, centre and four branch buffers feed the taps. On
layout run 29, 158 of the 499 core gates were copied into 591 copies (1,090
core gates), and the core tree holds 1,795 buffers: 1,458 leaves, 64
stand-ins, 172 clusters, 71 delay cells, 24 taps, the root, the centre and
four branches. The tree builder builds only the ring tree, from LVT buffers
(``BUFx4`` to ``BUFx12``, with a ``BUFx12`` root) and no inverters, for a skew
of 30 ps and a register clock slew of 50 ps at SS. Clock wires of the
registers are estimated on M5 (19 ohm/um). The trunk nets (69 on layout run
29) are routed on M6 and M7 with a rule of double width and double spacing.
The tree builder may not copy the clock muxes, so that each domain keeps the
one mux where the scan clock balance and the scan restitch start.

The 48 node and regfile macro clock pins hang behind clock gates of their
own (section 9), each with a leaf buffer of its own, and the two timer macro
clock pins behind stand-in and leaf buffers. ``make clock-arrivals`` reads
the latest rising arrival of ``clk`` at every macro clock pin and every
register of ``clk``, one corner a session, with the hand-off SPEF and
constraints of that corner. The following table gives the result on layout
run 29.

.. include:: clock_arrivals.rst

In shift and capture ``scan_clk`` passes both muxes, and the two domains are
one clock. The ring tree holds a hundredth of the core's sinks, and
``scan_clk`` reaches the two muxes over different wires, so the ring
registers arrived far from the core registers, and every path across the
domains needed hold cells. Once the tree is built, the stage times shift at
SS and puts buffers (``scan_delayN``, ``BUFx4``) in front of the scan clock
input of the earlier domain's mux until the two means lie within 15 ps.
They sit where only ``scan_clk`` passes, so functional timing keeps its tree
as built. Layout run 29 took two buffers at the core mux, and its means in
shift are 439.0 ps at the core and 436.8 ps at the ring (SS).

Once the tree is built, the chains are stitched again by leaf group (section
6), and both modes are read afresh, so that the port budgets count from the
registers' mean clock arrival. Shift mode gets its own scenes at SS and FF, so
the repair sees the scan paths with the tree that ``scan_clk`` drives. Setup
and then hold are repaired in all six scenes (capture has its own at SS and
FF), with 5 ps of hold margin. Hold repair pads only the ends under the
margin. The following table gives the results.

================================== ==================
Figure                             Value
================================== ==================
Core tree latest register, SS      388.2 ps
Ring tree latency and skew         165.0 to 168.5 ps, 3.5 ps
Core clock tree buffers            1,795
Core clock gates                   1,090
Hold buffers                       1,064
Setup WNS, func, SS                +26.7 ps
Hold WNS, all modes, FF            +5.1 ps
Utilization                        63 %
Run time                           111 s wall, 8.2 GB
================================== ==================

The figures are those of layout run 29, on the placement's estimates, with
the core's latest register read by the flow's timer at SS and the ring tree's
latencies at the tree builder's own corner. Layout run 19 built 2,869 core
tree buffers, 12 to 17 cells deep, behind which the replay entries' gates
carried subtrees of five or six levels (layout run record, section 10).

9. Clock gating
===============

Every register group with a common enable, and every node and regfile macro
clock, is clocked through an ``ICGx1_ASAP7_75t_L`` gate, which hangs on a
leaf of its domain's tree and takes ``scan_en`` as its test enable. The gates are the RTL's own
``clock_gate`` wrappers and those that synthesis adds for groups of four bits
or more outside them (chapter Constraints and synthesis, section 6).
``make clock-gating`` traces the clock pin of every flop of the final netlist
back through the tree's buffers and inverters, and through the clock mux on
its functional input, to the first gate or clock port. The following table
gives the result on layout run 19, with release 1.0's layout run 14 beside
it.

=================================== =============== ===============
Figure                              Run 14          Run 19
=================================== =============== ===============
Flops                               19,168          19,168, all functional
Clock gates (RTL, inferred)         415 (203, 212)  531 (319, 212)
Gates in front of macros            none            48
Flops behind RTL wrappers           15,958          16,796
Flops behind inferred gates         1,374           1,374
Ungated flops                       1,836           998
Ungated register groups             145             118
Gated share                         90.4 %          94.8 %
Macro clock pins behind a gate      none of 50      48 of 50
=================================== =============== ===============

On layout run 29 the check reads the same share, 94.8% (18,170 of 19,169
flops), and 48 of 50 macro clock pins gated, behind 1,122 gates. 591 of them
are copies that the clock plan made by location, which carry no wrapper's
name, so the check counts them with the inferred gates (803 inferred, 319
RTL). Every core gate drives the leaf buffers of its flops or of one macro
clock pin, every ring gate its flops, and each sits straight on the tree of
``clk`` or ``ring_clk``, so the tree has one gate level. No flop is clocked by
``scan_clk`` alone. The scan logic adds no flop of its own, because its scan
port buffers are combinational. They are counted in section 12.

The check passes when at least 85% of the functional flops sit behind a
gate. On release 1.0's netlist the inferred gates and the walker contexts'
data gates each carried the share over that bar.

Synthesis infers no gate for a register whose always block resets on
``rst_n`` (``if (!rst_n) ... else if (enable)``). It takes the reset for a
synchronous reset and the enable behind it for a multiplexer, and it does the
same when the reset is gated into the data. Every such group of four bits or
more is therefore clocked through an RTL ``clock_gate`` whose enable is the
group's own enable or the reset (``enable || !rst_n``), so the gate is open
for the synchronous reset. The registers behind it keep their reset, and
their function is unchanged cycle for cycle. The following table gives the
groups that were moved behind such gates, 838 flops under 68 gates.

==================================== ======= ======= ========================================
Register group                       Flops   Gates   Gate enable
==================================== ======= ======= ========================================
register block, event counters       224     7       counter's event
register block, global registers     145     1       register write
register block, statistics maximum   14      1       either maximum grows
walker contexts' ``phase``           140     28      next phase differs
walkers' ``desc_pending``            28      7       job taken or descriptor issued
crossbar priority masks              72      8       grant at the bank
replay entry flags                   96      1       push, resolve, set, clear, pick or drop
allocator ``fresh_next``             13      1       fresh node pushed
allocator queue pointers             8       2       queue write, allocation
allocator ``free_priority``          8       1       free source ready
allocator bank flags, pop pointer    19      1       pop issued or returned, hold to list
release slot flags                   16      4       slot event
timer tick                           16      1       tick step
timer scan pointers                  16      2       scan read or rewind
timer init count                     9       1       init busy
state pipeline ``init_row``          8       1       clearing
crossing ``settle_count``            6       1       not settled
==================================== ======= ======= ========================================

The ungated flops of layout run 19 are of the kinds of the following table,
by the register form that synthesis gives each flop in its name
(``$_DFF_P_``, ``$_SDFF_``, ``$_SDFFE_``, ``$_DFFE_``).

=========================== ======= ===================================================
Register form               Flops   Register groups (largest)
=========================== ======= ===================================================
enable and reset            124     under four bits a group: walker ``issue_pointer``,
                                    ``node_req_tag`` (two constant bits),
                                    ``node_req_valid``, ``end_valid``,
                                    ``free_valid``, crossbar ``blocked_cycles``,
                                    release contexts' ``phase`` (3 bits), queue and
                                    slot pointers, valid bits; on nearly every cycle:
                                    timer ``since_scan`` (8)
reset, no enable            525     walker contexts' ``writes_open`` (112), the
                                    register block's statistics pipeline, valid bits
                                    of the banks and the stages, credits, prescaler
no enable, no reset         313     the state pipeline's ``deadline_by_select`` (128),
                                    the banks' access and response registers (160),
                                    the ring node's input data
enable, under four bits     32      walkers' ``end_context`` and ``free_context``,
                                    release engine's ``done_context``, two single bits
reset synchronizers         4       the two stages of each ``reset_sync``
=========================== ======= ===================================================

Each node macro's clock is gated by its chip enable, which already carries
the access (``ce`` is low under ``scan_en``), and each regfile's read and
write clocks by ``ren`` and ``wen``, through gates of their own in the
macro wrappers. The enables come from registers of the same clock and are
timed at SS against the gate's own clock arrival. Because the fake macros
load their outputs only on an enabled edge, no cycle changes, and the bench
figures and bank access times equal release 1.0's. The two timer macros stay
on the free clock, because their ``ce`` is also the scan's read of the next
deadline and was high on every cycle of the workload run (section 14.2).

10. Routing
===========

The route stage reads both modes again, routes globally on M2 to M7 (clocks
on M4 to M7), repairs setup on the few failing cells and then hold on the
global routes, and legalizes. Fill and decap cells go into every gap, in the
flavour of the row's implant, before detailed routing, so that the router's
wires respect them. Detailed routing stays on M2 to M7, which leaves M8 and
M9 to the supply pins. The stage then writes the extraction as SPEF and reads
it back, because the extraction reaches the timer only that way. Before
layout run 12 its reports kept the global routes' estimates. On layout run 19
the wire is 1,340 mm long, 124,086 um of it on M7, and no signal wire lies
above M7. The following table gives the other figures of that run.

================================== ==================
Figure                             Value
================================== ==================
Router violations                  0
Setup WNS, func, SS                +0.5 ps
Hold WNS, all modes, FF            -5.8 ps
Hold buffers added                 702
Vias                               1,420,294
Run time                           101 s wall, 7.7 GB
================================== ==================

11. ECO
=======

The eco stage reads the routed database and its extraction and times every
scene. Where setup is under 12 ps, hold under 8 ps, or a slew or capacitance
limit is broken, it repairs the routed layout in place: fill out, incremental
global route, repair, legalisation with every unchanged cell locked, the
wires of every net on a new, resized or moved cell taken up, detailed route,
fill back, and the extraction timed again. Otherwise it passes the layout on
unchanged. The margins stand above what the flow reads, because sign-off read
setup 3.7 ps lower on layout run 14, and hold 4.4 ps lower on layout runs 16
and 18, at a timer macro input and at a scan input. On layout run 19 the
stage found 20 setup endpoints under the margin and repaired hold at the ends
under 8 ps. The following table gives the result.

================================== ==================
Figure                             Value
================================== ==================
Setup repair                       78 resizes
Hold buffers added                 286
Nets routed again                  835
Router violations                  0
Setup WNS, func, SS                +8.9 ps
Hold WNS, all modes, FF            +8.1 ps
Cell area (no taps or fill)        15,443 um2
Run time                           50 s wall, 8.8 GB
================================== ==================

The setup repair left the worst endpoint at +8.9 ps, under its margin
(``RSZ-0062``), which sign-off judges against zero. ``make hold-buffers``
(``scripts/hold_buffers.py``) counts the hold buffers of the final layout by
the stage that inserted them, from the stage logs, and by the mode, corner
and kind of endpoint where each chain of them binds, from the ECO stage's
endpoint slacks. It fails on a missing log and on logs that disagree with
the layout. The following tables give layout run 19, by stage, by mode and
endpoint kind, and for the twelve endpoint register groups that take most.

.. include:: hold_buffers.rst

Every chain binds at FF. A data input binds in shift rather than in func
where the shift tree reaches the two registers a little differently, and the
two modes share the paths. The largest groups are the state pipeline's
stage registers behind their clock gates, the ingress registers of
``in_data``, whose clock arrives about 40 ps after the mean arrival that the
port budgets count from, and the paths across the domains in shift and
capture.
The node macros' inputs need 50 ps of hold, which the write data and address
registers reach only through buffers. Release 1.0 had 9,201 hold buffers,
6,338 of them added by the route and ECO stages, where the hold repair also
padded ends that met the margin narrowly.

The final stage writes the repaired layout as ``final/final.def``,
``final/final.odb`` and ``final/final.v``, and KLayout merges the cell GDS into
``final/final.gds``. The macros have no GDS in the kit and stay empty cells
there. The whole flow, from the netlist to the GDS, takes about 12 minutes on
eight threads.

12. Cell composition
====================

The final layout holds the synthesized cells and macros, and the cells that
each layout stage adds. Every component of the final DEF is put in exactly one
class by its instance name. A synthesized cell keeps the name that synthesis
gave it, and each stage names its own cells (``scan_out_buffer_C``,
``inputN`` and ``outputN``, ``clkbuf_*``, ``scan_delayN``, ``holdN``,
``rebufferN``, ``fanoutN``, ``load_slewN``, ``wireN``, ``remapN``, ``TAP_*``,
``PHY_EDGE_*``, ``FILLER_*``). The class of scan buffers stays in the table,
empty, for comparison with release 1.0. A tie
cell that the placement splits off for each tied input is named after its
load. Areas are those of the LEF views.

The table is generated by ``make cell-classes`` (``scripts/cell_classes.py``),
which fails when an instance falls in no class or the classes do not add up to
the DEF's component count. The following table gives the cells of layout run
19 by class (final DEF sha256 366150e0bb52).

.. include:: cell_classes.rst

The 100,089 standard cells without taps, fill and decap hold 15,443 um2,
where release 1.0's 123,376 held 17,079 um2. Placement adds the port buffers
and the tie cells, and repairs slew, fanout and setup with buffers and
remapped logic, but no scan buffer. The clock tree stage adds 2,963 clock
buffers and two scan clock delay buffers. Hold takes 3,405 buffers (section
11). The functional cells take 13,622 um2 where synthesis gave 12,346 um2,
because every flop became a scan flop and the repair resized cells in place.

13. Checks
==========

``make check-floorplan`` holds the placed layout and the settings to the
targets of this document: 58% in the settings and 58% within half a point at
the floorplan, the 2 um halos with no cell inside, upright macros on the grid
with their pin edges facing a partner across a channel, pin sides and the
south order, no signal pin or wire above M7, and eight chains, each traced
from port to port, balanced within one flop, with ``scan_en`` buffered. Every
scan input and every ``scan_out`` port buffer must be reached from the QN of
a scan flop, or from ``scan_in``, through repeaters alone and an even number
of inverters, so that no link passes logic and no chain changes its
polarity. ``make scan-links`` holds the final layout to the same rule and
counts the cells on the links, and ``make scan-shift`` shifts a pattern
through every chain of the final netlist. ``make clock-gating`` holds the
final netlist to the gated share of section 9, and fails on a clock path
through any cell that is no repeater, gate or clock mux, on a gate below
another gate, and on any line of the netlist that it cannot parse.

``make check-floorplan-fails`` puts the faults of
``tests/cases/floorplan_faults.tcl`` into a copy of the placed layout (a cell
in a halo, a macro turned MX, two south pins swapped, one chain cut and one
link through an inverter) and passes only if the check rejects it, with the
inverted link named. ``make scan-links-fails`` passes only if the link count
rejects the same copy for the cut chain and the inverted link. ``make
clock-gating-fails`` passes only if the gating check rejects
``tests/cases/clock_ungated.v``, whose four flops hang on the tree without a
gate, for its share, and ``tests/cases/clock_unparsed.v``, which holds an
assign statement, as a line it cannot parse. ``make cell-classes-fails``
passes only if the class check rejects ``tests/cases/cell_classes_stray.def``,
which holds a buffer named by no stage. ``make hold-buffers-fails`` passes
only if the hold count fails without the placement stage's log and with a
log that disagrees with the layout.

14. Power
=========

The power of release 1.1 is that of sign-off run S9 on layout run 19, and
release 1.0's that of sign-off run S8 on layout run 14. The sign-off command
simulates the workload run (``+test=workload +seed=1``) on the final netlist
at 0.9 ns, annotates every pin with its activity, and times power at TT with
the extraction. It adds the figure of the limits file to each macro (2.5 mW a
node macro, 3.0 mW a regfile and 1.2 mW a timer macro), because the macros'
Liberty views hold little more than a clock pin. S9 reports 154.95 mW, and S8
reported 286.37 mW.

14.1 Power by group
-------------------

``make power-table`` (``scripts/power_table.py``) groups the run's instances
by the cell classes of section 12, splits the functional cells by master into
scan flops, clock gates and logic, and adds the macro figures. It fails on a
missing file, a row that it cannot parse, an instance of no group and a total
more than 0.05 mW from the run's ``power_mw``. Logic holds the tie cells, the
remapped logic, the four reset synchronizer flops, the scan port buffers and
the clock select buffers. A clock gate in front of a macro is a clock gate,
and the scan clock delay buffers count with the clock tree. The following
table gives the power of S9 by group.

.. include:: power_table.rst

The following table compares the groups of the two releases.

========================================= ============ ============ ============
Group                                     S8 (mW)      S9 (mW)      Change (mW)
========================================= ============ ============ ============
fakeram_256x64 (node banks)               99.85        7.24         -92.61
fakeregfile_128x64 (bearer state)         48.98        11.99        -36.99
fakeram7_256x32 (timers, configuration)   6.24         6.24         0.00
scan flops                                8.44         7.59         -0.85
clock tree buffers                        7.53         7.60         +0.07
logic                                     4.11         4.02         -0.09
repair and port buffers                   3.19         3.15         -0.04
hold buffers                              0.71         0.25         -0.46
scan buffers                              0.49         0.00         -0.49
clock gates                               0.41         0.47         +0.06
macro figures                             106.40       106.40       0.00
total                                     286.37       154.95       -131.42
========================================= ============ ============ ============

The gated macro clocks take 129.6 mW off the macros, as section 14.3
expected, and the scan flops lose 0.85 mW with the gates of the registers that
have an enable and a reset. ``make power-table-fails`` passes only if the
script rejects the four cases of ``tests/cases/power_*.tsv``: a hold buffer
on an inverter master, a leakage that is no number, a total 1 mW off the
report and a missing file.

14.2 Macro access rates
-----------------------

``make access-rates`` builds the testbench in Verilator with the options of
the bench runs and ``tb/access_monitor.sv``, which is bound into the three
macro wrappers. The monitor counts the enables on the wrapper's ``clk``,
which stays the core clock when a gate is placed in front of the macro. A
node or timer macro reads when ``ce`` is high and ``we`` low and writes when
both are high. A regfile's read port and write port are counted apart on
``ren`` and ``wen``. The window starts at the first edge of ``clk`` after
``rst_n`` rises (35.55 ns) and ends at the last edge of the run (24,202.35
ns), 26,853 cycles. The following table gives the mean rate of each macro
kind, per 1,000 cycles of ``clk``, with the range over its macros.

=================== ====== ======================= ======================= ===================
Macro               Count  Reads per 1,000         Writes per 1,000        Enabled per 1,000
=================== ====== ======================= ======================= ===================
link, low           8      19.3 (18.7 to 20.3)     28.8 (28.2 to 29.8)     48.2 (46.9 to 50.1)
link, high          8      14.9 (14.6 to 15.3)     22.9 (22.6 to 23.4)     37.9 (37.2 to 38.7)
descriptor, low     8      11.6 (11.3 to 12.0)     11.6 (11.3 to 12.0)     23.2 (22.6 to 24.0)
descriptor, high    8      9.0 (8.8 to 9.3)        9.0 (8.8 to 9.3)        18.0 (17.6 to 18.6)
regfile read port   8      224.7 (219.8 to 231.3)  none                    224.7
regfile write port  8      none                    228.1 (223.3 to 234.2)  228.1
timer               2      934.9 (933.5 to 936.2)  65.2 (63.8 to 66.5)     1,000.0
=================== ====== ======================= ======================= ===================

The timer macros are enabled on every cycle of the window. Their ``ce`` is
also the scan's read of the next deadline, which falls only while an expiry
waits or the expiry queue holds entries, and neither kept it low on any
cycle of this run.

The script compares each count with the activity of the enable pin in the
sign-off run's own simulation. That file gives the probability of ``ce_in``,
``ren_in`` and ``wen_in`` being high over the whole simulation, 24,202.687 ns
or 26,891.9 cycles, of which ``rst_n`` is low for 38.9. The probability times
that length is the sign-off count of enabled cycles. It equals the measured
count for every node macro and every regfile read port. It exceeds the
measured count by 38 or 39 cycles for every regfile write port and timer
macro, because their enables are high while ``rst_n`` is low (the state
pipeline's row clear and the timer's initialization start in reset) and the
monitor counts from reset release. The following table gives every macro
port.

.. include:: access_rates.rst

14.3 Gated macro clocks
-----------------------

When each macro clock is placed behind a clock gate enabled by its own
access, a clock pin sees one rising and one falling edge only in an enabled
cycle. A node macro's gate takes ``ce``, and the read and write clocks of a
regfile take ``ren`` and ``wen`` through gates of their own. The timer macros
stay on the free-running clock, because their ``ce`` is high on every cycle.
The gated power of a clock pin is its 2.99 mW times the enabled share of
cycles. The following table gives the expected clock-pin power of the
measured rates.

=================== ====== ============== ============== ==============
Clock pins          Count  Now (mW)       Gated (mW)     Saving (mW)
=================== ====== ============== ============== ==============
node macros         32     95.64          3.04           92.60
regfile read        8      23.91          5.37           18.54
regfile write       8      23.91          5.45           18.46
timer macros        2      5.98           5.98           0.00
total               50     149.44         19.84          129.60
=================== ====== ============== ============== ==============

The node macros would fall from 99.85 to 7.25 mW and the regfiles from 48.98
to 11.98 mW, and the run's ``power_mw`` from 286.37 to about 156.8 mW. The 48
added gates draw about 0.05 mW at the 1.0 uW that each of release 1.0's 415
gates drew. The macro figures of the limits file (106.40 mW) are constants and
do not change. Sign-off run S9 measured the node macros at 7.24 mW, the
regfiles at 11.99 mW and the whole block at 154.95 mW.

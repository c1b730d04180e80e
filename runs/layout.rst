=====================================
Layout runs on the trial netlists
=====================================

These runs take the RTL of the first complete top level through synthesis and
the layout stages, with ``constraints/func.sdc`` and, from the clock tree on,
``constraints/shift.sdc`` as well. Runs 1 to 7 use netlists of the same RTL
and synthesis script at medium effort in a scratch folder, and run 8 the
project's own synthesis at high effort. Placement slacks are with ideal clocks
and estimated wires at SS. Later slacks are with the built tree, and after
routing with the flow's own extraction.

1. Runs
=======

The following table gives the runs in order. WNS is setup at SS and hold the
worst of FF in both modes; area is the cell area without taps and fill.

===== ======== ======= ========== ======== ======== ======== ======== =========== =======
Run   Walkers  Cells   Stage      WNS      TNS      Hold     Area     Routing     DRC
===== ======== ======= ========== ======== ======== ======== ======== =========== =======
1     8        93,802  placed     +57.5    0        -10.9    16,104   117 %       --
2     8        93,802  placed     +49.0    0        -4.9     16,124   111 %       --
3     6        79,479  placed     +41.7    0        -8.0     14,090   111 %       --
4     8        93,802  tree       +14.3    0        +15.0    18,141   --          --
5     8        93,802  tree       +38.3    0        +6.4     16,771   --          --
6     8        93,802  routed     stopped  --       --       --       --          DRT-0073
7     8        93,802  routed     +5.4     0        +8.0     17,154   --          0
8     8        87,725  routed     +7.5     0        +5.1     16,750   116 %       0
===== ======== ======= ========== ======== ======== ======== ======== =========== =======

Slacks are in ps and areas in um2. The routing figure is the fullest gcell of
the placement stage's trial global route, in percent of what detailed routing
fills with ease. In every run at most 1% of the die was above 100%.

2. Placement
============

Run 1 placed eight walkers at 57.92% utilization and met setup with 57.5 ps to
spare. The worst paths were logic-bound, the deadline sum of the state
pipeline (662 ps of logic, 37 ps of wire) and the walkers' ``job_ready`` from
the crossbar's return tag (592 ps of logic, 87 ps of wire over 87 um)::

    g_walker[3].u_walker.job_ready   u_xbar.g_return[3].held_tag[0]   57.5 ps
    u_state.deadline_by_select[0]    u_timer.tick[0]                  57.5 ps

The picture showed each unit's registers where the data flow puts them. The
crossbar sits under banks 3 and 4, the walkers fill the centre, and the
delivery and release queues lie at their pins. The update queue sits about
60 um west of its pins, under bank 0. It meets timing there, and every port
path keeps at least 87 ps. Two groups of state registers spread far from the
state block: 539 replay queue entries filled the channel of bank 2, and the
512 busy bits the strip under bank 7. Both are storage read through a wide
multiplexer, and the worst paths from them keep 116 ps (busy bits) and 293 ps
(replay entries), so nothing was changed for them.

The output ports were driven straight by their registers. The sign-off's
electrical check wants a buffer at every switching port, so run 2 added
``buffer_ports`` before the electrical repair (112 inputs, 190 outputs). Setup
kept 49.0 ps, and the SLVT share fell from 12.4% to 9.0% of cells.

Run 3 took six walkers (79,479 cells). The core shrank to 299.808 x
214.380 um, with 2.38 um left between the bank columns and 1.58 um of spare
width in the north row, and setup kept 41.7 ps. The floorplan check then lost
two chains (677 and 1,423 flops traced of 2,336): the setup repair had moved
the scan inputs of two flops behind inverters of the logic, among them a
``CKINVDCx16`` that the trace did not take for a repeater. The chains were
whole. The check now follows any stateless cell of one input and one output.

3. Clock tree
=============

Run 4 built the tree and repaired hold with a margin of 15 ps. The repair found
14,253 endpoints below the margin and inserted 19,793 hold buffers, and the
utilization rose to 65%. Of the endpoints under 15 ps before the repair,
13,234 were scan inputs and 741 data inputs::

    SI 13234 below 15 ps, 3934 below 0
    D    741 below 15 ps,   94 below 0

Neighbours in a chain had been ordered by location, so most of them hung on
different leaves of the tree and shared little of their clock path, and the
5% derates on the rest made the misses (median -3.6 ps, worst -21.8 ps). The
shift mode also showed a miss of 72 ps where a chain stepped from the ring
tree, about 180 ps earlier, to the core tree. Three changes followed: a hold margin
of 5 ps, the ring domain's flops at the end of each chain, and a second stitch
after the tree, leaf group by leaf group. The following table gives the
effect. The first row is run 4's placement and the other two run 5's.

=============================== ============= ============ ===========
Tree run                        Hold ends     Hold buffers Utilization
=============================== ============= ============ ===========
margin 15 ps, chains by place   14,253        19,793       65 %
margin 5 ps, chains by place    7,969         14,370       65 %
margin 5 ps, chains by leaf     1,313         3,475        63 %
=============================== ============= ============ ===========

The macros' clock pins stayed on the tree. Their arrivals lay within 15 ps of
the registers' mean, so they were not taken off and joined to leaves.

4. Routing
==========

Run 6 stopped at detailed routing with DRT-0073: 3,054 macro pins had no
access point, because they lay on no M4 track. The macros had been placed on
the row grid (0.270 um), and the pins repeat at the M4 pitch of 0.048 um. The
macros' y now lies on the M4 track grid, and run 7 routed with no violation
left, with +5.4 ps of setup and +8.0 ps of hold on the flow's extraction.

The sign-off command then read run 7's routed layout with its own extraction
(``--only slack,electrical,clocks``). All three passed: 42 slack items in both
modes at SS, TT and FF, 13 electrical and 13 clock items::

    PASS  electrical   13 of 13 items passed, 536 s
    PASS  slack        42 of 42 items passed, 537 s
    PASS  clocks       13 of 13 items passed, 2287 s
    figures: period_ns=0.9 setup_slack_ns=0.014814 hold_slack_ns=0.003839

Run 8, on the project's synthesized netlist, added the trunk rule of double
width and spacing (37 nets) and limited the setup repair at global route to
the failing cells. It routed with no violation, +7.5 ps of setup and +5.1 ps
of hold. The sign-off command passed it on every check that it was given::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  macros       15 of 15 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 673 s
    PASS  slack        42 of 42 items passed, 675 s
    PASS  routing      5 of 5 items passed, 935 s
    PASS  clocks       13 of 13 items passed, 2166 s
    figures: die_area_um2=69008 core_area_um2=66726 cell_area_um2=16750
      wire_length_um=1.2721e+06 period_ns=0.9 setup_slack_ns=0.018178
      hold_slack_ns=0.002009

Its worst setup slack is +18.2 ps at SS and its worst hold slack +2.0 ps at FF,
from a bank's request register into a link macro's write data. The clock
skew is 57 ps, the port registers' skew 36 ps and the clock pin slew at TT
35 ps.

5. Not checked
==============

The drop figures of the placement stage are estimates on the typical macro
views with default switching activity. DRC, LVS, power and the sign-off drop
analysis have not run on any of these layouts, nor the function, equivalence
and crossing checks on the layout's netlist.

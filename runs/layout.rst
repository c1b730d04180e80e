=====================================
Layout runs on the trial netlists
=====================================

These runs take the RTL of the first complete top level through synthesis and
the layout stages, with ``constraints/func.sdc`` and, from the clock tree on,
``constraints/shift.sdc`` as well. Runs 1 to 7 use netlists of the same RTL
and synthesis script at medium effort in a scratch folder, run 8 the
project's own synthesis at high effort, and run 9 the project's netlist at
seven walkers. Placement slacks are with ideal clocks and estimated wires at
SS. Later slacks are with the built tree. The routed slacks of runs 7 to 11
were read on the global routes' estimates, not on the extraction, which never
reached the timer in those runs (section 7). From run 12 on they are read on
the flow's extraction, after the ECO stage.

1. Runs
=======

WNS is setup at SS, and hold is the worst of FF in both modes. Area is the
cell area without taps and fill. The following table gives the runs in order.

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
9     7        79,758  routed     +10.3    0        +11.3    16,774   111 %       0
10    7        79,807  routed     -4.9     -7.5     +9.4     17,331   109 %       0
11    7        80,173  routed     +1.1     0        +8.1     17,256   115 %       0
12    7        80,129  eco        +6.9     0        +16.3    17,076   115 %       0
13    7        80,129  eco        +6.9     0        +16.3    17,076   115 %       0
14    7        80,129  eco        +13.4    0        +16.3    17,079   115 %       0
15    7        gated   eco        +12.9    0        +10.1    --       --          0
16    7        81,366  eco        +30.1    0        +10.2    15,203   --          0
17    7        81,366  eco        +8.7     0        +10.0    15,457   --          0
18    7        81,366  eco        +8.9     0        +4.2     15,426   --          0
19    7        81,366  eco        +8.9     0        +8.1     15,443   --          0
20    7        81,366  ECO 1.2    +8.9     0        +8.1     15,443   --          0
21    7        81,366  ECO 1.2    +8.9     0        +8.1     15,447   --          0
===== ======== ======= ========== ======== ======== ======== ======== =========== =======

Slacks are in ps and areas in um2. The routing figure is the fullest gcell of
the placement stage's trial global route, in percent of what detailed routing
fills with ease. In every run at most 1% of the die was above 100%. Runs 15
to 19 are those of release 1.1 (section 8), and runs 20 and 21 are release
1.2's ECO on run 19's database (section 9). Run 15 took the RTL with gated
macro clocks alone, whose synthesized cell count was not kept, and its cell
area was not measured.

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
state block. The 539 replay queue entries filled the channel of bank 2, and
the 512 busy bits the strip under bank 7. Both are storage read through a wide
multiplexer, and the worst paths from them keep 116 ps (busy bits) and 293 ps
(replay entries), so nothing was changed for them.

The output ports were driven straight by their registers. The sign-off's
electrical check wants a buffer at every switching port, so run 2 added
``buffer_ports`` before the electrical repair (112 inputs, 190 outputs). Setup
kept 49.0 ps, and the SLVT share fell from 12.4% to 9.0% of cells.

Run 3 took six walkers (79,479 cells). The core shrank to 299.808 x 214.380 um,
with 2.38 um left between the bank columns and 1.58 um of spare width in the
north row, and setup kept 41.7 ps. The floorplan check then lost two chains
(677 and 1,423 flops traced of 2,336), because the setup repair had moved the
scan inputs of two flops behind inverters of the logic, among them a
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
tree, about 180 ps earlier, to the core tree. Three changes followed: a hold
margin of 5 ps, the ring domain's flops at the end of each chain, and a second
stitch after the tree, leaf group by leaf group. The following table gives the
effect, with run 4's placement in the first row and run 5's in the other two.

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

Run 6 stopped at detailed routing with DRT-0073, because 3,054 macro pins lay
on no M4 track and had no access point. The macros had been placed on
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

5. Scan links
=============

The first layout of the seven-walker netlist (79,758 cells, 19,164 scan
flops) routed with no violation, +7.3 ps of setup and +5.2 ps of hold. The
sign-off equivalence check of its final netlist against the synthesized one,
with ``scan_en`` at 0, then failed on 14 of 19,168 registers::

    differs registers g_bank[7].u_bank.access_master[0]
    differs registers g_walker[5].u_walker.g_context[0].cur[5]
    differs registers u_cdc.acc_wdata[31]
    differs registers u_state.s2_queued
    differs registers u_state.u_replay.entry_waiting[26]

The stitch had put every scan input on the QN net of the flop before it.
The placement repair rebuilt those nets' fanout trees and left 1,091 scan
inputs and five of the eight ``scan_out`` ports behind cells that also fed
logic. The restitch after the tree followed any cell of one input and one
output, and moved the pin by which a chain left its last flop. In chain 0 that
pin was the input of the inverter ``_090372_``, which reads
``u_cdc.hold_wdata[31]`` and drives ``u_cdc.acc_wdata[31]`` and, through
``rebuffer10390``, ``scan_out[0]``. The restitch moved it to the chain's new
last flop, ``u_cdc.hold_wdata[23]``, so the register took the wrong data.
The placed and clock tree layouts showed the same kind of move at the ends of
chains 1 and 6.

Every scan flop now drives its link through a scan buffer of its own, and
every ``scan_out`` through a buffer at its pin. The scan buffers and the
``scan_out`` nets are marked dont_touch. The restitch and the floorplan check
trace each scan input back to its scan buffer through cells that feed
nothing else, and the restitch moves only scan inputs and the port buffers'
inputs (14,308 pins on this run), so no functional pin moves. It then removed
13 repeaters of the old links that were left without loads. The repair still
moved 794 scan buffer inputs within their flops' fanout trees on the placed
layout, which is harmless because those cells never move in the restitch.

Three trials set the details. With the link nets marked as well, the repair
could not buffer them, and a scan input of the placed layout was left at
325.9 ps of slew against the limit of 320 ps. With the last scan buffer
driving ``scan_out`` directly, the port hung on a link net of another name,
which the netlist writer wrote as an assign statement that the scan shift
simulation refuses. With the repeaters of a link kept on the scan input that
they fed, one scan buffer drove 53 um to such a repeater and showed 344 ps of
slew after routing. The following table compares the first layout with this
run on the same netlist.

===================================== ================= =================
Figure                                Before            After
===================================== ================= =================
Scan buffers, flops and ports         none              19,164 and 8
Scan inputs behind logic, placed      1,091             0
Scan ports behind logic, placed       5 of 8            0
Scan inputs behind logic, routed      201               0
Setup WNS, placement                  +42.8 ps          +55.1 ps
Core tree latency, SS                 363 to 391 ps     465 to 489 ps
Clock buffers, core and ring          2,140 and 70      2,926 and 77
Setup WNS, func, SS, routed           +7.3 ps           +10.3 ps
Hold WNS, func and shift, FF, routed  +5.2 ps           +11.3 ps
Hold buffers, tree and route stages   2,976 and 1,801   2,987 and 3,331
Cell area (no taps or fill)           15,084 um2        16,774 um2
Utilization, routed                   63.1 %            65.7 %
Tightest routing area, placement      117 %             111 %
Router violations                     0                 0
Sign-off equiv and structure          14 registers      pass
===================================== ================= =================

The scan buffers take 1,397 um2. Of the 6,338 hold buffers of the routed
layout, 1,909 sit on links into scan inputs. The core tree came out two levels
deeper and 100 ps later on this placement, and its cause has not been traced.
The placed and routed layouts pass the floorplan check, and the sign-off
command passes the routed one on equivalence and structure::

    PASS  structure    6 of 6 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 66 s
        note: compared only with scan_en = 0, test_mode = 0

The equivalence check proves 19,168 of 19,168 registers' next states, 182 of
182 outputs and 3,654 of 3,654 macro inputs. The scan shift simulation passes
every chain of the routed netlist::

    chain   flops  buffers  inverters  polarity        checked  result
    0        2396     2491         12  non-inverting       256  pass
    7        2395     2809        106  inverting           257  pass
    SCAN SHIFT PASS: 8 chains, 19,164 flops, 7 s

6. Not checked
==============

The drop figures of the placement stage are estimates on the typical macro
views with default switching activity. DRC, LVS, power and the sign-off drop
analysis have not run on any of these layouts, nor the function and crossing
checks on the layout's netlist. Only run 9 has had the equivalence and
structure checks and the scan shift simulation. The sign-off slack, clock and
electrical checks have not run on run 9.

7. Grid, extraction and the ECO stage
=====================================

Runs 12 and 13 take the netlist of sign-off run S3 with the new power grid
(M7 straps at 5.4 um and a grid of dense M5 straps over the bearer-state
regfiles) and the new eco stage between route and final. The floorplan
chapter, section 5, gives the grid variants and their drop. Run 12 ran in a
scratch build folder and run 13 from the committed scripts in the main one,
at eight threads. Every stage of run 13 gave run 12's figures.

Reading the routed layout in a stage of its own showed that the earlier
routed slacks were not extraction figures. The extraction reaches the timer
only through a SPEF file, and the route stage had written none, so its
reports kept the global routes' estimates. In the first try of the eco stage,
which had no estimates either, the timer saw no wire at all, read hold at
-54.9 ps, and the repair resized or moved 4,113 cells, added 251, and left
three router violations. The stages now write and read the extraction's SPEF
before they report or repair. The following table gives run 13 at the route
stage, on the estimates and on the extraction, and after the eco stage.

===================================== ============ ============ ============
Figure                                Route, est.  Route, ext.  ECO
===================================== ============ ============ ============
Setup WNS, func, SS                   +3.2 ps      +6.9 ps      +6.9 ps
Hold WNS, func and shift, FF          +9.7 ps      +6.7 ps      +16.3 ps
Cells (no taps or fill)               120,904      120,904      123,349
Cell area (no taps or fill)           16,882 um2   16,882 um2   17,076 um2
Router violations                     0            0            0
===================================== ============ ============ ============

The eco stage found 32 endpoints under its hold margin of 10 ps and none
under its setup margin of 5 ps. The hold repair added 2,445 buffers and
made 562 resizes, which left 391 cells on another master. With the other
cells locked, legalisation then moved nothing. The wires of the 5,122 nets on
new or changed cells were taken up and routed again, with no violation left
after six rounds, in 66 s for the whole stage. The layout is repaired in
place, and a layout whose figures meet both margins passes the stage
unchanged.

The sign-off command read run 12 with its own extraction (``--only
slack,electrical,ir`` and ``--only drc,grid,macros,routing``)::

    PASS  electrical   13 of 13 items passed, 429 s
    PASS  slack        42 of 42 items passed, 430 s
    FAIL  ir           2 of 3 items passed, 913 s
            fail pending/drop/VSS: nothing fails under the pending row
            pdcp_rx_reorder:ir:drop/VSS: remove the row
    figures: period_ns=0.9 setup_slack_ns=0.00517 hold_slack_ns=0.015861
    PASS  grid         7 of 7 items passed, 60 s
    PASS  macros       15 of 15 items passed, 91 s
    PASS  routing      5 of 5 items passed, 553 s
    PASS  drc          3 of 3 items passed, 619 s

The drop was 1.72% on VSS and 1.48% on VDD, so the pending row came out. The
sign-off setup slack (+5.2 ps) is 1.7 ps below the flow's and its hold slack
(+15.9 ps) 0.4 ps below, so the flow's extraction now follows sign-off's
closely. The margins of the eco stage stand on that.

A CI run from a fresh clone of commit e825b85, with an empty build folder and
an empty home, rebuilt the final DEF of run 13 byte for byte (sha256
8391eef4ff15...) and passed all 17 of its steps in 26 minutes: synthesis in
44 s, the layout to GDS in 218 s, the sign-off checks of the routed layout in
703 s, and the function checks beside them in 1,349 s.

Run 14 raised the eco stage's setup margin from 5 to 12 ps, because the worst
setup path of run 13 kept only 5.2 ps at sign-off. That path runs from the
``rel_ready`` port (495 ps budget) into the release queue's read pointer. The
stage repaired two endpoints under the margin with three buffers and three
resizes, then hold as before (2,472 buffers), and routed clean. Every stage
before eco gave run 13's results. The sign-off slack check on run 14::

    PASS  electrical   13 of 13 items passed, 382 s
    PASS  slack        42 of 42 items passed, 384 s
    figures: period_ns=0.9 setup_slack_ns=0.009736 hold_slack_ns=0.015861

Run 14 was made in a scratch folder and then again in the main build folder
from the committed scripts, where its final DEF came out byte for byte the
same (sha256 df611aa0572c...).

A second CI run from a fresh clone, of commit 4125ef2, rebuilt the final DEF
of run 14 byte for byte and passed all 17 steps in 21 minutes.

8. Release 1.1: gated macro clocks, scan links and hold buffers
===============================================================

Release 1.1 gates every node macro clock by its chip enable and each
regfile port clock by its own enable, puts 838 flops with an enable and a
reset behind RTL clock gates, drops the scan buffer of every flop, and times
capture mode. Runs 15 to 19 took the layout there from layout run 14 (9,201
hold buffers, 19,164 scan buffers, 17,079 um2), each judged at the clock
tree stage first. Every run went to GDS with no router violation, in about
12 minutes on eight threads. The following table gives the hold buffers by
stage.

======= ========= =========== ======= ======= ======= ==========================
Run     Placement Clock tree  Route   ECO     Total   Change
======= ========= =========== ======= ======= ======= ==========================
14      4         3,104       3,621   2,472   9,201   release 1.0
15      --        1,908       1,219   313     3,440   missed ends only, ring delayed
16      7         1,188       540     332     2,067   scan_clk balanced in shift
17      7         2,410       702     461     3,580   outline of release 1.0
18      7         2,410       702     64      3,183   capture scenes, ECO margin 4 ps
19      7         2,410       702     286     3,405   ECO margin 8 ps
======= ========= =========== ======= ======= ======= ==========================

Run 15 stitched every scan input straight onto the QN net of the flop before
it and padded only the ends that miss the hold margin. Layout run 14's route
stage had found 3 failing ends and added 3,006 buffers, because the hold
repair also pads ends that meet the margin narrowly. The restitch after the
tree orders each chain's leaf groups depth first along the clock tree, so
neighbouring groups hang under one branch as far down as the tree allows.
At the end of run 19, 156 hold buffers bind at scan inputs, against 2,813
in run 14.

Run 15 also delayed the whole ring tree by seven buffers at the ring clock
mux, to the core tree's mean arrival of the functional clocks. That made the
ring late in shift, where ``scan_clk`` reaches the ring mux through three
repair cells over the die (173 ps at FF), and 485 hold buffers went onto the
core-to-ring data paths of the crossing (``u_cdc.ring_rdata``). Run 16
measures the means in shift at SS and puts the buffers in front of the scan
clock input of the earlier domain's mux instead, where functional timing
cannot see them. Two went to the ring mux, and the means came within 8 ps::

    cts: scan_clk delayed by 0 buffers to the core mux and 2 to the ring mux;
         mean arrival in shift 496.3 ps at the core, 503.6 ps at the ring

The floorplan of run 16 sized the core from the gated netlist (12,346 um2 of
cells), which grew the die to 306.288 x 220.050 um, 67,399 um2 against the
goal of 67,080. Run 17 keeps release 1.0's core (301.266 x 215.190 um), at
58.26% utilization. The tree of run 17 came out deeper than run 16's, from
the same scripts on the slightly smaller core: 2,963 clock buffers against
2,150, a path depth of 12 to 17, and 2,410 hold buffers at the tree stage
against 1,188. Most of the buffers hang below the clock gates. The 32 gates
of the replay entries (96 flops each, spread over the state pipeline) have
subtrees five or six buffers deep, and the tree builder reports that ``clk``
reaches a gate 225.5 ps before its last register. The cause of the
difference between runs 16 and 17 has not been traced further. The tree
builder's option to copy clock gates has no effect while its copies of the
clock muxes are barred, which the scan clock balance needs, so it was not
tried.

Run 18 added the capture scenes to the repairs and took the ECO stage's hold
margin from 10 to 4 ps, after sign-off had read hold only 0.4 ps below the
flow on run 14. The capture scenes changed nothing: their worst hold equals
shift's, because the same tree and the same paths are timed. Sign-off's
slack check of run 18 then read hold +0.4 ps at a scan input where the flow
read +4.4 ps, and run 16 had shown a gap of 4.4 ps at a timer macro input::

    hold/func/FF  0.000393 ns, u_state.u_replay.g_entry[8].stored[43]$_DFF_P_/QN
                  to u_state.u_replay.g_entry[24].stored[22]$_DFF_P_/SI
    figures: period_ns=0.9 setup_slack_ns=0.020557 hold_slack_ns=0.000393

Run 19 sets the margin at 8 ps, about twice that gap. The following table
compares release 1.0's layout with run 19.

===================================== ================= =================
Figure                                Run 14            Run 19
===================================== ================= =================
Synthesized cells                     80,129            81,366
Clock gates                           415               531
Scan buffers                          19,164            none
Scan inputs straight on a QN net      none              18,209
Cells on scan links alone             22,238            677
Hold buffers                          9,201             3,405
Clock tree buffers                    2,466             2,963
Repair buffers                        11,567            11,601
Cell area (no taps or fill)           17,079 um2        15,443 um2
Setup WNS, func, SS, flow             +13.4 ps          +8.9 ps
Hold WNS, all modes, FF, flow         +16.3 ps          +8.1 ps
Router violations                     0                 0
===================================== ================= =================

The cells on scan links alone are those that carry a link and nothing else
(``make scan-links``): in run 14 the scan buffers and 2,826 hold buffers
behind them, in run 19 hold and repair buffers. The repair buffered 499 links
for length and slew after the restitch, where a chain steps between leaf
groups across its strip, and padded 161 for hold. The hold buffers of run 19
by mode and endpoint are in the floorplan chapter, section 11.

9. Release 1.2: the run-queue floor for expiries as an ECO
==========================================================

Release 1.2 changes one rule of S0: an expiry needs two free entries of the
run queue, so that new PDUs no longer wait behind every due expiry
(specification, chapter State pipeline). The frozen RTL and scripts still
build run 19, and ``make eco-layout`` applies the change to run 19's final
database as layout run 20 (``flow/eco_expiry_floor.tcl``).

Synthesis of the patched copy gave 82,706 cells against 81,322, so the
netlist change was made by hand on the routed netlist. The run-queue credit
reaches the rest of the design only through the four-input AND of its
inverted bits (``_091372_``, the credit-zero net ``_029614_``), whose three
loads are the expiry, the configuration flush and the PDU sources. The
expiry's load is one AO221 (``_103029_``), which ORs credit zero with "no
expiry held" and "not initialised". The stage finds both gates by their
connections to the credit flops and the held-expiry flops, adds
``eco_expiry_floor`` (AND3x1, "fewer than two credits" from bits 1 to 3) and
moves the AO221's C pin onto it. The equivalence checker proved the routed
netlist equal to the patched RTL (``make eco-equiv``, 36 s). The gate took
the site of the nearest fill cell wide enough for it (a DECAPx4, 0.35 um from
the middle of the gate's four neighbours), and a DECAPx1 closed the rest of
the gap. The stage took up the wires of the five nets whose pins changed,
and one detailed routing iteration drew them with no violation::

    eco: credit-zero net _029614_, expiry gate _103029_ (AO221x1_ASAP7_75t_L) pin C
    eco: FILLER_54_1584 (DECAPx4_ASAP7_75t_L) removed at 87696 16740, 0.345 um from the target
    eco: 1 cell added, 1 fill cell removed, 5 nets taken up: _016308_, _016309_, _016310_, _029614_, eco_expiry_credit_low
    eco: nothing to repair
    time: 47.30 s wall, 6515572 kB peak

The worst slack of every scene is that of run 19. The paths through the new
gate have 80.5 ps of setup at SS (run-queue credit to a timer macro's
address) and 93.7 ps of hold at FF. Sign-off's frozen check against run 19's
final DEF counts 1 cell added, none removed, resized or moved, and 5 nets
routed again; pins, pin order, outline, clock tree and placement are
unchanged. The following table compares the two runs.

===================================== ================= =================
Figure                                Run 19            Run 20
===================================== ================= =================
Standard cells without taps and fill  100,089           100,090
Cell area (no taps or fill)           15,443.4 um2      15,443.4 um2
Setup WNS, func, SS, flow             +8.9 ps           +8.9 ps
Hold WNS, all modes, FF, flow         +8.1 ps           +8.1 ps
Router violations                     0                 0
Stage time, eight threads             --                47 s
===================================== ================= =================

The stage times the start and the result in the same six scenes and with
the same margins as release 1.1's repair stage, and repairs where a scene
ends below both the margin and its start. Nothing needed it, so that path of
the script did not run. Read with ``read_spef -corner`` for the slow and fast
corners alone, the extraction left the shift and capture scenes without
parasitics (hold -54.5 ps there) while the functional scenes gave the same
slacks, so the stage reads the file once for every scene. The first try of
the stage named the new cell and its output net alike, which sign-off's
netlist reader refused. A first call of the equivalence target passed the
patched synthesis folder down to the layout stamps, which then named the
patched netlist and began to rebuild run 19's floorplan and placement; the
call was stopped, the stages were rebuilt from release 1.1's netlist (final
DEF sha256 366150e0bb52 unchanged), and the calls now pass release 1.1's
netlist on.

Run 21 adds the turn of the specification (chapter t-Reordering, section 4):
the register ``expiry_owed``, set when a run of a PDU or a flush enters the
run queue and cleared when an expiry reaches S1, lets an expiry take the last
free entry. The design review of the floor alone had shown that PDUs that
start runs, at the sustained workload's rate, can keep a due expiry out of
the run queue for as long as they come. The stage now adds 19 cells: the
AND3 of run 20, the turn flop, nine gates of its next state and of the new
credit input of the expiry gate, and eight buffers. The first try read the
turn through the kind of the run in the queue entry before the release
engine's write pointer, which needs no register but puts a mux of eight
entries on S0's longest paths, so it was not built. The second try loaded
the QN nets of ``s3_valid`` and the S1 kind bits with the new gates directly,
and the worst setup at SS fell to -52.6 ps::

    u_state.s3_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  fanout 3, 19.94 fF, 166.28 ps
    u_state.s2_dist_old[36]$_DFF_P_/D  required 1306.57  arrival 1359.92  -53.35 (VIOLATED)

The stage's repair then ran, took up 3,964 nets and left +8.7 ps, with
every fill cell placed again. Run 21 reads those nets through a BUFx2 beside
each flop, so the QN nets gain one short pin, and the turn flop goes between
two flops of a shortest chain on one ungated leaf of the core clock, on a
scan enable net with room under the flow's fanout limit of 32. Every scene's
worst slack equals run 19's, and no repair ran::

    eco: turn flop goes into chain 4 (2395 flops) at index 1547, before u_release.queue_read\[0\]$_SDFFE_PP0P_,
         on clock clknet_leaf_222__021794_, scan enable net350
    eco: 19 cells added on the sites of 22 fill cells, the farthest 1.863 um from the cell it goes beside
    eco: nothing to repair

The paths through the new credit input have 18.1 ps of setup at SS and
97.1 ps of hold at FF; the turn flop's next state has 334.8 and 70.3 ps, and
its scan links 44.1 and 38.5 ps of hold in shift at FF. The equivalence
checker proved the routed netlist equal to the patched RTL in 30 s once the
flop carried the name that synthesis gives the register
(``u_state.expiry_owed$_SDFFE_PP0P_``); under another name it had no answer
after 180 s and was stopped. Chain 4 now holds 2,396 flops, the scan shift
simulation passes on all eight chains (19,165 flops), and the floorplan and
scan target check passes on run 21's final layout (``make eco-check-floorplan``).



Sign-off's slack check read hold 2.5 to 4.4 ps below the flow on layout
runs 16 to 19, and on run 21 it reads +5.6 ps at FF where the flow's last
stage reads +8.1 ps. Both sides read the same constraints (release 1.2's
files equal the present ones), the same derates, the same cut resistances
(those of the platform's setRC.tcl) and one SPEF for every corner, because
sign-off's SS, TT and FF files are identical. The timers agree as well: the
router, timing run 21 with the flow's own scenes on sign-off's FF SPEF,
reads +5.5 ps at FF and +21.5 ps at SS, against sign-off's +5.6 and
+21.5 ps. The whole gap is therefore in the parasitics.

The router's own extraction, with the same rules file, reads 8.9% more
capacitance than sign-off's on signal nets and 6.5% more on clock nets. Nets
under 0.5 fF, which make up half of the design, read 20% more. The router
keeps less of it as coupling and more as ground, and its wire resistance is
1.7% lower. The short data paths that set the worst hold at FF are therefore
slow in the flow's view, while the capture clock, which runs on long trunk
wires, comes early. None of the extraction settings that the flow could
change moved the figure, nor did the router's own options and older
extraction engines, which gave 7.2 to 8.1 ps.

The fix extracts the routed layout in openroad with the platform's rules and
the cut resistances of the router's session (flow/extract.tcl, called by
time_extracted in flow/modes.tcl), and the router reads the SPEF back for
every scene. On run 21 the SPEF is identical to sign-off's FF file. An
extraction takes about 80 s more than the router's own.

The following lines come from the worst sign-off path at FF, timed by the
flow before and after the fix::

    before  u_state.end_reg[63]$_DFF_P_/QN  5.1954 fF  42.5583 ps
    after   u_state.end_reg[63]$_DFF_P_/QN  4.6134 fF  40.9248 ps
    before  slack: fast       hold  worst      8.1 ps, total        0.0 ps
    after   slack: fast       hold  worst      5.5 ps, total        0.0 ps

The next table decomposes that path (u_state.end_reg[63] to
u_state.s1_op[86], func mode, FF). Times are in ps.

================================ =========== =========== ===========
Quantity                         Flow before Flow after  Sign-off
================================ =========== =========== ===========
Launch clock at the flop's CLK   249.8       250.6       250.5
Data, CLK to D                   62.0        59.9        60.0
Capture clock at the flop's CLK  294.6       296.9       297.2
Clock reconvergence pessimism    7.6         7.7         8.1
Library hold time                6.1         5.9         5.9
Slack                            +8.8        +5.5        +5.6
================================ =========== =========== ===========

The worst hold endpoints at FF compare as follows, with the flow before and
after the fix. All figures are slack in ps.

============================================== ====== ======== ====== =====
Endpoint                                       Mode   Sign-off Before After
============================================== ====== ======== ====== =====
u_state.s1_op[86]$_SDFF_PP0_/D                 all    +5.56    +8.80  +5.49
g_bank[4].u_bank.u_link_hi.u_macro/wd_in[51]   func   +5.76    +8.74  +5.74
g_bank[2].u_bank.u_link_lo.u_macro/wd_in[6]    func   +5.86    +10.75 +5.90
g_bank[4].u_bank.u_desc_lo.u_macro/addr_in[4]  func   +6.17    +9.98  +6.19
u_rel_q.count[1]$_SDFF_PP0_/D (from rel_ready) shift  +6.09    +9.61  +7.33
u_rel_q.g_entry[2].stored[6]$_DFF_P_/SI        func   +7.44    +8.09  +7.46
Worst, all modes, FF                           all    +5.56    +8.09  +5.49
Worst, all modes, SS                           all    +21.48   +25.4  +21.5
============================================== ====== ======== ====== =====

Over the endpoints with less than 30 ps of hold at sign-off, the flow now
reads at most 0.93 ps above sign-off on paths between registers and 1.30 ps
on paths from ports in shift and capture mode, where it read up to 8.93 and
6.16 ps above before. The port budgets count from the registers' mean clock
arrival, which the flow reads before the extraction and sign-off after it.
The ECO hold margin is therefore lowered from 8 to 3 ps, about twice the
larger remaining gap.

The following was not checked. The ECO stage was not run again with the new
extraction and margin, so the number of hold buffers it saves is not known,
and the route stage, which also calls time_extracted, was not run.
flow/eco_expiry_floor.tcl and flow/views.tcl still extract in the router.
Runs 16 to 19 were not timed again. Setup at SS moves in the flow from +8.9
to +13.9 ps against sign-off's +18.7 ps, and that gap was not traced. The
port budgets and the 0.4 ps difference in reconvergence pessimism were left
as they are, and TT was not timed by the flow.
=======
10. Trace of release 1.1's core clock tree
==========================================

The core tree of layout run 19 starts at the ``clk`` port on the north edge
(148.6, 219.5 um), passes one root buffer and the core clock mux at
(147.2, 158.4 um), and reaches 18,986 registers and macro clock pins, 17,973
of the registers and 48 of the macro pins behind 499 clock gates. The other
32 of the design's 531 gates are not on this tree. The tree holds 2,869
buffers. The figure of 2,963 in section 8 counts the ring tree's 94 as well,
as the tree builder's log shows::

    [INFO CTS-0010]  Clock net "clk" has 18986 sinks.
    [INFO CTS-0018]     Created 2869 clock buffers.
    [INFO CTS-0010]  Clock net "ring_clk" has 232 sinks.
    [INFO CTS-0018]     Created 94 clock buffers.

The trace reads the layout with the ODB netlist (``make clock-tree-report``,
``scripts/clock_tree_report.tcl``). It counts the cells from the port, the
mux, every buffer and every gate on the way included. The tree stage's DEF
and the final DEF give the same tree. The following table gives the sink
classes, with the latest arrival on the SS extraction of the final layout.

=============================== ======= =============== ================
Sink class                      Pins    Cells from clk  Arrival at SS
=============================== ======= =============== ================
Registers behind gates          17,973  12 to 17        471.1 to 515.0
Ungated registers               963     12 to 15        470.9 to 501.0
Macro clock pins behind gates   48      13 to 15        473.6 to 509.2
Ungated macro clock pins        2       12              499.9 to 500.3
Clock pins of the gates         499     8 to 14         261.8 to 471.2
=============================== ======= =============== ================

Arrivals are in ps. The builder treats every gate as a sink of the upper
tree and builds a subtree of its own below it. The upper tree splits in
twos from the mux (1, 2, 4, 7, 12, 21 and 32 buffers on levels 3 to 9) and
reaches the gates' clock pins at 8 to 14 cells, 261.8 to 471.2 ps. Below a
gate sit up to 6 more buffers. The registers behind the deep subtrees set
the latency, and every other sink was padded to meet them: the ungated
registers through 11 to 14 buffers, 209 gates each on a buffer of its own,
and each of the 48 gated macro pins behind one buffer that drives that pin
alone.

The deep subtrees are those whose registers lie far apart. The 32 gates of
the replay entries clock 96 flops each, over a box of 244 x 151 um on
average on a die of 305.6 x 219.5 um. Each gate sits 71 um from the centroid
of its flops on average and has 3 to 6 buffers below it, 679 in all. The
gates of the state pipeline's stages are of the same kind (``u_s2_gate``,
448 flops over 234 x 113 um, 40 buffers). The following table gives the
gates by the width and height of their pins' box.

=================== ======= ======== ==========
Width plus height   Gates   Pins     Buffers
=================== ======= ======== ==========
under 25 um         274     1,787    217
25 to 100 um        96      3,934    409
100 to 300 um       92      7,993    822
300 um and more     37      4,307    814
=================== ======= ======== ==========

Of the 2,869 buffers, 607 lie above the gates and 2,262 below them. By
fanout alone, at the 64 pins a leaf of the builder's log, 280 buffers would
serve (23 above the gates and 257 below). The tree has 2,163 leaf buffers
with 9.0 pins each, because the pins of one gate are spread over the die
and every patch of them takes a leaf of its own. In 20 um squares the gated
pins form 2,509 groups of one gate, and 117 of the 131 squares hold pins of
more than one gate. A further 428 buffers drive one pin each, 209 of them a
gate, 143 another buffer and 48 a gated macro pin. These are delay padding
or repeaters on long runs, and the trace does not tell the two apart::

    clock: buffers 2869, above the gates 607, below them 2262, leaf buffers 2163, driving one pin 428 (332 above the gates)
    clock: buffers driving one pin, by that pin gate:209 buffer:143 mux:1 macro_ungated:2 macro_gated:48 gated:25
    clock: fanout bound at 64 pins a net 280 buffers (23 above the gates, 257 below), built 2869, beyond the bound 2589

The latest branches run from the mux down to the south edge, where the
replay gates sit, and back up through the gate's subtree. The latest of
all (515.0 ps) takes 504 um of wire to a flop 142 um from the port. Five of
the ten latest branches end at replay entries, three at bank macros behind
their gates and two at the allocator and a walker::

    clock: branch 1 u_state.u_replay.g_entry\[4\].stored\[58\]$_DFF_P_/CLK (gated) cells 15 wire 504 um, direct 142 um, box 70 10 149 219, arrival 515.0 ps
    clock: branch 1 step  4 buffer BUFx6f_ASAP7_75t_L    128.0   19.6 clkbuf_2_1_0__021794_
    clock: branch 1 step 11 gate   ICGx1_ASAP7_75t_L     135.2   10.7 u_state.u_replay.g_entry\[4\].u_gate.u_cell
    clock: branch 1 step 15 buffer BUFx4_ASAP7_75t_L      73.5  140.0 clkbuf_leaf_7__021859_

Run 16 is recorded only by its count of 2,150 clock buffers and 1,188 hold
buffers at the tree stage (section 8). Neither its split between the core
and ring trees nor its database was kept, so the two trees were not
compared gate by gate, and the cause of the difference stays untraced. The
ring tree, the arrivals at TT and FF, and the split of the 428 one-pin
buffers between delay and wire were not traced either. The trace's own
estimate on the tree stage's DEF gives 277.0 to 363.5 ps at the gated
registers, below the builder's 454.1 to 475.7 ps, so only the arrivals on
the extraction are quoted here.

11. Hold correlation between the flow and sign-off
===========================================
12. Release 1.3: the planned core clock tree
============================================

Release 1.3 builds the core tree to the plan of the specification (chapter
Clock tree) on the RTL with release 1.2's turn register, from synthesis on.
The plan is ``flow/clock_plan.tcl``, which the tree stage sources after the
placement, and the tree builder now builds the ring tree alone. Each try was
judged at the tree stage on run 22's placement, with the placement's
estimates at SS, before the run went on to routing. The following table gives
the tries in order.

===== ============================================== ======== ====== ============ ==========
Try   Form                                           Buffers  Levels Arrival (ps) Reg. slew
===== ============================================== ======== ====== ============ ==========
A     gates copied, the tree builder under 16 taps   713      7-13   395 to 520   316 ps
B     own clusters, gates drive the registers        261      7      305 to 442   184 ps
C     a leaf buffer a register group                 1,989    8      330 to 452   148 ps
D     groups and taps bounded by load                2,014    8      330 to 410   78 ps
E     cells sized for 30 ps                          2,013    8      323 to 395   75 ps
F     balance step (run 22)                          2,013    8      327 to 390   75 ps
===== ============================================== ======== ====== ============ ==========

Levels count the cells from ``clk`` to a register, the mux included, and the
slew is the largest at any register or macro clock pin. In try A the tree
builder, given the 16 tap nets, built three to seven levels under each tap
and balanced them against the gates' own delays::

    [INFO CTS-0102]  Path depth 3 - 7
    [INFO CTS-0901]  Latency 230.1 - 262.1 ps, skew 32.0 ps, largest slew at a register 421.4 ps, wire 5676 um
    [WARNING CTS-0927] clock_tap_00_net reaches a clock gate or divider 193.5 ps before its last register.

The largest slews of tries A and B were at clock gates that drove their
registers directly. At SS the kit's gates give 12.9 ps per fF (``ICGx1``)
and 6.4 ps per fF (``ICGx2``), and a node macro's clock pin alone loads 25 fF,
so from try C on every gate drives a leaf buffer of its own group. Try C put
the two timer macros into one group with 13 registers behind one
``BUFx16f``, whose slew at the macro pins was 148 ps. From try D on a group
holds at most 30 fF, so each macro has a group of its own, and a grid cell
with more than 12 clusters or 45 fF gets further taps. The balance step of
try F narrowed the arrivals by 5 ps at the latest and 4 ps at the earliest.
It steps light cells down but cannot speed up the latest branch.

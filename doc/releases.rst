####################################
Release history and known weaknesses
####################################

The block ``pdcp_rx_reorder`` reorders the PDCP PDUs of 512 data radio
bearers and is implemented flat in ASAP7 at 1.11 GHz. A release is a commit
whose layout passed the sign-off command with the release bars, and only
SIGNOFF PASS signs a release off. Every release stays buildable from its
commit.

1. Releases
===========

The following table lists the releases. A record run (``--record``) writes
the figures that the release run compares its own with.

.. list-table::
   :header-rows: 1
   :widths: 8 10 26 8 48

   * - Release
     - Commit
     - Sign-off runs
     - Layout run
     - Content
   * - 1.0
     - 92d8b9d
     - S8 (release)
     - 14
     - The first release of the function, flat in ASAP7 at 1.11 GHz.
   * - 1.1
     - 15aad82
     - S9 (record, commit 3d6e8ad), S10 (release)
     - 19
     - Clock gates on the macros and enabled registers, scan chains without
       scan buffers, hold padding of the missing ends only, and capture mode
       timed. The function is that of release 1.0.
   * - 1.2
     - fa20a5a
     - S11 (record, commit 0ca2759), S12 (release)
     - 21
     - The turn flag ``expiry_owed`` in the state pipeline, as an ECO on the
       routed database of release 1.1.
   * - 1.3
     - e127da3
     - S17 (record, commit 26c7167), S18 (release)
     - 29
     - A designed core clock structure on a new layout, with the function of
       release 1.2 in the RTL and testbench and the ECO machinery retired.
   * - 1.4
     - b7b339e
     - S19 (record, commit 1238e5e), S21 (release)
     - 30
     - Hold repaired against the hand-off constraints with a margin for flat
       chip timing, views on the signed-off extraction, checked arc by arc
       and timed alone. RTL and testbench of release 1.3.
   * - 1.5
     - c60561b
     - S22 (record, commit 9f44490), S23 (release)
     - 31
     - Three faults of the RTL mended (expiry order, window-edge expiry,
       ``ring_out_valid`` at a ring reset), tests for each, and a new layout
       from synthesis on.
   * - 1.6
     - 15d87d3
     - S24 (record, commit 5665eb8, layout run 32), S26 (release)
     - 33
     - An expiry waits only for the PDUs of its bearer accepted before its
       deadline's tick, laid out from synthesis on, with one clock leaf
       stepped up in the repair stage.

The targets of release 1.6 against its figures are given in the README,
section Status.

2. Release 1.6
==============

Release 1.6 mends one function fault of release 1.5's RTL at its cause, in
one change of the RTL that was laid out from synthesis on as layout run 32,
whose repair stage was run again as layout run 33 (layout run record,
sections 15 and 16). It adds no feature. The following table gives the
fault, its fix and its tests (testbench chapter, sections 4.18 and 4.19).

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Fault
     - Fault on release 1.5
     - Fix
     - Test
   * - F5
     - An expiry was left untaken while any PDU of its bearer waited in the
       ingress buffer, the replay queue or parked ahead of it, including
       PDUs accepted after the tick at which its deadline is reached. A
       bearer that kept one PDU in the ingress buffer, one every second
       cycle, kept its own expiry out for as long as it sent: 20,649 cycles
       after the deadline's tick in the run of the fault, against the bound
       of 8,192 and 3GPP TS 38.323, 5.2.2.2.
     - Every waiting PDU counts the ticks since its acceptance in two bits
       that stop at 3 (ingress input, head and spare registers, the
       operation in S1 to S3, each replay queue entry and the replay
       candidate), and S0 gives the expiry its ticks overdue, stopped at 2.
       A PDU holds the expiry only where its count is the larger. The turn,
       the run queue floor and the alternation of the two expiry registers
       are unchanged.
     - ``expiry_later_pdus`` (fails on release 1.5, passes),
       ``expiry_order_replay_entries`` (the earlier PDU in each replay queue
       entry), and the pipeline model's assertion on a held expiry with its
       variant of the release 1.5 rule (models chapter, section 4.4)

The expiry bounds are again those of release 1.4, counted from the last PDU
of the bearer that holds the expiry where that is later
(specification, chapter t-Reordering, sections 2 to 4). The saturation of
the counts leaves known weakness 18.

Layout run 32 left the largest register clock slew at 53.5 ps at SS, over
the release target of 50 ps, on one leaf net. The repair stage now steps up
a leaf buffer whose clock pins see more than 47 ps on the extracted wires,
which took that leaf from ``BUFx8`` to ``BUFx12f`` and the slew to 46.4 ps
in the stage (layout run 33). A release run S25 on layout run 32 was stopped
before its verdict when the slew was found.

The record run S24 (commit 5665eb8) on layout run 32 ended SIGNOFF PASS
with 28 checks passed (sign-off run record, section 37). The release run
S26, from a clean checkout of commit 15d87d3 with an empty build folder and
the release bars, built layout run 33 again byte for byte (final DEF sha256
ca4ccf92ddbb) and ended SIGNOFF PASS, with 29 checks passed, five with
nothing to judge and the record check's 36 figures within their bounds of
S24's (section 39). Hold at FF is +6.07 ps, setup at SS +24.2 ps, the
workload power 154.29 mW, the cell area 15,437 um2, the drop 0.93% on VDD
and 0.87% on VSS, SLVT 5.7% and clock gating 94.8%, and every bench figure
is release 1.5's. Every own check passed after it: 19,247 scan flops in
chains of 2,405 and 2,406, and 1,843 hold buffers. Release 1.6 is commit
15d87d3. The pending list keeps its three own rows: the clock arrival and
spread with layout run 33's figures (398.5 and 59.2 ps at SS, both better
than release 1.5's), and the DRC windows with cells, of which S26's draw
and 27 seeds read 403 of 407 on layout runs 32 and 33, counted on run 33
where run 32 equals it, against release 1.5's 395 of 414 (sign-off run
record, sections 38 and 40). A CI run from a fresh clone of 15d87d3 passed
all 26 steps in 2,592 s, and its final DEF equals layout run 33's
(sign-off run record, section 41).

3. Release 1.5
==============

Release 1.5 mends three function faults of release 1.4's RTL that show at
the ports, each at its cause, in one change of the RTL that was laid out once
as layout run 31 from synthesis on (layout run record, section 14). It adds
no feature. The following table gives the faults, their fixes and the tests
that fail on release 1.4's RTL and pass on release 1.5's (testbench chapter,
sections 4.14 to 4.17).

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Fault
     - Fault on release 1.4
     - Fix
     - Test
   * - F1
     - Behind a held output stream an expiry overtook an earlier PDU of its
       bearer. An expiry reserves only a run queue entry and a timer slot
       at S0, so it passed while a PDU accepted thousands of cycles before
       the deadline waited in the ingress buffer or the replay queue, and
       its run moved RX_DELIV past that PDU, which then left as a discard.
       The same happens without a held stream where the expiry wins S0
       over the replay of a PDU parked behind a walk.
     - S2 leaves an expiry untaken, with its timer word unchanged for the
       next sweep, while a PDU of its bearer is in the replay queue or parks
       ahead of it, or while the ingress buffer held one when the expiry was
       in S1. The run queue floor, the turn and the alternation of the two
       expiry registers are unchanged.
     - ``expiry_order_ingress`` and ``expiry_order_replay``, and the
       pipeline model's expiry order assertion with its variant of the
       release 1.4 rule (models chapter, section 4.4)
   * - F2
     - An expiry that moved RX_DELIV by exactly 2\ :sup:`17` left RX_NEXT
       2\ :sup:`17` ahead, because the release-done took the advance from a
       17-bit difference. The timer restarted with nothing stored, a second
       expiry was counted, and the next append was handled as an insert
       into an empty list.
     - The difference keeps 18 bits. No other use of it reaches
       2\ :sup:`17`.
     - ``window_edge_expiry``
   * - F3
     - ``ring_out_valid`` passed an AND with the synchronized ring reset and
       fell between clock edges while ``ring_out_data`` held its byte.
     - ``ring_out_valid`` comes straight from the ring node's flop, which
       the ring reset clears with the data at the first ``ring_clk`` edge.
     - ``ring_reset_edge``
   * - F4
     - The reason of the ``scan_out`` crossing and the comment on the domain
       step of the scan stitch described the chains and the scan clock as
       they were before the restitch and the scan clock balance.
     - Both state what the layout does now.
     - none (comments)

Fault F1 changes what an expiry waits for. The expiry bound N keeps its
value, with one more condition: no PDU of the expiry's bearer may wait in the
block when the expiry is raised, or the next sweep raises it again
(specification, chapter t-Reordering, section 4). PDUs of one bearer sent so
that one always waits in the ingress buffer when the scan raises its expiry
keep the expiry out for as long as they go on. The ingress stall bound L is
unchanged, because an expiry that is not taken clears the turn and returns
its entry like any other.

The record run S22 (commit 9f44490) on layout run 31 ended SIGNOFF PASS,
with 28 checks passed and six with nothing to judge (sign-off run record,
section 33). Hold at FF is +5.70 ps in shift and capture and +6.09 ps in
func, setup +34.5 ps at SS, the workload power 154.49 mW with 7.72 mW in
the clock tree, the cell area 15,437 um2, the drop 1.06%, SLVT 11.2% and
clock gating 94.8% with 48 of 50 macro clock pins. Every bench figure is
release 1.4's but for the gap-filler expiry, taken 555 cycles after the
rise against 556. Every own check passed. The release run S23, from a
clean checkout of commit c60561b with an empty build folder and the release
bars, built layout run 31 again byte for byte and ended SIGNOFF PASS, with
29 checks passed, five with nothing to judge and every figure equal to
S22's (section 35). Every own check passed after it. Release 1.5 is commit
c60561b. The pending list keeps its three own rows, the clock arrival and
spread with layout run 31's figures (399.9 and 64.9 ps at SS), and the DRC
windows with cells, of which 27 seeds read 395 of 414 on layout run 31
(section 34). CI from a fresh clone of c60561b passed all 25 steps in 46
minutes, beside a DRC seed (section 36).


4. Release 1.4
==============

Release 1.4 changes what chip integration receives and the hold margin that
it is given, on layout run 30 of release 1.3's RTL and testbench. Run 30
keeps layout run 29's placement, pins, outline, clock tree and routes byte
for byte, and changes from the repair stage on, where 223 hold buffers and 5
resized cells went in (layout run record, section 13). The following table
gives the findings on release 1.3 with the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Finding
     - Fault on release 1.3
     - Fix
     - Before and after
   * - H1
     - Hold at FF was +0.4 ps at sign-off (S17, S18). The repair stage's
       3 ps margin was spent on the gap at the ports, where the flow and
       sign-off picked their reference registers each on its own.
     - The repair stage times the hand-off constraints, with reference
       registers picked one corner at a time on the extracted layout, and
       keeps a hold margin of 6 ps, 5 ps for flat chip timing and 1 ps for
       the gap of 0.88 ps measured on the new layout.
     - Sign-off hold at FF +0.4 ps, now +5.34 ps (S19, S21). Hold buffers
       1,295, now 1,442. Power 153.99 mW, now 154.00 mW.
   * - H2
     - Timed with the hand-off files alone, output hold was -0.6 ps at FF in
       shift and capture.
     - The repair stage repairs against those files, and ``make views``
       times each corner and mode with them alone and fails on a negative
       slack.
     - Worst hand-off hold -0.6 ps, now +6.2 ps (FF, shift). Every corner
       and mode meets setup and hold (integration notes, section
       Constraints).
   * - H3
     - The views' SPEF came from the router's own extraction, about 9% more
       capacitance than the one signed off.
     - The views session extracts with the open extractor and the cut
       resistances, as the repair stage and sign-off do.
     - Latest core arrival at SS 393.3 ps, spread 57.9 ps, register slew
       47.2 ps, now 399.8, 56.8 and 44.3 ps on the same tree. The
       reference arrival of ``clk`` at SS 311.0 to 367.1 ps, now 317.6 to
       373.4 ps.
   * - H4
     - The models were compared with the block's timing on one arc.
     - Every port arc of each corner's model is compared with the netlist,
       within 2 ps or 1% unless listed with its cause.
     - One arc, now 1,230 a corner. Four setup arcs are listed, up to
       12.5 ps at SS, and the largest other difference is 0.69 ps.
   * - H5
     - The README's ``in_ready`` row read as a met bound.
     - The row gives the measured stalls and the derived bound.
     - The measured 7, 8 and 20 cycles, and L = 1,457 cycles against 1,024,
       missed.

The record run S19 (commit 1238e5e) on layout run 30 ended SIGNOFF PASS,
with 28 checks passed and six with nothing to judge (sign-off run record,
section 28). A first release run, S20 on commit 90e0031, ended SIGNOFF PASS
but failed the own hold buffer count, which still read the repair stage's
old scene names (section 29). The release run S21, from a clean checkout of
commit b7b339e with an empty build folder and the release bars, built layout
run 30 again byte for byte and ended SIGNOFF PASS, with 29 checks passed,
five with nothing to judge and every figure equal to S19's (section 30).
Release 1.4 is commit b7b339e. Every own check passed after S19 and S21.
Setup is +30.2 ps at SS, the drop 0.94%, the cell area 15,269 um2, SLVT
4.8%, clock gating 94.8% with 48 of 50 macro clock pins, eight chains, and
every bench figure is release 1.3's. DRC on layout run 30 read 354 of the
414 windows with standard cells (section 31). CI from a fresh clone of
b7b339e passed all 25 steps in 27 minutes (section 32). The
pending list keeps its three own rows, with the clock figures now read on
the signed-off extraction.

5. Release 1.3
==============

Release 1.3 builds the core clock tree to the plan of the specification
(chapter Clock tree) on a new layout from synthesis on, layout run 29. The
RTL and testbench carry release 1.2's turn register, which release 1.2 added
as a patch of its ECO, and every bench figure is release 1.2's. The ECO's
patches, stage script, sign-off configuration, make rules and CI steps were
retired. The sign-off configuration takes release 1.2's bench goals, with the
ingress stall goal at its target of 1,024 cycles.

The record run S17 (commit 26c7167) on layout run 29 ended SIGNOFF PASS,
with 28 checks passed and six with nothing to judge (sign-off run record,
section 22). The release run S18, from a clean worktree of commit e127da3
with an empty build folder and the release bars, built layout run 29 again
byte for byte and ended SIGNOFF PASS, with 29 checks passed and five with
nothing to judge, its figures equal to S17's (section 24). Every own check
passed after both runs. Release 1.3 is commit e127da3. Release 1.2 (commit
fa20a5a) stays buildable from its commit. The pending list
holds three of the project's own rows, the latest clock arrival (393.3 ps at
SS against 350 ps), the spread (57.9 ps against 44 ps) and the DRC windows
with standard cells read by a passing draw (394 of 414 against all, a row
added after S18). Every other
target of the release and every target of releases 1.0 to 1.2 is met on
layout run 29. The following table gives the clock figures of release 1.2's
layout run 19 and release 1.3's layout run 29.

======================================== =============== ===============
Figure                                   Run 19          Run 29
======================================== =============== ===============
Latest core arrival, SS                  515.0 ps        393.3 ps
Arrival spread, SS                       44.1 ps         57.9 ps
Cells from ``clk`` to a core sink        12 to 17        8 to 9
Core clock tree buffers                  2,869           1,795
Core clock gates                         499             1,090
Clock buffer and gate power, workload    8.07 mW         7.46 mW
Largest register clock slew, SS          49.7 ps         47.2 ps
Hold buffers                             3,405           1,295
Power, workload                          154.95 mW       153.99 mW
======================================== =============== ===============

The layout picture (``runs/final.png``) and the congestion map
(``runs/congestion.png``) are drawn from layout run 29 as S18 rebuilt it. At
its clock tree stage, global routing puts 15.55% of the gcells over 90% of
their capacity, and none over 100%.

The flow now times the routed layout on the open extractor's parasitics,
as sign-off does, and keeps a hold margin of 3 ps in its repair stage
(layout run record, section 11).


6. Release 1.2
==============

6.1 Function
------------

Release 1.2 changes one rule of the state pipeline, so that new PDUs no longer
wait behind every due expiry after a held output stream rises. An expiry takes
an entry of the run queue while two are free, or the last one while the turn
flag ``expiry_owed`` is set. Each run of a PDU or a flush sets the flag, and
an expiry reaching S1 clears it (specification, chapter t-Reordering,
sections 4 and 5).

6.2 ECO
-------

The change was made as an ECO on the routed database of release 1.1 (layout
run 19). The frozen RTL, testbench and scripts still build layout run 19 byte
for byte. The changes to the RTL and testbench were patches in ``eco/``, which
make applied to a copy under ``build/``, and ``eco/`` also held the patched
copy's design description and make rules. ``make eco-layout`` made the change
on the routed database with 19 cells on fill sites and 35 nets taken up (44
routed again with the neighbours that the router moved). The placement, clock
tree and chains of run 19 were kept, except for the one new flop, which was
left out of the clock tree (layout run record, section 9). The result is
layout run 21.

The ECO machinery has been retired from main, so its make targets exist only
at commit fa20a5a. The following table gives them as they stood there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Function at commit fa20a5a
   * - ``make eco-copy``, ``make eco-synth``
     - The frozen ``rtl/`` and ``tb/`` copied under
       ``build/pdcp_rx_reorder_eco/copy/`` with the patches of ``eco/``
       applied, and that copy's synthesis, the ECO's reference netlist
   * - ``make eco-layout``, ``make eco``
     - The ECO on release 1.1's final database (``flow/eco_expiry_floor.tcl``),
       to ``build/pdcp_rx_reorder_eco/final/`` with its GDS
   * - ``make eco-equiv``
     - Proof that the ECO's routed netlist equals the patched RTL
   * - ``make eco-check-floorplan``, ``make eco-tb-xbar``,
       ``make eco-tb-xcheck``
     - The floorplan and scan target check on the ECO's layout, and the
       crossbar bench and the four-state reset run on the patched copy
   * - ``make test``
     - As on main, with the function checks and the crossbar bench run on the
       patched copy, and release 1.2's ECO and its proof added
   * - ``make signoff``
     - The whole sign-off run of release 1.2
       (``signoff/pdcp_rx_reorder_eco.toml``) on the ECO's layout, then the
       project's own checks. Release 1.1's configuration
       ``signoff/pdcp_rx_reorder.toml`` was kept as it was

6.3 Sign-off
------------

The sign-off configuration of the ECO, ``signoff/pdcp_rx_reorder_eco.toml``,
took the locked limits of ``signoff/pdcp_rx_reorder_eco.limits.toml``, which
hold a frozen table against run 19 and the goals of the ECO. The following
table gives the two sign-off runs of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Run
     - Source
     - Result
   * - S11, record run
     - commit 0ca2759, ``--record``
     - SIGNOFF PASS, 29 checks passed and five with nothing to judge (antenna,
       rebuilt, levels, faults, record). Its own checks failed once on the cell
       class of the turn flop, which commit c9d2598 mended (sign-off run
       record, section 14).
   * - S12, release run
     - clean worktree of commit fa20a5a, release bars
     - SIGNOFF PASS, 30 checks passed and four with nothing to judge (antenna,
       rebuilt, levels, faults). The record check found all 36 figures equal to
       S11's, nothing is open, and every own check passed after it (sign-off
       run record, section 15).

The pending list (``signoff/pending``) was empty at the release. A CI run
(``.ci/run``) from a fresh clone of commit fa20a5a, with an empty build folder
and home, passed all 29 of its steps in 36 minutes (2,154 s). That is 6
minutes over the aim of 30, because the function checks of the grown bench
run that long beside the layout. The run rebuilt the final DEFs of layout runs
19 and 21 byte for byte (sign-off run record, section 17).

6.4 Targets
-----------

The following table gives the targets of release 1.2 against release 1.1. The
stall bound L misses its target of 1,024 cycles, as the specification derives
and states.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 32 10

   * - Figure
     - Release 1.1 (S9, S10)
     - Release 1.2 target
     - Release 1.2 (S11, layout run 21)
     - State
   * - in_ready low after the held delivery stream rises, whole pool
     - 8,661 cycles, not run
     - at most L, with L at most 1,024 cycles, and a run
     - 7 cycles in a row (expiry run), L = 1,457 cycles derived
     - run met, L missed
   * - the same after a held update stream rises
     - not run
     - at most L, and a run
     - 8 cycles (pipeline run)
     - met
   * - gap fillers starting runs while expiries wait
     - not run
     - (review finding ECO-1)
     - last of 64 expiries 556 cycles after the rise, bound 8,681, stall 20
       cycles
     - met
   * - expiry bound behind a held stream
     - last expiry 2,111 cycles after the rise, bound 7,312
     - re-derived bound met, whole pool included
     - N = 234,711 cycles derived, measured 2,222, 8,222 and 7,556 against the
       estimates 7,312, 16,336 and 14,059
     - met
   * - bench figures, bank access
     - 916/888, shuffled 851/815, recycled 917/880, 4 cycles
     - not lower, 4 cycles at all 8 banks
     - 916/888, 851/815, 917/880, 4 cycles
     - met
   * - mutants 13 and 106
     - survive
     - killed, or argued after a test was tried
     - both survive S11. Resets during init and in full traffic were tried, and
       the testbench chapter (section 13) argues why no port shows either
     - argued
   * - frozen
     - none
     - pins, pin order, outline, placement, and the clock tree unless a
       register is added
     - pins, pin order, outline and placement unchanged, clock tree left out
       for the turn flop, 19 cells added, 44 nets routed again
     - met
   * - equivalence
     - routed netlist equal to the RTL
     - ECO netlist equal to the patched RTL
     - proved (``make eco-equiv``, 30 s, and the equiv and rtl checks of S11)
     - met
   * - release 1.1 build
     - layout run 19
     - ``make final`` rebuilds it byte for byte
     - final DEF sha256 366150e0bb52 from a fresh clone in CI, beside release
       1.2's a9bf749a372e
     - met

Every target of releases 1.0 and 1.1 still holds on the layout of the ECO
with the locked limits (S11 and S12). Setup slack is +18.7 ps and hold slack
+5.6 ps at SS and FF with 5% OCV in func, shift and capture, and the port
budgets are met. The drop on VDD is 1.05%, the SLVT share 9.6%, and the eight
chains hold 2,395 or 2,396 flops each. Signals run on M2 to M7. The power is
154.95 mW, the cells take 15,445 um2, and the layout holds 3,405 hold buffers.
The gated share is 94.8% (18,170 of 19,169 flops), one ungated flop more than
the 18,170 of 19,168 of release 1.1, because the turn flop is on the
free-running clock.

7. Release 1.1
==============

7.1 Function and sign-off
-------------------------

Release 1.1 is commit 15aad82. It gates the clock of every node macro and
every regfile port by its own access, and puts the registers with an enable
and a reset behind clock gates. The scan chains are stitched from the flops'
outputs without a scan buffer on every flop, only the hold ends that miss are
padded, and capture mode is timed. The function is that of release 1.0 cycle
for cycle, and every bench figure and the bank access time come out equal.

The release run, sign-off run S10 on layout run 19 with the release bars,
ended SIGNOFF PASS. 29 checks passed and five had nothing to judge (frozen,
antenna, rebuilt, levels, faults), each with its reason in the report, and
nothing is open. Sign-off run S9 (commit 3d6e8ad, ``--record``) passed on the
same layout before it and wrote the record that S10 compared its figures
with, all 31 equal. The pending list (``signoff/pending``) was empty. A CI run
(``.ci/run``) from a fresh clone of commit 15aad82, with an empty build folder
and home, passed all 25 of its steps in 33 minutes (1,993 s) and rebuilt the
final DEF of layout run 19 byte for byte.

Figures named S9 come from sign-off run S9 of commit 3d6e8ad on layout run 19
(sign-off run record, section 11), and the release run S10 gave the same
figures (section 12). "S9 call" marks the project's own checks that ``make
signoff`` ran after it, which passed after S10 as well. The layout runs of
release 1.1 are given in the layout run record, section 8. At the clock tree
stage of layout run 19, global routing put 18.2% of the gcells over 90% of
their capacity, and none over 100%.

7.2 Targets
-----------

The following table gives the targets of release 1.1 against release 1.0.
Each figure names its run, and the last column states whether release 1.1
meets the target.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 30 10

   * - Figure
     - Release 1.0 (S8, layout run 14)
     - Release 1.1 target
     - Release 1.1 (S9 and S10, layout run 19)
     - State
   * - power on the workload run
     - 286.37 mW
     - at most 200 mW
     - 154.95 mW
     - met
   * - cell area without taps, fill and decap
     - 17,079 um2
     - at most 15,500 um2
     - 15,443 um2
     - met
   * - hold buffers
     - 9,201
     - at most 4,600
     - 3,405 (hold-buffers, run 19)
     - met
   * - scan link buffers
     - 19,164 scan buffers
     - only where a link needs one, each counted
     - no scan buffer, 677 cells carry a link alone (161 hold, 499 repair, 17
       other)
     - met
   * - gated share of functional flops
     - 90.4%, no macro gated
     - not lower, macros gated
     - 94.8%, 48 of 50 macro clock pins gated (the two timer macros are read
       every cycle)
     - met
   * - capture mode
     - not timed
     - timed at SS and FF, setup and hold met
     - timed in the repairs and at sign-off, setup +5,580.8 ps (SS), hold +5.6
       ps (FF)
     - met
   * - bench figures, bank access
     - 916/888, shuffled 851/815, recycled 917/880, 4 cycles
     - equal
     - every bench figure equal, 4 cycles at all 8 banks
     - met

7.3 Cells of the layout
-----------------------

The final layout of layout run 19 holds 100,089 standard cells without taps,
fill and decap (15,443 um2), where synthesis gave 81,322. The following table
gives where they come from. The whole table by class, with taps, fill and
macros, is in the floorplan chapter, section 12, generated by ``make
cell-classes``.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Class
     - Cells
     - Made by
   * - synthesized cells left in the layout
     - 79,491
     - synthesis
   * - scan buffers
     - none (19,164 in release 1.0)
     - none
   * - scan port buffers
     - 8
     - scan stitch at placement
   * - timing and electrical repair: buffers and remapped logic
     - 13,254
     - placement to ECO
   * - hold buffers
     - 3,405
     - placement (7), clock tree (2,410), route (702), ECO (286)
   * - clock tree buffers and scan clock delay buffers
     - 2,965
     - clock tree
   * - tie cells and port buffers
     - 966
     - placement

8. Release 1.0
==============

8.1 Function and sign-off
-------------------------

Release 1.0 is commit 92d8b9d. Its release run S8 on layout run 14 ended
SIGNOFF PASS with the release bars, and it stays buildable from its commit.

8.2 Targets
-----------

Every target of release 1.0 still holds on release 1.1, as the following
table gives. The figures are those of release 1.1 (S9 on layout run 19).

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 18 10

   * - Target
     - Specification
     - Measured, release 1.1
     - Where
     - State
   * - core clock, setup at SS with 5% OCV
     - 0.900 ns, slack >= 0
     - +0.0191 ns worst setup, all modes and corners
     - S9 slack
     - met
   * - hold at FF
     - slack >= 0
     - +0.0056 ns worst hold, all modes
     - S9 slack
     - met
   * - ring clock, scan shift and capture
     - 5.000 ns, 10.000 ns
     - timed in func, shift and capture, no miss
     - S9 slack, sdc
     - met
   * - port budgets
     - in 360 ps, dlv/upd 405 ps, rel 495 ps, ring 2.5 ns, scan 4 ns in shift
       and capture
     - constraints and sign-off configuration state the same budgets, every
       port path met
     - S9 sdc, slack
     - met
   * - cells
     - about 80,000 (NUM_WALKERS 3 to 10)
     - 81,322 synthesized at NUM_WALKERS = 7
     - S9 size
     - met
   * - outline
     - near 1.4:1, long edge south, die area at most 67,080 um2
     - die 305.586 x 219.510 um (1.39:1), 67,079 um2, release 1.0's outline
     - S9 goals, layout run 19
     - met
   * - starting utilization
     - 58%
     - 58.26% at the floorplan (57.98% at RTL freeze), 62.62% placed
     - check-floorplan, S9 call
     - met
   * - macro halos
     - 2 um
     - 2 um, no cell inside
     - check-floorplan, S9 call
     - met
   * - routing layers
     - signals M1 to M7
     - no signal above M7
     - S9 routing
     - met
   * - static IR drop
     - 3% per rail
     - 1.05% VDD, 0.97% VSS
     - S9 ir
     - met
   * - SLVT share
     - at most 28% of cells
     - 9.6% (9,583 of 100,089 cells)
     - slvt-share, S9 call
     - met
   * - scan
     - eight chains, full scan
     - 8 chains of 2,395 or 2,396 flops, every chain shifts
     - scan-shift, S9 call
     - met
   * - clock gating
     - throughout
     - 94.8% of 19,168 flops behind 531 gates (check bar 85%)
     - clock-gating, S9 call
     - met
   * - bank access
     - at most 6 cycles at every bank
     - 4 cycles at all 8 banks
     - tb-xbar, S9 call
     - met
   * - throughput, workload
     - 800 accepted and 800 delivered per 1,000 cycles
     - 916 and 888
     - S9 goals (workload run)
     - met
   * - throughput, shuffled workload
     - 800 and 800
     - 851 and 815, MAX_SEARCH_READS 4
     - S9 bench (order run)
     - met
   * - throughput, recycled pool
     - 800 and 800 on free-list nodes
     - 917 and 880
     - S9 bench (discard run)
     - met
   * - expiry behind a held delivery stream
     - within 4,096 + 3P cycles of dlv_ready rising
     - last expiry 2,111 cycles after the rise, bound 7,312
     - S9 bench (expiry run)
     - met
   * - clock skew, insertion
     - reported
     - port register skew 12.4 ps (clk), 9.8 ps (ring_clk), 42.9 ps (scan_clk),
       mean arrival at port registers 455.4 ps (clk, SS), integration notes,
       section Clocks
     - S9 clocks
     - met
   * - DRC, LVS
     - no marker beyond a stock block's
     - pass, 137 of 682 windows a run, 467 of 682 (68.5%) read by the default
       draw of S10 and 17 further seeds, each passing
     - S10 drc, lvs, drc-seeds
     - met on the windows read
   * - equivalence
     - routed netlist equal to the RTL
     - proved, scan_en = 0
     - S9 equiv, rtl, equiv-final
     - met
   * - gate-level runs
     - every run on both netlists
     - 24 of 24 (12 runs, test_mode among them)
     - S9 gatesim
     - met
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 99.1% branches
     - S9 coverage
     - met
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30 over all modules, 19 of 20 in control
     - S9 mutants
     - met
   * - four-state reset run
     - no control output unknown
     - pass
     - tb-xcheck, S9 call
     - met
   * - hand-off views
     - GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC
     - built from layout run 19, one session a corner, SDC with numeric port
       delays for func, shift and capture at each corner, read back on their
       own
     - make views, run 19
     - met

8.3 Figures of the three releases
---------------------------------

The following table gives the main figures of the three releases, each from
the record of its release (S8, S9 and S11).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (S8, run 14)
     - Release 1.1 (S9, run 19)
     - Release 1.2 (S11, run 21)
   * - setup slack, all modes, SS
     - +9.7 ps
     - +19.1 ps
     - +18.7 ps
   * - hold slack, all modes, FF
     - +15.9 ps
     - +5.6 ps
     - +5.6 ps
   * - power, workload run
     - 286.37 mW
     - 154.95 mW
     - 154.95 mW
   * - static drop, worst rail
     - 1.72%
     - 1.05%
     - 1.05%
   * - cell area without taps and fill
     - 17,079 um2
     - 15,443 um2
     - 15,445 um2
   * - synthesized cells (sign-off's count of the reference netlist)
     - 80,129
     - 81,322
     - 80,767 (the patched copy, while the layout keeps release 1.1's netlist
       and adds 19 cells)
   * - hold buffers
     - 9,201
     - 3,405
     - 3,405
   * - gated share of functional flops
     - 90.4%
     - 94.8%
     - 94.8%
   * - mutants, all and control
     - 27/30, 19/20
     - 27/30, 19/20
     - 27/30, 19/20
   * - lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - workload accepted and delivered per 1,000 cycles
     - 916/888
     - 916/888
     - 916/888
   * - in_ready low behind a held stream, whole pool
     - not run (8,661)
     - not run (8,661)
     - 7 and 8 cycles, L = 1,457

9. Known weaknesses
===================

The following weaknesses are open at release 1.6, each with its figure. None
is a sign-off miss. The first two and the fifth are misses of release 1.3's
own targets and stand in the pending list.

1. The latest arrival of ``clk`` at a core register or macro clock pin is
   398.5 ps at SS on layout run 33, read on the extraction that sign-off
   reads, against the target of 350 ps (399.9 ps on layout run 31). The
   planned trunk reaches the taps at about 240 ps over 298 um of wire, the
   Manhattan distance from the ``clk`` pin to the farthest tap, and four
   levels follow it. Layout run 26 reached 384.7 ps, but its 1,394 gates put
   the block 0.14 mW over its power limit (layout run record, section 12).

2. The arrival spread over those sinks is 59.2 ps at SS on layout run 33,
   against the target of 44 ps and 64.9 ps on layout run 31. The balance
   step slows a light branch only down to the smallest cell within the slew
   bound, and light and heavy branches share clusters. Layout run 26
   reached 54.2 ps. The clock tree stage sizes each leaf by its fanout on
   estimated wires, and on layout run 32 one leaf left 53.5 ps of slew at
   SS; the repair stage now steps up such a leaf over 47 ps, and the
   largest register slew of run 33 is 46.3 ps against the target of 50 ps.

3. Mutants 7, 13 and 16 (all modules) and 106 (control) survive S9, S11 and
   S14. Mutant 16 ORs ``scan_clk`` into the core clock, which shows only if
   ``scan_clk`` toggles in functional mode. No run does so, and the
   integration notes forbid it. For 13 and 106, the patched testbench of
   release 1.2's ECO resets the core during init and in full traffic. Mutant
   13 acts at every reset, but init always outlasts the settle count that it
   leaves. Mutant 106 leaves stale data only in a crossbar register that is
   read with its valid. Neither shows at a port (testbench chapter, section
   13), and the argument rests on simulation, not on a proof. The draw of
   S24 on the mended expiry rule numbers them 7, 14, 17 and 106, and adds
   survivor 10, a wrong tick step of replay queue entry 6's age. The run
   ``expiry_order_replay_entries`` places an earlier PDU of an expiry's
   bearer in each of the 32 entries in turn and fails on RTL copies of that
   fault in every entry, but it is not one of the sign-off command's twelve
   runs, so that command's draw still counts mutant 10 as a survivor
   (sign-off run record, section 37, and testbench chapter, section 11.3).

4. The protocol model of the state pipeline holds the waits of the turn at its
   size of three handles: an expiry is passed by at most one PDU run, and a
   new PDU waits behind at most two runs. At four handles an expiry can be
   passed by two PDU runs, and neither bound is proven there or at the
   block's run queue of eight (models chapter, section 6). The two findings
   are written up as test cases in the models chapter, section 7, but are not
   testbench runs. The gap-filler phase of the expiry run covers the expiry's
   wait at the block's size, and no run covers the new PDU's wait behind two
   runs.

5. The sign-off DRC deck reads 137 of the die's 682 windows a run, as its note
   states. On layout run 33 the release run S26's draw and the 27 seeds of
   ``DRC_SEEDS``, eight of them run on layout run 32 and counted only in the
   windows that run 33 leaves equal, read 510 of the 682 windows and 403 of
   the 407 that hold standard cells, and every run passed. The four unread
   windows hold 17 cells, and none of the draws of seeds 100 to 201, listed
   on run 33, holds any of them; the draw favours windows with more cells
   (sign-off run record, sections 34, 38 and 40).

6. The macros have typical timing views only, which serve every corner with
   a 10% derate.

7. The routed netlist is proved equal to the synthesized one, with
   registers paired by name and the gate copies allowed, and the synthesized
   netlist to the RTL, by two proofs. Against the RTL directly the proof ends
   without an answer, because the gate copies have no partner there. On the
   negative case, a netlist with two output bits swapped, the routed proof
   also ends without an answer (exit 2), though it names both swapped bits
   among the differing points, so a difference is found but not certified
   (tools/README.rst, section 5).

8. Hold at FF is +5.34 ps at sign-off on layout run 30 (S19), where the
   repair stage reads +6.1 ps on the hand-off constraints. Of the 0.88 ps
   between them, 0.55 ps comes from the reference register, which the
   router's copy of the sign-off procedures ranks by its own timer, and the
   rest was not traced. The margin for a chip that times the block flat
   rests on the closing notes' 4 to 6 ps and was not measured by a flat
   chip run (integration notes, section Known weaknesses).

9. The ingress stall bound L is 1,457 cycles (1.31 us), above its target of
   1,024. Up to two expiries may take the last run queue entry after each run
   of a PDU, so a new PDU can wait for three run ends of 64 PDUs. The bound
   meets the target where the limit of every bearer is 39 or less. It holds
   only where no replayed PDU starts a run or a walk and no flush starts a run
   during the stall. Replayed gap fillers raise it to 22,513 cycles, and back
   to back flushes of bearers with stored PDUs keep ``in_ready`` low for as
   long as they go on (specification, chapter t-Reordering, section 5, and
   integration notes, section Ingress stalls). The testbench measures stalls
   of 8 and 20 cycles and does not reach the worst case.

10. The expiry bound N = 234,711 cycles is loose. Like L, it rests on an
    allowance of 3 cycles a PDU for the release engine rather than on a
    guaranteed share of the banks (design review, ECO-7). It holds only while
    a held stream plus N stays below 2^15 ticks, which is 120.5 ms at the
    smallest prescale (ECO-4).

11. While expiries wait, new PDUs pass S0 at one in four cycles at least, one
    in eight where they park and replay, and one in L where they start runs.
    The packet engine therefore needs the buffering that the integration
    notes give.

12. 124 flops with an enable and a reset stay on the free-running clock, each
    in a group under four bits or counting on nearly every cycle (floorplan
    chapter, section 9).

13. The hand-off SDC give the output paths 2.7 to 38.3 ps less slack than
    the block's own constraints on layout run 33, because a number cannot
    carry the timer's reconvergence credit. The repair stage times these
    files, so they meet hold at every corner and mode (+6.1 ps at FF), but a chip that adds
    margin of its own at the outputs has that much less room than with the
    block's own constraints (integration notes, section Constraints).

14. The capture constraints assume a procedure that no pattern generator or
    tester has run: one ``scan_clk`` pulse to both domains, resets high, and
    ``scan_en`` changed with ``scan_clk`` stopped (integration notes, section
    Capture).

15. The Liberty models leave out a full adder's arc from its CON output
    to SN, as OpenSTA does, while the router's timer keeps it. On layout run
    33 the setup of ``upd_ready`` rising therefore reads up to 6.4 ps (SS)
    below the router's timing of the netlist. It and three arcs of
    ``dlv_ready`` and ``rel_ready`` that exceeded the limit on layout run 31
    stand listed with their cause in the arc comparison (integration notes,
    section Timing views). Which arcs pass
    such an adder changes with each synthesis, so the list is kept by hand. The models carry no reset
    recovery bound.

16. Findings CLK-3, CLK-4, CLK-7 and CLK-8 of the clock plan's review were
    left without a change: gate enables lead their registers by the gate and
    leaf delay, no skew bound holds neighbouring groups under different taps,
    taps over macros move to the nearest free site, and the two timer macros
    stay on the free clock (design review, section 5).

17. The further weaknesses of the testbench are listed in its chapter,
    section 12. Among them, the scoreboard still takes either order of an
    expiry and a PDU accepted up to about one tick plus 1,024 cycles before
    the deadline, so only the directed runs of sections 4.14 and 4.15 hold
    the order of acceptance.

18. A waiting PDU counts the ticks since its acceptance only up to 3, and an
    expiry its ticks overdue only up to 2. An expiry that reaches S1 three
    ticks or more after its deadline's tick therefore also waits for a PDU
    of its bearer that has waited in the block for three ticks or more,
    whenever that PDU was accepted. Such a PDU has seen three ticks, so it
    has waited more than two tick periods (8,192 cycles at the smallest
    prescale), behind a long hold or a busy bearer, and the order rule allows
    either order, but the expiry is then later than the rule requires
    (specification, chapter t-Reordering, section 2).

19. The pipeline model follows the rule of release 1.6, but time stops in it
    at a reached deadline, so it examines every expiry at an overdue count
    of zero. The saturation of a PDU's count at three, the cap of the
    overdue count at two and the counts that the block carries from
    register to register are not checked by it. Its two pass runs take
    334 s and 359 s of their 600 s limit at a load average of about
    sixteen, and the liveness check that takes most of that time runs on
    one thread. The model never needs the S3 part of the ``queued`` term,
    which it therefore does not check, and the message model still takes an
    expiry in any order with the waiting PDUs of its bearer (models chapter,
    sections 6 and 9).

20. The route stage left 27 router violations on layout run 31 and 3 on
    M4 on layout run 32, which the repair stage's detailed route cleared. A
    layout whose repair stage touches no net there would keep them, and the
    flow does not stop on them before that stage (layout run record,
    sections 14 and 15).

21. The repair stage's leaf step reads the slew on the extracted wires
    before the leaf is routed again and stops after three rounds. It stepped
    one leaf on layout run 33; a leaf at the largest size that still
    exceeds the bound is printed and left. The step was made for release
    1.6 on the routed database of run 32, so the clock tree stage itself
    still sizes its leaves by fanout alone (layout run record, section
    16).

===========================
Sign-off runs of the block
===========================

Each run is the whole ``signoff run signoff/pdcp_rx_reorder.toml`` on the
routed seven-walker layout, from a clean worktree of the commit named. The
report lines of each run are kept in ``runs/excerpts/``.

1. Runs
=======

The following table gives the runs in order. Slacks are the sign-off
command's own, with its extraction, at the worst corner of each kind.

===== ========= ============ ========== ========== ============================================
Run   Commit    Layout       Setup      Hold       Verdict
===== ========= ============ ========== ========== ============================================
S1    dc02086   run 9 (old)  +29.3 ps   +3.6 ps    FAIL: mutants, gatesim, equiv, rtl,
                                                   crossings, power, ir, record
S2    ac6d7f7   run 10       -9.5 ps    not read   stopped after 25 minutes; slack failed
S3    5462eeb   run 11       +11.7 ps   +3.2 ps    FAIL: crossings (entry mended after the run),
                                                   ir (VSS 3.05%)
S4    b8e5caf   run 13       +5.2 ps    +15.9 ps   PASS: 28 passed, 6 not applicable
S5    e1c98da   run 14       +9.7 ps    +15.9 ps   PASS: 28 passed, 6 not applicable
S6    1a48b92   run 14       +9.7 ps    +15.9 ps   PASS: 28 passed, 6 not applicable
S7    d8c408c   run 14       +9.7 ps    +15.9 ps   PASS: 28 passed, 6 not applicable
S8    92d8b9d   run 14       +9.7 ps    +15.9 ps   PASS with the release bars: 29 passed,
                                                   5 not applicable (release 1.0)
S9    3d6e8ad   run 19       +19.1 ps   +5.6 ps    PASS: 28 passed, 6 not applicable
                                                   (record written)
S10   15aad82   run 19       +19.1 ps   +5.6 ps    PASS with the release bars: 29 passed,
                                                   5 not applicable (release 1.1)
S11   0ca2759   run 21       +18.7 ps   +5.6 ps    PASS: 29 passed, 5 not applicable
                                                   (record written, release 1.2's ECO)
S12   fa20a5a   run 21       +18.7 ps   +5.6 ps    PASS with the release bars: 30 passed,
                                                   4 not applicable (release 1.2)
S13   8411b00   run 22       +44.5 ps   +3.1 ps    PASS: 28 passed, 6 not applicable
                                                   (record written, not kept)
S14   6536195   run 27       +24.3 ps   +0.7 ps    FAIL: crossings (a chain ended on a
                                                   synchronizer's first stage)
S15   7274c96   run 28       --         --         FAIL: crossings (a chain ended on a
                                                   crossing's source), stopped
S16   26c7167   run 29       --         --         killed by the machine's memory limit
                                                   before its verdict (CI beside it)
S17   26c7167   run 29       +30.2 ps   +0.4 ps    PASS: 28 passed, 6 not applicable
                                                   (record written, release 1.3)
S18   e127da3   run 29       +30.2 ps   +0.4 ps    PASS with the release bars: 29 passed,
                                                   5 not applicable (release 1.3)
===== ========= ============ ========== ========== ============================================

The layout runs are those of the layout run record.

2. Run S1
=========

The first whole run passed 21 checks, DRC and LVS among them, and failed
eight. Three causes explained them all.

The layout's restitch of the scan chains had moved functional pins, so 14
registers of the final netlist differed from the synthesized one::

    FAIL  equiv  5 of 6 items passed
          fail registers: 14 of 19168 registers' next states differ from the
          synthesised netlist: g_bank[7].u_bank.access_master[0], ...

The same fault made the workload fail on the final netlist, and with it
gatesim, power and drop. The stitch and restitch were mended (layout run
record, scan links).

The mutation flow reads the RTL through another front end, on which the
register block's packed duration table lost its writes and reset values, so
every timer expired at once::

    ERROR mutants  with no mutant on, run test=expiry,seed=4 of pdcp_tb does
          not pass on the RTL as Yosys reads it

The table became an array of eight registers. The crossing check found the
raw rst_n reaching 1,982 functional flops through a consensus term that
synthesis had made of the reset synchroniser's test bypass; the bypass became
a kit AO22, and the crossings were listed in the sign-off configuration.

3. Run S2
=========

Every check that ran passed but one, slack, which missed setup at SS by 9.5
ps on a port path::

    FAIL  slack  41 of 42 items passed
          fail setup/func/SS: -0.009524 ns (at least 0), rel_ready to
          u_rel_q.count[2]$_SDFF_PP0_/D

The release queue updated its count by a three-operand sum after rel_ready,
which has the specification's 495 ps input budget. The three output queues
now form both counts ahead of the ready port, which only selects. The run was
stopped to start S3 on the mended RTL, so gatesim, mutants, drc, ir, clocks,
sdc, constrained, exceptions and goals did not run on this layout.

4. Run S3
=========

The run took 40 minutes on 8 cores and passed 26 checks: function (bench,
coverage, mutants, gatesim on both netlists), logic (size, equiv, rtl,
structure), timing in both modes at SS, TT and FF, layout (placement, macros,
grid, routing, power) and both decks. Power on the workload is 286.85 mW.
Two items failed::

    FAIL  crossings  8 of 9 items passed
          fail other/u_cdc.*: u_ring.*: matches no crossing that an earlier
          entry has not taken
    FAIL  ir  1 of 2 items passed
          fail drop/VSS: 3.0469 % (at most 3), 21.3 mV at
          u_state.g_regfile[5].u_regfile.u_macro (82.156, 94.752)

The crossing entry for scan_out named the ring node's flops, and on this
layout only the crossing's own flops end a chain. The entry now names every
source reaching scan_out (commit 1af36f2), and ``--only crossings`` on the
same layout then passed 9 of 9. The VSS drop stands in signoff/pending: the
worst point lies on a bearer-state regfile in the south-west, where five
macro pairs share the grid with the state pipeline. The cure is more metal
on the straps over those pairs, which needs another layout and sign-off run.

The mutants check caught 27 of 30 mutants over all modules and passed the
control draw. The survivors change nothing at the ports (which bank a reused
node comes from, one extra park cycle, a held value of acc_wdata that is
never read), as the testbench chapter explains.

Not run on S3's layout: the hand-off views (built on the layout of run 9)
and the flat timing of a hierarchy, which does not apply to one level.

5. Run S4
=========

The run took the RTL of S3 (no RTL change since commit 5462eeb) on layout run
13, with the new power grid and the eco stage, and was started by ``make
signoff SIGNOFF_ARGS=--record`` from a clean worktree of commit b8e5caf. It
took 37 minutes on 8 cores and ended::

    PASS  power        4 of 4 items passed, 1411 s
    PASS  ir           2 of 2 items passed, 1578 s
            note: static, with ideal supplies: VDD over its 14 pin shapes
            on M9; VSS over its 14 pin shapes on M9
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

The static drop is 1.72% on VSS and 1.48% on VDD, read on layout run 12 with
the same figures (layout run record, section 7); S4's report gives each rail
its pass only. Power on the workload is 286.37 mW. The record check had
nothing to compare: the run wrote its 23 figures to runs/signoff.csv, which
later runs are held to within 2%. The mutants check caught 27 of 30 over all
modules and passed the control draw with the survivors of S3. The project's
own checks then passed in the same call: the floorplan and scan target check
on the placed layout (57.98% at the floorplan, 64.63% placed), the scan shift
simulation of all eight chains of the routed netlist, the SLVT share (8.7% of
123,349 cells), the crossbar bench (4 cycles at every bank) and the
four-state reset run. The lines are kept in ``runs/excerpts/signoff_s4.txt``.

=========================== ================ ================ ================
Figure                      S1               S3               S4
=========================== ================ ================ ================
Setup slack                 +29.3 ps         +11.7 ps         +5.2 ps
Hold slack                  +3.6 ps          +3.2 ps          +15.9 ps
Synthesized cells           79,714           80,129           80,129
Cell area                   15,084 um2       16,841 um2       17,076 um2
Power                       not read         286.85 mW        286.37 mW
Checks failed               8                2                0
=========================== ================ ================ ================

Setup slack fell by 6.5 ps from S3, on a placement that the new grid changed.
The worst setup path is a port path, from ``rel_ready`` (495 ps input budget)
to ``u_rel_q.read_ptr[1]`` at SS; ``dlv_ready`` to ``u_dlv_q.space[2]`` keeps
8.2 ps. The worst hold path lies in the ring domain, from
``u_ring.acc_addr[11]`` to ``u_cdc.hold_addr[11]`` at FF (15.9 ps). The flow's
own extraction read +6.9 ps of setup and +16.3 ps of hold on this layout. The hand-off views were built on layout run 13
and pass their read-back check (tools' log of the views).

6. Run S5
=========

Layout run 14 differs from run 13 only in the eco stage's setup margin (12 ps
in place of 5 ps), which took the worst port path from +5.2 to +9.7 ps. The
whole run, from a clean worktree of commit e1c98da with ``--record``, took 25
minutes and passed as S4 did::

    PASS  slack        42 of 42 items passed, 463 s
    PASS  ir           2 of 2 items passed, 1111 s
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

Its figures equal S4's but for setup slack (+9.7 ps), cell area (17,079 um2)
and wire length (30 um more). The mutants check left the same eight
survivors as in S4. The project's own checks after it passed again. The lines are kept in
``runs/excerpts/signoff_s5.txt``.

7. Run S6
=========

S6 adds the bench run ``contexts`` (testbench chapter, section 4.9) to the
layout of S5, and took 29 minutes from a clean worktree of commit 1a48b92
with ``--record``. The bench check ran 17 items and the gate-level check 24,
the new run passing on both netlists::

    PASS  bench        17 of 17 items passed, 85 s
    PASS  gatesim      24 of 24 items passed, 877 s
    PASS  mutants      2 of 2 items passed, 1101 s
            note: survivor 101 (control): rtl/walker.sv:513: ...
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

The control draw now catches 17 of 20: ``contexts`` caught mutants 102 and
108, while 94, 101 and 107 survive (testbench chapter, section 11.1). The
layout figures equal S5's. The project's own checks after it passed again
(SLVT 8.7% of 123,376 cells). The lines are kept in
``runs/excerpts/signoff_s6.txt``.


8. Run S7
=========

S7 is the run of the frozen design with every test of the testbench chapter
in place: the shuffled workload and the held expiries, the recycled-pool
workload, the held writes and the resets during walks, each added to an
existing run, since the bench takes twelve runs at most. The sign-off
configuration gives the scan ports, resets and test pins their own port
entries, and the limits carry the outline goal. The whole run took 31
minutes from a clean worktree of commit d8c408c with ``--record``::

    PASS  bench        17 of 17 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1285 s
            note: survivor 107 (control): rtl/node_bank.sv:131: ...
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

The following table gives what changed against S6. The layout figures
(slack, power, drop, area) equal S6's, because the layout is that of run 14.

=========================== ================ ================
Figure                      S6               S7
=========================== ================ ================
Goals                       2 of 2           3 of 3 (die area 67,079 um2,
                                             at most 67,080)
Mutants, all modules        27 of 30         27 of 30
Mutants, control            17 of 20         19 of 20
Survivors                   6, 12, 14, 94,   6, 12, 14, 107
                            101, 107
Shuffled workload           not run          851 accepted, 815 delivered
Recycled-pool workload      not run          917 accepted, 880 delivered
RTL simulation              9.6 s            10.8 s
=========================== ================ ================

The held expiries of ``expiry`` caught mutant 94 and the longer last segment
of ``contexts`` caught 101. The four survivors have the arguments of the
testbench chapter, section 11. The gate-level check ran the ``test_mode`` run
on both netlists with only ``scan_clk`` running (2,099 edges). ``--record``
wrote 29 figures to ``runs/signoff.csv``. The project's own checks after it
passed, the clock gating share (90.4% of 19,168 flops behind 415 gates) and
the cell classes among them. The lines are kept in
``runs/excerpts/signoff_s7.txt``.

9. DRC beyond the sampled windows
=================================

The drc check reads a sample of the die's 682 windows of about 10 um (a grid
of 31 x 22) in each run, 137 of them, and ``--seed`` draws another sample.
On the layout of run 14 the check was run alone with 17 further seeds (1 to
11 and 51 to 56), each in a folder of its own, by ``make drc-seeds``, and
``make drc-windows`` placed every window that a run had clipped on the grid.
Every seed passed with no marker outside the rules that stock blocks break.
The following table gives the windows that each run added.

=========================== ========== ======== ==========
Run                         Windows    New      Read
=========================== ========== ======== ==========
S7, default draw            137        137      137
Seeds 1 to 5                137 each   235      372
Seeds 6 to 11               137 each   55       427
Seeds 51 to 56              137 each   41       468
=========================== ========== ======== ==========

Together the runs read 468 of the 682 windows (68.6%). The release run S8
read the same 137 windows as S7, so the count stands with it. The draws overlap
far more than uniform draws would, and the last seeds added 2 to 12 windows
each, so further seeds were stopped. Of the 432 windows that hold standard
cells other than taps, fill and decap, 389 were read (90%). Of the 214
windows left unread, 171 hold no such cell, only macros and the wires above
them, and 43 do. Each seed took
12 to 19 minutes with four or six jobs. The lines are kept in
``runs/excerpts/drc_seeds.txt``.

The same 17 seeds ran again on layout run 19, the layout of release 1.1,
beside the default draw of the release run S10, and every seed passed. The
following table gives the windows that each group of runs added.

=========================== ========== ======== ==========
Run                         Windows    New      Read
=========================== ========== ======== ==========
S10, default draw           137        137      137
Seeds 1 to 5                137 each   228      365
Seeds 6 to 11               137 each   58       423
Seeds 51 to 56              137 each   44       467
=========================== ========== ======== ==========

Together the runs read 467 of the 682 windows (68.5%). Of the 409 windows
that hold standard cells other than taps, fill and decap, 371 were read
(91%). Of the 215 windows left unread, 177 hold no such cell and 38 do. The
seeds ran two at a time with four jobs each, beside S10 and the CI run, and
took 14 to 29 minutes each. A third stream's run of seed 9 was cut short by
a second run into the same folder, so seed 9 ran again alone with six jobs.
The lines are kept in ``runs/excerpts/drc_seeds_run19.txt``.

10. Run S8, the release run
===========================

S8 is the release run of release 1.0, from a clean worktree of commit
92d8b9d, with the release bars (``make signoff SIGNOFF_ARGS=--release``), so
that no item may be open. Asked for ``--release`` and ``--record`` together,
the command refused before it ran any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record had been written by S7, so S8 ran with ``--release`` alone and
compared its figures with S7's. It took 28 minutes and passed::

    PASS  drc          3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1197 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 29 passed; not applicable: frozen,
            antenna, rebuilt, levels, faults

Every figure equals S7's, the record check among the passed checks, and the
pending list is empty. The five checks not applicable have their reasons in
the excerpt (no frozen layers, no antenna rules in the kit, no rebuilt view,
no hardened macro, no listed fault). The mutants check left the same four
survivors as S7 (6, 12 and 14 over all modules, 107 in control). The
project's own checks after it passed: floorplan and scan targets, the scan
shift of all eight chains, SLVT 8.7%, clock gating 90.4%, the cell classes,
the crossbar bench at 4 cycles a bank and the four-state reset run. The lines
are kept in ``runs/excerpts/signoff_s8.txt``.

A CI run (``.ci/run``) from a fresh clone of the release commit 92d8b9d, with
an empty build folder and an empty home, passed all 21 of its steps in 1,418 s
(24 minutes): synthesis in 41 s, the layout to GDS in 207 s, the hand-off
views in 116 s and their failing cases in 47 s, the layout sign-off checks in
679 s, and the function checks beside them in 1,418 s. Its final DEF equals
that of layout run 14 byte for byte (sha256 df611aa0572c...).

11. Run S9, the record of release 1.1
=====================================

S9 is the first whole run on the layout of release 1.1, layout run 19, from a
clean worktree of commit 3d6e8ad, with ``make signoff
SIGNOFF_ARGS=--record``. The RTL has the clock gates of the macros and of the
registers with an enable and a reset, and the constraints and the
configuration time capture mode, so every mode has three scenes. It took 49
minutes, of which the sdc, constrained, exceptions and clocks checks took 48
beside the rest, and passed::

    PASS  slack        63 of 63 items passed, 1099 s
    PASS  power        4 of 4 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  gatesim      24 of 24 items passed, 1485 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  sdc          31 of 31 items passed, 2909 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The record check writes the figures with ``--record`` and compares none, so
it stands among the six checks not applicable. The following table compares
S9's figures with those of release 1.0's release run S8.

=========================== ================ ================
Figure                      S8 (release 1.0) S9 (release 1.1)
=========================== ================ ================
Setup slack, all modes      +9.7 ps          +19.1 ps
Hold slack, all modes       +15.9 ps         +5.6 ps
Power                       286.37 mW        154.95 mW
Static drop, worst rail     1.72 % (VSS)     1.05 % (VDD)
Cell area (no taps or fill) 17,079 um2       15,443 um2
Synthesized cells           80,129           81,322
Timed endpoints             83,724           122,943
Exceptions                  14               18
Mutants, all and control    27 of 30, 19/20  27 of 30, 19/20
Lines and branches          99.8 %, 99.1 %   99.8 %, 99.1 %
Bench figures               916/888          916/888, every one equal
=========================== ================ ================

The worst hold of S9 (+5.6 ps at FF, ``u_state.end_reg[63]`` to
``u_state.s1_op[86]``) is the same in func, shift and capture, 2.5 ps below
the flow's +8.1 ps. The mutants check drew anew on the gated RTL, and its
survivors are 7, 13 and 16 of all modules and 106 of the control draw
(testbench chapter, section 11). The project's own checks after it passed:
floorplan and scan targets, the scan shift of all eight chains, the scan
links, SLVT 9.6%, clock gating 94.8%, the cell classes, the hold buffers, the
crossbar bench at 4 cycles a bank and the four-state reset run. The lines are
kept in ``runs/excerpts/signoff_s9.txt``.

12. Run S10, the release run of release 1.1
===========================================

S10 is the release run of release 1.1, from a clean worktree of commit
15aad82, with the release bars (``make signoff SIGNOFF_ARGS=--release``), so
that no item may be open. It compared its figures with the record that S9
wrote, took 53 minutes and passed::

    PASS  mutants      2 of 2 items passed, 1912 s
    PASS  sdc          31 of 31 items passed, 3193 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 29 passed; not applicable: frozen,
            antenna, rebuilt, levels, faults

Every figure equals S9's, and the pending list is empty. The mutants check
left S9's four survivors (7, 13 and 16 over all modules, 106 in control). The
project's own checks after it passed, as after S9, and left the generated
tables of the worktree unchanged. The lines are kept in
``runs/excerpts/signoff_s10.txt``.

A CI run (``.ci/run``) from a fresh clone of the release commit 15aad82, with
an empty build folder and an empty home, passed all 25 of its steps in 1,993 s
(33 minutes): synthesis in 54 s, the layout to GDS in 504 s, the hand-off
views in 201 s and their failing cases in 45 s, the early and layout sign-off
checks in 232 and 794 s, and the function checks beside them in 1,993 s, with
two DRC seed runs on the same machine. Its final DEF equals that of layout run
19 byte for byte (sha256 366150e0bb52...).

13. Partial run on release 1.2's ECO
====================================

Before the testbench patch, the logic, timing and layout groups of the ECO's
configuration ran on layout run 20 (``--only logic,timing,layout``, commit
8e9dea8's scripts), with the frozen table against run 19's final DEF. All 20
checks passed, antenna had nothing to judge, and the function and deck groups
were not run::

    PASS  equiv        6 of 6 items passed, 258 s
    PASS  frozen       5 of 5 items passed, 346 s
    PASS  rtl          6 of 6 items passed, 369 s
    PASS  slack        63 of 63 items passed, 849 s
    PASS  routing      5 of 5 items passed, 882 s
    PASS  power        4 of 4 items passed, 889 s
    PASS  ir           2 of 2 items passed, 1037 s
    PASS  sdc          31 of 31 items passed, 2640 s
    SIGNOFF PARTIAL pdcp_rx_reorder_eco (not signed off): 20 passed; not
            applicable: antenna; not run: lock, design, bench, coverage,
            mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

The frozen check counts 1 cell added, none removed, resized or moved, and 5
nets routed again. Setup (+19.1 ps at SS), hold (+5.6 ps at FF), power
(154.95 mW), the drop (1.05% on VDD) and the cell area (15,443 um2) equal
S9's. The flow read hold +8.1 ps on run 20, so the gap of 2.5 ps between the
flow and sign-off that release 1.1 showed is still there: the ECO stage's
reading of the extraction for every scene changed no slack of its own.

14. Run S11, the record of release 1.2
======================================

S11 is the first whole run on release 1.2's layout, layout run 21, from a
clean worktree of commit 0ca2759, with ``make signoff SIGNOFF_ARGS=--record``
and the ECO's configuration ``signoff/pdcp_rx_reorder_eco.toml``. The design
and the bench are the patched copy, ``files.synth`` is the patched copy's
synthesis and the frozen table compares the layout with run 19's final DEF.
It took 52 minutes and passed::

    PASS  bench        17 of 17 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  frozen       4 of 4 items passed, 494 s
    PASS  slack        63 of 63 items passed, 1108 s
    PASS  rtl          6 of 6 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 1844 s
    PASS  mutants      2 of 2 items passed, 1921 s
    PASS  sdc          31 of 31 items passed, 2851 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdcp_rx_reorder_eco: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

The frozen check counts 19 cells added, none removed, resized or moved, and
44 nets routed again, and keeps pins, pin order, outline and placement; the
clock tree is left out of it for the turn flop. The goals hold the stall
(8 cycles at most behind a held stream, 20 beside gap fillers) under L, the
expiries' margin under their bounds (6,503 cycles at least), the last of the
gap fillers' expiries under 8,681 cycles (556), and the frozen counts. The
following table compares S11 with release 1.1's record run S9.

=========================== ================ ================
Figure                      S9 (release 1.1) S11 (release 1.2)
=========================== ================ ================
Setup slack, all modes      +19.1 ps         +18.7 ps
Hold slack, all modes       +5.6 ps          +5.6 ps
Power                       154.95 mW        154.95 mW
Static drop, worst rail     1.05 % (VDD)     1.05 % (VDD)
Cell area (no taps or fill) 15,443 um2       15,445 um2
Placed standard cells       100,089          100,108
Timed endpoints             122,943          122,949
Mutants, all and control    27 of 30, 19/20  27 of 30, 19/20
Lines and branches          99.8 %, 99.1 %   99.8 %, 99.1 %
Bench figures               916/888          916/888, every one equal
=========================== ================ ================

The mutant check drew anew on the patched RTL and left the same survivors, 7,
13 and 16 over all modules and 106 in control; the resets in traffic and
during init that were added for 13 and 106 do not catch them (testbench
chapter, section 13). The project's own checks after it passed up to the cell
class check, which failed on the turn flop::

    u_state.expiry_owed$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L): no class
    cell classes: 1 of 244005 instances fall in no class or in two
    CELL CLASSES FAIL

The flop is named as the ECO's synthesis names the register, and the check
knew only release 1.1's netlist and the ECO's ``eco_*`` cells. Commit c9d2598
classes the cells that the ECO's synthesis names, and the remaining own
checks (hold buffers, and the crossbar bench and four-state reset run, now
on the patched copy) passed after it on the same layout. The lines are kept
in ``runs/excerpts/signoff_s11.txt``.

15. Run S12, the release run of release 1.2
===========================================

S12 is the release run of release 1.2, from a clean worktree of commit
fa20a5a, with the release bars (``make signoff SIGNOFF_ARGS=--release``), so
that no item may be open. It compared its figures with the record that S11
wrote, took 50 minutes beside the DRC seed runs of section 16 and passed::

    PASS  frozen       4 of 4 items passed, 501 s
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  slack        63 of 63 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  sdc          31 of 31 items passed, 2728 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder_eco: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

Every figure equals S11's, and the pending list is empty. The mutants check
left S11's four survivors (7, 13 and 16 over all modules, 106 in control).
All of the project's own checks after it passed: the floorplan and scan
targets on release 1.1's placement and on release 1.2's final layout, the
scan shift of all eight chains (19,165 flops), the scan links, SLVT 9.6%,
clock gating 94.8%, the cell classes, the hold buffers, the crossbar bench
at 4 cycles a bank and the four-state reset run on the patched copy. They
left the generated tables of the worktree unchanged. The lines are kept in
``runs/excerpts/signoff_s12.txt``.

16. DRC seeds on release 1.2's layout
=====================================

The ECO changed 35 of the die's 682 windows, those that its 19 cells and the
wires of its 44 rerouted nets touch (a comparison of the final DEFs of runs
19 and 21). The default draw of the sign-off run reads 10 of them. Of the 17
seeds run on layout run 19, the six that read the other 25 between them were
run again on layout run 21 (``--only drc --seed N``, four or five jobs each).
The following table gives them.

======  ==================  =========================
Seed    Result              Changed windows it reads
======  ==================  =========================
1       PASS, 1,054 s       8 more
5       PASS, 1,008 s       6 more
56      PASS, 1,452 s       5 more
2       PASS, 1,201 s       3 more
11      PASS, 1,623 s       1 more
55      PASS, 1,169 s       1 more
======  ==================  =========================

With S12's default draw, the six seeds read 383 of the 682 windows (56.2%),
339 of the 409 that hold standard cells, and 34 of the 35 changed windows
(``make drc-windows``). The changed window at row 4, column 10, which seed 9
reads, was not read on layout run 21. The other 11 seeds were not run again,
so the windows that only they read are judged on layout run 19, where they
passed, and on the comparison of the DEFs, which shows them unchanged.

17. CI run of release 1.2
=========================

A CI run (``.ci/run``) from a fresh clone of the release commit fa20a5a,
with an empty build folder and an empty home, passed all 29 of its steps in
2,154 s (36 minutes), 6 minutes over the aim of 30. The function checks of
the patched copy in the background set that length (2,153 s), because the
bench grew with the gap-filler phase of the expiry run (its runs take 22 s
of simulation against 20 s) and the mutant and coverage checks repeat the
runs; beside them, synthesis took 57 s, the layout to GDS 406 s, the ECO
with the copy's synthesis 115 s and its proof 29 s, the hand-off views 224 s,
and the early and layout sign-off checks 264 and 806 s. Release 1.1's CI run
took 1,993 s. Both final DEFs came out byte for byte equal to the main
build's: release 1.1's (layout run 19, sha256 366150e0bb52...) and release
1.2's (layout run 21, sha256 a9bf749a372e...).

The first try, from the same commit, stopped in its layout step with ``No
space left on device`` while writing the SPEF of the repair stage, because
the machine's disk had filled with earlier runs' folders; they were removed
and the run was started again from a fresh clone.

18. Run S13, the first run of release 1.3
=========================================

S13 is a record run (``make signoff SIGNOFF_ARGS=--record``) from a clean
worktree of commit 8411b00, on layout run 22, the first layout of the
planned clock tree. It passed in 61 minutes::

    PASS  equiv        6 of 6 items passed, 275 s
    PASS  rtl          6 of 6 items passed, 569 s
    PASS  slack        63 of 63 items passed, 1619 s
    PASS  power        4 of 4 items passed, 1854 s
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The sign-off command's own equivalence check (the final netlist against the
synthesized one) and its RTL check passed with the clock gate copies.
Sign-off read hold +3.1 ps at FF, as the flow's repair stage did (+3.1 ps),
and setup +44.5 ps at SS against the flow's +43.9. The workload run gave
155.14 mW, 0.19 mW over release 1.0's limit, and 8.53 mW in the clock tree
buffers and gates. Of the project's own checks, the floorplan and scan
targets, the scan shift of all eight chains, the scan links, SLVT (6.5%) and
clock gating (94.8%, 48 of 50 macro clock pins) passed, and the cell classes
failed on 3,141 cells of the planned tree that no class named, so the hold
buffer count and the two unit benches were not run after it. The classes
were added in commit 973b8e4. Its record was not kept, because the release
went on to layout run 27. The lines are kept in
``runs/excerpts/signoff_s13.txt``.

19. Run S14 on layout run 27
============================

S14 was the first record run of layout run 27, from a clean worktree of
commit 6536195, and rebuilt the layout's final DEF byte for byte (sha256
616692ca98c6...). It failed one check in 57 minutes::

    FAIL  crossings    10 of 11 items passed, 228 s
          fail synchroniser/u_cdc.request: u_cdc.acknowledge to
          u_cdc.u_sync_ring.meta[1]: stage 1 of 2 (u_cdc.u_sync_ring.meta[1])
          must feed one flip-flop of its own clock and nothing else, and feeds
          scan_out[3], u_cdc.u_sync_ring.q[1]
    SIGNOFF FAIL pdcp_rx_reorder (not signed off): 27 passed; failed: crossings

The restitch of the chains by leaf group after the tree had ended chain 3 on
the first stage of the ring side's request synchronizer. Both flops of that
stage lay at the chain's end, and the swap loop moved the later one to the
front of the chain while the other stayed last. Layout run 22 had not met
the case. Commit 7274c96 moves the last flop that is no first stage to the
end, and stops the stage if a chain still ends on one (layout run record,
section 12). Every other check passed: setup +24.3 ps at SS, hold +0.7 ps at
FF (at ``in_data[63]`` in shift and capture, section 11 of the layout run
record), 154.16 mW, 7.52 mW in the clock tree, drop 0.95%, DRC clean, and
every project check after it, the cell classes (15,276 um2), the hold
buffers, SLVT (7.8%), clock gating (94.8%) and the crossbar bench at 4
cycles a bank among them. The lines are kept in
``runs/excerpts/signoff_s14.txt``.

20. Run S15 on layout run 28
============================

S15 was a record run from a clean worktree of commit 7274c96, on layout run
28, whose chains ended off the synchronizers' first stages. It failed the
crossing check again and was stopped after 25 minutes, once slack, routing
and the function checks had passed::

    FAIL  crossings    10 of 11 items passed, 169 s
          fail synchroniser/u_cdc.request: u_cdc.request reaches scan_out[3],
          which is no flip-flop

The mend had moved the last flop that is no first stage to the end of chain
3, which was ``u_cdc.request``, the source of that crossing. Commit 26c7167
ends every chain on the last flop that is neither a first stage nor under
``u_cdc``, the crossing logic. The lines are kept in
``runs/excerpts/signoff_s15.txt``.

21. Run S16 on layout run 29
============================

S16 was a record run from a clean worktree of commit 26c7167 on layout run
29, and passed every check that it reached, the crossings among them::

    PASS  crossings    11 of 11 items passed, 184 s
    PASS  slack        63 of 63 items passed, 1416 s
    PASS  mutants      2 of 2 items passed, 1869 s
    make: *** [Makefile:67: signoff] Error 137

The CI run of section 23 ran beside it, and the machine ran out of memory
50 minutes in. The kernel killed the sign-off command's own process during
the last timing checks (exceptions, constrained, clocks, sdc), so S16 wrote
no verdict, no report and no record, and it counts as no sign-off. The
project's own checks after it passed: scan shift of all eight chains, scan
links, SLVT 4.9%, clock gating 94.8% with 48 of 50 macro clock pins, the
cell classes (15,257 um2), the hold buffers (1,295) and the crossbar bench at
4 cycles a bank. The lines are kept in ``runs/excerpts/signoff_s16.txt``.

22. Run S17, the record of release 1.3
======================================

S17 is the record run of release 1.3 (``make signoff SIGNOFF_ARGS=--record``)
in the worktree of S16, whose layout stages were up to date, so the layout
was not built again. It ran alone on the machine and passed in 36 minutes::

    PASS  crossings    11 of 11 items passed, 156 s
    PASS  slack        63 of 63 items passed, 734 s
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  power        4 of 4 items passed, 1446 s
    PASS  sdc          31 of 31 items passed, 2104 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

It read setup +30.2 ps at SS and hold +0.4 ps at FF, 153.99 mW on the
workload run with 7.46 mW in the clock tree buffers and gates, drop 0.94%,
cell area 15,257 um2 and die area 67,079 um2, and wrote runs/signoff.csv. The
mutants check left the four survivors of S14. Every own check after it
passed: the floorplan and scan targets, the scan shift of all eight chains
(19,165 flops), the scan links, SLVT 4.9%, clock gating 94.8%, the cell
classes, the hold buffers, the crossbar bench at 4 cycles a bank and the
four-state reset run. The release run with the release bars from a clean
checkout was not made in this session. The lines are kept in
``runs/excerpts/signoff_s17.txt``.

23. CI run of release 1.3
=========================

A CI run (``.ci/run``) from a fresh clone of commit 26c7167, with an empty
build folder and an empty home, passed all 25 of its steps in 2,541 s (42
minutes), 12 minutes over the aim of 30. It ran beside sign-off run S16,
which shared the machine's cores and memory with it. Synthesis took 103 s,
the layout to GDS 917 s, the hand-off views 303 s, and the early and layout
sign-off checks 228 and 758 s, while the function checks in the background
took 2,541 s. The routed proof against the synthesized netlist passed. Its
final DEF came out byte for byte equal to that of S16's worktree (layout run
29, sha256 fbe93f2fe74d...). The CI time alone on the machine was not
measured.

24. Run S18, the release run of release 1.3
===========================================

S18 is the release run of release 1.3 (``make signoff SIGNOFF_ARGS=--release``)
from a clean worktree of commit e127da3 with an empty build folder, so the
layout was built again from synthesis. It ran alone on the machine: synthesis
and the layout stages to GDS took 9 minutes, the sign-off command 40 and the
own checks after it 20. Its final DEF came out byte for byte equal
to layout run 29's (sha256 fbe93f2fe74d...)::

    PASS  slack        63 of 63 items passed, 874 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  clocks       18 of 18 items passed, 2371 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The record check compared its figures with S17's in runs/signoff.csv, and
every figure was S17's: setup +30.2 ps at SS, hold +0.4 ps at FF in shift
mode, 153.99 mW on the workload run with 7.47 mW in the clock tree buffers
and gates, drop 0.94%, cell area 15,257 um2, die area 67,079 um2. The two rows
of signoff/pending are the project's own (the clock targets of release 1.3),
which the command does not judge, so nothing was open. Every own check after
it passed: the floorplan and scan targets, the scan shift of all eight
chains (19,165 flops), the scan links, SLVT 4.9%, clock gating 94.8% with 48
of 50 macro clock pins, the cell classes, the hold buffers, the crossbar
bench at 4 cycles a bank and the four-state reset run. The documents that
the own checks write came out equal to the committed ones. The lines are
kept in ``runs/excerpts/signoff_s18.txt``.

25. CI run of release 1.3, alone
================================

A CI run (``.ci/run``) from a fresh clone of the release commit e127da3, with
an empty build folder and an empty home, ran alone on the machine after S18
and passed all 25 of its steps in 1,928 s (32 minutes), 2 minutes over the
aim of 30. The steps ran one after another: synthesis 45 s and its proof
46 s, the layout to GDS 514 s, the hand-off views 207 s and their read-back
check 46 s, the early sign-off checks 233 s and the layout sign-off checks
749 s, of which 633 s were the routing check. The function checks in the
background (lock, design, bench, coverage and mutants, six jobs) passed in
482 s of their own, so the machine's cores stood mostly idle for the last
23 minutes while one step ran at a time.

26. DRC seeds on release 1.3's layout
=====================================

The drc check was run alone on the layout of the release run S18 (layout
run 29) with 21 further seeds, three at a time with four jobs each
(``signoff run ... --only drc --seed N -j 4``), each in a folder of its own.
Every seed passed, each in 1,171 to 1,409 s. The draw of a seed depends on the
seed and the layout only: a seed's clipped windows came out the same in a
start that was stopped after the clipping and in its whole run. Seeds 1 to 9
ran first. Each further seed was then the one whose draw held the most
windows with standard cells not yet read, chosen among seeds 1 to 66, whose
draws were listed by starting each seed and stopping it once the check had
clipped its windows; a stopped start counts as no run. The seeds now stand
as ``DRC_SEEDS`` in the Makefile, so ``make drc-seeds`` runs them again. The
following table gives the windows that each group of runs added
(``make drc-windows``).

=============================== ========== ======== ==========
Run                             Windows    New      Read
=============================== ========== ======== ==========
S18, default draw               137        137      137
Seeds 1 to 9                    137 each   252      389
Seeds 30, 56, 33, 15, 25, 41    137 each   55       444
Seeds 54, 52, 29, 24, 20, 32    137 each   31       475
=============================== ========== ======== ==========

Together the runs read 475 of the 682 windows (69.6%), and 394 of the 414
windows that hold standard cells other than taps, fill and decap (95.2%,
against 371 of 409 on release 1.1's layout). The target of every such window
is not met: 20 stay unread, and 11 of them lie in the draw of none of the 66
seeds listed. They hold few cells: 1 to 16 in 19 of them (a single cell in
10) and 42 in the 20th, at row 18, column 7 of the grid, so
the draw appears to favour windows with more cells. The 187 other unread
windows hold no such cell, only macros and the wires above them. The lines
are kept in ``runs/excerpts/drc_seeds_run29.txt``.

27. CI run with the layout's sign-off checks in the background
==============================================================

The layout's sign-off checks read only the synthesized netlist, the final
DEF and GDS, so CI now starts the early and the layout sign-off checks in the
background as soon as the layout is built, beside the views and the counts.
A CI run from a fresh clone of commit ab2102e, with an empty build folder
and an empty home, ran alone on the machine and passed all 25 of its steps
in 1,448 s (24 minutes), within the aim of 30, against 1,928 s for the same
steps one after another (section 25). The layout to GDS took 512 s, the
hand-off views 241 s, and in the background the function checks 503 s, the
early checks 267 s and the layout checks 810 s, which now set the end of the
run. Its final DEF came out byte for byte equal to layout run 29's (sha256
fbe93f2fe74d...).

28. Run S19, the record of release 1.4
======================================

S19 is the record run of release 1.4 (``make signoff SIGNOFF_ARGS=--record``)
on commit 1238e5e, layout run 30 (final DEF sha256 e3a68c22063c...). It ran
with the views checks and the clock arrivals of the same layout beside it,
and took 62 minutes for the sign-off command and 7 for the own checks::

    PASS  slack        63 of 63 items passed, 1903 s
    PASS  drc          3 of 3 items passed, 2104 s
    PASS  clocks       18 of 18 items passed, 3738 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdcp_rx_reorder: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Hold at FF is +6.06 ps in func and +5.34 ps in shift and capture, at the
port input ``in_data[46]``, against +0.4 ps on layout run 29. Setup at SS is
+30.2 ps, as on run 29. The workload run gives 154.00 mW, 7.47 mW of it in
the clock tree buffers and gates, against the limit of 154.95 mW. The drop
is 0.94% and the cell area 15,269 um2. Every own check passed: the floorplan
and scan targets, the scan shift of all eight chains (19,165 flops), the scan
links, SLVT 4.8%, clock gating 94.8% with 48 of 50 macro clock pins, the cell
classes, 1,442 hold buffers, the crossbar bench at 4 cycles a bank and the
four-state reset run. The lines are kept in ``runs/excerpts/signoff_s19.txt``.

29. Run S20, a release run of commit 90e0031
============================================

S20 ran ``make signoff SIGNOFF_ARGS=--release`` from a clean worktree of
commit 90e0031 with an empty build folder. Synthesis and the layout stages
built layout run 30 again byte for byte (final DEF sha256 e3a68c22063c...),
and the sign-off command ended SIGNOFF PASS with the release bars, its
figures equal to S19's::

    PASS  slack        63 of 63 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 2336 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The own checks after it failed at the hold buffer count::

    hold buffers: no eco.fast.min.rpt in build/pdcp_rx_reorder/eco

The repair stage now names its scenes by mode and corner (``func_fast`` and
the rest), and ``scripts/hold_buffers.py`` still read the old names. S19 had
passed it only because its build folder kept run 29's reports under the old
names, so the table by mode of S19's count mixed run 29's functional slacks
with run 30's. Commit b7b339e reads the new names, needs all six scenes, and
writes the table again from run 30's reports alone (1,442 hold buffers, as
before). Because the own checks stopped there, the crossbar bench and the
four-state reset run did not run after S20. S20 therefore signs off no
release, and the release run was made again on commit b7b339e (section 30).
The sign-off command was run with DRC seeds 1 to 4 and 32 beside it, which
slowed it to 63 minutes.

30. Run S21, the release run of release 1.4
===========================================

S21 is the release run of release 1.4 (``make signoff SIGNOFF_ARGS=--release``)
from a clean worktree of commit b7b339e with an empty build folder. Synthesis
and the layout stages built layout run 30 again byte for byte (final DEF
sha256 e3a68c22063c...). The sign-off command took 63 minutes, with DRC seeds
5 to 9 and 30 beside it::

    PASS  slack        63 of 63 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 2452 s
    PASS  clocks       18 of 18 items passed, 3760 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS pdcp_rx_reorder: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The record check compared its figures with S19's in runs/signoff.csv, and
every figure was S19's: hold +5.34 ps at FF in shift and capture and
+6.06 ps in func, setup +30.2 ps at SS, 154.00 mW with 7.47 mW in the clock
tree buffers and gates, drop 0.94%, cell area 15,269 um2. The three rows of
signoff/pending are the project's own, which the command does not judge, so
nothing was open. Every own check after it passed: the floorplan and scan
targets, the scan shift of all eight chains (19,165 flops), the scan links,
SLVT 4.8%, clock gating 94.8% with 48 of 50 macro clock pins, the cell
classes, 1,442 hold buffers, the crossbar bench at 4 cycles a bank and the
four-state reset run. The documents that the own checks write came out equal
to the committed ones. The lines are kept in ``runs/excerpts/signoff_s21.txt``.

31. DRC seeds on release 1.4's layout
=====================================

Layout run 30 differs from run 29 by the repair stage's 223 cells and 436
nets, spread over the die, so every seed's windows may have changed, and
the seeds were run again on it. Seeds 1 to 9, 30 and 32 ran with the command
of ``make drc-seeds`` (``--only drc --seed N -j 3``), two or three at a time
beside the sign-off runs S20 and S21, in 25 to 42 minutes each, and every one
passed. The other ten seeds of ``DRC_SEEDS`` (56, 33, 15, 25, 41, 54, 52, 29,
24 and 20) were not run on layout run 30, for lack of time before the
release had to land. With S19's draw, which S21's equals, ``make
drc-windows`` reads::

    windows read: 409 of 682 (60.0%), grid 31 x 22
    windows with standard cells: 414, read 354; unread windows with none: 213

Release 1.3's layout had 394 of its 414 such windows read with 21 seeds. The
target of every window is missed, and the row stays in the pending list. The
lines are kept in ``runs/excerpts/drc_seeds_run30.txt``.

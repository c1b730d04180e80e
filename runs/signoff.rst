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

=========================== ================ ================
Figure                      S1               S3
=========================== ================ ================
Setup slack                 +29.3 ps         +11.7 ps
Hold slack                  +3.6 ps          +3.2 ps
Synthesized cells           79,714           80,129
Cell area                   15,084 um2       16,841 um2
Checks failed               8                2
=========================== ================ ================

Not run on S3's layout: the hand-off views (built on the layout of run 9)
and the flat timing of a hierarchy, which does not apply to one level.

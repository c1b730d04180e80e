# Shirebrook-PDCP receive reorder engine

`pdcp_rx_reorder` reorders the PDCP PDUs of 512 data radio bearers for the
central-unit user-plane SoC. Descriptors arrive with COUNT already
reconstructed; a PDU that is next in order leaves at once on the delivery
stream, an early one is linked into its bearer's sorted list in a shared pool
of 4,096 nodes, and the release engine delivers each in-order run from the
list head as RX_DELIV advances or t-Reordering expires. Duplicates and late
PDUs return their buffer handles on the release stream, and every change of
RX_DELIV is published on the update stream. Seven walkers, each with four
interleaved walk contexts, reach eight node banks through a registered
crossbar. The block is implemented flat in ASAP7 at 1.11 GHz with 42 SRAM
macros and about 80,000 cells.

![Routed layout, registers coloured by unit](runs/final.png)

The picture is the routed layout of layout run 19, the layout of release 1.1,
on which release 1.2's ECO (layout run 21) puts 19 cells on fill sites, too
few to show at this scale:
the banks form a U around the walkers, with the bearer-state and timer macros
in the south-west beside the ingress pins. The global routing congestion of
its clock tree stage is in runs/congestion.png (18.2% of the gcells over 90%
of their capacity, none over 100%).

## Status

Release 1.2 is commit fa20a5a. It changes one rule of the state
pipeline as an ECO on release 1.1's routed database (layout run 19), so that
new PDUs no longer wait behind every due expiry after a held output stream
rises: an expiry takes an entry of the run queue while two are free, or the
last one while the turn flag `expiry_owed` is set, which each run of a PDU or
a flush sets and an expiry reaching S1 clears (specification, chapter
t-Reordering, sections 4 and 5). The frozen RTL, testbench and scripts still
build layout run 19 byte for byte; the RTL and testbench changes are patches
in eco/ that make applies to a copy under build/, and `make eco-layout`
makes the change on the routed database with 19 cells on fill sites and 35
nets taken up (44 routed again with the neighbours that the router moved),
keeping the placement, clock tree and chains of run 19 but for the one new
flop (layout run record, section 9). The ECO's sign-off
configuration `signoff/pdcp_rx_reorder_eco.toml` takes the locked limits of
`signoff/pdcp_rx_reorder_eco.limits.toml`, a frozen table against run 19 and
the ECO's own goals. Its record run S11 (commit 0ca2759, `--record`) ended
**SIGNOFF PASS** with 29 checks passed and five with nothing to judge
(antenna, rebuilt, levels, faults, record); its own checks failed once on the
cell class of the turn flop, which commit c9d2598 mended (sign-off run
record, section 14). The release run S12, from a clean worktree of commit
fa20a5a with the release bars, ended **SIGNOFF PASS**: 30 checks passed,
four had nothing to judge (antenna, rebuilt, levels, faults), the record
check found all 36 figures equal to S11's, nothing is open, and every own
check passed after it (section 15). The pending list (signoff/pending) is
empty. A CI run (`.ci/run`) from a fresh clone of commit fa20a5a, with an
empty build folder and home, passed all 29 of its steps in 36 minutes
(2,154 s), 6 over the aim of 30 because the function checks of the grown
bench run that long beside the layout, and rebuilt the final DEFs of layout
runs 19 and 21 byte for byte (section 17).

The following table gives release 1.2's own targets. The stall bound L
misses its target of 1,024 cycles, as the specification derives and says.

| figure | release 1.1 (S9, S10) | release 1.2 target | release 1.2 (S11, layout run 21) | state |
|---|---|---|---|---|
| in_ready low after the held delivery stream rises, whole pool | 8,661 cycles, not run | at most L, L at most 1,024 cycles; a run | 7 cycles in a row (expiry run); L = 1,457 cycles derived | run met; L missed |
| the same after a held update stream rises | not run | at most L; a run | 8 cycles (pipeline run) | met |
| gap fillers starting runs while expiries wait | not run | (review finding ECO-1) | last of 64 expiries 556 cycles after the rise, bound 8,681; stall 20 cycles | met |
| expiry bound behind a held stream | last expiry 2,111 after the rise, bound 7,312 | re-derived bound met, whole pool included | N = 234,711 cycles derived; measured 2,222 / 8,222 / 7,556 against the estimates 7,312 / 16,336 / 14,059 | met |
| bench figures, bank access | 916/888, shuffled 851/815, recycled 917/880; 4 cycles | not lower; 4 cycles at all 8 banks | 916/888, 851/815, 917/880; 4 cycles | met |
| mutants 13 and 106 | survive | killed, or argued after a test was tried | both survive S11; resets during init and in full traffic were tried, and the testbench chapter (section 13) argues why no port shows either | argued |
| frozen | none | pins, pin_order, outline, placement; clock_tree unless a register is added | pins, pin order, outline, placement unchanged; clock tree left out for the turn flop; 19 cells added, 44 nets routed again | met |
| equivalence | routed netlist equal to the RTL | ECO netlist equal to the patched RTL | proved (make eco-equiv, 30 s; S11 equiv, rtl) | met |
| release 1.1 build | layout run 19 | make final rebuilds it byte for byte | final DEF sha256 366150e0bb52 from a fresh clone in CI, beside release 1.2's a9bf749a372e | met |

Every target of releases 1.0 and 1.1 still holds on the ECO's layout with
the locked limits (S11 and S12): setup +18.7 ps and hold +5.6 ps at SS and FF
with 5% OCV in func, shift and capture, the port budgets, a drop of 1.05% on
VDD, SLVT 9.6%, eight chains of 2,395 or 2,396 flops, signals on M2 to M7,
154.95 mW, 15,445 um2 of cells and 3,405 hold buffers. The gated share is
94.8% (18,170 of 19,169 flops), one ungated flop more than release 1.1's
18,170 of 19,168, because the turn flop is on the free-running clock.

The following table gives the main figures of the three releases, each from
its release run's record (S8, S9 and S11).

| figure | release 1.0 (S8, run 14) | release 1.1 (S9, run 19) | release 1.2 (S11, run 21) |
|---|---|---|---|
| setup slack, all modes, SS | +9.7 ps | +19.1 ps | +18.7 ps |
| hold slack, all modes, FF | +15.9 ps | +5.6 ps | +5.6 ps |
| power, workload run | 286.37 mW | 154.95 mW | 154.95 mW |
| static drop, worst rail | 1.72 % | 1.05 % | 1.05 % |
| cell area without taps and fill | 17,079 um2 | 15,443 um2 | 15,445 um2 |
| synthesized cells (sign-off's count of the reference netlist) | 80,129 | 81,322 | 80,767 (the patched copy; the layout keeps release 1.1's netlist and adds 19 cells) |
| hold buffers | 9,201 | 3,405 | 3,405 |
| gated share of functional flops | 90.4 % | 94.8 % | 94.8 % |
| mutants, all and control | 27/30, 19/20 | 27/30, 19/20 | 27/30, 19/20 |
| lines and branches | 99.8 %, 99.1 % | 99.8 %, 99.1 % | 99.8 %, 99.1 % |
| workload accepted and delivered per 1,000 cycles | 916/888 | 916/888 | 916/888 |
| in_ready low behind a held stream, whole pool | not run (8,661) | not run (8,661) | 7 and 8 cycles; L = 1,457 |

Release 1.1 is commit 15aad82. It gates the clock of every node macro and
every regfile port by its own access, puts the registers with an enable and a
reset behind clock gates, stitches the scan chains from the flops' outputs
without a scan buffer on every flop, pads only the hold ends that miss, and
times capture mode. The function is release 1.0's cycle for cycle: every
bench figure and the bank access time come out equal. Its release run,
sign-off run S10 on layout run 19 with the release bars, ended **SIGNOFF
PASS**: 29 checks passed and five had nothing to judge (frozen, antenna,
rebuilt, levels, faults), each with its reason in the report, and nothing is
open. Sign-off run S9 (commit 3d6e8ad, `--record`) passed on the same layout
before it and wrote the record that S10 compared its figures with, all 31
equal. The pending list (signoff/pending) is empty. A CI run (`.ci/run`) from a
fresh clone of commit 15aad82, with an empty build folder and home, passed all
25 of its steps in 33 minutes (1,993 s) and rebuilt the final DEF of layout
run 19 byte for byte.

Release 1.0 is commit 92d8b9d. Its release run S8 on layout run 14 ended
SIGNOFF PASS with the release bars, and it stays buildable from its commit.

The following table gives release 1.1's own targets against both releases.
Each figure names its run, and the last column says whether release 1.1 meets
the target.

| figure | release 1.0 (S8, layout run 14) | release 1.1 target | release 1.1 (S9 and S10, layout run 19) | state |
|---|---|---|---|---|
| power on the workload run | 286.37 mW | at most 200 mW | 154.95 mW | met |
| cell area without taps, fill and decap | 17,079 um2 | at most 15,500 um2 | 15,443 um2 | met |
| hold buffers | 9,201 | at most 4,600 | 3,405 (hold-buffers, run 19) | met |
| scan link buffers | 19,164 scan buffers | only where a link needs one, each counted | no scan buffer; 677 cells carry a link alone (161 hold, 499 repair, 17 other) | met |
| gated share of functional flops | 90.4 %, no macro gated | not lower; macros gated | 94.8 %, 48 of 50 macro clock pins gated (the two timer macros are read every cycle) | met |
| capture mode | not timed | timed at SS and FF, setup and hold met | timed in the repairs and at sign-off: setup +5,580.8 ps (SS), hold +5.6 ps (FF) | met |
| bench figures, bank access | 916/888, shuffled 851/815, recycled 917/880; 4 cycles | equal | every bench figure equal; 4 cycles at all 8 banks | met |

Every target of release 1.0 still holds, as the following table gives.

| target | specification | measured, release 1.1 | where | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.900 ns, slack >= 0 | +0.0191 ns worst setup, all modes and corners | S9 slack | met |
| hold at FF | slack >= 0 | +0.0056 ns worst hold, all modes | S9 slack | met |
| ring clock, scan shift and capture | 5.000 ns, 10.000 ns | timed in func, shift and capture, no miss | S9 slack, sdc | met |
| port budgets | in 360 ps, dlv/upd 405 ps, rel 495 ps, ring 2.5 ns, scan 4 ns in shift and capture | constraints and sign-off configuration state the same budgets; every port path met | S9 sdc, slack | met |
| cells | about 80,000 (NUM_WALKERS 3 to 10) | 81,322 synthesized at NUM_WALKERS = 7 | S9 size | met |
| outline | near 1.4:1, long edge south; die area at most 67,080 um2 | die 305.586 x 219.510 um (1.39:1), 67,079 um2, release 1.0's outline | S9 goals, layout run 19 | met |
| starting utilization | 58% | 58.26% at the floorplan (57.98% at RTL freeze); 62.62% placed | check-floorplan, S9 call | met |
| macro halos | 2 um | 2 um, no cell inside | check-floorplan, S9 call | met |
| routing layers | signals M1 to M7 | no signal above M7 | S9 routing | met |
| static IR drop | 3% per rail | 1.05% VDD, 0.97% VSS | S9 ir | met |
| SLVT share | at most 28% of cells | 9.6% (9,583 of 100,089 cells) | slvt-share, S9 call | met |
| scan | eight chains, full scan | 8 chains of 2,395 or 2,396 flops, every chain shifts | scan-shift, S9 call | met |
| clock gating | throughout | 94.8% of 19,168 flops behind 531 gates (check bar 85%) | clock-gating, S9 call | met |
| bank access | at most 6 cycles at every bank | 4 cycles at all 8 banks | tb-xbar, S9 call | met |
| throughput, workload | 800 accepted and 800 delivered per 1,000 cycles | 916 and 888 | S9 goals (workload run) | met |
| throughput, shuffled workload | 800 and 800 | 851 and 815, MAX_SEARCH_READS 4 | S9 bench (order run) | met |
| throughput, recycled pool | 800 and 800 on free-list nodes | 917 and 880 | S9 bench (discard run) | met |
| expiry behind a held delivery stream | within 4,096 + 3P cycles of dlv_ready rising | last expiry 2,111 cycles after the rise, bound 7,312 | S9 bench (expiry run) | met |
| clock skew, insertion | reported | port register skew 12.4 ps (clk), 9.8 ps (ring_clk), 42.9 ps (scan_clk); mean arrival at port registers 455.4 ps (clk, SS); integration notes, section Clocks | S9 clocks | met |
| DRC, LVS | no marker beyond a stock block's | pass; 137 of 682 windows a run, 467 of 682 (68.5%) read by the default draw of S10 and 17 further seeds, each passing | S10 drc, lvs; drc-seeds | met on the windows read |
| equivalence | routed netlist equal to the RTL | proved, scan_en = 0 | S9 equiv, rtl; equiv-final | met |
| gate-level runs | every run on both netlists | 24 of 24 (12 runs, test_mode among them) | S9 gatesim | met |
| coverage | 90% lines and branches | 99.8% lines, 99.1% branches | S9 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 over all modules, 19 of 20 in control | S9 mutants | met |
| four-state reset run | no control output unknown | pass | tb-xcheck, S9 call | met |
| hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC | built from layout run 19, one session a corner; SDC with numeric port delays for func, shift and capture at each corner; read back on their own | make views, run 19 | met |

Figures named S9 come from sign-off run S9 of commit 3d6e8ad on layout run 19
(the sign-off run record, section 11), and the release run S10 gave the same
figures (section 12); "S9 call" marks the project's own checks that `make
signoff` ran after it, which passed after S10 as well. The layout runs of release 1.1 are
in the layout run record, section 8.

The final layout of layout run 19 holds 100,089 standard cells without taps,
fill and decap (15,443 um2) where synthesis gave 81,322. The following table
gives where they come from. The whole table by class, with taps, fill and
macros, is in the floorplan chapter, section 12, generated by `make
cell-classes`.

| class | cells | made by |
|---|---|---|
| synthesized cells left in the layout | 79,491 | synthesis |
| scan buffers | none (19,164 in release 1.0) | none |
| scan port buffers | 8 | scan stitch at placement |
| timing and electrical repair: buffers and remapped logic | 13,254 | placement to ECO |
| hold buffers | 3,405 | placement (7), clock tree (2,410), route (702), ECO (286) |
| clock tree buffers and scan clock delay buffers | 2,965 | clock tree |
| tie cells and port buffers | 966 | placement |

### Known weaknesses

The following are open, each with its figure. None is a sign-off miss.

- Mutants 7, 13 and 16 (all modules) and 106 (control) survive S9 and
  again S11. 16 ORs scan_clk into the core clock, which shows only if
  scan_clk toggles in functional mode, which no run does and the integration
  notes forbid. For 13 and 106 the patched testbench resets the core during
  init and in full traffic; 13 acts at every reset but init always outlasts
  the settle count it leaves, and 106 leaves stale data only in a crossbar
  register read with its valid, so neither shows at a port (testbench
  chapter, section 13). That argument rests on simulation, not on a proof.
- The protocol model of the state pipeline holds the turn's waits at its
  size (three handles: an expiry passed by at most one PDU run, a new PDU
  behind at most two runs), but at four handles an expiry can be passed by
  two PDU runs, and neither bound is proven there or at the block's run
  queue of eight (models chapter, section 6). Those two findings are written
  up as test cases in the models chapter, section 7, but are not testbench
  runs; the gap-filler phase of the expiry run covers the expiry's wait at
  the block's size, and no run covers the new PDU's wait behind two runs.
- The sign-off DRC deck reads 137 of the die's 682 windows a run, as its
  note says. On layout run 19 the default draw of S10 and the 17 further
  seeds of release 1.0, each of them passing, read 467 of the 682 windows
  (68.5%) and 371 of the 409 windows that hold standard cells (the sign-off
  run record, section 9). On release 1.2's layout only the seeds that cover
  the 35 windows which the ECO changed were run again: seeds 1, 5, 56, 2, 11
  and 55 all passed, and with S12's default draw they read 383 of 682
  windows (56.2%) and 34 of the 35 changed ones; the one that seed 9 reads
  was not read again (sign-off run record, section 16). The other windows
  hold the same cells and wires as run 19, by a comparison of the two DEFs,
  and were judged there.
- The macros have typical timing views only, which serve every corner with a
  10% derate.
- The clock tree of layout run 19 holds 2,963 buffers and is 12 to 17 levels
  deep, where layout run 16 built 2,150 from the same scripts on a core 0.7 um
  wider. Most hang below the clock gates, and the cause of the difference has
  not been traced (layout run record, section 8).
- Sign-off read hold 2.5 to 4.4 ps below the flow on layout runs 16 to 19,
  where it read 0.4 ps below on layout run 14. The repair stage keeps a hold
  margin of 8 ps for it, and S9 read +5.6 ps. Release 1.2's ECO stage reads
  the extraction for every scene and its slacks equal the repair stage's, so
  the gap stays (+8.1 ps in the flow, +5.6 ps in S11).
- The ingress stall bound L is 1,457 cycles (1.31 us), above its target of
  1,024, because up to two expiries may take the last run queue entry after
  each run of a PDU, so a new PDU can wait for three run ends of 64 PDUs; it
  meets the target where every bearer's limit is 39 or less. It holds only
  where no replayed PDU starts a run or a walk and no flush starts a run
  during the stall; replayed gap fillers raise it to 22,513 cycles, and back
  to back flushes of bearers with stored PDUs keep in_ready low for as long
  as they go on (specification, chapter t-Reordering, section 5; integration
  notes, section Ingress stalls). The testbench measures stalls of 8 and 20
  cycles and does not reach the worst case.
- The expiry bound N = 234,711 cycles is loose, and like L it rests on an
  allowance of 3 cycles a PDU for the release engine rather than a
  guaranteed share of the banks (design review, ECO-7). It holds only while a
  held stream plus N stays below 2^15 ticks, 120.5 ms at the smallest
  prescale (ECO-4).
- While expiries wait, new PDUs pass S0 at one in four cycles at least, one
  in eight where they park and replay, and one in L where they start runs,
  so the packet engine needs the buffering that the integration notes give.
- 124 flops with an enable and a reset stay on the free-running clock, each
  in a group under four bits or counting on nearly every cycle (floorplan
  chapter, section 9).
- The hand-off SDC give the output paths 10.4 to 26.8 ps less slack than the
  block's own constraints, because a number cannot carry the timer's
  reconvergence credit, which leaves 0.5 ps of output hold at FF in shift and
  capture, and its read-back check parses the files without timing them
  (integration notes, section Constraints).
- The capture constraints assume a procedure (one scan_clk pulse to both
  domains, resets high, scan_en changed with scan_clk stopped) that no
  pattern generator or tester has run (integration notes, section Capture).
- The testbench's further weaknesses are listed in its chapter, section 12.

## Building

Every result is rebuilt from committed files:

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks and the crossbar bench on the patched copy, synthesis and its equivalence proof, the layout through detailed routing and the repair stage, release 1.2's ECO and its proof, the floorplan and scan target check, the hand-off views and their read-back check, the SLVT share, clock gating, cell class, hold buffer and scan link counts, the early and layout sign-off checks |
| `make synth` | synthesis to `build/pdcp_rx_reorder/synth/synth.v` |
| `make eco-copy`, `make eco-synth` | the frozen rtl/ and tb/ copied under `build/pdcp_rx_reorder_eco/copy/` with the patches of eco/ applied, and that copy's synthesis, the ECO's reference netlist |
| `make eco-layout`, `make eco` | release 1.2's ECO on release 1.1's final database (`flow/eco_expiry_floor.tcl`), to `build/pdcp_rx_reorder_eco/final/` with its GDS |
| `make eco-equiv` | proof that the ECO's routed netlist equals the patched RTL |
| `make eco-check-floorplan`, `make eco-tb-xbar`, `make eco-tb-xcheck` | the floorplan and scan target check on the ECO's layout, and the crossbar bench and the four-state reset run on the patched copy |
| `make route`, `make eco`, `make final` | layout stages, each from the last stage's saved database, to GDS; eco is the last timing repair on the routed database |
| `make clock-gating` | share of the final netlist's flops behind a clock gate |
| `make cell-classes` | cells and area of the final layout by class, written to doc/units/cell_classes.rst |
| `make hold-buffers` | hold buffers of the final layout by stage, mode and endpoint, written to doc/units/hold_buffers.rst |
| `make scan-links` | cells on the scan links of the final layout, checked against the link rule, written to doc/units/scan_links.rst |
| `make power-table` | power of a sign-off run by group, checked against its power_mw, written to doc/units/power_table.rst (`POWER_INSTANCES`, `POWER_REPORT` name another run's files) |
| `make access-rates` | reads and writes of every macro port on the workload run, written to doc/units/access_rates.rst (outside CI) |
| `make clock-arrivals` | clock arrivals at the macros and registers at each corner, written to doc/units/clock_arrivals.rst (outside CI) |
| `make drc-seeds`, `make drc-windows` | the sign-off DRC check alone with the seeds of DRC_SEEDS, and the count of windows read (outside CI, about 15 minutes a seed) |
| `make congestion-map` | the global routing congestion picture of the clock tree stage (outside CI) |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the whole sign-off run of release 1.2 (`signoff/pdcp_rx_reorder_eco.toml`) on the ECO's layout, then the project's own checks (outside CI); `SIGNOFF_ARGS=--record` renews runs/signoff.csv; release 1.1's configuration `signoff/pdcp_rx_reorder.toml` is kept as it was |

Stages rerun only when the content of their inputs changes, so `build/` may
be a link to a cache kept between checkouts.

The project needs the sign-off command `signoff` (its checks are the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, OpenSTA, KLayout,
Verilator, Yosys, rumur for the models, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and commands are listed in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`/opt/orfs/flow/platforms/asap7`.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the datasheet: data flow, rules, memories, pipeline, budgets, floorplan, clocks, test |
| [doc/interface.rst](doc/interface.rst) | ports, registers, stream and ring protocols, outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/units/](doc/units/) | unit chapters: state pipeline, node pool, registers, constraints and synthesis, floorplan, models, testbench |
| [runs/signoff.rst](runs/signoff.rst), [runs/layout.rst](runs/layout.rst) | the sign-off run record and the layout run record |
| [eco/](eco/) | release 1.2's patches of the frozen RTL and testbench, the patched copy's design description and make rules |

There is one level, so flat timing across a hierarchy does not apply.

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

The picture is the routed layout of layout run 19, the layout of release 1.1:
the banks form a U around the walkers, with the bearer-state and timer macros
in the south-west beside the ingress pins. The global routing congestion of
its clock tree stage is in runs/congestion.png (18.2% of the gcells over 90%
of their capacity, none over 100%).

## Status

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

- Mutants 7, 13 and 16 (all modules) and 106 (control) survive S9. 7 and 106
  are release 1.0's 6 and 107 under new numbers. 16 ORs scan_clk into the
  core clock, which shows only if scan_clk toggles in functional mode, which
  no run does and the integration notes forbid. 13 leaves the crossing's
  settle count uncleared by a core reset and was not analysed further. The
  testbench is locked for this release, so no test was added (testbench
  chapter, section 11).
- The sign-off DRC deck reads 137 of the die's 682 windows a run, as its
  note says. On layout run 19 the default draw of S10 and the 17 further
  seeds of release 1.0, each of them passing, read 467 of the 682 windows
  (68.5%) and 371 of the 409 windows that hold standard cells (the sign-off
  run record, section 9).
- The macros have typical timing views only, which serve every corner with a
  10% derate.
- The clock tree of layout run 19 holds 2,963 buffers and is 12 to 17 levels
  deep, where layout run 16 built 2,150 from the same scripts on a core 0.7 um
  wider. Most hang below the clock gates, and the cause of the difference has
  not been traced (layout run record, section 8).
- Sign-off read hold 2.5 to 4.4 ps below the flow on layout runs 16 to 19,
  where it read 0.4 ps below on layout run 14. The ECO stage keeps a hold
  margin of 8 ps for it, and S9 read +5.6 ps.
- The expiry bound behind a held stream is run with the delivery stream held
  only. Behind the expiries of a full pool in_ready stays low for 8,661
  cycles after dlv_ready rises, which no document bounds; that case fails the
  testbench's own liveness check and is not in the run list. The 3 cycles a
  PDU of the bound rest on a measured rate, not a proof.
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
| `make test` | what CI runs: the function checks, the crossbar bench, synthesis and its equivalence proof, the layout through detailed routing and the ECO stage, the floorplan and scan target check, the hand-off views and their read-back check, the SLVT share, clock gating, cell class, hold buffer and scan link counts, the early and layout sign-off checks |
| `make synth` | synthesis to `build/pdcp_rx_reorder/synth/synth.v` |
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
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks (outside CI); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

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

There is one level, so flat timing across a hierarchy does not apply.

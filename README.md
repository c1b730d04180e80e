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

The picture is the routed layout of layout run 14, which the release run S8
passed: the banks form a U around the walkers, with the bearer-state and
timer macros in the south-west beside the ingress pins. The global routing
congestion of its clock tree stage is in runs/congestion.png
(20.7% of the gcells over 90% of their capacity, none over 100%).

## Status

Release 1.0 is commit 92d8b9d. Its release run, sign-off run S8 on layout
run 14 with the release bars, ended **SIGNOFF PASS**: 29 checks passed and
five had nothing to judge (frozen, antenna, rebuilt, levels, faults), each
with its reason in the report, and nothing is open. The pending list
(signoff/pending) is empty. Sign-off run S7 (commit d8c408c) passed on the
same layout before it and wrote the record that S8 compared its figures with.
The RTL is frozen at commit 5462eeb (`NUM_WALKERS` = 7, 80,129 synthesized
cells) and is unchanged since, with the outline of layout run 11, which
layout run 14 keeps: die 305.586 x 219.510 um, core 301.266 x 215.190 um.
The sign-off runs and the layout runs have their records in the runs folder,
with excerpts of the reports.
A CI run (`.ci/run`) from a fresh clone of commit 92d8b9d, with an empty
build folder and home, passed all 21 of its steps in 24 minutes (1,418 s)
and rebuilt the final DEF of layout run 14 byte for byte.

The following table gives each target of the specification against the
measured result. The last column says whether the target is met on that run.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.900 ns, slack >= 0 | +0.0097 ns worst setup, all modes and corners | S8 slack | met |
| hold at FF | slack >= 0 | +0.0159 ns worst hold | S8 slack | met |
| ring clock, scan shift | 5.000 ns, 10.000 ns | timed in func and shift, no miss | S8 slack, sdc | met |
| port budgets | in 360 ps, dlv/upd 405 ps, rel 495 ps, ring 2.5 ns, scan 4 ns in shift | constraints and sign-off configuration state the same budgets; every port path met | S8 sdc, slack | met |
| cells | about 80,000 (NUM_WALKERS 3 to 10) | 80,129 synthesized at NUM_WALKERS = 7 | S8 size | met |
| outline | near 1.4:1, long edge south; die area at most 67,080 um2 | die 305.586 x 219.510 um (1.39:1), 67,079 um2 | S8 goals, layout run 14 | met |
| starting utilization | 58% | 57.98% at the floorplan; 64.63% placed | check-floorplan, S8 call | met |
| macro halos | 2 um | 2 um, no cell inside | check-floorplan, S8 call | met |
| routing layers | signals M1 to M7 | no signal above M7 | S8 routing | met |
| static IR drop | 3% per rail | 1.72% worst rail (VSS); VDD 1.48% in the drop analysis of layout run 12, same grid | S8 ir; run 12 | met |
| SLVT share | at most 28% of cells | 8.7% (10,781 of 123,376 cells) | slvt-share, S8 call | met |
| scan | eight chains, full scan | 8 chains of 2,395 or 2,396 flops, every chain shifts | scan-shift, S8 call | met |
| clock gating | throughout | 90.4% of 19,168 flops behind 415 gates (check bar 85%) | clock-gating, S8 call | met |
| bank access | at most 6 cycles at every bank | 4 cycles at all 8 banks | tb-xbar, S8 call | met |
| throughput, workload | 800 accepted and 800 delivered per 1,000 cycles | 916 and 888 | S8 goals (workload run) | met |
| throughput, shuffled workload | 800 and 800 (same workload, early groups in random order) | 851 and 815, MAX_SEARCH_READS 4 | S8 bench (order run) | met |
| throughput, recycled pool | 800 and 800 on free-list nodes | 917 and 880 | S8 bench (discard run) | met |
| expiry behind a held delivery stream | within 4,096 + 3P cycles of dlv_ready rising | last expiry 2,111 cycles after the rise, bound 7,312 | S8 bench (expiry run) | met |
| clock skew, insertion | reported | skew 68.1 ps, mean arrival at port registers 399.4 ps (clk, SS); integration notes, section Clocks | S8 clocks | met |
| DRC, LVS | no marker beyond a stock block's | pass; 137 of 682 windows a run, 468 of 682 (68.6%) read by the default draw of S7 and S8 and 17 further seeds | S8 drc, lvs; drc-seeds | met on the windows read |
| equivalence | routed netlist equal to the RTL | proved, scan_en = 0 | S8 equiv, rtl; equiv-final | met |
| gate-level runs | every run on both netlists | 24 of 24 (12 runs, test_mode among them) | S8 gatesim | met |
| coverage | 90% lines and branches | 99.8% lines, 99.1% branches | S8 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 over all modules, 19 of 20 in control | S8 mutants | met |
| four-state reset run | no control output unknown | pass | tb-xcheck, S8 call | met |
| hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC | built from layout run 14, one session a corner; SDC with numeric port delays for each corner; read back on their own | make views, run 14 | met |

Figures named S8 come from sign-off run S8, the release run, of commit
92d8b9d on layout run 14 (the sign-off run record, section 10); "S8 call"
marks the project's own checks that `make signoff` ran after it. S7 gave the
same figures. The drop figure of VDD comes from the sign-off ir check on
layout run 12, whose grid and power are those of run 14 (the layout run
record, section 7); a whole run gives the worst rail only.

The final layout of layout run 14 holds 123,376 standard cells without taps,
fill and decap (17,079 um2) where synthesis gave 80,129. The following table
gives where they come from. The whole table by class, with taps, fill and
macros, is in the floorplan chapter, section 12,
generated by `make cell-classes`.

| class | cells | made by |
|---|---|---|
| synthesized cells left in the layout | 78,357 | synthesis |
| scan buffers, one for each scan flop, and scan port buffers | 19,172 | scan stitch at placement |
| timing and electrical repair: buffers and remapped logic | 13,218 | placement to ECO |
| hold buffers | 9,201 | placement (4), clock tree (3,104), route (3,621), ECO (2,472) |
| clock tree buffers and clock select buffers | 2,469 | clock tree |
| tie cells and port buffers | 959 | placement |

### Known weaknesses

The following are open, each with its figure. None is a sign-off miss.

- Mutants 6, 12 and 14 (all modules) and 107 (control) survive S7 and S8.
  None has an effect at the ports that the documents bound, and the
  arguments are in the testbench chapter, section 11. No reset of
  `core_reset` meets bank 0 with a response in flight at the present
  timing, which 107 would need.
- The sign-off DRC deck reads 137 of the die's 682 windows a run, as its
  note says. The default draw of S7 and S8 and 17 further seeds, each of
  them passing, read 468 of the 682 windows (68.6%) and 389 of the 432
  windows that hold standard cells. Each further seed added fewer than 13
  windows at the end (the sign-off run record, section 9).
- The macros have typical timing views only, which serve every corner with a
  10% derate.
- Capture mode (test_mode = 1, scan_en = 0) got its own constraints after
  release 1.0. It meets setup and hold on layout run 14 (worst hold 15.9 ps
  at FF), but that layout was repaired without the capture scenes, and the
  views of release 1.0 carry no capture constraints (constraints chapter,
  section 7).
- The expiry bound behind a held stream is run with the delivery stream held
  only. Behind the expiries of a full pool in_ready stays low for 8,661
  cycles after dlv_ready rises, which no document bounds; that case fails the
  testbench's own liveness check and is not in the run list. The 3 cycles a
  PDU of the bound rest on a measured rate, not a proof.
- The registers with an enable and a reset now sit behind RTL clock gates,
  because synthesis infers none for them. On the synthesized netlist 94.8% of
  the flops are gated and 124 flops with an enable and a reset remain, each
  in a group under four bits or counting on nearly every cycle. The layout
  figures of the clock gating row are still those of layout run 14
  (floorplan chapter, section 9).
- The hand-off SDC give the output paths 9.9 to 21.3 ps less slack than the
  block's own constraints, because a number cannot carry the timer's
  reconvergence credit, and its read-back check parses the files without
  timing them (integration notes, section Constraints).
- The testbench's further weaknesses are listed in its chapter, section 12.

## Building

Every result is rebuilt from committed files:

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks, the crossbar bench, synthesis and its equivalence proof, the layout through detailed routing and the ECO stage, the floorplan and scan target check, the hand-off views and their read-back check, the SLVT share, clock gating and cell class checks, the early and layout sign-off checks |
| `make synth` | synthesis to `build/pdcp_rx_reorder/synth/synth.v` |
| `make route`, `make eco`, `make final` | layout stages, each from the last stage's saved database, to GDS; eco is the last timing repair on the routed database |
| `make clock-gating` | share of the final netlist's flops behind a clock gate |
| `make cell-classes` | cells and area of the final layout by class, written to doc/units/cell_classes.rst |
| `make power-table` | power of a sign-off run by group, checked against its power_mw, written to doc/units/power_table.rst (`POWER_INSTANCES`, `POWER_REPORT` name another run's files) |
| `make access-rates` | reads and writes of every macro port on the workload run, written to doc/units/access_rates.rst (outside CI) |
| `make clock-arrivals` | clock arrivals at the macros and registers at each corner (outside CI) |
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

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

The picture is the routed layout of layout run 14, which sign-off run S6
passed: the banks form a U around the walkers, with the bearer-state and
timer macros in the south-west beside the ingress pins. The global routing
congestion of its clock tree stage is in runs/congestion.png
(20.7% of the gcells over 90% of their capacity, none over 100%).

## Status

Sign-off run S6 (commit 1a48b92, layout run 14) ended **SIGNOFF PASS**: 28
checks passed and six had nothing to judge (frozen, antenna, rebuilt, levels,
faults, record), each with its reason in the report. The pending list
(signoff/pending) is empty. The sign-off runs are recorded in runs/signoff.rst
and the layout runs in runs/layout.rst, with excerpts of the reports in
runs/excerpts/.

The following table gives each target of the specification against the
measured result. The last column says whether the target is met on that run.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.900 ns, slack >= 0 | +0.0097 ns worst setup, all modes and corners | S6 slack | met |
| hold at FF | slack >= 0 | +0.0159 ns worst hold | S6 slack | met |
| ring clock, scan shift | 5.000 ns, 10.000 ns | timed in func and shift, no miss | S6 slack, sdc | met |
| port budgets | in 360 ps, dlv/upd 405 ps, rel 495 ps, ring 2.5 ns | constraints as specified; every port path met | S6 sdc, slack | met |
| cells | about 80,000 (NUM_WALKERS 3 to 10) | 80,129 synthesized at NUM_WALKERS = 7 | S6 size | met |
| outline | near 1.4:1, long edge south | die 305.586 x 219.510 um (1.39:1) | layout run 14 | met |
| starting utilization | 58% | 57.98% at the floorplan; 64.63% placed | check-floorplan, run 14 | met |
| macro halos | 2 um | 2 um, no cell inside | check-floorplan, run 14 | met |
| routing layers | signals M1 to M7 | no signal above M7 | S6 routing | met |
| static IR drop | 3% per rail | VSS 1.72%, VDD 1.48% | ir on run 12; S4, S5 and S6 ir pass | met |
| SLVT share | at most 28% of cells | 8.7% (10,781 of 123,376 cells) | slvt-share, run 14 | met |
| scan | eight chains, full scan | 8 chains of 2,395 or 2,396 flops, every chain shifts | scan-shift, run 14 | met |
| clock gating | throughout | inferred gates plus the RTL's own gates | synthesis | met |
| bank access | at most 6 cycles at every bank | 4 cycles at all 8 banks | tb-xbar, S6 call | met |
| throughput, workload | 800 accepted and 800 delivered per 1,000 cycles | 916 and 888 | S6 goals (workload run) | met |
| clock skew, insertion | reported | core tree 403.0 to 430.6 ps, skew 27.6 ps at SS (tree builder, runs 13 and 14); sign-off clocks check passes | S6 clocks | met |
| DRC, LVS | no marker beyond a stock block's | pass | S6 drc, lvs | met |
| equivalence | routed netlist equal to the RTL | proved, scan_en = 0 | S6 equiv, rtl; equiv-final | met |
| gate-level runs | every run on both netlists | 24 of 24 (12 runs) | S6 gatesim | met |
| coverage | 90% lines and branches | pass | S6 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 over all modules, 17 of 20 in control | S6 mutants | met |
| four-state reset run | no control output unknown | pass | tb-xcheck, S6 call | met |
| hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC | built from the routed layout, one session a corner; read back and timed | make views, run 14 | met |

Figures named S6 come from sign-off run S6 of commit 1a48b92 on layout run 14
(runs/signoff.rst); "S6 call" marks the project's own checks that `make
signoff` ran after it. S4 (commit b8e5caf, layout run 13) and S5 (commit
e1c98da, layout run 14) passed as well. The drop figures come from the
sign-off ir check on layout run 12, whose grid and power are those of runs 13
and 14 (runs/layout.rst, section 7); the whole runs give the rails their pass
only. The tool-reported tree figures are from the clock tree stage, which
runs 13 and 14 share. The RTL of commit 5462eeb is proposed as RTL freeze and
is unchanged since, with the outline of layout run 11, which runs 13 and 14
keep: die 305.586 x 219.510 um, core 301.266 x 215.190 um.

Known weaknesses: in S6 three mutants survive over all modules and three in
the control draw (94, 101, 107). The held expiries added to the run expiry
have since caught 94 in the mutants check run alone (18 of 20 in the control
draw), and 101 is caught on a copy made by hand but not in the sign-off check
(testbench chapter). The scan_clk and test_mode runs are RTL only. The bound
on expiries behind a held stream is run with the delivery stream held only,
and behind the expiries of a full pool in_ready stays low for more than 8,000
cycles. The sign-off DRC deck ran on 137 of the die's 682 windows, as its
note says, and the macros have typical timing views only.

## Building

Every result is rebuilt from committed files:

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks, the crossbar bench, synthesis and its equivalence proof, the layout through detailed routing and the ECO stage, the floorplan and scan target check, the hand-off views and their read-back check, the early and layout sign-off checks |
| `make synth` | synthesis to `build/pdcp_rx_reorder/synth/synth.v` |
| `make route`, `make eco`, `make final` | layout stages, each from the last stage's saved database, to GDS; eco is the last timing repair on the routed database |
| `make congestion-map` | the global routing congestion picture of the clock tree stage (outside CI) |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks (outside CI); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

Stages rerun only when the content of their inputs changes, so `build/` may
be a link to a cache kept between checkouts.

The project needs the sign-off command `signoff` (its checks are the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, KLayout,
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
| [runs/](runs/) | run table and records |

There is one level, so flat timing across a hierarchy does not apply.

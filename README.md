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

The picture is the routed layout of the run named in the table below: the
banks form a U around the walkers, with the bearer-state and timer macros in
the south-west beside the ingress pins.

## Status

The design is **not signed off**. Sign-off run S3 (commit 5462eeb, layout run 11) passed every check it ran
but two: the static drop on VSS, 3.05% against the specification's 3%, and a
crossing entry that matched nothing on that layout, which commit 1af36f2
mended and a crossings run on the same layout then passed. The open items,
with their figures, are in signoff/pending; runs/signoff.rst
records each sign-off run.

The following table gives each target of the specification against the
measured result. The last column says whether the target is met on that run.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.900 ns, slack >= 0 | +0.0117 ns worst setup, all modes and corners | S3 slack | met |
| hold at FF | slack >= 0 | +0.0032 ns worst hold | S3 slack | met |
| ring clock, scan shift | 5.000 ns, 10.000 ns | timed in func and shift, no miss | S3 slack, sdc | met |
| port budgets | in 360 ps, dlv/upd 405 ps, rel 495 ps, ring 2.5 ns | constraints as specified; every port path met | S3 sdc, slack | met |
| cells | about 80,000 (NUM_WALKERS 3 to 10) | 80,129 synthesized at NUM_WALKERS = 7 | S3 size | met |
| outline | near 1.4:1, long edge south | die 305.586 x 219.510 um (1.39:1) | layout run 11 | met |
| starting utilization | 58% | 57.98% at the floorplan | layout run 11 | met |
| macro halos | 2 um | 2 um, no cell inside | floorplan check, run 11 | met |
| routing layers | signals M1 to M7 | no signal above M7 | S3 routing | met |
| static IR drop | 3% per rail | VDD within 3%, VSS 3.05% | S3 ir | **open** |
| SLVT share | at most 28% of cells | 7.5% (9,050 of 120,600 logic cells) | slvt-share, run 11 | met |
| scan | eight chains, full scan | 8 chains of 2,395 or 2,396 flops, every chain shifts | scan-shift, run 11 | met |
| clock gating | throughout | 212 inferred gates plus the RTL's own gates | synthesis, run 11 | met |
| bank access | at most 6 cycles at every bank | 4 cycles at all 8 banks | tb-xbar | met |
| throughput, workload | 800 accepted and 800 delivered per 1,000 cycles | 916 and 888 | S3 goals (workload run) | met |
| clock skew, insertion | reported | core tree 413.9 to 439.6 ps, skew 25.7 ps (tree builder, run 11); sign-off clocks check passes | S3 clocks | met |
| DRC, LVS | no marker beyond a stock block's | pass | S3 drc, lvs | met |
| equivalence | routed netlist equal to the RTL | proved, scan_en = 0 | S3 equiv, rtl; eqcheck-final | met |
| gate-level runs | every run on both netlists | 22 of 22 | S3 gatesim | met |
| coverage | 90% lines and branches | pass | S3 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 over all modules; the control draw passes | S3 mutants | met |
| four-state reset run | no control output unknown | pass | tb-xcheck | met |

Figures named S3 come from sign-off run S3 of commit 5462eeb on layout run 11
(runs/signoff.rst, runs/layout.rst); the tool-reported tree figures are from
that layout's clock tree stage. The RTL of commit 5462eeb is proposed as RTL
freeze, with the outline of layout run 11: die 305.586 x 219.510 um, core
301.266 x 215.190 um.

## Building

Every result is rebuilt from committed files:

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks, the crossbar bench, synthesis and its equivalence proof, the layout through detailed routing, the floorplan and scan target check, the early and layout sign-off checks |
| `make synth` | synthesis to `build/pdcp_rx_reorder/synth/synth.v` |
| `make route`, `make final` | layout stages, each from the last stage's saved database, to GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the whole sign-off run on the final layout (outside CI) |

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

# Shirebrook-PDCP receive reorder engine

`pdcp_rx_reorder` reorders the PDCP PDUs of 512 data radio bearers for the
central-unit user-plane SoC. Descriptors arrive with COUNT already
reconstructed. A PDU that is next in order leaves at once on the delivery
stream, and an early one is linked into its bearer's sorted list in a shared
pool of 4,096 nodes, from whose head the release engine delivers each in-order
run as RX_DELIV advances or t-Reordering expires. Duplicates and late PDUs
return their buffer handles on the release stream, and every change of
RX_DELIV is published on the update stream. Seven walkers of four interleaved
walk contexts each reach eight node banks through a registered crossbar. The
block is implemented flat in ASAP7 at 1.11 GHz with 42 SRAM macros and about
80,000 cells.

![Routed layout, registers coloured by unit](runs/final.png)

The picture is layout run 19, the layout of release 1.1, to which release
1.2's ECO (layout run 21) adds 19 cells on fill sites, too few to show. The banks
form a U around the walkers, with the bearer-state and timer macros in the
south-west beside the ingress pins.

## Status

Release 1.3 is in preparation. It gives the core clock a designed structure on
a new layout and carries release 1.2's function, the turn register of the state
pipeline, in the RTL and testbench, where release 1.2 added it as an ECO patch.
The ECO machinery is retired from main. The commit and sign-off runs of
release 1.3 are TBD.

Release 1.2 is commit fa20a5a, signed off by S11 and S12 (both SIGNOFF PASS),
and stays buildable from that commit. The pending list, signoff/pending, is
empty.

The following table gives release 1.3's targets against release 1.2's
figures, each with the run that gave it. Release 1.2's clock figures are of
layout run 19's core tree, which its layout run 21 keeps, and S12 found every
recorded figure equal to S11's. The release 1.3 column is filled in from its
own runs before it is released.

| figure | release 1.2 | from | release 1.3 target | release 1.3 |
|---|---|---|---|---|
| latest clk arrival at a core register or macro clock pin, SS | 515.0 ps | run 19, clock arrivals | at most 350 ps | TBD |
| arrival spread over those sinks, SS | 44.1 ps | run 19, clock arrivals | at most 44 ps | TBD |
| cells from the clk port to a core sink | 12 to 17 | run 19, clock tree trace | at most 10 | TBD |
| core clock tree buffers | 2,869 (the tree builder's count for clk, 2,963 with the ring tree's 94) | run 19, tree stage | at most 2,150 | TBD |
| clock tree buffer and clock gate power, workload run | 8.07 mW (7.60 + 0.47) | S9 on run 19 | below 8.07 mW | TBD |
| largest register clock slew | 49.7 ps (SS) | run 19, tree stage | at most 50 ps at SS and 60 ps at TT | TBD |
| setup and hold, SS and FF, 5% OCV, func, shift and capture | +18.7 ps, +5.6 ps | S11 | slack >= 0 | TBD |
| die area | 67,079 um2 | S11 | at most 67,080 um2 (release 1.0's outline) | TBD |
| starting utilization | 58.26% | run 19, floorplan | 58% | TBD |
| static IR drop, worst rail | 1.05% | S11 | at most 3% | TBD |
| SLVT share of cells | 9.6% | S11 own checks | at most 28% | TBD |
| scan chains | 8 of 2,395 or 2,396 flops | S11 own checks | 8 | TBD |
| clock gating | 94.8%, 48 of 50 macro clock pins gated | S11 own checks | at least 94.8%, 48 of 50 macro clock pins gated | TBD |
| power, workload run | 154.95 mW | S11 | at most 154.95 mW | TBD |
| cell area without taps and fill | 15,445 um2 | S11 | at most 15,500 um2 | TBD |
| hold buffers | 3,405 | S11 own checks | at most 3,405 | TBD |
| accepted/delivered per 1,000 cycles: workload, shuffled, recycled | 916/888, 851/815, 917/880 | S11 | equal to release 1.2's | TBD |
| in_ready low behind a held stream | 7, 8 and 20 cycles | S11 | equal to release 1.2's | TBD |
| bank access | 4 cycles at all 8 banks | S11 own checks | 4 cycles at all 8 banks | TBD |

The releases, their figures and the known weaknesses are given in the
[release history](doc/releases.rst).

## Building

Every result is rebuilt from committed files. Stages rerun only when the
content of their inputs changes, so `build/` may be a link to a cache kept
between checkouts.

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks and the crossbar bench, synthesis and both equivalence proofs, the layout through detailed routing and the repair stage, the floorplan and scan target check, the hand-off views and their read-back check, the SLVT share, clock gating, cell class, hold buffer and scan link counts, the early and layout sign-off checks |
| `make synth` | synthesis to `build/pdcp_rx_reorder/synth/synth.v` |
| `make route`, `make eco`, `make final` | layout stages, each from the last stage's saved database, to GDS (eco is the last timing repair on the routed database) |
| `make clock-gating`, `make cell-classes`, `make hold-buffers`, `make scan-links` | share of the final netlist's flops behind a clock gate, and cells by class, hold buffers by stage, mode and endpoint, and scan link cells checked against the link rule, written to doc/units/ |
| `make power-table` | power of a sign-off run by group, checked against its power_mw, written to doc/units/ (`POWER_INSTANCES` and `POWER_REPORT` name another run's files) |
| `make access-rates`, `make clock-arrivals` | macro port accesses on the workload run, and clock arrivals at each corner, written to doc/units/ (outside CI) |
| `make clock-tree-report` | trace of the core clock tree on the hand-off layout at SS (outside CI) |
| `make drc-seeds`, `make drc-windows` | sign-off DRC alone with the seeds of `DRC_SEEDS`, and the windows read (outside CI, about 15 minutes a seed) |
| `make congestion-map` | global routing congestion of the clock tree stage (outside CI) |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | the whole sign-off run (`signoff/pdcp_rx_reorder.toml`), then the project's own checks (outside CI). `SIGNOFF_ARGS=--record` renews runs/signoff.csv |

The project needs the sign-off command `signoff`, whose checks are the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, OpenSTA,
KLayout, Verilator, Yosys, rumur for the models, and the team's synthesis,
layout, simulation and equivalence tools. The tools of each step and their
versions are listed in [tools/README.rst](tools/README.rst). The ASAP7
platform is read from `/opt/orfs/flow/platforms/asap7`.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the datasheet: data flow, rules, memories, pipeline, budgets, floorplan, clocks, test |
| [doc/interface.rst](doc/interface.rst) | ports, registers, stream and ring protocols, outcomes where requests meet |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.3 with their figures, and the known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/units/](doc/units/) | unit chapters: state pipeline, node pool, registers, constraints and synthesis, floorplan, models, testbench |
| [runs/signoff.rst](runs/signoff.rst), [runs/layout.rst](runs/layout.rst) | the sign-off run record and the layout run record |

There is one level, so flat timing across a hierarchy does not apply.

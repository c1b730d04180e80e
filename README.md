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

The picture is layout run 29, the layout of release 1.3. The banks form a U
around the walkers, with the bearer-state and timer macros in the south-west
beside the ingress pins. The global routing congestion of its clock tree
stage is in [runs/congestion.png](runs/congestion.png).

## Status

Release 1.3 is commit e127da3, signed off by the release run S18 (**SIGNOFF
PASS** with the release bars, 29 checks passed, five with nothing to judge)
from a clean checkout with an empty build folder, after its record run S17.
It builds the core clock tree to a plan, eight cells deep from `clk`, on a
new layout (layout run 29) of the RTL that carries release 1.2's turn
register, and retires release 1.2's ECO machinery. Every own check passed
after both runs. Release 1.2, commit fa20a5a (S11, S12), stays buildable
from its commit. A CI run from a fresh clone of commit ab2102e passed all 25 steps in
24 minutes alone. The pending list,
[signoff/pending](signoff/pending), holds three of the project's own rows:
the latest clock arrival and the arrival spread at SS miss their targets
(layout run record, section 12), and DRC has read 394 of 414 windows with
cells.

The following table gives release 1.3's targets against release 1.2 and the
run that measured each figure of release 1.3.

| figure | release 1.2 | release 1.3 target | release 1.3 | from | state |
|---|---|---|---|---|---|
| latest `clk` arrival at a core register or macro clock pin, SS | 515.0 ps | at most 350 ps | 393.3 ps | run 29, `make clock-arrivals` | missed, pending |
| arrival spread over those sinks, SS | 44.1 ps | at most 44 ps | 57.9 ps | run 29, `make clock-arrivals` | missed, pending |
| cells from the `clk` port to a core sink | 12 to 17 | at most 10 | 8 to 9 | run 29, `make clock-tree-report` | met |
| core clock tree buffers | 2,869 | at most 2,150 | 1,795 | run 29, `make clock-tree-report` | met |
| clock tree buffer and clock gate power, workload | 8.07 mW (7.60 + 0.47) | lower | 7.46 mW (6.32 + 1.14) | S17, `make power-table` | met |
| largest register clock slew | 49.7 ps (SS) | 50 ps at SS, 60 ps at TT | 47.2 ps SS, 31.4 ps TT | run 29, `make clock-arrivals` | met |
| setup and hold, SS and FF, 5% OCV, func, shift, capture | +18.7, +5.6 ps | slack >= 0 | +30.2, +0.4 ps | S17, S18 | met |
| die area | 67,079 um2 | at most 67,080 um2 | 67,079 um2 | S17, S18 | met |
| utilization at the floorplan | 58.26% | 58% | 58.20% | run 29, floorplan check | met |
| static IR drop, worst rail | 1.05% | at most 3% | 0.94% | S17, S18 | met |
| SLVT share of cells | 9.6% | at most 28% | 4.9% | S17, S18 own checks | met |
| scan chains | 8 | 8 | 8 of 2,395 or 2,396 flops | S17, S18 own checks | met |
| clock gating | 94.8%, 48 of 50 macro clock pins | not below | 94.8%, 48 of 50 | S17, S18 own checks | met |
| power, workload | 154.95 mW | at most 154.95 mW | 153.99 mW | S17, S18 | met |
| cell area without taps and fill | 15,445 um2 | at most 15,500 um2 | 15,257 um2 | S17, S18 own checks | met |
| hold buffers | 3,405 | at most 3,405 | 1,295 | S17, S18 own checks | met |
| accepted/delivered per 1,000 cycles: workload, shuffled, recycled | 916/888, 851/815, 917/880 | equal | 916/888, 851/815, 917/880 | S17, S18 | met |
| `in_ready` low behind a held stream and beside gap fillers | 7, 8 and 20 cycles | equal, and at most 1,024 | 7, 8 and 20 cycles | S17, S18 | met |
| bank access | 4 cycles at all 8 banks | equal | 4 cycles at all 8 banks | S17, S18 own checks | met |
| DRC: windows with standard cells read by a passing draw | 371 of 409 | all | 394 of 414 | S18 and 21 seeds, `make drc-windows` | missed, listed |

The releases with their figures, and the known weaknesses, are given in the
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
| `make clock-gating`, `make cell-classes`, `make hold-buffers`, `make scan-links` | share of the final netlist's flops behind a clock gate, cells by class, hold buffers by stage, mode and endpoint, and scan link cells, written to doc/units/ |
| `make power-table` | power of a sign-off run by group, checked against its power_mw, written to doc/units/ |
| `make clock-arrivals`, `make clock-tree-report` | clock arrivals and slews at each corner, and the trace of the core clock tree at SS, on the hand-off layout (outside CI) |
| `make access-rates` | macro port accesses on the workload run (outside CI) |
| `make drc-seeds`, `make drc-windows` | sign-off DRC alone with the seeds of `DRC_SEEDS`, and the windows read (outside CI) |
| `make final-image`, `make congestion-map` | the routed layout's picture, and the global routing congestion of the clock tree stage (outside CI) |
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
| [doc/specification.rst](doc/specification.rst) | the datasheet: data flow, rules, memories, pipeline, budgets, floorplan, clock tree, test |
| [doc/interface.rst](doc/interface.rst) | ports, registers, stream and ring protocols, outcomes where requests meet |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.3 with their figures, and the known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/units/](doc/units/) | unit chapters: state pipeline, node pool, registers, constraints and synthesis, floorplan, models, testbench |
| [runs/signoff.rst](runs/signoff.rst), [runs/layout.rst](runs/layout.rst) | the sign-off run record and the layout run record |

There is one level, so flat timing across a hierarchy does not apply.

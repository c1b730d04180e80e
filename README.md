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

The picture is layout run 29, which release 1.4's run 30 keeps but for 223
hold buffers and their wires. The banks form a U around the walkers, with
the bearer-state and timer macros in the south-west beside the ingress pins. The global routing congestion of its clock tree
stage is in [runs/congestion.png](runs/congestion.png).

## Status

Release 1.4 is commit b7b339e, signed off by the release run S21 (**SIGNOFF
PASS** with the release bars) from a clean checkout with an empty build
folder, after its record run S19. Its layout run 30 keeps run 29's placement,
clock tree and routes and repairs hold against the hand-off constraints.
The views take the signed-off extraction and are checked arc by arc and
timed alone. RTL and testbench are release 1.3's. Every own check passed
after both runs. Release 1.3 (e127da3) stays buildable. CI from a fresh
clone of it passed all 25 steps in 27 minutes. The pending list, [signoff/pending](signoff/pending),
holds three own rows: the latest clock arrival and spread at SS, and the
DRC windows with cells.

The following table gives release 1.4's targets against release 1.3 and
the run that measured each figure.

| figure | release 1.3 | target | release 1.4 | from | state |
|---|---|---|---|---|---|
| hold at FF, func, shift, capture (sign-off) | +0.4 ps | at least +5.0 ps | +5.34 ps | S19, S21 | met |
| setup at SS, all modes (sign-off) | +30.2 ps | at least 0 | +30.2 ps | S19, S21 | met |
| hand-off SDC alone, worst hold, 3 corners, 3 modes | -0.6 ps | at least 0 | +6.2 ps | run 30, `make views` | met |
| views' SPEF | router's extraction | sign-off's | open extractor | run 30, `make views` | met |
| model arcs over 2 ps or 1%, per corner | 1 arc compared | none unlisted | 0 of 1,230, 4 listed | run 30, `make views` | met |
| hold buffers | 1,295 | at most 3,405 | 1,442 | S19, S21 own checks | met |
| power, workload | 153.99 mW | at most 154.95 mW | 154.00 mW | S19, S21 | met |
| latest `clk` arrival, SS, signed-off extraction | 399.8 ps | at most 350 ps | 399.8 ps | run 30, `make clock-arrivals` | missed, pending |
| arrival spread, SS | 56.8 ps | at most 44 ps | 56.8 ps | run 30, `make clock-arrivals` | missed, pending |
| cells from `clk` to a core sink, core clock buffers | 8 to 9, 1,795 | at most 10, 2,150 | 8 to 9, 1,795 | run 30, tree kept | met |
| largest register clock slew, SS, TT | 44.3, 31.1 ps | 50, 60 ps | 44.3, 31.1 ps | run 30, `make clock-arrivals` | met |
| cell area without taps and fill | 15,257 um2 | at most 15,500 um2 | 15,269 um2 | S19, S21 | met |
| die, utilization, drop, SLVT, chains, gating | 67,079 um2, 58.20%, 0.94%, 4.9%, 8, 94.8% | as release 1.3 | 67,079 um2, 58.20%, 0.94%, 4.8%, 8, 94.8% | S19, S21 | met |
| bench figures and bank access | 916/888, 851/815, 917/880; 4 cycles | equal | equal | S19, S21 | met |
| `in_ready` low, measured | 7, 8 and 20 cycles | equal | 7, 8 and 20 cycles | S19, S21 | met; derived bound L = 1,457 cycles misses 1,024 |
| DRC: windows with cells read by a passing draw | 394 of 414 | all | 354 of 414 (11 of 21 seeds run) | S19 and seeds, `make drc-windows` | missed, pending |

Release 1.3's clock figures read 393.3 ps, 57.9 ps and 47.2 ps on the
router's own extraction, and the same tree reads those above on the
signed-off one (layout run record, section 13).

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
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.4 with their figures, and the known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/units/](doc/units/) | unit chapters: state pipeline, node pool, registers, constraints and synthesis, floorplan, models, testbench |
| [runs/signoff.rst](runs/signoff.rst), [runs/layout.rst](runs/layout.rst) | the sign-off run record and the layout run record |

There is one level, so flat timing across a hierarchy does not apply.

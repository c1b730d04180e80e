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

The picture is layout run 33, release 1.6's layout. The banks form a U
around the walkers, with the bearer-state and timer macros in the
south-west beside the ingress pins. The global routing congestion of its
clock tree stage is in [runs/congestion.png](runs/congestion.png).

## Status

Release 1.6 is commit 15d87d3, signed off by the release run S26 (**SIGNOFF
PASS** with the release bars) from a clean checkout with an empty build
folder. Its RTL lets an expiry wait for the PDUs of its bearer accepted
before its deadline's tick, and for a later one only where the expiry is
three ticks late and the PDU waited three ticks. It was laid out as
run 32, whose repair stage now also steps up a clock leaf
whose pins see more than 47 ps (layout run 33). Release 1.5 is commit
c60561b, release 1.4 b7b339e; release 1.2's ECO patches run at commit
fa20a5a. The pending list, [signoff/pending](signoff/pending), holds three
own rows: clock arrival and spread at SS, and DRC windows with cells.

Targets of releases 1.0 to 1.6, against release 1.5, with the run of each
figure:

| figure | release 1.5 | target | release 1.6 | from | state |
|---|---|---|---|---|---|
| function faults of release 1.5 at the ports | 1 | none | 0; `expiry_later_pdus` fails on 1.5, passes | testbench, S26 | met |
| final netlist against the RTL | proved | proved | proved | `make equiv-synth`, `make equiv-final` | met |
| hold at FF, all modes (sign-off) | +5.70 ps | at least +5.0 ps | +6.07 ps | S26 | met |
| setup at SS, all modes (sign-off) | +34.5 ps | at least 0 | +24.2 ps | S26 | met |
| hand-off SDC alone, worst hold, 3 corners, 3 modes | +6.0 ps | at least 0 | +6.1 ps | run 33, `make views` | met |
| model arcs over 2 ps or 1%, per corner | 0 of 1,230, 4 listed | none unlisted | 0 of 1,230, 1 listed | run 33, `make views` | met |
| hold buffers | 1,677 | at most 3,405 | 1,843 | S26 own checks | met |
| power, workload | 154.49 mW | at most 154.95 mW | 154.29 mW | S26 | met |
| latest `clk` arrival, SS, signed-off extraction | 399.9 ps | at most 350 ps | 398.5 ps | run 33, `make clock-arrivals` | missed, pending |
| arrival spread, SS | 64.9 ps | at most 44 ps | 59.2 ps | run 33, `make clock-arrivals` | missed, pending |
| cells from `clk` to a core sink, core clock buffers | 8 to 9, 1,722 | at most 10, 2,150 | 8 to 9, 1,597 | run 33, `make clock-tree-report` | met |
| largest register clock slew, SS, TT | 45.2, 31.5 ps | 50, 60 ps | 46.3, 32.5 ps | run 33, `make clock-arrivals` | met |
| cell area without taps and fill | 15,437 um2 | at most 15,500 um2 | 15,437 um2 | S26 | met |
| die, utilization, drop, SLVT, chains, gating | 67,079 um2, 58.41%, 1.06%, 11.2%, 8, 94.8% | die fixed, drop at most 3%, SLVT at most 28%, 8 chains | 67,079 um2, 58.48%, 0.93%, 5.7%, 8, 94.8% | S26 | met |
| bench figures and bank access | 916/888, 851/815, 917/880; 4 cycles | workload at least 800, 4 cycles | equal | S26 | met |
| `in_ready` low, measured | 7, 8 and 20 cycles | equal | 7, 8 and 20 cycles | S26 | met; derived bound L = 1,457 cycles misses 1,024 |
| DRC: windows with cells read by a passing draw | 395 of 414 | all | 403 of 407 (27 seeds, all passed) | S26 and seeds, `make drc-windows` | missed, pending |

Setup, the hold buffers and the register slew at SS are worse than release
1.5's and within their targets. Open: the DRC row, 4 windows short, and
mutant 10 of the sign-off draw, which
the run `expiry_order_replay_entries` catches outside the sign-off
command's. A fresh clone of the release commit passed CI, 26 of 26
steps (sign-off run record, section 41).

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
| `make drc-seeds`, `make drc-windows` | sign-off DRC alone with the seeds of `DRC_SEEDS`, and the windows read, runs on an earlier layout only where it is equal (outside CI) |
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
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.6 with their figures, and the known weaknesses |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/units/](doc/units/) | unit chapters: state pipeline, node pool, registers, constraints and synthesis, floorplan, models, testbench |
| [runs/signoff.rst](runs/signoff.rst), [runs/layout.rst](runs/layout.rst) | the sign-off run record and the layout run record |

There is one level, so flat timing across a hierarchy does not apply.

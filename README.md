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

The design is **not signed off**. RESULTS_STATUS

The following table gives each target of the specification against the
measured result. Figures come from commit COMMIT and the sign-off run recorded
in runs/signoff.rst unless the row says otherwise.

RESULTS_TABLE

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

# TARTU-SCH

TARTU-SCH is the ordered and atomic work scheduler of the network processor.
It takes 64-bit work descriptors from the packet parser, holds up to 4,096 of
them in SRAM, and hands them to 16 core-cluster ports. Work of one tag stays
in order, an entry can switch to an atomic tag that one entry holds at a time,
and a multicast descriptor is replicated to the ports of its group. The block
is one flat level, `tartu_sch`, in ASAP7 at 1.05 GHz (952 ps) at the SS
corner, with 24 SRAM macros, full scan and a March C- memory BIST behind an
IEEE 1149.1 TAP.

![Placed layout](doc/images/placement.png)

The picture shows a placed layout of the flow (`make picture`), with cell
density shaded: the descriptor banks at the east edge, the link, list and
waiter-queue memories beside the centre, the group table by the ingress pins
at the west, and the port bands along the north and south edges.

## Status

The block is **not signed off**. The flow in CI stops at detailed placement.
Clock tree and global route stages exist (`make cts global_route`) but are
not yet part of CI, and no detailed route, GDS or sign-off run of the whole
configuration exists yet. The RTL is not frozen. The figures below come from
the CI run (`.ci/run`, which passed) in a clean clone at commit 0c67596 (RTL
of commit 932be6e), run 10 in `runs/runs.rst`, unless a row says otherwise.

The targets of the specification are compared with the measured results
below.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup and hold in four modes, SS and FF | no negative slack | Placed, functional mode, SS, ideal clocks: setup +5.4 ps, hold +33.2 ps. No other mode or corner timed on a layout | run 10 | open |
| SLVT share of cells | at most 35% | 7.3% of 121,670 placed cells | run 10, `make check_slvt` | met at placement |
| Hold buffers | under 7% of cell area | not measured: hold repair runs only in the clock-tree stage, outside CI | none | open |
| Longest scan chain over the shortest | within 5% | 770 against 769 flops (0.13%), 32 chains | run 10, `make check_chain_balance` | met at placement |
| Static IR drop at 1.25 times peak | at most 3% per rail | not run (needs a routed layout and the sign-off power run) | none | open |
| BIST | 24 of 24 pass, forced fault detected | 24 of 24 pass and a forced bit in descriptor bank 5 is flagged, on the RTL. Final netlist not simulated | `+test=bist`, `+test=bist_fault` | open (netlist) |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist` | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.166 and 3.852 cycles at a hold ratio of 3.563 | `+test=workload` | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.563 | `+test=workload` | met |
| One-bank list stream | one entry every 4 cycles | 4.747 cycles per entry | `+test=link_macro` | listed miss |
| Cells | about 82,000 | 107,716 synthesized at `N_INFLIGHT` = 32, the accepted size nearest the plan | `runs/sizing.rst` | over the estimate |
| Utilization | 66% | 64.9% placed (core 280.4 by 215.7 um) | run 10 | open (routed figure) |
| Equivalence of the placed netlist with the RTL | proved | equivalent | `make equiv` | met |

Open items of the sign-off command stand in `signoff/pending`, each with
its figure and reason. The testbench's coverage and mutant checks need every
run to pass, so they are not yet in CI while the one-bank stream fails. Other
open work is listed in `doc/design_review.rst` and `runs/`.

## Using the repository

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools, the ASAP7 kit of the OpenROAD flow scripts (`$FLOW_HOME`),
and the sign-off command `signoff`. `tools/README.rst` names the tools, their
versions and which one runs each step. Make `build/` a link to a folder with
room (about 20 GB) before the first run.

| Command | Does |
|---|---|
| `make test` | Reference model tests, unit benches, core tests and the top-level testbench under the sign-off command (the test command of CI) |
| `make flow` | Synthesis and layout through detailed placement, with a timing report |
| `make ci` | `make test`, the flow, the floorplan check, the early sign-off and the equivalence proof of the placed netlist |
| `make model` | Protocol models (Murphi, checked with Rumur), outside CI |
| `make cts global_route` | Clock tree with timing repair at SS and FF, then global route (outside CI) |
| `make signoff` | The whole sign-off configuration, then the project's own checks |

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/constraints.rst`: constraints by mode and their exceptions
- `doc/design_review.rst`: findings of the design reviews and their tests
- `doc/protocol_model.rst`: the protocol models and their findings
- `runs/`: the table of layout runs and a record of each run that decided something

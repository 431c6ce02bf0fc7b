# TARTU-SCH

TARTU-SCH is the ordered and atomic work scheduler of the network processor.
It takes 64-bit work descriptors from the packet parser, holds up to 4,096 of
them in SRAM, and hands them to 16 core-cluster ports. Work of one tag stays
in order, an entry can switch to an atomic tag that one entry holds at a time,
and a multicast descriptor is replicated to the ports of its group. The block
is one flat level, `tartu_sch`, in ASAP7 at 1.05 GHz (952 ps) at the SS
corner, with 24 SRAM macros, full scan and a March C- memory BIST behind an
IEEE 1149.1 TAP.

![Routed layout with cells coloured by unit](doc/images/layout.png)

The picture shows the routed layout of run 25 (layout of commit 29312a6,
`make layout_picture`) without its wiring and supply grid. Work enters at the
ingress pins on the west edge, beside the group table, and leaves through the
port pins along the north and south edges. The descriptor banks stand in four
columns at the east edge, with the link macros, the head and tail column and
the atomic-queue macro west of them. Standard cells are coloured by unit.
Synthesis keeps the instance path of registers alone, so every other cell takes
the unit that most of its neighbours on its nets belong to, and the colours of
those cells are an estimate. `doc/images/placement.png` shows the placed
cell density (`make picture`).

## Status

The block is **not signed off**. Run 21 (layout of commit db80fea, with the
fixes of the layout review) went through one full `make signoff` run from a
clean checkout of commit 8168337, whose layout stages were already up to date
from the run-21 flow. Every check that ended passed: lock, size,
design, structure, crossings, bench, coverage, mutants, gate simulation,
equivalence, RTL, placement, grid, macros, power, IR, parasitics, DRC, LVS,
slack in all four modes at SS, TT and FF, corners and electrical, and the BIST
case of power and IR. The routing check and the constraint audit behind the
clocks, SDC, constrained and exceptions checks had not ended at landing (the
audit of the functional mode had run for over 80 minutes), so those four
checks have still not been judged on any layout, and the run gave no verdict.
Every own check of `make signoff` that ran passed on run 21. `check_ir` reads
the full run's report, and waits for its end.

After that run, the testbench's burst of completions (`+test=complete_burst`)
found that the returned-slot queue of the list manager could overflow and
deliver descriptors twice (finding S8 in `doc/design_review.rst`). Commit
eba9df5 fixes it in the RTL, and the bench passes 17 of 17 with the burst
run, and the mutant check catches 30 of 30 and 20 of 20. The fixed design
(run 22) routes with 0 router violations, +5.8 ps of setup at SS and +8.6 ps
of hold at FF in the flow's report, but synthesis mapped it to 112,907 cells
against 109,616, and it fills 66.52% of the core against 66%. Run 22 has had
no sign-off run. Its utilization stands in `signoff/pending`, and the next
steps are to bring it under 66% and to run the full sign-off on it.

The RTL was frozen at commit efdc891 (run 16). Two changes followed, each with
its reason: the reset synchronizer's pins gated by the second stage (commit
02edd1f, from the crossing report) and the returned-slot bound (commit
eba9df5, from a failing test). The outline is frozen with it: die 284.364 by
219.240 um, core 282.204 by 217.080 um (61,261 um2, 1.30:1), sized for 66%
utilization and held in `flow/settings.tcl` (`frozen_core`).

The targets of the specification are compared with the measured results
below. Figures come from run 21 and its sign-off run unless a row says
otherwise.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, all modes, SS/TT/FF | no negative slack | worst +21.2 ps (func, capture, mbist at SS), 84 of 84 items | sign-off slack, run 21 | met |
| Hold, all modes, SS/TT/FF | no negative slack | worst +13.3 ps (FF) | sign-off slack, run 21 | met |
| DRC, LVS, routing, electrical, gate simulation | pass | DRC, LVS, electrical and gate simulation pass; routing check not finished | sign-off, run 21 | open (routing) |
| Crossings | pass | 17 of 17 items | sign-off, run 21 | met |
| Clocks, SDC, constraint coverage, exceptions | pass | not judged (constraint audit not finished at landing) | sign-off, run 21 | open |
| Static IR at 1.25 times peak | at most 3% per rail (2.4% before scaling) | workload VDD 1.77%, VSS 1.83%; BIST VDD 1.76%, VSS 1.79%; scaled VSS 2.29% (by hand; `check_ir` reads the full run's report, not yet written) | sign-off IR check and `check_ir`, run 21, 15 VDD and 15 VSS bumps on one 50 um checkerboard | met |
| SLVT share of cells | at most 35% | 6.7% | `check_slvt`, run 21 | met |
| Hold buffers | under 7% of cell area | 2.57% | `check_hold_buffers`, run 21 | met |
| Longest scan chain over the shortest | within 5% | 782 against 781 flops (0.13%), 32 chains | `check_chain_balance`, run 21 | met |
| Utilization | at most 66% | 65.87% (run 21); 66.52% (run 22, commit eba9df5) | `check_utilization` | met on run 21, listed miss on run 22 |
| Scan shift through every chain | pass | 32 chains, 4,151 bits | `scan_shift`, run 21 | met |
| No control output unknown after reset | pass | known for 2,500 cycles | `reset_sim`, run 21 | met |
| BIST on the final netlist | 24 of 24 pass, forced fault flagged | pass, and the forced link-macro bit flags its macro alone | `bist_sim`, `bist_sim_cases`, run 21 | met |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist` | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.214 and 3.861 cycles (run 21); 3.303 and 3.873 (eba9df5) | `+test=workload` | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.555 (run 21); 3.557 (eba9df5) | `+test=workload` | met |
| One-bank list stream | one entry every 4 cycles | 3.252 cycles | `+test=link_macro` | met |
| Coverage | 90% of lines and branches | 99.5% and 98.9% by the design's own bench | sign-off coverage, run 21 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 19 of 20 (run-21 sign-off, bench of d6ed050); 30 of 30 and 20 of 20 at eba9df5 | sign-off mutants | met |
| Cells | planned 109,616 (first estimate about 82,000), size check at most 1.5 times the limits' 164,000 | 109,616 synthesized with the 24 macros (25,111 registers), 109,592 without them (run 21); 112,907 at eba9df5 | synthesis and sign-off size check | met |
| Equivalence of the final netlist | proved | equivalent | sign-off equiv, `make equiv`, run 21 | met |

Open items of the sign-off command stand in `signoff/pending`, each with its
figure and reason. The design review and its remaining findings are in
`doc/design_review.rst`, and each layout run that decided something has a
record in `runs/`.

## Using the repository

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools, KLayout for the GDS merge, the ASAP7 kit of the OpenROAD
flow scripts (`$FLOW_HOME`), and the sign-off command `signoff`, which is the
project's sign-off. `tools/README.rst` names the tools, their versions and
which one runs each step. Make `build/` a link to a folder with room (about
40 GB) before the first run.

| Command | Does |
|---|---|
| `make test` | Reference model tests, unit benches, core tests and the top-level testbench under the sign-off command (the test command of CI) |
| `make flow` | Synthesis and layout through detailed placement, with a timing report |
| `make gds` | The layout through clock tree, routing, ECO repair and fill to the merged GDS |
| `make views` | The hand-off set in `build/handoff/`: GDS, LEF, Liberty for SS and FF, a stand-alone SDC for each mode, netlist, SPEF at both corners, chain descriptions, scan and BIST results, read-back checks and a manifest (`runs/handoff.rst`) |
| `make ci` | `make test`, the layout to GDS with the early sign-off, coverage and mutants beside it, then the checks of the final layout, the netlist simulations and the equivalence proof (57 minutes, 3,434 s, in a clean clone with an empty HOME at commit 3c4e3c6, beside the last part of a sign-off run on two cores; its early sign-off and mutants take most of it, against the 30-minute aim) |
| `make signoff` | The layout and views, then the whole sign-off configuration with the BIST case of the power and IR checks and the own checks beside it, then the scaled IR check; fails if any step fails (`SIGNOFF_FLAGS=--record` records the figures) |
| `make model` | Protocol models (Murphi, checked with Rumur), outside CI |

The own checks that `make signoff` runs after the sign-off command are
`check_floorplan`, `check_slvt`, `check_hold_buffers`, `check_chain_balance`,
`check_utilization`, `check_ir` (the greater of the workload and BIST drops at
1.25 times), `scan_shift`, `reset_sim`, `bist_sim` with its fault case, and
`equiv`. Each is seen to fail on a bad input in `tests/cases/`. The SDC sets
no slew limit on clock paths, so no clock-slew check of its own is run.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/constraints.rst`: constraints by mode and their exceptions
- `doc/design_review.rst`: findings of the design reviews and their tests
- `doc/protocol_model.rst`: the protocol models and their findings
- `runs/`: the table of layout runs and a record of each run that decided something
- `runs/signoff.csv`: main figures written by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`, run 21), which its record check compares with each run

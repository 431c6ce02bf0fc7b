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

The picture shows the routed layout of run 20 (commit 4162935,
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

The block is **not signed off**. The full sign-off run on the run-18 layout
(commit 748eb55) passed 22 checks: lock, size, design, structure, placement,
coverage, bench, equivalence, grid, LVS, RTL, power, gate simulation, macros,
parasitics, electrical, slack in all four modes at SS, TT and FF, corners,
DRC, routing, goals and mutants. Crossings and the workload IR check pass in
every item, and failed only on the stale pending rows of run 16, which are now
removed. Clocks, SDC, constrained and exceptions were not judged, because the
constraint audit timed out after 60 minutes beside other runs, and the record
check found no `runs/signoff.csv`. The routed layout fills 66.06% of the core
against 66%. Commit 4162935 changes the repair behind the clock tree, and its
layout (run 20) fills 65.93%, with the flow's timing reports and the own
netlist checks. The sign-off's slack and electrical run on it had not
finished at landing. Each open item stands in `signoff/pending`.

The RTL is frozen at commit efdc891, whose layout is run 16 in
`runs/runs.rst`. One change followed with a reason from the run-16 crossing
report (commit 02edd1f, the pins gated by the synchronizer's second stage). The outline is frozen with it: die 284.364 by 219.240 um,
core 282.204 by 217.080 um (61,261 um2, 1.30:1), sized for 66% utilization
and held in `flow/settings.tcl` (`frozen_core`). From now on an RTL change
needs a reason from a report, a review or a failing test.

The targets of the specification are compared with the measured results
below. Figures come from run 18 (layout of commit 748eb55) unless a row says
otherwise.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, all modes, SS/TT/FF | no negative slack | worst +11.1 ps (func, capture, mbist at SS) | sign-off, run 18 | met |
| Hold, all modes, SS/TT/FF | no negative slack | worst +11.0 ps (FF) | sign-off, run 18 | met |
| DRC, LVS, routing, electrical, gate simulation | pass | pass | sign-off, run 18 | met |
| Crossings | pass | every item passes | sign-off, run 18 | met |
| Clocks, SDC, constraint coverage, exceptions | pass | not judged (audit time-out) | sign-off, run 18 | open |
| Static IR at 1.25 times peak | at most 3% per rail (2.4% before scaling) | workload VDD 1.93%, VSS 1.86%; BIST VDD 1.93%, VSS 1.73%; scaled VDD 2.42%, VSS 2.33% | sign-off IR check and `check_ir`, run 18 | met |
| SLVT share of cells | at most 35% | 8.2% | `check_slvt`, run 18 | met |
| Hold buffers | under 7% of cell area | 3.28% | `check_hold_buffers`, run 18 | met |
| Longest scan chain over the shortest | within 5% | 782 against 781 flops (0.13%), 32 chains | `check_chain_balance`, run 18 | met |
| Utilization | 66% | 66.06% routed (run 18); 65.93% (run 20, commit 4162935) | `check_utilization` | listed miss on run 18 |
| Scan shift through every chain | pass | 32 chains, 4,151 bits | `scan_shift`, run 18 | met |
| No control output unknown after reset | pass | known for 2,500 cycles | `reset_sim`, run 18 | met |
| BIST on the final netlist | 24 of 24 pass, forced fault flagged | pass, and the forced link-macro bit flags its macro alone | `bist_sim`, `bist_sim_cases`, run 18 | met |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist` | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.214 and 3.861 cycles | `+test=workload` | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.555 | `+test=workload` | met |
| One-bank list stream | one entry every 4 cycles | 3.252 cycles | `+test=link_macro` | met |
| Coverage | 90% of lines and branches | 99.71% and 99.19% | sign-off coverage, run 18 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (bench of commit d6ed050); 26 of 30 in the run-18 sign-off | sign-off mutants | met |
| Cells | planned 109,616 (first estimate about 82,000), size check at most 1.5 times the limits' 164,000 | 109,616 synthesized with the 24 macros (25,111 registers), 109,592 without them | synthesis and sign-off size check of commit db80fea (run 21) | met |
| Equivalence of the final netlist | proved | equivalent | sign-off equiv, `make equiv`, run 18 | met |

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
| `make views` | Hand-off views: LEF, Liberty for SS and FF, SDC for each mode, netlist, SPEF, GDS and scan chains |
| `make ci` | `make test`, the layout to GDS with the early sign-off, coverage and mutants beside it, then the checks of the final layout, the netlist simulations and the equivalence proof (66 minutes in a clean clone at 07802bf, beside two sign-off runs) |
| `make signoff` | The layout, the whole sign-off configuration, the BIST case of the power and IR checks, then every own check of the final layout; fails if any step fails |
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
- `runs/signoff.csv`: main figures written by the sign-off command (`signoff run --record`, run 20), which its record check compares with each run

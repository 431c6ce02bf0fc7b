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

## Targets

Run 25, the layout of commit 29312a6, is **signed off**: one
`make signoff SIGNOFF_FLAGS=--record` of a clean checkout of that commit
ended in SIGNOFF PASS (28 checks passed, 6 not applicable), and every own
check of the target passed. It is not yet released (see below). The targets
of the specification are compared with that run.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, all modes, SS/TT/FF | no negative slack | worst +11.4 ps (func, capture, mbist at SS), 84 of 84 items | sign-off slack, run 25 | met |
| Hold, all modes, SS/TT/FF | no negative slack | worst +8.0 ps (FF, `port5_cmd_data[39]`) | sign-off slack, run 25 | met |
| DRC, LVS, electrical, gate simulation | pass | pass, pass (25 of 25), 24 of 24 | sign-off, run 25 | met |
| Routing | pass | 6 of 6 items | sign-off routing, run 25 | met |
| Crossings | pass | 17 of 17 items | sign-off, run 25 | met |
| Clocks, SDC, constraint coverage, exceptions | pass | 44 of 44, 40 of 40, 33 of 33, 3 of 3; clock-pin slew 36.7 ps at TT (limit 60), port registers within 11.0 ps of the mean | sign-off, run 25 | met |
| Static IR at 1.25 times peak | at most 3% per rail (2.4% before scaling) | workload VDD 1.86%, VSS 1.84%; BIST VDD 1.83%, VSS 1.83% (146.1 mW); VDD 2.33%, VSS 2.30% at 1.25 times | sign-off IR check and `check_ir`, run 25, 15 VDD and 15 VSS bumps on one 50 um checkerboard | met |
| SLVT share of cells | at most 35% | 7.0% | `check_slvt`, run 25 | met |
| Hold buffers | under 7% of cell area | 3.06% | `check_hold_buffers`, run 25 | met |
| Longest scan chain over the shortest | within 5% | 782 against 781 flops (0.13%), 32 chains, 5 lockup latches | `check_chain_balance`, run 25 | met |
| Utilization | at most 66% | 65.92% | `check_utilization`, run 25 | met |
| Scan shift through every chain | pass | 32 chains, 4,151 bits | `scan_shift`, run 25 | met |
| No control output unknown after reset | pass | known for 2,500 cycles | `reset_sim`, run 25 | met |
| BIST on the final netlist | 24 of 24 pass, forced fault flagged | pass, and the forced link-macro bit flags its macro alone | `bist_sim`, `bist_sim_cases`, run 25 | met |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist` | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.303 and 3.873 cycles | sign-off bench, run 25 | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.557 | sign-off bench, run 25 | met |
| One-bank list stream | one entry every 4 cycles | 3.252 cycles | `+test=link_macro` | met |
| Coverage | 90% of lines and branches | 99.6% and 99.2% by the design's own bench | sign-off coverage, run 25 | met |
| Mutants | 26 of 30, 14 of 20 control | 100% of both sets | sign-off mutants, run 25 | met |
| Cells | planned 109,616 (first estimate about 82,000), size check at most 1.5 times the limits' 164,000 | 108,945 synthesized with the 24 macros (25,111 registers); 108,921 in the size check | synthesis and sign-off size check, run 25 | met |
| Equivalence of the final netlist | proved | equivalent (6 of 6) | sign-off equiv, `make equiv`, run 25 | met |

## Release 1.0

Release 1.0 has not been made. Its layout is run 25 (commit 29312a6), whose
sign-off run with `--record` passed and wrote `runs/signoff.csv` (commit
f559373). The release run, `signoff run signoff/tartu_sch.toml --release`
with its own `--out` on that layout from a clean checkout, has not been run,
and `make views_cases` was last run on the set of run 24. Open besides: the
hold margin at FF below run 18's. The
release is rebuilt with `make signoff` and `make views` from its commit.

## Status

The sign-off run of run 25 started at 04:28 and gave its verdict after
4.6 hours, the constraint audit of the four modes being the long pole (three
modes at a time, about two hours each). It is the first run in which the
clocks, SDC, constrained, exceptions and routing checks were judged. Run 24,
one layout earlier, failed the electrical check on one item: the setup
repair had taken the buffer off the `rst_n` input (runs record "closure runs
23 to 25"), and commit 29312a6 buffers such inputs again.

The worst hold of run 25 at FF, +8.0 ps, is below the +11.0 ps of run 18,
which the closure work was to keep. Sign-off counts each corner's port
budgets from its own register nearest the mean clock arrival, while the
flow counts them from one register for both corners, so input paths read 2
to 5 ps worse in sign-off. One repair at a uniform 16 ps ECO margin reached
only +11.1 ps in the flow and filled 66.43% of the core, so it was not kept.

The RTL was frozen at commit efdc891 (run 16). Two changes followed, each with
its reason: the reset synchronizer's pins gated by the second stage (commit
02edd1f, from the crossing report) and the returned-slot bound (commit
eba9df5, from a failing test). The outline is frozen with it: die 284.364 by
219.240 um, core 282.204 by 217.080 um (61,261 um2, 1.30:1), sized for 66%
utilization and held in `flow/settings.tcl` (`frozen_core`).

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
| `make ci` | `make test`, the layout to GDS with the early sign-off, coverage and mutants beside it, then the checks of the final layout, the netlist simulations and the equivalence proof (33 minutes, 1,999 s, exit 0, in a clean clone of commit 2bda178 with an empty HOME, alone on the machine; the early sign-off's four constraint audits, run one after another at about four and a half minutes each, and the mutants take most of it, against the 30-minute aim) |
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
- `runs/signoff.csv`: main figures written by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`, run 25), which its record check compares with each run

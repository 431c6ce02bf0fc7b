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

The picture shows the routed layout of run 26, the layout of release 1.0
(commit a745c64, `make layout_picture`), without its wiring and supply grid. Work
enters at the ingress pins on the west edge, beside the group table, and
leaves through the port pins along the north and south edges. The descriptor
banks stand in four columns at the east edge, with the link macros, the head
and tail column and the atomic-queue macro west of them. Standard cells are
coloured by unit. Synthesis keeps the instance path of registers alone, so
every other cell takes the unit that most of its neighbours on its nets
belong to, and the colours of those cells are an estimate.
`doc/images/placement.png` shows the placed cell density (`make picture`).

## Targets

Run 26, the layout of commit a745c64, is **released as 1.0 and signed
off**: one `make signoff SIGNOFF_FLAGS=--release` of a clean checkout of that
commit, with an empty build folder, ended in SIGNOFF PASS under the release
bars (29 checks passed, 5 not applicable), and every own check of the target passed. The targets of
the specification are compared with that run.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, all modes, SS/TT/FF | no negative slack | worst +11.4 ps (func, capture, mbist at SS), 84 of 84 items | sign-off slack, run 26 | met |
| Hold, all modes, SS/TT/FF | no negative slack | worst +12.8 ps (FF, `u_desc.g_bank[2]` macro pin `wd_in[40]`) | sign-off slack, run 26 | met |
| DRC, LVS, electrical, gate simulation | pass | 3 of 3, 7 of 7, 25 of 25, 24 of 24 | sign-off, run 26 | met |
| Routing | pass | 6 of 6 items | sign-off routing, run 26 | met |
| Crossings | pass | 17 of 17 items | sign-off, run 26 | met |
| Clocks, SDC, constraint coverage, exceptions | pass | 44 of 44, 40 of 40, 33 of 33, 3 of 3; clock-pin slew 36.7 ps at TT (limit 60), port registers within 11.0 ps of the mean | sign-off, run 26 | met |
| Static IR at 1.25 times peak | at most 3% per rail (2.4% before scaling) | workload VDD 1.86%, VSS 1.84%; BIST VDD 1.83%, VSS 1.83% (146.1 mW); VDD 2.33%, VSS 2.30% at 1.25 times | sign-off IR check and `check_ir`, run 26, 15 VDD and 15 VSS bumps on one 50 um checkerboard | met |
| SLVT share of cells | at most 35% | 7.0% | `check_slvt`, run 26 | met |
| Hold buffers | under 7% of cell area | 3.08% (6,900 cells) | `check_hold_buffers`, run 26 | met |
| Longest scan chain over the shortest | within 5% | 782 against 781 flops (0.13%), 32 chains, 5 lockup latches | `check_chain_balance`, run 26 | met |
| Utilization | at most 66% | 65.93% | `check_utilization`, run 26 | met |
| Scan shift through every chain | pass | 32 chains, 4,151 bits | `scan_shift`, run 26 | met |
| No control output unknown after reset | pass | known for 2,500 cycles | `reset_sim`, run 26 | met |
| BIST on the final netlist | 24 of 24 pass, forced fault flagged | pass, and the forced link-macro bit flags its macro alone | `bist_sim`, `bist_sim_cases`, run 26 | met |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist` | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.303 and 3.873 cycles | sign-off bench, run 26 | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.557 | sign-off bench, run 26 | met |
| One-bank list stream | one entry every 4 cycles | 3.252 cycles | `+test=link_macro` | met |
| Coverage | 90% of lines and branches | 99.6% and 99.2% by the design's own bench | sign-off coverage, run 26 | met |
| Mutants | 26 of 30, 14 of 20 control | 100% of both sets | sign-off mutants, run 26 | met |
| Cells | planned 109,616 (first estimate about 82,000), size check at most 1.5 times the limits' 164,000 | 108,945 synthesized with the 24 macros (25,111 registers); 108,921 in the size check | synthesis and sign-off size check, run 26 | met |
| Equivalence of the final netlist | proved | equivalent (6 of 6) | sign-off equiv, `make equiv`, run 26 | met |

## Release 1.0

Release 1.0 is the layout of run 26, commit a745c64 (tag `v1.0`).

- **Release run.** `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
  of a745c64 built the layout and the hand-off set, then ran
  `signoff run signoff/tartu_sch.toml --release -j 8 --out build/signoff-full`
  with the BIST case of the power and IR checks and the own checks beside it,
  and the scaled IR check after them. The sign-off command ended in
  `SIGNOFF PASS` (29 checks passed, 5 not applicable) after five hours, and every step ended
  with exit 0. Its record check found the main figures within 2% of
  `runs/signoff.csv`, which the run-25 sign-off wrote. The runs record
  "hold margin and release run 26" gives the check list.
- **Hand-off set.** `make views` of that run built the set that
  `runs/handoff.rst` lists with its checksums, and `make views_cases` showed
  each view check failing on a bad input.
- **Closed.** Every target of the table above, every check of the sign-off
  command, the findings of the design and layout reviews
  (`doc/design_review.rst`), and the closure work's margins: setup +11.4 ps
  and hold +12.8 ps in sign-off, against +11.1 ps and +11.0 ps of run 18.
- **Open.** Nothing is pending in `signoff/pending`. The known limits stand
  in the TARTU-SCH Integration Notes, section 8: the SRAM macros have a
  typical timing view only, so paths through them and the IR figures are
  estimates; the kit has no LVS deck, so the sign-off traced metal and vias to
  the cells' pins; the DRC deck ran on 128 of the die's 638 windows; and the
  RTL-to-netlist check rests 14 of 78,159 compare points on 20,000 random
  cycles. CI takes 32 minutes against its 30-minute aim.
- **Rebuild.** From a checkout of the tag, with `build/` a link to a folder
  with about 40 GB: `make views` rebuilds the layout and the hand-off set in
  about seven minutes, and `make signoff SIGNOFF_FLAGS=--release` repeats the
  release run (about five hours). Every stage input has the content of
  the tagged commit, and the final database has md5
  c2ab2f7066bb78695aebebb1561ac1e1.

## Status

The release run started at 10:52 and gave its verdict at 15:54, the
constraint audit of the four modes again being the long pole (three modes at
a time, about two hours each, then the BIST mode). Run 26 differs from the
signed-off run 25 by one step of the ECO stage (commit a745c64): each end
under a 16 ps hold margin at FF gets one buffer on the short branch of its
worst hold path. Run 25 had met hold with +8.0 ps in sign-off, below the
+11.0 ps of run 18, because sign-off read five ends 2.6 to 4.4 ps worse than
the flow's timer: its clock arrives later at late leaves, and it credits less
clock reconvergence at the macro pins. A uniform hold repair to 16 ps had
inserted 3,391 buffers and a repair of the missed ends alone had cost setup
elsewhere; the targeted step inserted 68 buffers and left setup as it was.
The runs record "hold margin and release run 26" gives the three attempts.

The RTL was frozen at commit efdc891 (run 16). Two changes followed, each with
its reason: the reset synchronizer's pins gated by the second stage (commit
02edd1f, from the crossing report) and the returned-slot bound (commit
eba9df5, from a failing test). The outline is frozen with it: die 284.364 by
219.240 um, core 282.204 by 217.080 um (61,261 um2, 1.30:1), sized for 66%
utilization and held in `flow/settings.tcl` (`frozen_core`).

Open items of the sign-off command stand in `signoff/pending`, each with its
figure and reason; the list is empty. The design review and its findings are
in `doc/design_review.rst`, and each layout run that decided something has a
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
| `make ci` | `make test`, the layout to GDS with the early sign-off, coverage and mutants beside it, then the checks of the final layout, the netlist simulations and the equivalence proof (32 minutes, 1,940 s, exit 0, in a clean clone of commit ef56187 with an empty HOME, alone on the machine; the early sign-off's four constraint audits, run one after another at about four and a half minutes each, and the mutants take most of it, against the 30-minute aim) |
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
- `runs/`: the table of layout runs and a record of each run that decided something; `runs/handoff.rst` records the hand-off set of release 1.0
- `runs/signoff.csv`: main figures written by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`, run 25), which its record check compares with each run; the release run of run 26 lay within 2% of them

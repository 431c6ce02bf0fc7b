# TARTU-SCH

TARTU-SCH is the ordered and atomic work scheduler of the network processor.
It takes 64-bit work descriptors from the packet parser, holds up to 4,096 of
them in SRAM, and hands them to 16 core-cluster ports. Work of one tag stays
in order, an entry can switch to an atomic tag that one entry holds at a time,
and a multicast descriptor is replicated to the ports of its group. The block
is one flat level, `tartu_sch`, in ASAP7 at 1.05 GHz (952 ps) at the SS
corner, with 24 SRAM macros, clock gating, full scan and a March C- memory
BIST behind an IEEE 1149.1 TAP.

![Routed layout with cells coloured by unit](doc/images/layout.png)

The picture shows the routed layout of run 28, the clock-gated layout of the
release 1.1 candidate (`make layout_picture`), without its wiring and supply
grid. Work enters at the ingress pins on the west edge, beside the group table, and
leaves through the port pins along the north and south edges. The descriptor
banks stand in four columns at the east edge, with the link macros, the head
and tail column and the atomic-queue macro west of them. Standard cells are
coloured by unit. Synthesis keeps the instance path of registers alone, so
every other cell takes the unit that most of its neighbours on its nets
belong to, and the colours of those cells are an estimate.
`doc/images/placement.png` shows the placed cell density (`make picture`).

## Releases

Each release is the layout of one commit, judged by one run of
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of that commit with
an empty build folder. Rebuilding a release means checking out its commit.

| Release | Commit | Run | Date | Verdict |
|---|---|---|---|---|
| 1.0 | a745c64 | 26 | 2026-12-25 | SIGNOFF PASS under the release bars, every own check passed |
| 1.1 | not yet released | 29 (full sign-off, not the release run) | 2026-12-26 | SIGNOFF PASS in the full sign-off, every own check passed; the release run has not been made |

## Targets

Release 1.1 adds clock gates to the register banks and the SRAM macros, to
cut the power of release 1.0. Its layout is run 28. Run 29 is the full
sign-off of that layout from a clean checkout of commit fed94dc with an empty
build folder (`make signoff SIGNOFF_FLAGS=--record`, which also wrote
`runs/signoff.csv`). It is not the release run: that run, under the release
bars and against the record of its own layout, has not been made yet. The
targets of the specification and of release 1.1 are compared with run 29
below.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, all modes, SS/TT/FF | no negative slack; at least +10 ps for release 1.1, gating checks included | worst +12.5 ps (func, capture, mbist at SS, `u_tracker.g_port[7].arrival_good_q`), 84 of 84 items | sign-off slack, run 29 | met |
| Hold, all modes, SS/TT/FF | no negative slack; at least +10 ps for release 1.1 | worst +10.7 ps (FF, `g_port[8].u_port.arrival_q[25]`) | sign-off slack, run 29 | met |
| Standard-cell power on the workload | at most 35.0 mW (release 1.1) | 33.07 mW (52.91 mW in release 1.0) | sign-off power check split by `make power_breakdown`, run 29 | met |
| Total power on the workload | reported with the macros apart | 66.50 mW: macros 7.43 mW of Liberty power and 26.00 mW of added load, standard cells 33.07 mW (149.87 mW in release 1.0) | sign-off power check, run 29 | reported |
| DRC, LVS, electrical, gate simulation | pass | 3 of 3, 7 of 7, 25 of 25, 24 of 24 | sign-off, run 29 | met |
| Routing | pass | 6 of 6 items, no router violation | sign-off routing, run 29 | met |
| Crossings | pass | 17 of 17 items | sign-off, run 29 | met |
| Clocks, SDC, constraint coverage, exceptions | pass | 44 of 44, 40 of 40, 33 of 33, 3 of 3; clock-pin slew 35.3 ps at TT (limit 60), port registers within 16.4 ps of the mean | sign-off, run 29 | met |
| Static IR at 1.25 times peak | at most 3% per rail (2.4% before scaling) | workload VDD 1.02%, VSS 1.05% (66.5 mW); BIST VDD 1.37%, VSS 1.31% (103.1 mW); VDD 1.71%, VSS 1.63% at 1.25 times the BIST case | sign-off IR check and `check_ir`, run 29, 15 VDD and 15 VSS bumps on one 50 um checkerboard | met |
| SLVT share of cells | at most 35% | 12.3% | `check_slvt`, run 29 | met |
| Hold buffers | under 7% of cell area | 6.35% (14,458 cells) | `check_hold_buffers`, run 29 | met |
| Longest scan chain over the shortest | within 5% | 782 against 781 flops (0.13%), 32 chains, 4 lockup latches | `check_chain_balance`, run 29 | met |
| Utilization | at most 66% | 64.60% | `check_utilization`, run 29 | met |
| Scan shift through every chain | pass | 32 chains, 4,151 bits; the netlist with one gate's test enable cut fails | `scan_shift`, `scan_shift_cases`, run 29 | met |
| No control output unknown after reset | pass | known for 2,500 cycles | `reset_sim`, run 29 | met |
| BIST on the final netlist | 24 of 24 pass, forced fault flagged | pass, and the forced link-macro bit flags its macro alone | `bist_sim`, `bist_sim_cases`, run 29 | met |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist`, run 29 | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.303 and 3.873 cycles, as in release 1.0 | sign-off bench, run 29 | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.557, as in release 1.0 | sign-off bench, run 29 | met |
| One-bank list stream | one entry every 4 cycles | 3.493 cycles per enqueue on one link macro; 3.106 to 3.235 cycles per first delivery on each head and tail bank | `+test=link_macro`, run 29 | met |
| Coverage | 90% of lines and branches | 99.6% and 99.2% by the design's own bench | sign-off coverage, run 29 | met |
| Mutants | 26 of 30, 14 of 20 control | 100% of all, 95% of control (survivor 106, see the design review's G6) | sign-off mutants, run 29 | met |
| Cells | planned 109,616 (first estimate about 82,000), size check at most 1.5 times the limits' 164,000 | 90,943 synthesized with the 24 macros (25,111 registers, 2,330 clock gates); 90,919 in the size check | synthesis and sign-off size check, run 29 | met |
| Equivalence of the final netlist | proved | equivalent (6 of 6), gates as enables | sign-off equiv, `make equiv`, run 29 | met |

## Release 1.1 candidate

- **Change.** Synthesis infers clock gates (ICGx1) for every register bank
  of at least eight bits that shares an enable, 2,330 gates over 17,631 of
  the 25,111 registers, and each SRAM wrapper clocks its macro through its own
  gate, open in accessing cycles and through BIST. The gates' test enables
  are on `scan_en`. The outline, floorplan and macro placement are those of
  release 1.0. The TARTU-SCH Specification, sections 5.3 and 7.3, gives the
  gating, its minimum width and the power by part.
- **Power.** The workload draws 66.50 mW in sign-off, against 149.87 mW in
  release 1.0. The standard cells draw 33.07 mW (52.91 mW), within the
  35.0 mW target, and the macros' Liberty power falls from 70.97 to 7.43 mW.
  The macros' added load of 26.00 mW does not depend on activity. The
  runs record "clock gating for release 1.1" gives both attempts and the
  table by part.
- **Open.** The release run of the candidate. The known limits of release
  1.0 stand (TARTU-SCH Integration Notes, section 8). One control mutant
  survives in the design's own bench (mutant 106, the BIST term of a macro
  gate's enable), above the mutant bar, and the unit bench of the SRAM
  wrappers fails on it (`doc/design_review.rst`, G6). Sign-off hold is
  +10.7 ps, 0.7 ps over the +10 ps asked, on input-port capture registers
  behind gates.
- **Rebuild.** `make views` in a clean checkout rebuilds the layout of run 28
  byte for byte (final database md5 fca2aa2d7cd12f394e258ae3995d31bb), and
  `make signoff SIGNOFF_FLAGS=--release` runs the release run against the
  record of run 29.

## Release 1.0

Release 1.0 is the layout of run 26, commit a745c64.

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
- **Closed.** Every target of the specification in its release run (the
  table of targets in this file at commit 7f27657), every check of the sign-off
  command, the findings of the design and layout reviews
  (`doc/design_review.rst`), and the closure work's margins: setup +11.4 ps
  and hold +12.8 ps in sign-off, against +11.1 ps and +11.0 ps of run 18.
- **Open.** Nothing is pending in `signoff/pending`. The known limits stand
  in the TARTU-SCH Integration Notes, section 8: the SRAM macros have a
  typical timing view only, so paths through them and the IR figures are
  estimates; the kit has no LVS deck, so the sign-off traced metal and vias to
  the cells' pins; the DRC deck ran on 128 of the die's 638 windows; and the
  RTL-to-netlist check rests 14 of 78,159 compare points on 20,000 random
  cycles. CI took 32 minutes against its 30-minute aim.
- **Rebuild.** From a checkout of commit a745c64, with `build/` a link to a folder
  with about 40 GB: `make views` rebuilds the layout and the hand-off set in
  about seven minutes, and `make signoff SIGNOFF_FLAGS=--release` repeats the
  release run (about five hours). Every stage input has the content of
  that commit, and the final database has md5
  c2ab2f7066bb78695aebebb1561ac1e1.

## Status

Run 29 started at 23:47 and gave its verdict at 02:46. The sign-off command
ran three constraint audits at a time, about 72 minutes each, and the capture
mode's after them, although twelve slots were open. Its layout is run 28,
rebuilt byte for byte from the clean checkout. Release 1.1 is not released:
its release run (`make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of the commit that holds run 29's record, about three hours) is the next
step, and the README's release table names its commit once it has passed.

The RTL changed after the freeze of release 1.0 in the three SRAM wrappers
alone, whose macros now take a gated clock. The register gates are inferred
by synthesis from the enables in the RTL, with synthesis constraints of
their own (`sdc/tartu_sch_synth.sdc`). The power report of release 1.0 is
the reason for the change: 44 mW of its 52.9 mW of standard-cell power went
to registers and their clock tree, in a workload where an entry arrives and
leaves only every 3 to 4 cycles. The outline stays frozen with the RTL: die
284.364 by 219.240 um, core 282.204 by 217.080 um (61,261 um2, 1.30:1), and
release 1.1 fills 64.60% of it.

Open items of the sign-off command stand in `signoff/pending`, each with its
figure and reason; the list is empty. The design reviews and their findings,
the clock gating review (G1 to G6) among them, are in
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
| `make ci` | `make test`, coverage and mutants, and beside them the layout to GDS with the early sign-off, then the checks of the final layout, the netlist simulations and the equivalence proof (14 minutes, 819 s, exit 0, in a clean clone of commit 38ace3e with an empty HOME, beside one single-threaded constraint audit of run 29; 32 minutes before the two lines ran side by side) |
| `make signoff` | The layout and views, then the whole sign-off configuration with the BIST case of the power and IR checks and the own checks beside it, then the scaled IR check and the power split with its standard-cell limit; fails if any step fails (`SIGNOFF_FLAGS=--record` records the figures, `--release` applies the release bars) |
| `make model` | Protocol models (Murphi, checked with Rumur), outside CI |

The own checks that `make signoff` runs after the sign-off command are
`check_floorplan`, `check_slvt`, `check_hold_buffers`, `check_chain_balance`,
`check_utilization`, `check_ir` (the greater of the workload and BIST drops at
1.25 times), `scan_shift`, `reset_sim`, `bist_sim` with its fault case, and
`equiv`, then `power_breakdown` (the standard cells at most 35.0 mW). Each
is seen to fail on a bad input in `tests/cases/`. The SDC sets
no slew limit on clock paths, so no clock-slew check of its own is run.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/constraints.rst`: constraints by mode and their exceptions
- `doc/design_review.rst`: findings of the design reviews and their tests
- `doc/protocol_model.rst`: the protocol models and their findings
- `runs/`: the table of layout runs and a record of each run that decided something; `runs/handoff.rst` records the hand-off set of release 1.0, and `runs/clock_gating.rst` the work of release 1.1
- `runs/signoff.csv`: main figures written by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`, run 29, the clock-gated layout), which its record check compares with each run

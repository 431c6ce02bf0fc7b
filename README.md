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
grid. Work
enters at the ingress pins on the west edge, beside the group table, and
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
| 1.1 | not yet released | 29 (full sign-off, not the release run) | 2026-12-26 | RUN29_VERDICT |

## Targets

Release 1.1 adds clock gates to the register banks and the SRAM macros, to
cut the power of release 1.0. Its layout is run 28. Run 29 is the full
sign-off of that layout from a clean checkout of commit fed94dc with an empty
build folder (`make signoff SIGNOFF_FLAGS=--record`, which also wrote
`runs/signoff.csv`). It is not the release run: that run, under the release
bars and against the record of its own layout, has not been made yet. The
targets of the specification and of release 1.1 are compared with run 29
below.

TARGETS_TABLE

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
  wrappers fails on it (`doc/design_review.rst`, G6).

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
  cycles. CI took 32 minutes against its 30-minute aim.
- **Rebuild.** From a checkout of commit a745c64, with `build/` a link to a folder
  with about 40 GB: `make views` rebuilds the layout and the hand-off set in
  about seven minutes, and `make signoff SIGNOFF_FLAGS=--release` repeats the
  release run (about five hours). Every stage input has the content of
  that commit, and the final database has md5
  c2ab2f7066bb78695aebebb1561ac1e1.

## Status

STATUS_TEXT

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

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

The picture shows the routed layout of run 36, the layout of the release 1.1
candidate with the repairs of six RTL defects, the TAP's output enable and
the ECO stage's port budget reference (`make layout_picture`), without its wiring and supply grid. Work enters at the ingress pins on the west edge, beside the group table, and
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
| 1.1 | not yet released | 37 (full sign-off of commit 507deec, not the release run) | 2026-12-26 | SIGNOFF PASS in the full sign-off, every own check passed; setup +14.6 ps and hold +12.2 ps meet the release's +10 ps; the release run has not been made |

## Targets

Release 1.1 adds clock gates to the register banks and the SRAM macros, to
cut the power of release 1.0, and repairs six RTL defects, the TAP's output
enable and its input budgets. Its layout is run 36. Run 37 is the full
sign-off of that layout from a clean checkout of commit 507deec with an empty
build folder (`make signoff SIGNOFF_FLAGS=--record`, which also wrote
`runs/signoff.csv`). It is not the release run: that run, under the release
bars and against the record of its own layout, has not been made yet. The
targets of the specification and of release 1.1 are compared with run 37
below.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, all modes, SS/TT/FF | no negative slack; at least +10 ps for release 1.1, gating checks included | worst +14.6 ps (func, capture and mbist at SS, `port12_cmd_data[16]` to `g_port[12].u_port.arrival_bad_q`), 84 of 84 items | sign-off slack, run 37 | met |
| Hold, all modes, SS/TT/FF | no negative slack; at least +10 ps for release 1.1 | worst +12.2 ps (FF, `u_desc.g_bank[1].u_macro.address_q[5]` to its macro's address pin) | sign-off slack, run 37 | met |
| Standard-cell power on the workload | at most 35.0 mW (release 1.1) | 34.05 mW (52.91 mW in release 1.0) | sign-off power check split by `make power_breakdown`, run 37 | met |
| Total power on the workload | reported with the macros apart | 67.40 mW: macros 7.36 mW of Liberty power and 26.00 mW of added load, standard cells 34.05 mW (149.87 mW in release 1.0) | sign-off power check, run 37 | reported |
| DRC, LVS, electrical, gate simulation | pass | 3 of 3, 7 of 7, 25 of 25, 24 of 24 | sign-off, run 37 | met |
| Routing | pass | 6 of 6 items; no router violation, and 0 unrouted and 0 open of 124,443 signal nets in the final layout | sign-off routing, run 37; `check_routing` | met |
| Crossings | pass | 17 of 17 items | sign-off, run 37 | met |
| Clocks, SDC, constraint coverage, exceptions | pass | 44 of 44, 40 of 40, 33 of 33, 3 of 3; clock-pin slew 34.8 ps at TT (limit 60), port registers within 23.8 ps of the mean (limit 47.6); 230,599 timed endpoints, 28,786 under 31 exceptions | sign-off, run 37 | met |
| TAP budgets | `tms` and `tdi` 8 ns from the falling `tck` edge, `tdo` and `tdo_en` 8 ns to the rising edge | every mode as stated | `check_tap_budgets` and the sign-off SDC check, run 37 | met |
| Static IR at 1.25 times peak | at most 3% per rail (2.4% before scaling) | workload VDD 0.99%, VSS 1.08% (67.40 mW); BIST VDD 1.43%, VSS 1.36% (104.2 mW); VDD 1.79%, VSS 1.71% at 1.25 times the BIST case | sign-off IR check and `check_ir`, run 37, 15 VDD and 15 VSS bumps on one 50 um checkerboard | met |
| SLVT share of cells | at most 35% | 10.0% | `check_slvt`, run 37 | met |
| Hold buffers | under 7% of cell area | 4.90% (11,195 cells) | `check_hold_buffers`, run 37 | met |
| Longest scan chain over the shortest | within 5% | 819 against 818 flops (0.12%), 32 chains, 5 lockup latches | `check_chain_balance`, run 37 | met |
| Utilization | at most 66% | 65.53% | `check_utilization`, run 37 | met |
| Scan shift through every chain | pass | 32 chains, 4,133 bits; the netlist with one gate's test enable cut fails | `scan_shift`, `scan_shift_cases`, run 37 | met |
| No control output unknown after reset | pass | known for 2,500 cycles | `reset_sim`, run 37 | met |
| BIST on the final netlist | 24 of 24 pass, forced fault flagged | pass, and the forced link-macro bit flags its macro alone | `bist_sim`, `bist_sim_cases`, run 37 | met |
| BIST length | at most 21,000 cycles | 20,488 cycles | `+test=bist`, run 37 | met |
| Enqueue and dequeue rate | one each every 4 cycles | 3.213 and 3.865 cycles | sign-off bench, run 37 | met |
| Hold ratio of the workload | 3.5 to 3.8 | 3.564 | sign-off bench, run 37 | met |
| One-bank list stream | one entry every 4 cycles | 3.203 cycles per enqueue on one link macro; 3.138 to 3.216 cycles per first delivery on each head and tail bank | `+test=link_macro`, run 37 | met |
| One-list stream (one tag, one group, holds of 40 to 80 cycles) | one entry every 4 cycles | 3.316 cycles per enqueue and 3.314 per first delivery; every slot free 24 cycles after the last COMPLETE | core test `onelist`, CI of commit 507deec | met |
| Coverage | 90% of lines and branches | 98.6% and 97.5% by the design's own bench | sign-off coverage, run 37 | met |
| Mutants | 26 of 30, 14 of 20 control | 93.3% of all, 85.0% of control; each of the five survivors is caught by the project's own benches (design review, section 4) | sign-off mutants, run 37 | met |
| Cells | planned 109,616 (first estimate about 82,000), size check at most 1.5 times the limits' 164,000 | 98,977 synthesized with the 24 macros (26,314 registers, 2,438 clock gates) | synthesis and sign-off size check, run 37 | met |
| Equivalence of the final netlist | proved | equivalent (6 of 6), gates as enables | sign-off equiv, `make equiv`, run 37 | met |

## Release 1.1 candidate

- **Change.** Synthesis infers clock gates (ICGx1) for every register bank
  of at least eight bits that shares an enable, 2,438 gates over 18,466 of
  the 26,314 registers, and each SRAM wrapper clocks its macro through its own
  gate, open in accessing cycles and through BIST. The gates' test enables
  are on `scan_en`. The outline, floorplan and macro placement are those of
  release 1.0. The TARTU-SCH Specification, sections 5.3 and 7.3, gives the
  gating, its minimum width and the power by part.
- **Repairs.** Six defects of the scheduling core are mended, each with a
  core or unit test that failed before (design review, section 7): a
  multicast follows a rewritten group word, each ingress leave is counted,
  one list streams at one entry every 3.3 cycles, the words of one port leave
  in age order, a closed port no longer stops dispatch to the others, and a
  table write keeps the staged high half. The TAP has an output enable,
  `tdo_en`, and `tms` and `tdi` are budgeted from the falling edge of `tck`.
  CI now fails on router violations, unrouted or open nets and negative
  slack of the routed layout. The runs record "repairs of six RTL defects
  and the TAP" gives the layouts and their fixes.
- **Power.** The workload draws 67.40 mW in sign-off, against 149.87 mW
  in release 1.0. The standard cells draw 34.05 mW (52.91 mW), within
  the 35.0 mW target, and the macros' Liberty power is 7.36 mW (70.97 mW).
  The macros' added load of 26.00 mW does not depend on activity. The runs
  record "clock gating for release 1.1" gives both gating attempts and the
  table by part.
- **Port budget reference.** The port budgets count from the register
  nearest the mean clock arrival, which is chosen when the constraints are
  read. The ECO stage, the final report, the routed slack check and the
  hand-off constraints read them ahead of the parasitics, so the reference
  came 6 ps early at SS and port setup read 6 ps high: run 35 read +16.4 ps
  in the flow and +9.8 ps in sign-off. Each now reads the parasitics first,
  and the ECO repairs setup to 13 ps. Run 37 meets setup +14.6 ps and hold
  +12.2 ps in sign-off. The runs record "port budget reference and setup
  margin" gives the cause and runs 36 and 37.
- **Open.** The release run of the candidate is not made. Sign-off's own
  session picks a reference register 2.3 ps later than the flow's timer on
  sign-off's parasitics does, and the flow's parasitics give the worst hold
  end 6.4 ps more than sign-off's; neither cause is found. The known limits of release
  1.0 stand (TARTU-SCH Integration Notes, section 8). The sign-off's check of
  the netlist against the RTL rests 1,098 of 82,935 compare points on random
  cycles (14 in run 29), which the equivalence proof covers. The CI's routed
  slack check times only the final layout: the routed database ahead of the
  ECO is left to the ECO stage, which repairs its last violations
  (`make routed_timing` reports it). No ECO script or patch of an earlier
  layout is kept, since each layout was rebuilt from its commit.
- **Rebuild.** `make views` in a clean checkout of 507deec rebuilds the
  layout of run 36 byte for byte (final database md5
  4cb0295a86f62701d98f40fc43b0f992), and `make signoff
  SIGNOFF_FLAGS=--release` runs the release run against the record of
  run 37.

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

Run 37 started at 17:41 and gave its verdict at 21:19. The sign-off
command ran three constraint audits at a time and the shift mode's after
them, although twelve slots were open. Its layout is run 36, rebuilt byte
for byte from the clean checkout. Release 1.1 is not
released: its release run (`make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of the commit that holds run 37's record, about three and a half hours) is the
next step, and the README's release table names its commit once it has
passed.

Since release 1.0 the RTL changed in the three SRAM wrappers, whose macros
take a gated clock, and in the repairs of release 1.1: the replicator, the
in-flight table, the dispatcher, the list engine, the free-slot lists, the
descriptor store, the command tracker, the register block, the TAP and the
top level. The register gates are inferred by synthesis from the enables in
the RTL, with synthesis constraints of their own (`sdc/tartu_sch_synth.sdc`).
The outline stays frozen: die 284.364 by 219.240 um, core 282.204 by
217.080 um (61,261 um2, 1.30:1), and run 36 fills 65.53% of it.

Open items of the sign-off command stand in `signoff/pending`, each with its
figure and reason; the list is empty. The design reviews and their findings,
the clock gating review (G1 to G6) and the interface review (D1 to D9) among
them, are in `doc/design_review.rst`, and each layout run that decided
something has a record in `runs/`.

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
| `make ci` | `make test`, coverage and mutants, and beside them the layout to GDS with the early sign-off and the TAP budgets, then router violations and unrouted and open nets of the routed and final layouts, slack of the final layout in every mode at SS and FF, the checks of the final layout, the netlist simulations and the equivalence proof (26 minutes, 1,538 s, exit 0, in a clean clone of commit 507deec with an empty HOME, beside the layout and sign-off of run 37) |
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
- `runs/`: the table of layout runs and a record of each run that decided something; `runs/handoff.rst` records the hand-off set of release 1.0, `runs/clock_gating.rst` the clock gating of release 1.1, `runs/defect_repairs.rst` its repairs of six RTL defects and the TAP, and `runs/port_reference.rst` the port budget reference and setup margin
- `runs/signoff.csv`: main figures written by the sign-off command (`make signoff SIGNOFF_FLAGS=--record`, run 37), which its record check compares with each run

=====================================
Run: first sign-off runs
=====================================

1. Result
=========

The sign-off command ran on the layouts of runs 14, 15, 16 and 18. The runs
on 14 and 15 were stopped once their failures were known and a new layout was
under way, so parts of them did not run. Run 16 is the layout at RTL freeze,
and its full run is in section 3. Run 18 has the fixes of the crossing
failures found on run 16, and its full run is in section 4.

The failures found on runs 14 and 15, and what followed, are listed below.

===============================  ====================================  ====================================
Finding                          Cause                                 Fix
===============================  ====================================  ====================================
Shift hold -131.3 ps at SS       APB write data into the core, timed   Flow constraints keep hold between
(run 14, 5 endpoints)            as synchronous in shift mode, never   ``clk`` and ``apb_clk`` (run 15:
                                 repaired by the flow                  +21.5 ps SS, +7.1 ps FF)
Crossings, scheme reset:         Synthesis folded the scan bypass so   Bypass kept as a gate of its own in
rst_n reaches 5,532 registers    that rst_n reached the synchronized   the reset synchronizer (run 16)
(runs 14 and 15, func, mbist)    reset past case analysis
Crossings, qualified: group      The table's pin register loads the    Listed as scheme other with the
table pin register takes the     held word in every cycle. Only the    reason
APB write word (32 bits)         qualified write uses it
Crossings, unlisted: APB         A chain ends on an APB flip-flop      Listed as scheme other for scan_out
flip-flop to scan_out (3)        whose pin is timed against ``clk``
Crossings in mbist mode          The held run flag clears the core     Listed for mbist as scheme other;
                                 reset and the table request           reset checked in func mode
IR on VSS 4.87% (run 14,         No VSS bump east of x = 231.08 um,    Sixth VSS column at x = 281.08 um,
workload, limit 2.4%)            44 um from the descriptor column      which the frozen die holds
===============================  ====================================  ====================================

The shift-mode hold paths run from ``u_regs.u_bridge.wdata_q`` to
``u_regs.write_stage`` and the group table's pin register. In functional use
they are an asynchronous crossing with a maximum delay of one core period, so
the flow constraints declared no hold check between the clocks, while shift
mode runs both clocks at 10 ns in phase. The report of run 14 read::

   Startpoint: u_regs.u_bridge.wdata_q[24]$_DFFE_PP_ (apb_clk)
   Endpoint: u_regs.write_stage[24]$_SDFFE_PP0P_ (clk)
   0.3306   data required time
  -0.1993   data arrival time
  -0.1313   slack (VIOLATED)

The reset synchronizer's bypass was written as ``scan_mode ? rst_n :
second_stage``. Synthesis built it as an AO21 and an OAI21 in which rst_n
enters an OR term that only the logic's absorption masks, so holding
``scan_mode`` at 0 does not block it, and a second copy of the synchronized
reset came out as an OA222 with rst_n on two inputs. The bypass is now an AND
gate kept by a ``keep`` attribute, and rst_n then reaches only the three
clear pins of the synchronizer and that gate.

The IR figure of run 14 comes from a sign-off run limited to the IR check on
that layout. Both VSS maxima lay at ``u_desc.g_bank[2]`` (274.9, 134.4 um).

3. Run 16, the layout at RTL freeze
===================================

The full run on run 16 (commit efdc891) gave the results below. It was still
running at landing, and its routing, clocks, SDC and goal checks are not
reported here.

==================  ==============================================================
Check               Result
==================  ==============================================================
slack               84 of 84, worst setup +17.1 ps (SS), worst hold +6.6 ps (FF)
drc, lvs            pass (drc on 128 of 638 windows)
gatesim, bench      22 of 22, 16 of 16
coverage, mutants   pass; 26 of 30 and 19 of 20 mutants caught
crossings           15 of 17: pin copy of the reset synchronizer fed from the
                    first stage; a chain through a synchronizer's first stage
ir (workload)       VDD 2.4187% against 2.4%, VSS passes
ir (BIST case)      VDD 2.4063% against 2.4%
==================  ==============================================================

The VDD maxima lay at a leaf clock buffer at (237.33, 80.73 um), between the
VDD bumps east of the centre. The M8 and M9 straps were widened from 1.6 um
to their 2.0 um maximum (2.4 um is refused, PDN-0107). On that layout (run
17) the BIST case drops 1.98% on VDD and 1.85% on VSS. The workload case and a
full run on run 17 were not made, and its flow slack is thinner (+2.2 ps SS
setup, +4.0 ps FF hold).

4. Run 18, the crossing fixes
=============================

Two changes answered the crossing failures of run 16. The ready and valid
pins are gated by the reset synchronizer's second stage (commit 02edd1f), so
the first stage feeds the second alone, and the pins leave reset at the same
edge as the core. The scan stitch keeps a synchronizer's first stage off the
end of every clock's run within a chain (commit 748eb55), where a lockup latch
or ``scan_out`` follows. Run 16 had ended the clk run of chain 17 on
``u_regs.u_bridge.u_request_sync.first_stage``, ahead of ``scan_lockup_17_2``.
Run 18 has three lockup latches.

The full run on run 18 (``make signoff``, commit 748eb55, the layout with
M8 and M9 straps of 2.0 um) gave the results below.

==================  ==============================================================
Check               Result
==================  ==============================================================
slack               84 of 84, worst setup +11.1 ps (SS), worst hold +11.0 ps (FF)
drc, lvs, routing   pass (drc on 128 of 638 windows)
gatesim, bench      22 of 22, 16 of 16
coverage, mutants   99.71% lines, 99.19% branches; 26 of 30 and 19 of 20 mutants
crossings           every item passes, and the two pending rows of run 16 are
                    reported as stale
ir (workload)       VDD 1.93%, VSS 1.86%, against 2.4%
clocks, sdc,        not judged: the constraint audit of the functional mode at
constrained,        SS had not finished after 60 minutes
exceptions
record              no row in ``runs/signoff.csv``
==================  ==============================================================

The audit ran beside the BIST power run, a layout run and two test runs, and
timed out in the functional, capture and BIST modes. The configuration now
sets ``patience = 3``, and the machine should run nothing else beside a full
run. The own checks of ``make signoff`` ran on the same layout: scan shift
through 32 chains of 781 to 782 flops, no control output unknown for 2,500
cycles after reset, BIST 24 of 24 in 20,488 cycles with the forced link-macro
bit flagged, and the equivalence proof of the final netlist.

The routed layout filled 66.06% of the core, against 66%. The setup repair
behind the clock tree, with the router's default, resized 42,674 cells for 10
failing endpoints and 37,647 at global route for 31, most of them on paths
that met, and the faster cells took more hold buffers (7,396 cells,
640.5 um2). Run 19 limited that repair to the cells of failing paths, and the
layout filled 65.88%. But that repair had also sized the scan-enable tree, and
15,703 scan-enable pins were left at up to 539 ps against the 320 ps limit.
Run 20 runs the slew repair ahead of the limited setup repair
(commit 4162935).

=========  ===========  ===========  =========  ========  ====================
Run        Utilization  Hold cells   SS setup   FF hold   Slew violations
=========  ===========  ===========  =========  ========  ====================
18         66.06%       7,396        +3.4 ps    +12.3 ps  0
19         65.88%       7,610        +2.6 ps    +6.0 ps   15,703
20         65.93%       7,628        +2.4 ps    +4.9 ps   0
=========  ===========  ===========  =========  ========  ====================

Slack in this table is the flow's final report in the flow constraints. On
run 20 the scan shift, the reset simulation and the equivalence proof pass.
The sign-off's slack and electrical run on it had not finished after 90
minutes, and the full sign-off has not run on it.

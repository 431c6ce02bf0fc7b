=====================================
Run: closure runs 23 to 25
=====================================

1. Changes
==========

Runs 23 to 25 carry the RTL fix of finding S8 (commit eba9df5) into a layout
under 66% utilization. Run 24 adds a BIST-mode round to the ECO stage, and
run 25 restores the buffer of the reset input.

==============================  ==============================================
Change                          Commit and effect
==============================  ==============================================
Synthesis keeps the best of     db660d6, 8c3b012. 108,945 cells and 36,111 um2
four draws                      against 112,907 and 36,422 for one draw
                                (run 22); run 23 routes at 65.99%
Sign-off patience 6, six cores  66b6c95. The constraint audit has room to end
for the full run                (section 3); the pending list is emptied
ECO round in BIST mode          6c5f667, 581bbc1. Setup in BIST mode at SS
                                goes from -13.5 to +0.6 ps in the flow's
                                timer; one cell changed
Eight slots for the full run    8f233c9. The slack sessions end within 46
                                minutes and the audits start behind them
Buffer on inputs left bare      29312a6. The electrical check's
by the setup repair             port_buffers item (rst_n) of run 24
==============================  ==============================================

2. Synthesis and layout
=======================

The netlist hangs on the order in which synthesis meets the gates, and the
one-gate S8 fix had drawn a netlist 0.8% larger than that of run 21. Two
well-founded ways back were tried on the fixed RTL, each through the whole
layout:

==========================  ===========  ==========  =========  ========  ========
Synthesis                   Synth cells  Cell area   SS setup   FF hold   Util.
==========================  ===========  ==========  =========  ========  ========
one draw (run 22)           112,907      19,812 um2  +5.8 ps    +8.6 ps   66.52%
area goal, one draw         109,848      19,521 um2  +0.6 ps    +8.4 ps   66.05%
best of four draws (23)     108,945      19,485 um2  +15.9 ps   +7.5 ps   65.99%
==========================  ===========  ==========  =========  ========  ========

Slack is the flow's final report, cell area the standard cells with taps
(``check_hold_buffers``), and utilization that of ``check_utilization``. The
four draws were kept; the area goal missed both utilization and setup
margin. Synthesis of a clean checkout at commit 66b6c95 gave the same netlist
and the same final DEF, byte for byte, as the trial.

Run 23 (commit 66b6c95) has 129,790 cells with taps and buffers, 7.0% SLVT,
hold buffers at 3.10% of cell area (6,943 cells), chains of 781 and 782 flops
with 5 lockup latches, global-route overflow of 91 tracks before repair and
136 after, and no router violation. Every check of the floorplan passes.

The views step on run 23 read back the BIST mode's constraints with setup at
-13.5 ps at SS, from ``g_port[5].u_port.command_error`` to
``u_regs.error_events[18]``, while the same endpoint met with +81.8 ps under
the functional constraints. ``report_dcalc`` on the first full adder of that
path gives the same table values in both modes, but in the BIST mode the
layout's timer adds 8.7 to 10.3 ps to each arc for inputs that switch
together. With the run flag held, the arrival windows of the adders' inputs
change; no adder input carries a constant. The flow's constraints leave the
flag free, so neither repair stage saw the miss.

Run 24 (commit 581bbc1) times setup in each ECO round with the BIST mode's
constants as well, and repairs there. One round changed the threshold
voltage of one cell and reached +0.6 ps in BIST mode, with SS setup +15.9 ps
and FF hold +7.5 ps under the flow's constraints unchanged, no router
violation and utilization still 65.99%. Its views read back every mode with
no negative slack (mbist +0.6 ps).

3. Time of the constraint audit
===============================

The audit behind the clocks, sdc, constrained and exceptions checks had not
ended in the run-21 sign-off after 2.5 hours. A timer session on the run-21
layout (one thread, its sign-off parasitics at SS, the functional
constraints with propagated clocks) measured what the audit does for each
port: a path search from each input and to each output, first without and
then with the path exceptions.

==========================================  ===================================
Step                                        Time
==========================================  ===================================
Reading the layout, parasitics and          5.5 minutes
constraints (port budgets from the mean
clock arrival)
Search from one input port                  5 to 9 s (rst_n and scan_in[4]:
                                            30 to 50 s)
Search to one output port                   under 30 ms
The same after each of the 14 exceptions    5 to 10 s a port
==========================================  ===================================

With about 960 inputs, the search runs twice over all of them, so each mode
takes some three hours of one core, and four modes run side by side. That is
above the 180 minutes that patience 3 allows each tool, so the configuration
now has patience 6. No constraint was changed for it.

4. Sign-off runs
================

A full ``make signoff SIGNOFF_FLAGS=--record`` was started on run 23 from a
clean checkout of commit 66b6c95, with six slots for the full run. The
machine restarted 100 minutes into it and every run ended with no verdict.
The checks that had ended by then all passed:

========================  ==================================================
Check                     Result on run 23
========================  ==================================================
lock, design, size        pass (design 14 of 14 items)
structure, rtl            pass (rtl 7 of 7)
bench                     17 of 17 tests
coverage                  99.6% of lines and 99.2% of branches
placement, grid, lvs      pass (grid 7 of 7, lvs 7 of 7)
gatesim                   24 of 24
equiv                     6 of 6
slack, func at SS         setup +19.1 ps, hold +42 ps
========================  ==================================================

The constraint audits had not started after 80 minutes, because the six
slots were taken by the other checks. Commit 8f233c9 gives the full run eight
slots.

The build folder did not survive the restart, so run 24 was rebuilt from
a clean checkout of commit 8f233c9 with an empty build folder. Synthesis gave
the same 108,945 cells, and the final database has the same checksum as
before. From synthesis to the views the build took under eight minutes.

The full run of run 24 started at 03:16 with eight slots, the BIST case and
the own checks beside it. The checks below had ended after 46 minutes.

========================  ==================================================
Check                     Result on run 24
========================  ==================================================
lock, size, design        pass (design 14 of 14)
structure, rtl            pass (5 listed latches, rtl 7 of 7)
bench, gatesim            17 of 17, 24 of 24
coverage, mutants         99.6% of lines, 99.2% of branches; 100% and 100%
drc, lvs                  pass (drc on 128 of 638 windows)
crossings, equiv          17 of 17, 6 of 6
power, grid, macros       pass
parasitics, corners       pass
slack                     84 of 84, setup +19.1 ps (SS), hold +2.9 ps (FF)
electrical                **fail**, 24 of 25 items
ir (BIST case)            pass, 146.5 mW
own checks                pass (exit 0)
========================  ==================================================

The electrical check failed one item::

   FAIL  electrical   24 of 25 items passed, 2715 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The audits of the functional, capture and shift modes started behind the
slack sessions, 45 minutes into the run, and the BIST mode's audit had not
started. The run was stopped 65 minutes in, once the cause of the electrical
failure was fixed, so that the fixed layout could be judged in the time left.

5. Run 25
=========

The port buffering of detailed placement skips an input that already drives
one buffer, and the timing-driven placer had put a buffer on ``rst_n``
(``rebuffer13100`` in the stitched placement). The setup repair then took
that buffer out, as it may any buffer it finds on a failing path, and
``rst_n`` met the reset synchronizer and the bypass gate bare. Three port
inputs that keep a placer's buffer (the command valid inputs of ports 11, 12
and 13) pass the check. Since commit 29312a6 detailed placement buffers the
inputs again after the setup repair, which inserted one buffer, on ``rst_n``.
A second ``buffer_ports`` for outputs was tried first and doubled the 1,252
output buffers, so only inputs are buffered again.

================================  ============  ============
Flow figure                       Run 24        Run 25
================================  ============  ============
SS setup (flow constraints)       +15.9 ps      +9.2 ps
FF hold                           +7.5 ps       +10.4 ps
BIST-mode setup before the ECO    -13.5 ps      -23.4 ps
BIST-mode setup after round 1     +0.6 ps       +6.7 ps
Global-route overflow (after)     136 tracks    86 tracks
Router violations                 0             0
Utilization                       65.99%        65.92%
Hold buffers                      3.10%         3.06%
================================  ============  ============

The worst hold path of run 24 at FF in sign-off was an input port,
``port1_cmd_data[32]`` into ``g_port[1].u_port.arrival_q[32]``. The
sign-off counts its budget from a register that it takes as nearest the
mean clock arrival at FF (``u_inflight.search_key_q[7]``, 170.4 ps), while
the flow's constraints name one reference register for every corner, so
port paths read about 4.6 ps worse in sign-off than in the flow.

The full sign-off of run 25 (``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 29312a6, eight slots) started at 04:28. The layout
stages and the views took six minutes ahead of it. One ECO trial of three
minutes on eight threads (section 6) ran beside its audits, and nothing
else. It ended at 09:05 with the verdict::

   SIGNOFF PASS tartu_sch-workload: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every step of the target ended with exit 0 (full run, BIST case, own
checks, ``check_ir``). The checks gave the results below.

========================  ==================================================
Check                     Result on run 25
========================  ==================================================
lock, size, design        pass (design 14 of 14)
structure, rtl            pass (5 listed latches, rtl 7 of 7)
bench, gatesim            17 of 17, 24 of 24
coverage, mutants         99.6% of lines, 99.2% of branches; 100% and 100%
drc, lvs                  pass (drc on 128 of 638 windows)
crossings, equiv          17 of 17, 6 of 6
power, ir                 pass; VDD 1.86%, VSS 1.84% (workload)
grid, macros, parasitics  pass
electrical                25 of 25 (rst_n now buffered)
slack                     84 of 84, setup +11.4 ps (SS), hold +8.0 ps (FF)
corners                   17 of 17
routing                   6 of 6, after 11,150 s
exceptions, constrained   3 of 3, 33 of 33
clocks, sdc               44 of 44, 40 of 40; clock-pin slew 36.7 ps at TT,
                          port registers within 11.0 ps of the mean
goals                     6 of 6
ir (BIST case)            pass, VDD 1.83%, VSS 1.83%, 146.1 mW
own checks                pass (exit 0); check_ir VDD 2.33%, VSS 2.30%
                          at 1.25 times
========================  ==================================================

The timer ran the constraint audit three modes at a time. The functional,
capture and shift modes started 45 minutes into the run and took about two
hours each, and the BIST mode's audit started behind them, at 07:10. The
routing check waited behind the audits and ran its tiles from 07:26. The
constrained check notes that the three reset inputs are timed by
``set_max_delay`` alone, with no port budget, as the constraints intend.
``runs/signoff.csv`` holds the figures that this run recorded.

6. Hold margin at FF
====================

The sign-off of run 25 met hold with +8.0 ps at FF, against +11.0 ps in the
run-18 sign-off. Five endpoints lie below 11 ps in the functional mode at FF:

===============================================================  =========
Endpoint (start point)                                           Hold (ps)
===============================================================  =========
``u_tracker.g_port[5].arrival_good_q`` (``port5_cmd_data[39]``)  8.0
``u_dispatch.group_port_q[1]``, SI (``scan_in[25]``)             9.0
``u_desc.g_bank[3].u_macro`` ``addr_in[5]``                      9.6
``u_list.g_link[1].u_macro`` ``wd_in[22]``                       9.8
``u_desc.g_bank[1].u_macro`` ``wd_in[18]``                       10.4
===============================================================  =========

Two are input ports, whose budgets sign-off counts from the register nearest
the mean arrival at FF alone, and three are macro pins, whose hold rests on
the typical-only SRAM view. The flow read the same layout at +10.4 ps.

One repair was tried on the run-25 routing: the ECO stage repaired hold to
16 ps instead of 5 ps. It inserted 3,391 hold buffers for 293 endpoints in
its first round, most of them on scan paths from one flip-flop to the next,
reached only +11.1 ps at FF in the flow, because
``u_tracker.g_port[5].arrival_good_q`` would not go higher (RSZ-0064), and
filled 66.43% of the core with hold buffers at 4.59% of cell area. It was not
kept. A repair aimed at the sign-off's own reference at FF, or at the few
endpoints below the margin, is still to be tried.

=====================================
Run: hold margin and release run 26
=====================================

1. Changes
==========

Run 26 adds one step to the ECO stage: a hold margin of 16 ps at FF on the
few weakest ends, with one buffer on the short branch of each (commit
a745c64). Its full sign-off is the release run of release 1.0.

==============================  ==============================================
Change                          Commit and effect
==============================  ==============================================
Hold padding on the weakest     a745c64. 68 buffers; the flow's hold at FF
ends                            goes from +10.4 to +13.1 ps, setup at SS
                                (+9.2 ps) and in the BIST mode (+6.7 ps)
                                stay as they were
==============================  ==============================================

2. Cause of the low hold margin
===============================

The sign-off of run 25 met hold with +8.0 ps at FF, below the +11.0 ps of
the run-18 sign-off that the closure work was to keep. Five ends lay under
11 ps, and each read 2.6 to 4.4 ps worse in sign-off than in the flow's
timer:

===============================================================  ==========  ======
End (start point)                                                Sign-off    Flow
===============================================================  ==========  ======
``u_tracker.g_port[5].arrival_good_q`` (``port5_cmd_data[39]``)  +8.0 ps     +11.0
``u_dispatch.group_port_q[1]``, SI (``scan_in[25]``)             +9.0 ps     +11.2
``u_desc.g_bank[3].u_macro`` ``addr_in[5]``                      +9.6 ps     +12.3
``u_list.g_link[1].u_macro`` ``wd_in[22]``                       +9.8 ps     +14.2
``u_desc.g_bank[1].u_macro`` ``wd_in[18]``                       +10.4 ps    +13.8
===============================================================  ==========  ======

The record of runs 23 to 25 put the difference on the port budgets'
reference register, which sign-off picks at each corner alone and the flow
for both corners together. Reading the worst path of each end in both timers
on the run-25 routing showed another cause. On the port end, sign-off's
reference register is reached 2.0 ps later than the flow's (160.8 against
158.8 ps at FF), which helps hold, but the capture register is reached 3.7 ps
later (194.3 against 190.6 ps): the end sits on a late leaf, 34 ps after the
reference, and the two timers' clock delays differ by about 2% there. On the
macro pins, sign-off credits 7.5 ps of clock reconvergence where the flow
credits 17.5 ps. A different reference register alone would not have closed
the gap.

3. Attempts
===========

Each attempt ran on the run-25 routing, with the flow's timer.

==============================  ============================================
Attempt                         Result
==============================  ============================================
1. Hold repair of every end to  3,391 buffers in the first round, most on
16 ps in the ECO rounds         scan paths from one flip-flop to the next;
                                FF hold +11.1 ps in the flow, the port end
                                held at +11.0 ps (RSZ-0064); 66.43%
                                utilization. Not kept
2. Hold repair to 14 ps of the  21 buffers and 7 cells resized; the port end
ends under it alone, with no    stayed at +11.0 ps (RSZ-0064), and the setup
padding of the others           of ``u_tracker.g_port[7].arrival_good_q`` at
                                SS fell from +40.8 to +8.9 ps, below the
                                flow's worst of +9.2 ps. Not kept
3. One buffer per pass on the   Margin 14 ps: 18 buffers, but
short branch of each end under  ``wd_in[22]`` (+14.2 ps in the flow, 4.4 ps
the margin at FF, before the    worse in sign-off) left as it was. Margin
earliest gate input on its      16 ps: 68 buffers, FF hold +13.1 ps in the
worst hold path with 45 ps of   flow, setup unchanged, no router
setup slack                     violations. Kept (commit a745c64)
==============================  ============================================

The hold repair delays a whole net. The last gate before
``u_tracker.g_port[5].arrival_good_q`` also feeds
``g_port[5].u_port.arrival_bad_q``, whose setup at SS is +9.2 ps, the
flow's worst, so neither repair could delay it, and attempt 2 took the setup
of a neighbouring end instead. Attempt 3 found eleven short branches into the
port end, through the full adders of its arrival check, buffered one in each
of eleven passes and left the end at +16 ps or more in the flow.
The ends that stay between +13.1 and +16 ps in the flow are scan inputs
wired straight from the previous flip-flop, with no gate to put a buffer
before; sign-off read each of them above +12.3 ps on run 25.

4. Run 26
=========

Run 26 is the release run of release 1.0: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit a745c64, with an
empty build folder, alone on the machine apart from two short jobs named
below. Synthesis gave the same 108,945 cells as runs 23 to 25, and the layout
stages and the views took seven minutes ahead of the sign-off command, which
started at 10:52. Every stage before the ECO stage wrote the same database as
run 25. The ECO stage's padding gave the same 68 buffers as the trial, named
as hold buffers (``hold31637`` to ``hold31704``). The sign-off command ran
with ``--release`` and ended at 15:54, after five hours, with the verdict::

   SIGNOFF PASS tartu_sch-workload: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every step of the target ended with exit 0 (release run, BIST case, own
checks, ``check_ir``). The checks gave the results below.

========================  ==================================================
Check                     Result on run 26
========================  ==================================================
lock, size, design        pass (design 14 of 14)
structure, rtl            pass (5 listed latches, rtl 7 of 7)
bench, gatesim            17 of 17, 24 of 24
coverage, mutants         99.6% of lines, 99.2% of branches; 100% and 100%
drc, lvs                  pass (drc on 128 of 638 windows)
crossings, equiv          17 of 17, 6 of 6
power, ir                 pass; VDD 1.86%, VSS 1.84% (workload), 149.9 mW
grid, macros, parasitics  pass
electrical                25 of 25
slack                     84 of 84, setup +11.4 ps (SS), hold +12.8 ps (FF)
corners                   17 of 17
routing                   6 of 6, after 11,969 s
exceptions, constrained   3 of 3, 33 of 33
clocks, sdc               44 of 44, 40 of 40; clock-pin slew 36.7 ps at TT,
                          port registers within 11.0 ps of the mean
goals                     6 of 6
record                    19 of 19, within 2% of ``runs/signoff.csv`` (run
                          25); hold 12.8 against 8.0 ps, within 19 ps
ir (BIST case)            pass, VDD 1.83%, VSS 1.83%, 146.1 mW
own checks                pass (exit 0); utilization 65.93%, hold buffers
                          3.08% (6,900 cells), SLVT 7.0%; check_ir VDD
                          2.33%, VSS 2.30% at 1.25 times
========================  ==================================================

The worst hold at FF is now +12.8 ps, at ``u_desc.g_bank[2]`` macro pin
``wd_in[40]``, and the five ends of section 2 read as below in sign-off.

===============================================================  ========  ========
End                                                              Run 25    Run 26
===============================================================  ========  ========
``u_tracker.g_port[5].arrival_good_q`` (port 5 command data)     +8.0 ps   +12.9 ps
``u_dispatch.group_port_q[1]``, SI (``scan_in[25]``)             +9.0 ps   +20.1 ps
``u_desc.g_bank[3].u_macro`` ``addr_in[5]``                      +9.6 ps   +17.9 ps
``u_list.g_link[1].u_macro`` ``wd_in[22]``                       +9.8 ps   +16.4 ps
``u_desc.g_bank[1].u_macro`` ``wd_in[18]``                       +10.4 ps  +18.9 ps
===============================================================  ========  ========

Setup is unchanged at +11.4 ps (SS, ``scan_out[24]``). The ends between +12.8
and +13.3 ps are a macro pin, the port end and scan inputs wired straight
from a flip-flop, so a margin higher than this would need a buffer on the
scan path from one flip-flop to the next, which attempt 1 showed to be
costly.

Two short jobs ran beside the sign-off command, each from its own folder:
``make views_cases`` on a copy of the build folder (24 s, four threads), and
``make layout_picture`` (12 s). A first start of run 26 at 10:38 was stopped
in its views step, when a ``make views_cases`` started in the same build
folder raced it on the stage stamps; the build folder was emptied and the
run started again at 10:45.

==========================================================
Runs: port budget reference and setup margin, 36 and 37
==========================================================

1. Cause
========

Sign-off read setup +9.8 ps on the layout of run 35, where the flow had read
+16.4 ps at SS alone on the same end (``port3_cmd_data[5]`` to
``g_port[3].u_port.arrival_bad_q``). The port budgets count from the register
nearest the mean clock arrival (TARTU-SCH Constraints, section 3.1), and that
register is chosen when the constraints are read. The flow's sessions read
the constraints on a database without parasitics, so the choice fell on a
register with a shorter clock path than the mean with wires.

The final database of run 35 was timed again, one corner a session, with the
constraints read before and after the parasitics. The end above reads as
follows at SS.

=========================================  ================================================  =========  ==========
Session                                    Reference register                                Latency    Setup (ps)
=========================================  ================================================  =========  ==========
Constraints, then the flow's parasitics    ``u_list.u_groups.memory_tail[216]``              302.4 ps   +16.4
Flow's parasitics, then constraints        ``u_list.g_list_bank[2].u_port.entry_data[45]``   307.9 ps   +9.5
Sign-off's parasitics, then constraints    ``u_inflight.word_number[189]``                   306.4 ps   +12.0
Sign-off, run 35                           ``u_list.g_link[0].u_port.entry_address[90]``     308.7 ps   +9.8
=========================================  ================================================  =========  ==========

At FF the same order moved the reference by 10 ps. The hold end from
``port8_cmd_valid`` to ``u_tracker.g_port[8].arrival_q`` read +12.8 ps with
the constraints first (reference at 150.1 ps) and +22.5 ps with the flow's
parasitics first (159.7 ps), or +21.6 ps with sign-off's (160.1 ps). An
extraction in the session ahead of the constraints left the reference at
150.1 ps, so only parasitics read from a SPEF file count in the choice.

Two differences remain. Sign-off's own session picks a register 2.3 ps
later than a session on its parasitics does, and the cause is not known.
Hold on the descriptor macro's address pin (``u_desc.g_bank[1]``) reads
+18.6 ps on the flow's parasitics and +12.2 ps on sign-off's, in the same
session order. Setting the cut resistances that sign-off sets before the
flow's extraction left +18.6 ps, so that cause is not found either.

2. Changes
==========

Every session that times the routed layout now reads the parasitics, then
the constraints, then the parasitics again for the output loads.

=========  ===========================================================
Commit     Change
=========  ===========================================================
489abf5    Routed slack check (``check_routed_slack``, ``routed_timing``)
f1092d7    Hand-off constraints of ``make views``
507deec    ECO stage and final report; ECO setup margin 10 ps to 13 ps
=========  ===========================================================

The check now reads setup +9.5 ps at SS and hold +16.0 ps at FF on run 35's
layout, where it read +16.4 ps and +12.8 ps. The hand-off constraints of
run 35's layout now name ``u_list.g_list_bank[2].u_port.entry_data[45]``,
``u_regs.u_bridge.rdata_q[17]`` and
``u_tap.g_fail_sync[16].u_fail_sync.second_stage`` as the reference
registers of ``clk``, ``apb_clk`` and ``tck``, and their written setup is
+9.5 ps. Every view check passed and ``make views_cases`` failed each bad
case.

The ECO's setup margin was 10 ps, on the premise that sign-off reads setup
within 2.2 ps of the flow. With the references matched, the flow reads the
end above within 0.3 ps of sign-off, and 13 ps covers the release's +10 ps
with the 2.2 ps seen before.

3. Run 36
=========

Run 36 is the new ECO stage and final report on the routed database of
run 35 (stages up to detailed routing unchanged), judged by
``signoff run --only slack,clocks`` (slack 84 of 84, clocks 44 of 44). The
figures are listed below.

====================================  ================  ================
Figure                                Run 35            Run 36
====================================  ================  ================
ECO setup at routing, both corners    +15.0 ps          +10.2 ps
ECO setup at its end                  +15.0 ps          +15.1 ps
Routed slack check, setup at SS       +9.5 ps           +13.6 ps
Routed slack check, hold at FF        +16.0 ps          +16.0 ps
Hold-padding buffers                  441               408
Sign-off setup (SS)                   +9.8 ps           +14.6 ps
Sign-off hold (FF)                    +12.2 ps          +12.2 ps
====================================  ================  ================

The run-35 column of the routed slack check is the new check on the old
layout. In run 35 the ECO did no setup repair, since it read +15.0 ps over
its 10 ps margin. In run 36 it read +10.2 ps, under the new 13 ps margin,
and one round repaired it. The worst sign-off setup end is now
``port12_cmd_data[16]`` to ``g_port[12].u_port.arrival_bad_q``, and all 84
slack items passed.

4. Run 37
=========

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
507deec with an empty build folder, from 17:41 to 21:19. The layout came out
byte for byte as run 36 (final database md5
4cb0295a86f62701d98f40fc43b0f992), and every step of the target ended with
exit 0:

.. code-block:: text

   SIGNOFF PASS tartu_sch-workload: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   pass  VDD    1.787% at 1.25 times the bist case (1.430%), at most 3%
   pass  VSS    1.705% at 1.25 times the bist case (1.364%), at most 3%
   pass  standard cells 34.05 mW, at most 35 mW
   SCAN PASS: 32 chains of 818 to 819 flops, 4133 bits checked
   BIST PASS: DONE, 24 of 24 macros pass

Its figures beside those of run 35 are listed below. Every other figure of
the layout and its power stayed within 0.1% of run 35.

==================================  ==================  ==================
Figure                              Run 35              Run 37
==================================  ==================  ==================
Setup, worst of all modes (SS)      +9.8 ps             +14.6 ps
Setup at TT and FF                  +124.1, +185.2 ps   +127.0, +187.4 ps
Hold, worst of all modes (FF)       +12.2 ps            +12.2 ps
Power on the workload               67.41 mW            67.40 mW
Standard cells on the workload      34.06 mW            34.05 mW
Hold buffers, share of cell area    4.92% (11,228)      4.90% (11,195)
Placed cells                        121,940             121,907
Utilization                         65.54%              65.53%
==================================  ==================  ==================

The worst setup end is still a command check register at the port pins, now
``g_port[12].u_port.arrival_bad_q`` from ``port12_cmd_data[16]``. Hold is
unchanged on the descriptor macro's address pin. Both meet the +10 ps of
release 1.1. Clocks 44 of 44, sdc 40 of 40, constrained 33 of 33, exceptions
3 of 3, DRC, LVS, electrical, gate simulation, crossings, equivalence, RTL
and routing passed as in run 35. CI ran beside it in a clean clone of commit
507deec with an empty HOME and ended with exit 0 after 1,538 s.

Not run: the release run of 1.1.

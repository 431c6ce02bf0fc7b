==========================================================
Runs: repairs of six RTL defects and the TAP, 30 to 35
==========================================================

1. Changes
==========

Six defects of the scheduling core, the TAP's missing output enable, the TAP
input budgets and a gap in the landing checks were mended together and laid
out once. Each RTL mend has a core or unit test that fails on the RTL before
it, with the message listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Change
     - Commit and test
     - Failure before the mend
   * - Multicast follows a rewritten group word
     - b90765c, core test ``rewrite``
     - ``no replica within 2000 cycles of the group word rewrite``
   * - Each ingress leave counted
     - 65421be, core test ``dropfill``
     - ``ingress closed with 20 words unsent and FREE_SLOTS 20``
   * - One-list stream
     - db84f68 to 45a27b9, core test ``onelist``
     - 9.73 cycles per enqueue and 5.04 per first delivery, and slots of finished nodes left in the list
   * - Words of one port in age order
     - aacb463 to 581b8dc, core tests ``grantwait``, ``grantorder`` and ``replicaorder``
     - ``grant of handle 13 waited over 8 cycles with port 9 free`` and ``replica of buffer 31 on port 0 after the replica of later buffer 37``
   * - Direct words behind pending words
     - 32e3a9f, a check in every core test
     - ``direct replica on port 1 ahead of pending handle 9``
   * - Held entry of a closed port
     - ee30208 and eb06825, core tests ``limitzero`` and ``closedgroup``
     - ``no delivery for 1000 cycles with ports 0002 closed`` and ``buffer 5 of group 3 not delivered while port 0 was closed``
   * - Cleared ATOMIC front of a closed port
     - 2e45ce2, core test ``closedatomic``
     - ``ATOMIC buffer 3 of group 2 not delivered while port 0 was closed``
   * - Staged high half of a table read
     - 1f12e32, unit bench ``sch_registers_tb``
     - ``staged high half after a rewrite of the word: read 66660000``
   * - TDO output enable
     - f394011, unit bench ``sch_tap_tb`` and core test ``tap``
     - No ``tdo_en`` pin
   * - TAP input budgets
     - 895bf36, ``make check_tap_budgets``
     - ``FAIL func tms max input: arrival 8008.9``
   * - Routed-layout checks in CI
     - 973c17a, ``check_routing_cases`` and ``check_slack_cases``
     - Each case named in the Makefile fails with the message given there

The in-flight table's other two selects, the grant test and the deferred
switch, keep their fixed priority. Each candidate of those selects is taken
once and then leaves the candidates (``retest`` and ``switching``), so no
entry can hold another back for good, as the delivery select could.

2. Layout runs
==============

Run 30 laid out every RTL mend but the list engine's and the dispatcher's
second round, and passed the sign-off slack check alone (``--only slack``)
at +21.4 ps of setup and +16.3 ps of hold. Run 31 added those two and missed
setup after the ECO by a few picoseconds, on the command check paths from
``portN_cmd_data``:

.. code-block:: text

   port7_cmd_data[4] -> u_tracker.g_port[7].arrival_good_q     slack 4.6 (flow)
   input15901 BUFx6f, XNOR2, FAx1 SN, FAx1 SN, XOR2, AO32, AND4x2,
   INVx6, INVx8, INVx8, INVx3, 324 ps from the pin to D

The command tracker repeated the port's check of the command word into a
register of its own, so the check's last gate drove two registers in two
units. The tracker now takes the port's pin register (759a65e), which loads
the same result in every cycle of a command transfer, the only cycle in
which the tracker reads it. Run 32 then met setup by +18.6 ps, but filled
66.09% of the core against the 66% target.

Of run 32's 10,202 hold buffers after the clock tree, 7,802 drove scan inputs,
directly or through other hold buffers. Scan stitching by location joined
free flops to gated ones at every few hops, and the gate's delay showed as
skew on each such shift path. The stitch now keeps the flops of one gate
together along each half band (af11208), and run 33 needed 7,785 hold
buffers after the tree and filled 65.53% of the core.

In run 33 the flow read hold at FF as +15.8 ps, but a session of the FF
corner alone read +10.4 ps at ``g_port[12].u_port.arrival_bad_q``. The port
delays count from a reference register that the constraints choose over the
corners loaded, and sign-off times each corner alone. The ECO's hold padding
now pads ends fed from input ports 6 ps above its margin, in up to 24 passes
(c4acbf7), and run 34 read +12.8 ps at FF alone.

=========================  =========  =========  =========  =========  =========
Figure                     Run 30     Run 31     Run 32     Run 33     Run 34
=========================  =========  =========  =========  =========  =========
Setup after the ECO (ps)   +10.0      +4.6       +18.6      +15.0      +15.0
Hold at FF alone (ps)      +16.0      +12.4      +15.5      +10.4      +12.8
Hold buffers, share        5.19%      5.38%      6.17%      4.90%      4.92%
Utilization                64.67%     65.59%     66.09%     65.53%     65.54%
Router violations          0          0          0          0          0
=========================  =========  =========  =========  =========  =========

Setup after the ECO is the flow's own report with both corners loaded, and
hold at FF alone the CI check ``check_routed_slack``. The setup of runs 31
and 34 at SS alone read -1.0 ps and +16.4 ps.

3. Full sign-off (run 35)
=========================

Run 35 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
c4acbf7 with an empty build folder, from 12:27 to 16:04 (12,755 s). The
layout came out byte for byte as run 34 (final database md5
729f36ad980d560b7ffddd126f34f3eb). The sign-off command ran three
constraint audits at a time and the shift mode's after them. Every step of
the target ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tartu_sch-workload: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   pass  VDD    1.787% at 1.25 times the bist case (1.430%), at most 3%
   pass  VSS    1.705% at 1.25 times the bist case (1.364%), at most 3%
   pass  standard cells 34.06 mW, at most 35 mW
   SCAN PASS: 32 chains of 818 to 819 flops, 4133 bits checked
   BIST PASS: DONE, 24 of 24 macros pass
   equiv: exit 0 after 42 s

Its figures beside those of run 29, the clock-gated layout before the
repairs, are listed below.

==================================  ==================  ==================
Figure                              Run 29              Run 35
==================================  ==================  ==================
Setup, worst of all modes (SS)      +12.5 ps            +9.8 ps
Hold, worst of all modes (FF)       +10.7 ps            +12.2 ps
Clock-pin slew at TT                35.3 ps             34.8 ps
Port registers from the mean        16.4 ps             23.8 ps
Mean ``clk`` arrival at SS          288 ps              285 ps
Power on the workload               66.50 mW            67.41 mW
Standard cells on the workload      33.07 mW            34.06 mW
Power in BIST                       103.07 mW           104.23 mW
IR drop at 1.25 times the peak      1.71% (BIST)        1.79% (BIST)
Synthesized cells                   90,943              98,977
Timed endpoints                     220,539             230,599
Excepted endpoints                  28,030              28,786
Utilization                         64.60%              65.54%
Hold buffers, share of cell area    6.35%               4.92%
Mutants, all and control            100%, 95%           93.3%, 85.0%
RTL check points on random cycles   14 of 78,183        1,098 of 82,935
==================================  ==================  ==================

The worst setup end is still a command check register at the port pins,
``g_port[3].u_port.arrival_bad_q`` from ``port3_cmd_data[5]``, at +9.8 ps,
0.2 ps under the +10 ps that release 1.1 asks. The flow read setup +15.0 ps
after the ECO with both corners loaded and +16.4 ps at SS alone, so sign-off
read this port end 5 to 7 ps lower than the flow, where run 30 read its ends
11 ps higher. The runs record "port budget reference and setup margin"
gives the cause of that difference. Hold at FF rose with the ECO's
port margin to +12.2 ps, now on a descriptor macro's address pin, and the
hold buffers fell by a fifth with the chain order. The mutant check's share fell with the
new logic, and each survivor is caught by the project's own benches (design
review, section 4). The RTL check's random compare points grew to 1,098,
the write-buffer words of the macros' ports, 48 bits of the dispatcher's
work words and the ports' work registers, and the equivalence proof covers
them.

Not run: the release run of 1.1.

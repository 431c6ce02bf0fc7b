=============================================
Runs: clock gating for release 1.1, 27 to 29
=============================================

1. Changes
==========

Release 1.0 had no clock gate. Every one of its 25,111 registers was clocked
in every cycle and held its value through an enable multiplexer, and every
macro was clocked in every cycle. Its release run gave 149.87 mW on the
workload, of which the standard cells drew 52.91 mW. Release 1.1 gates
register banks and macros to bring the standard cells to at most 35.0 mW,
with the outline, floorplan and every other target of release 1.0 kept.

==================================  ============================================
Change                              Commit and effect
==================================  ============================================
Macro clock gates                   7a76755. Each SRAM wrapper clocks its macro
                                    through ``sch_clock_gate``, open in
                                    accessing cycles and through BIST
Register bank gates                 0ced7d4. Synthesis infers ICGx1 gates for
                                    banks of at least eight bits that share an
                                    enable
Layout of the gates                 0241cdd. Test enables joined to
                                    ``scan_en`` at scan insertion; each macro
                                    gate takes the place of the macro's clock
                                    buffer on the register tree
Chain order                         5d44cf6. A flip-flop behind a gate is never
                                    taken for a synchronizer's first stage
Macro gate leaves                   e9ef238. Macro gates hang on leaves that
                                    clock flip-flops
Repair margins                      9693041. Setup repaired to 10 ps at global
                                    route and in the ECO rounds; hold padding
                                    may buffer the end pin
Equivalence                         fde0f9f. The proof reads the synthesis
                                    hints and takes gates as enables
Reset-over-enable banks             4a4f2e2. Synthesis times ``rst_n`` and
                                    ``scan_mode``, so that banks reset ahead of
                                    their enable get gates too
==================================  ============================================

2. Attempts on the standard-cell power
======================================

Power figures are those of the sign-off power check (``--only power``) on
each run's routed layout, split by ``make power_breakdown``.

==================================  ==========  ==========  ==========
Part (mW)                           Run 26      Run 27      Run 28
                                    (1.0)       attempt 1   attempt 2
==================================  ==========  ==========  ==========
Macros, Liberty power               70.97       7.43        7.43
Macros, added load                  26.00       26.00       26.00
Flip-flops and latches              31.94       17.03       13.76
Clock gates                         0           1.79        2.05
Clock tree buffers and inverters    12.33       9.71        8.94
Other buffers and inverters         6.40        6.23        6.09
Other logic                         2.24        2.11        2.22
Standard cells                      52.91       36.87       33.07
Total (``power_mw``)                149.87      70.30       66.50
==================================  ==========  ==========  ==========

An earlier split of the release-1.0 figure gave 11.9 mW to the clock tree
and 6.8 mW to other buffers, with the 24 buffers at the macro clock pins
(0.41 mW) among the other buffers. The script puts them with the clock tree,
since they drive clock nets, and its clock-tree row then equals the check's
``clock_power_mw``.

Attempt 1 (run 27, commit fde0f9f) gated the banks with a plain enable:
1,920 gates over 14,512 bits, and 24 macro gates. The macros' Liberty power
fell from 70.97 to 7.43 mW, since a descriptor bank is accessed in about one
cycle in sixteen. The flip-flops fell from 31.94 to 17.03 mW, but the
in-flight table (3.85 to 3.82 mW), the descriptor store (2.97 mW) and the
registers block (0.80 mW) did not move. The standard cells drew 36.87 mW,
1.87 mW over the target. The synthesis report named no reason for the
in-flight table's 2,688 field bits. A test block of 16 bits reset ahead of
its enable got a gate with the reset from a port, lost it under the reset's
delay bound, and kept it with a two-stage synchronizer between the port and
the bank. With the scan bypass of ``sch_reset_sync`` between them it lost it
again, and got it back only with both ``rst_n`` and ``scan_mode`` timed:
synthesis gates an enable only where every input of it is timed, and the
layout constraints leave ``scan_mode`` untimed and bound ``rst_n`` by a
maximum delay.

Attempt 2 (run 28, commit 4a4f2e2) times both inputs from ``clk`` in a
synthesis file of its own (``sdc/tartu_sch_synth.sdc``), and the layout and
sign-off keep their bound. Synthesis then put 2,330 gates over 17,631 bits,
the in-flight table's flip-flops fell to 1.15 mW, and the standard cells drew
33.07 mW, within the target. The bits that stay on the free clock bound what
is left: the descriptor banks' pin registers (2,312 flip-flops, 2.98 mW)
load in every cycle with no enable, as do the list manager's 1,617 pipeline
and count registers, 1,164 bits share enables in sets under eight bits, and
425 bits keep a late or untimed enable.

3. Timing of the gated layout
=============================

The first pass of run 27 met timing in the flow by +1.8 ps at SS and +1.0 ps
hold at FF, below the +10 ps that the release asks of the sign-off. Both
limits lay on the input ports of the core-cluster command words. The check
of a command word (``g_port[9].u_port.arrival_bad_q``) had lost its enable
multiplexer, synthesis had built its parity tree deeper, and hold repair had
put a buffer on its data pin:

.. code-block:: text

   Startpoint: port9_cmd_data[7] (input port clocked by clk)
   Endpoint: g_port[9].u_port.arrival_bad_q$_DFFE_PP_
    520.0  814.7 ^ input external delay
    ...
    17.4 1143.8 ^ hold35181/Y (BUFx2_ASAP7_75t_SL)
    29.8 1205.8 ^ clockgate$_1494/GCLK (ICGx2_ASAP7_75t_L)
          1.8   slack (MET)

The registers of each command word (``arrival_q``) missed hold at FF, and
the ECO's hold padding found no gate input with setup slack on their path,
since the port buffer also feeds the parity tree. The ECO rounds and the
global-route repair now repair setup up to a 10 ps margin, and the padding
may put its buffer on the end pin itself. The macro gates had also hung on
the parent of leaves that drove other gates, one level up the tree: the
macro of ``g_list_bank[2]`` was clocked 170 ps ahead of its registers. They
now hang on leaves that clock flip-flops.

==============================  ============  ============  ============
Flow figure                     Run 26        Run 27        Run 28
==============================  ============  ============  ============
Setup at SS                     +9.2 ps       +11.4 ps      +10.3 ps
Hold at FF                      +13.1 ps      +15.9 ps      +15.9 ps
Global-route overflow           86 tracks     226 tracks    45 tracks
Router violations               0             0             0
Utilization                     65.93%        64.79%        64.60%
Hold buffers (share of area)    3.08%         5.84%         6.35%
SLVT share of cells             7.0%          12.5%         12.3%
Hold padding buffers            68            676           649
Lockup latches                  5             4             4
==============================  ============  ============  ============

The placer puts each register gate by its flip-flops. A query of run 29's
database found the 2,330 register gates a median of 0.8 um from the centre
of their flip-flops, 95% within 2.8 um and the farthest at 35.7 um (a gate
whose seven flip-flops span 95 um). Repair sized the gates to their loads:
1,775 are ICGx2 (1,628 of them in LVT), 143 stayed ICGx1, and 54 grew to ICGx5.

The sign-off's slack check on run 27 gave setup +11.4 ps and hold +12.8 ps,
gating checks included. The hold buffers take almost twice the area of run
26, since the multiplexers that padded the short paths into enabled banks
are gone; they stay under the 7% limit.

4. Full sign-off (run 29)
=========================

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
fed94dc with an empty build folder, from 23:47 to 02:46. The layout came out
byte for byte as run 28 (final database md5 fca2aa2d7cd12f394e258ae3995d31bb).
The sign-off command ran with twelve slots; it still ran three constraint
audits at a time, each about 72 minutes, and the capture mode's after them.
One CI run (819 s) shared the machine with the last audit. Every step of
the target ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tartu_sch-workload: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   pass  VDD    1.712% at 1.25 times the bist case (1.370%), at most 3%
   pass  VSS    1.633% at 1.25 times the bist case (1.306%), at most 3%
   SCAN PASS: 32 chains of 781 to 782 flops, 4151 bits checked
   BIST PASS: DONE, 24 of 24 macros pass
   equiv: exit 0 after 31 s

Its figures beside those of release 1.0 are listed below.

==================================  ==================  ==================
Figure                              Run 26 (1.0)        Run 29
==================================  ==================  ==================
Setup, worst of all modes (SS)      +11.4 ps            +12.5 ps
Hold, worst of all modes (FF)       +12.8 ps            +10.7 ps
Clock-pin slew at TT                36.7 ps             35.3 ps
Port registers from the mean        11.0 ps             16.4 ps
Mean ``clk`` arrival at SS          276 ps              288 ps
Power on the workload               149.87 mW           66.50 mW
Standard cells on the workload      52.91 mW            33.07 mW
Power in BIST                       146.1 mW            103.07 mW
IR drop at 1.25 times the peak      2.33% (workload)    1.71% (BIST)
Synthesized cells (size check)      108,921             90,919
Timed endpoints                     211,345             220,539
Excepted endpoints                  26,402              28,030
Wire length                         1.188 m             1.112 m
Mutants, all and control            100%, 100%          100%, 95%
==================================  ==================  ==================

The worst setup end of run 29 is ``u_tracker.g_port[7].arrival_good_q``
from ``port7_cmd_data[9]``, and the worst hold end
``g_port[8].u_port.arrival_q[25]`` from ``port8_cmd_data[25]``. The timed
endpoints grow by the gates' enable pins, and the excepted ones by
the enables that the core reset reaches under its delay bound. The control
mutant that survives is mutant 106 of the design review's finding G6. Hold
at FF came out 5.2 ps under the flow's +15.9 ps on an input port whose
capture register is gated, which is near the largest difference seen before
(4.4 ps, runs record of run 26); the release asks for +10 ps.

Not run: the release run of 1.1 (``--release`` from a clean checkout of the
commit that holds this record). With three audits at a time it takes about
three hours, which did not fit after run 29.

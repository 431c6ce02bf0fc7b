=====================================
Run: first pass to GDS
=====================================

1. Result
=========

Runs 12 to 14 took the full-size block through the clock tree, global and
detailed routing, fill, extraction and the GDS merge. Run 14, on the RTL with
the head and tail copies (d47adb9, flow at 25a69bf), is the layout that the
sign-off command judges. The figures of both runs are listed below (flow
constraints, parasitics extracted from the routed wires, hold buffers as a
share of cell area).

==========================  ==================  ==================  ==================
Figure                      Run 13, fd911d4     Run 14, 25a69bf     Target
==========================  ==================  ==================  ==================
SS setup WNS / TNS          +20.5 ps / 0        +3.8 ps / 0         0
SS hold WNS                 +18.4 ps            +21.4 ps            0
FF hold WNS                 +7.1 ps             +9.5 ps             0
Global route overflow       111 tracks          79 tracks           0
Router violations           0                   0                   0
Antenna violations          0                   0                   0
Utilization                 65.91%              65.81%              66%
Hold buffers                2.66%               2.56%               under 7%
SLVT share                  8.5% of cells       4.4% of cells       at most 35%
Longest and shortest chain  770 / 769 flops     782 / 781 flops     within 5%
Worst clock-pin slew, SS    54.5 ps             51.8 ps             no SDC limit
==========================  ==================  ==================  ==================

On 8 threads the layout stages after detailed placement take about five
minutes together, and detailed routing alone 31 to 44 s. No stage needed the
ECO repair: the routed layout met setup and hold on extracted wires.

2. Causes and fixes
===================

Run 12 stopped in detailed routing with DRT-0073. None of the 2,942 macro pins
had an access point, because the macros stood on the row grid (1.08 um plus a
multiple of 0.27 um), while the M4 pins need origins on the 0.048 um track
grid. The floorplan now rounds each macro origin up to that grid.

The global route of run 12 overflowed by 94 tracks, nearly all horizontal at
the north end of the head and tail column, where M2 and M4 are blocked by the
macros and every wire to the link macros crosses on M6. The gaps in each
macro column were opened from 2.16 um up to 8 um, so that horizontal wires
can pass between the macros below M5. The overflow then gathered at both ends
of the column, next to the port bands (111 tracks in run 13, 79 in run 14).
Detailed routing cleared it in both runs with no violation left, so the
remaining overflow is an estimate of the global router and not a routing
fault. Detailed routing was started with that overflow against the usual rule,
because the router was expected to clear it, and it did.

The scan enable tree drove 20 branch buffers from one root across the core,
and the far branches saw 420 ps of slew against the 320 ps limit. Six trunk
buffers over 112 um bins now stand between the root and the branches.

The first ECO and final stages reported 54.6 ps of setup and -16.8 ps of hold
slack. The extraction had not been handed to the timer, so those figures had
no wire parasitics. With the extraction given to the timer, the same layout
read +20.5 ps and +7.1 ps, and the ECO stage found nothing to repair.

Run 14 differs from run 13 by the head and tail copies (382 flip-flops). Its
setup slack at SS fell from +20.5 ps to +3.8 ps on extracted wires.

3. Not checked
==============

The worst-slack figures above are the flow's own timing with its own
extraction, in the flow constraints. Sign-off timing in all four modes is in
the sign-off record. The FF Liberty lacks some XOR2 and XNOR2 arcs (STA-1122),
so hold through those cells is not timed at FF.

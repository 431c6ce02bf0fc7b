====================================================
Run: synthesis effort and setup repair at 32 entries
====================================================

1. Cause
========

With the in-flight table at 32 entries (RTL at ca39851), synthesis at medium
effort gives 96,551 cells, and the placed layout misses the 952 ps clock by
283 ps in the functional mode, with 104.5 ns of negative slack. The worst
paths run from a port's command register through the tag-switch round robin
and back into the ports' command registers, about 24 cell levels and twice the
distance from the port bands to the centre.

2. Fixes
========

Synthesis at high effort builds shallower logic for the same RTL, in 50 s
more. The placement stage then repairs setup once the cells are legal. It
first writes the paths as synthesis built them to
``detail_place_before_repair.rpt``, since the repair hides the logic depth
that the RTL has to shorten.

The repair resized 38,265 cells and moved 25,838 of them to another threshold
voltage, mostly down to RVT, so the SLVT share fell. Timing repair also
resized one lockup latch to DLLx3, which the floorplan check caught as a
broken chain. Lockup latches are now dont_touch, and the check names a
resized latch.

The figures of the three runs are compared below (functional mode, SS, ideal
clocks, placement parasitics).

=======================  ===============  ===============  ========================
Figure                   Medium effort    High effort      High effort and repair
=======================  ===============  ===============  ========================
Synthesized cells        96,551           94,652           94,652
Placed WNS (ps)          -283.1           -138.8           +3.0
Placed TNS (ns)          -104.5           -18.9            0.0
Hold WNS (ps)            13.0             15.1             30.4
Placed utilization       64.9%            64.9%            64.8%
SLVT share of cells      8.1%             7.4%             6.3%
Flow time (min:s)        1:39             2:28             3:01
=======================  ===============  ===============  ========================

3. Paths before the repair
==========================

Before the setup repair, the high-effort layout misses the clock by 139 ps
on these paths.

=========================================  ========================================  ======  ==========
Start                                      End                                       Levels  Slack (ps)
=========================================  ========================================  ======  ==========
g_port[8].u_port.command_main_bad_q        g_port[11].u_port.command_main_bad_q      24      -138.8
u_reset_sync.second_stage                  port15_cmd_ready (pin)                    10      -125.9
rst_n (pin)                                port15_cmd_ready (pin)                    10      -108.7
port15_cmd_data[12] (pin)                  g_port[15].u_port.command_main_bad_q      12      -102.8
g_port[8].u_port.command_main_bad_q        u_switch.command_word[22]                 24      -102.8
=========================================  ========================================  ======  ==========

The first and last rows are the round robin of ``sch_tag_switch``, which
chooses among 16 ports in a chain and drives ``port_command_ready`` back to
the ports in the same cycle. The reset rows are the gating of every ready and
valid output by the core reset, from the west edge to port 15 at the
south-east corner. The check bits of a command are computed from the pins
before the first register (``command_main_bad_q``).

4. Not checked
==============

Clocks are ideal, so the tree's skew and insertion delay are not in these
figures. The repair worked against placement parasitics, and its result is
not yet confirmed after the tree and routing.

==============================
Run: placement of the core RTL
==============================

1. Result
=========

The RTL at commit 67195d7 (32 in-flight entries) synthesizes to 106,469
cells, of which 24,530 are registers, with 15,162 um2 of cell area and
20,587 um2 of macros. The floorplan adds 1,787 um2 for the scan flip-flops
and 12% for the tree and repair, which gives a core of 280.4 by 215.7 um
(1.30:1). The placed layout passes the floorplan check at 64.9% utilization,
with 32 chains of 763 or 764 flip-flops and 7 lockup latches.

The placed figures in the functional mode are listed below (SS, 5% derates,
10% on the macros, ideal clocks, placement parasitics).

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup WNS before repair         -165.4 ps (flow constraints)
Setup WNS                       -73.6 ps
Setup TNS                       -8.48 ns
Endpoints below -48 ps          36
Hold WNS                        +28.5 ps
Global route overflow           102 tracks on 93 gcell edges
Cells by Vt (L, R, SL)          11.1%, 82.2%, 6.7%
Flow time, synthesis included   4 min 32 s at 8 threads
==============================  ==========================

The layout misses the target of -48 ps at placement by 25.6 ps.

2. Paths
========

Every endpoint below -48 ps lies on one of the three paths below. Setup
repair does not close them, because their delay is logic depth ahead of a
register, not wire or drive strength.

=================================  =======================================  ======  ==========
Start                              End                                      Levels  Slack (ps)
=================================  =======================================  ======  ==========
port6_cmd_data[32] (pin)           u_tracker.g_port[6].command_age[9]       18      -73.6
u_tracker.g_port[2].command_age    u_switch.command_words_seen[3]           22      -53.7
port7_cmd_data[25] (pin)           g_port[7].u_port.command_main_bad_q      17      -50.8
=================================  =======================================  ======  ==========

The first and third paths start at a command pin, whose budget leaves
432 ps. The command's check bits are computed from the pins (four levels of
XOR2) before the first register, and the result then enables registers of
the command tracker (``sch_command_tracker``) or of the port's command
register. The tracker's registers of port 6 sit inside the core, so the path
also carries about 120 ps of repeaters. Registering the command word at the
pins and checking it one cycle later removes both.

The second path compares the age of the oldest command of each port in
``sch_command_tracker`` and chooses among the 16 ports in ``sch_tag_switch``
(``command_words_seen``) in the same cycle, 22 levels. A registered age
comparison, or a choice over a tree of pairs, would shorten it.

3. Not checked
==============

Clocks are ideal, so the skew and insertion delay of the tree are not in
these figures, and hold is not repaired. The setup repair rebuilt 413 cones
of logic, which the equivalence proof of the final netlist has to cover.

4. After the fix
================

The command word and its check result are now registered at the pins, and
the intake's age comparison is registered (commit 932be6e). The CI flow in a
clean clone at commit 0c67596 gave the figures below.

==============================  ==============  ==============
Figure                          67195d7         932be6e
==============================  ==============  ==============
Synthesized cells               106,469         107,716
Setup WNS                       -73.6 ps        +5.4 ps
Setup TNS                       -8.48 ns        0.0 ns
Hold WNS                        +28.5 ps        +33.2 ps
Global route overflow           102 tracks      73 tracks
Placed utilization              64.9%           64.9%
==============================  ==============  ==============

The registered comparison makes the intake wait a cycle when another port's
command has just reached the front of its queue. The one-bank list stream of
the testbench went from 4.645 to 4.747 cycles per entry, and stays a listed
miss.

=======================================
Run: worst paths of the first placement
=======================================

1. Result
=========

The placed core (run 4 of the run table, RTL at 3cf02ba) misses the 952 ps
clock by 590 ps in the functional mode, with 2,818 endpoints more than 48 ps
late. The first five kinds below are set by the RTL's own logic depth, not by
wire or placement, and the reset paths also cross the die. The worst of each kind is listed below, with its count
of cell levels.

=====================================  ====================================  ======  ==========
Start                                  End                                   Levels  Slack (ps)
=====================================  ====================================  ======  ==========
u_inflight.deliver_index[2]            u_inflight.deliver_index[0]           56      -590.2
u_list.u_groups.front_full[10]         u_inflight.test_index[0]              54      -561.3
u_list.g_link[1].u_port.occupancy[4]   u_inflight.switch_index[0]            52      -501.3
g_port[6].u_port.command_main_valid_q  u_switch.command_word[6]              38      -471.9
port14_cmd_data[7] (pin)               g_port[14].u_port.command_main_bad_q  10      -311.3
rst_n (pin)                            port15_cmd_ready (pin)                18      -304.1
u_reset_sync.second_stage              port15_cmd_ready (pin)                16      -260.5
=====================================  ====================================  ======  ==========

2. Diagnosis
============

In ``sch_inflight_table`` the free, deliver, test and switch picks are loops
that let each later candidate override the pick, so synthesis builds a chain
of 128 two-way selects (about 40 cell levels of AO331 and OA331). Each
candidate also compares the entry's index with the pick of the cycle before
and reads ``port_busy[port[i]]`` through a 16-way select. A first-one search
as a tree of (found, index) pairs, or a one-hot isolate with an OR-tree
encoder, takes 7 levels of two-way selects.

In ``sch_tag_switch`` the round-robin choice over 16 ports is a chain of the
same kind, followed by a 16-way select of the command word, and it drives
``port_command_ready`` back to the ports in the same cycle.

In ``sch_port`` the command check bits are computed from the pins before the
first register. Synthesis maps the 11-bit parities to full adders (FAx1), and
the input budget leaves 432 ps for them. The interface plan registers every
input at the pins.

The reset paths run from ``rst_n`` on the west edge, and from the core's
reset synchronizer, to the ready and valid outputs of the ports at the far
corners, about 300 um, in the 432 ps that the bound and the output budget
leave. This is the reset gating of the outputs, which the plan allows as the
one combinational path across the block edge. It takes 16 to 18 cell levels,
so the gating is built deep in the output logic rather than as one gate
beside each output register.

While one path misses the clock by far, synthesis aims at the period it can
reach and builds the rest of the logic for that period too. The counters of
``sch_registers`` (``enqueue_count``) come out as ripple chains of AND2 cells
for that reason, so most of the other failing endpoints should close once the
four picks are shortened.

3. Not checked
==============

The RTL changed while this run was made, and the paths are those of commit
3cf02ba. Clocks are ideal and parasitics are placement estimates.

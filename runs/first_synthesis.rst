=====================================
Run: first synthesis of the full core
=====================================

1. Result
=========

The first synthesis of the complete unit set (RTL at commit 3cf02ba, with
``N_INFLIGHT`` = 128) gives 136,533 cells, of which 29,334 are registers. The
plan expects about 82,000 cells at this size, so the count is 66% over it. The
cell area is 19,018 um2 before scan, against the plan's 11,000 to 15,000 um2
after scan, tree and repair. The 24 macros add 20,587 um2.

The registers of each unit are listed below. Combinational cells lose their
unit name in the flat netlist, so only registers are counted by unit.

===================  =========  ===================
Unit                 Registers  Plan's cell estimate
===================  =========  ===================
u_inflight           11,980     39,000
u_list               7,692      8,000
u_port[0..15]        3,792      10,000
u_desc               2,312      2,500
u_dispatch           1,474      5,500
u_regs               710        4,000
u_switch             664        3,000
u_repl               342        2,000
u_ingress            154        1,500
u_tap                106        600
u_mbist              105        4,400
u_reset_sync         2
===================  =========  ===================

2. Consequences
===============

The in-flight table holds 41% of the registers, so its size decides the cell
count. The sign-off command fits about 110,000 synthesized cells in one level
on ASAP7 on this machine, so 136,533 cells is above what it can run. The
outline follows the count: at 66% utilization the core is 296.6 by 228.2 um,
against the plan's 252 by 194 to 265 by 204 um.

The synthesis estimate misses the 952 ps clock by 979 ps. The latest path runs
inside the in-flight table, from ``deliver_index`` back to itself.

3. Not checked
==============

The RTL was still changing while this run was made, so the count is a first
reading and is repeated on the frozen RTL in the run table.

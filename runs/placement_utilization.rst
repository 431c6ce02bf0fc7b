=========================================
Run: placed utilization over the target
=========================================

1. Cause
========

The first placement of the full core sized the outline from the synthesized
cell area grown by a flat 15%. The floorplan check then failed on
utilization, because the layout already held 67.8% at placement, before the
clock tree and hold repair.

.. code-block:: text

   FAIL  utilization  67.8% (cells 22911 um2, macros 20587 um2), placed layouts lie within 60 to 66%

The swap to scan flip-flops alone costs 0.073 um2 a flop (SDFHx1 against
DFFHQNx1), 2,137 um2 for 29,334 registers, or 11% of the synthesized cell
area. That left almost nothing of the 15% for the tree and repair.

2. Fix
======

The floorplan now counts the scan growth exactly, flop by flop against its
scan twin, and grows the sum by 12% for the tree and repair. The check passes
on the next run.

The figures before and after the fix are compared below (RTL still in
progress, so timing is not comparable between the runs).

=====================  =================  =================
Figure                 Flat 15%           Scan growth + 12%
=====================  =================  =================
Synthesized cells      135,026            136,533
Core (um)              288.8 x 222.2      296.6 x 228.2
Placed utilization     67.8%              64.8%
Floorplan check        1 failed           0 failed
=====================  =================  =================

3. Not checked
==============

The 12% for the tree and repair is not yet measured on a routed layout, since
the flow stops at placement. The timing-driven placement added 5.9% of cell
area while the clock was missed by 600 ps, and a design that meets its clock
should need less.

=========================================
Run: first clock tree and global route
=========================================

1. Result
=========

The clock-tree and global-route stages (``make cts global_route``) were run
on a copy of the placement of run 9 (RTL 67195d7, before the command path was
registered at the pins). The stages are not yet part of CI, and they have not
been run on the RTL of commit 932be6e.

The figures after each stage are listed below (SS and FF, flow constraints).

==========================  ======================  =================================
Figure                      After tree repair       At global route, repaired
==========================  ======================  =================================
SS setup WNS / TNS          -91.0 ps / -15.98 ns    -62.2 ps / -6.77 ns
FF setup WNS                +94.7 ps                +120.1 ps
SS hold WNS                 +17.5 ps                +33.8 ps
FF hold WNS                 +3.3 ps                 +12.4 ps
Overflow                    n/a                     98 tracks on 87 gcell edges
Hold buffers                n/a                     5,190 cells, 2.30% of cell area
SLVT share                  n/a                     8.0%
Worst clock-pin slew, SS    n/a                     49.1 ps
==========================  ======================  =================================

The ``clk`` tree has 310 to 320 ps of insertion delay at SS and 9.8 ps of
skew before repair. The stage runs take about 70 s each at 8 threads.

2. Decisions
============

The SRAM clock pins are taken off before the tree and hung on the register
tree after it. From the nearest leaf net, bank 3 was clocked 60 ps after its
registers. From a leaf buffer's input net the macro pins saw 120 ps of slew,
and 65 ps through a BUFx4, over the 60 ps limit. A BUFx8 for each macro gave
49.1 ps, and that hookup is kept.

The scan enable network from placement (1,592 cells, 30 levels) is replaced
by a tree of 436 leaf buffers, 20 branch buffers and one root.

3. Not checked
==============

The worst paths are the command paths that commit 932be6e registers at the
pins, so the setup figure is expected to move once the stages run on that
RTL. The FF Liberty lacks some XOR2 and XNOR2 arcs (STA-1122), so hold through
them is not timed there. Port-register skew, clock slew at the typical
corner, detailed routing and sign-off were not run.

==============================================
Run: in-flight table size from the cell count
==============================================

1. Result
=========

The sizing parameter ``N_INFLIGHT`` was set from three syntheses of one RTL
snapshot (the working tree after commit df813a4), made with the project's
synthesis script at the SS corner and 952 ps. Only the parameter differs
between them.

=============  =========  =========  ============  ====================
N_INFLIGHT     Cells      Registers  Area (um2)    Estimated WNS (ps)
=============  =========  =========  ============  ====================
128            147,322    30,983     40,996        -132
48             103,390    23,520     35,021        -53
32             93,156     22,009     33,752        -88
=============  =========  =========  ============  ====================

Each in-flight entry costs about 564 cells, and the rest of the block about
75,100. Going from 128 to 32 entries removes 37% of the cells, in line with
the specification's 38%.

2. Decision
===========

``N_INFLIGHT`` is set to 32, the size that comes nearest the planned 82,000
cells. The design is still 13.6% over the plan at that size, because the
logic outside the in-flight table is about 75,000 cells against the plan's
43,000. The planned and measured sizes are compared below.

=====================  ===========  ============
Figure                 Plan         Measured
=====================  ===========  ============
N_INFLIGHT             128          32
Cells                  82,000       93,156
In-flight table        39,000       18,000 (est.)
Rest of the block      43,000       75,100
=====================  ===========  ============

At 128 entries the block would also exceed the 110,000 synthesized cells that
the sign-off command fits on this machine in one level.

3. Consequences
===============

At 32 entries the hold-time window of 3.5 to 3.8 times ``N_INFLIGHT`` is 112
to 122 cycles, and the block's own latency per entry must stay under 16
cycles at the low end of the window for one dequeue every four cycles. A
multicast descriptor with 16 members reserves half of the table while it is
replicated.

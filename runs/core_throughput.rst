==========================================
Run: workload throughput at 32 entries
==========================================

1. Cause
========

At 32 in-flight entries the workload gave one first delivery every 4.83
cycles at a hold ratio of 3.56, against the goal of 4.0. By Little's law the
rate is the mean number of entries in use over the mean life of an entry, from
its allocation to the cycle in which it can be allocated again. A developer
monitor (``tests/core/entry_cycles.sv``, run as a second top beside the
top-level testbench) splits that life for the workload at seed 1. Its lines
at RTL a443fc8 were:

.. code-block:: text

   entry cycles: 8110 samples, 26.92 entries in use, 7.04 reserved for replicas
   entry cycles: allocation to work transfer 5.73 (replica 7.32 x 687, ...)
   entry cycles: hold 113.76, COMPLETE at the pins to free entry 10.18, allocation to free entry 129.72

Three causes stood out:

- The replicator reserved one in-flight entry per member port before its
  first replica and gave them back one every four cycles, so about seven
  entries sat reserved and unused on average.
- A replica was delivered only after a descriptor read, 7.3 cycles after its
  allocation, and replicas are half of all entries.
- A COMPLETE freed its entry only in the engine's decision stage, about ten
  cycles after the pins.

2. Fix
======

The replicator now takes one in-flight entry per replica as it issues it,
and holds one entry back from unicast dispatch only while a replica is due.
This cannot deadlock, because a multicast node joins its list only after its
last replica, so no entry can wait on a node that still needs an entry. Slots
and port limit units are reserved as before.

A replica whose port output is free is written to it when it is issued, in
the same way as a direct unicast dispatch.

A COMPLETE frees its entry when the engine takes it, when no older operation
on the entry is still in the pipeline. This holds for an entry in no list, a
unicast entry at its list head (the operation goes on as the removal of the
node) and an entry behind its head while no operation on its list is in the
pipeline. A COMPLETE that needs no list access is taken beside the operation
that issues in that cycle, and its slot is returned through a four-deep queue.
Every other COMPLETE is decided in stage 5 as before. The in-flight table
offers an entry freed this way in the cycle of its release.

The dispatcher's count of carried dequeue events was two bits wide and
wrapped once replicas were delivered directly (``DEQUEUE_COUNT`` read four
low in the registers run). It now counts up to the in-flight size.

For timing, the ready and valid pins are gated by a copy of the reset
synchronizer's last stage and by a register in each port that falls at the
edge at which BIST starts, instead of by the core reset net. The command
tracker counts the age of each waiting command instead of subtracting time
stamps, and the command intake holds two commands with a registered room, so
that the engine's take no longer reaches the ports' command pops.

3. Results
==========

The figures below are from the top-level testbench at seed 1 (``+seed=1``),
before (RTL a443fc8) and after (RTL d6b3b70).

===========================================  ========  =======
Figure                                       Before    After
===========================================  ========  =======
Dequeue cycles (goal 4.0)                    4.831     3.853
Enqueue cycles (goal 4.0)                    4.259     3.205
Hold ratio (window 3.5 to 3.8)               3.557     3.556
Entries in use                               26.92     31.45
Entries reserved for replicas                7.04      0.39
Allocation to work transfer, all             5.73      1.99
Allocation to work transfer, replicas        7.32      1.18
COMPLETE at the pins to free entry           10.18     5.34
Entry life (hold 113.8)                      129.72    121.10
hot_tags cycles per entry (goal 4.0)         4.150     3.933
===========================================  ========  =======

The table below gives the other seeds.

=====================  ==============  =============
Seed                   Before          After
=====================  ==============  =============
2, dequeue / hot_tags  4.879 / 4.094   3.864 / 3.889
3, dequeue / hot_tags  4.702 / 4.101   3.856 / 3.930
=====================  ==============  =============

All eleven testbench runs pass at seeds 1 to 4, among them switching, whose
uncontended grant in an idle block takes at most 12 cycles (16 beside
unicast traffic, as before). The eight-cycle assertion from a SWITCH at the
pins to its waiter queue did not fire. The sign-off bench check passes with
bench_enqueue_cycles 3.205, bench_dequeue_cycles 3.853 and bench_hold_ratio
3.556. The core tests pass at seeds 1 to 7.

Synthesis at the SS corner (952 ps, high effort) estimates the layout as
follows.

==================  ==========================  ==========================
RTL                 Estimate                    Cells (registers)
==================  ==========================  ==========================
3f9d49f             missed by 92 ps             105,363 (24,411)
d6b3b70             met with 1 ps to spare      106,469 (24,530)
==================  ==========================  ==========================

Before the pin gating the latest path ran from the reset synchronizer to
``port8_work_valid`` and the worst register path from the tracker's time
stamp to a port's command register. The latest paths now run from the
dispatcher's group pointer to its chosen descriptor (slack 1.5 ps) and from
the synchronizer's pin copy to the port pins (2.9 ps).

4. Open
=======

The layout was not run here, so the placed slack of these changes is
unchecked. A stream whose tags all fall in one head and tail bank, which the
testbench is about to measure, gives 4.3 to 4.7 cycles per entry (4.6 to 5.3
before). Each entry reads and writes its bank once to join its list and once
to leave it, so one single-port bank allows no better than four cycles, and
only fewer bank accesses per entry can meet the goal there. The unit benches of the port and of ingress do not yet connect the
two new pin-gating inputs and fail until they do. The specification's
multicast section still describes the full reservation, and the protocol
model still checks it, which is stronger than the RTL now.

==========================================
TARTU-SCH Specification
==========================================

1 Design
========

TARTU-SCH is the ordered and atomic work scheduler of the network processor.
It accepts 64-bit work descriptors from the packet parser, keeps up to 4,096
of them in SRAM and hands them to 16 core-cluster ports. Work of one tag is
delivered in order, an entry can switch to an atomic tag that only one entry
holds at a time, and a multicast descriptor is replicated to the member ports
of its group. The block is one flat level, ``tartu_sch``, built in ASAP7 for
1.05 GHz (952 ps) at the SS corner, 0.63 V and 100 C. It contains 24 SRAM
macros, with full scan and a March C- memory BIST. The first plan of about
82,000 cells has been replaced by the synthesized size of 109,616 cells
(section 3).

The behaviour at the pins and registers is defined in the TARTU-SCH Interface
Specification, and this document does not repeat it. All cycle counts are
``clk`` cycles unless another clock is named.

The sizing parameter ``N_INFLIGHT`` is the number of in-flight entries, which
are the entries that have been dispatched to a port and not yet completed. It
is accepted from 32 to 144 and was planned at 128. After the first synthesis
it is set to the value whose cell count comes nearest 82,000, which is 32
(section 3.3). A handle of 8 bits names an in-flight entry at every accepted
size.

2 Operation
===========

2.1 Life of an entry
--------------------

Every descriptor lives in a slot (0 to 4,095). A slot holds the descriptor in
the descriptor store and one word in the link memory. A unicast entry passes
through the steps below.

1. Enqueue. A unicast descriptor (multicast group 0) passes the ingress
   checks, takes a slot from the free-slot buffer and joins the dispatch
   queue of its group. Each of the 16 group queues is first in, first out.
2. Dispatch. A port is chosen by round robin among the ports whose
   ``PORT_CONFIG.GROUP_MASK`` holds the group and whose outstanding count is
   below ``PORT_CONFIG.LIMIT``. No such port is passed over, but two entries
   chosen in consecutive cycles can go to the same port, since each group's
   port is chosen a cycle ahead. The entry takes an in-flight entry, whose
   index is its handle, and is appended to the ordered list of its tag. There
   are 1,024 ordered lists, indexed by a 10-bit hash of the tag. An UNTAGGED
   entry joins no list. The descriptor is then read and delivered on the
   port's work output with the handle.
3. Switch. The port sends SWITCH with the handle and an atomic tag. The entry
   waits in the in-flight table until its list node heads its ordered list.
   The tag-switch engine then takes it out of the list and appends it to the
   atomic waiter queue of the new tag (section 2.2). The grant is sent on the
   work output when the entry heads that queue and no in-flight entry holds
   the tag.
4. Complete. The port sends COMPLETE with the handle, and the in-flight entry
   is freed at once. An entry that is still in its list but not at its head
   is marked DONE in its descriptor word, which is dead after delivery and is
   written whole. A holder of an atomic tag releases the tag. The slot returns
   to the free-slot buffer once the entry has left every list.
5. Head change. When a node becomes the head of its list, the engine reads
   its DONE mark, or the member count of a multicast node. A finished node is
   freed and the next node is examined. Otherwise every in-flight entry of the
   node is flagged as heading its list, and the flagged switches are served
   one at a time.

Entries of one tag and one group enter their list in arrival order, because
each group queue is first in, first out. The order between groups, and between
a multicast descriptor and unicast entries of its tag, is free.

The in-flight table holds, for each entry, its slot, list node, port, current
tag and tag type, and state. A search by tag compares every entry in one cycle
and reports whether an entry holds the tag and whether an undelivered ATOMIC
arrival carries it. A switch and a grant issued in consecutive cycles
therefore see each other. A second search by list node flags every entry of
a new list head.

2.2 Atomic tags
---------------

The atomic-queue macro holds 256 waiter queues, indexed by an 8-bit hash of
the tag. Every waiter on one tag is therefore in one queue, in the order of
its switch-in, and the head of a queue is the oldest waiter on its tag. A
queue head is granted only when the tag search finds no entry holding its
tag. The test is repeated after each release, each switch-in and each queue
pop. A waiter on another tag with the same hash waits behind the head, which
adds waiting but never reorders one tag. A switch that finds no holder of its
tag and an empty waiter queue is granted at once, without passing through the
queue.

An entry that has no list node counts as already at the head of its list.
This covers an UNTAGGED entry, an entry that has switched before, and an
entry that arrived as ATOMIC. When an entry that holds an atomic tag switches,
the old tag is released in the cycle in which the entry joins the new queue.
No entry waits for a grant while it holds a tag, and two entries that switch
from A to B and from B to A cannot deadlock.

A descriptor that arrives as ATOMIC is dispatched as an ORDERED entry with an
implicit switch to its tag, and is delivered only at its grant. Before an
ATOMIC descriptor is dispatched, the in-flight table is searched for an
undelivered ATOMIC arrival of the same tag. If there is one, the descriptor
stays at the head of its group queue and the dispatcher serves the other
groups. Undelivered arrivals of one tag then hold at most one in-flight entry,
and a burst of one hot tag cannot fill the table and stall unrelated groups.

2.3 Multicast
-------------

A multicast descriptor goes from the ingress register straight to the
replicator, and ingress is held until its last replica has been issued. The
replicator first reads the group table word. A group with no member port drops
the descriptor and counts ``ERROR_EMPTY_GROUP``. Otherwise the replicator
reserves one unit of each member port's limit, one port at a time as each
gains room, and dispatch is held only in the cycles in which a port is
reserved. A write of the group's word after the replicator has read it, and
before the last member is reserved, makes it read the word again. It keeps
the reservations of ports that remain members and returns those of ports that
left, one a cycle, through the early-complete decrement of the port counts in
cycles that no early COMPLETE uses. The in-flight entries are then taken one replica at a time, as each
replica is issued, and one free entry is held back from unicast dispatch
while a replica is due.

The parent then takes a slot of its own, which becomes its list node, except
for an UNTAGGED descriptor. One replica is issued every four cycles at most. Each
replica takes a slot and an in-flight entry, names the parent node and is
queued for its port, or goes straight to the port when its output is free and
no earlier word of that port waits in the in-flight table, so the replicas
share the parent's tag and list position. After the last replica the node is appended to its ordered
list, and its member count goes into a node table of flip-flops. The replicas
of one port are delivered in append order. A member that completes, or leaves
the node by a switch at the head, decrements the node's count, and the node
leaves its list when the count reaches zero.

A multicast descriptor of type ATOMIC is dropped at ingress as a format
error. Its replicas would share one list place and be reserved ahead, so they
could not be held back one tag at a time as unicast ATOMIC arrivals are.

Unicast dispatch takes only port room above the reserve, and leaves the
held-back entry alone. Nothing can wait behind a node before its append, and
by then every replica holds its entry and its port room, so a replica can
never wait for room held by entries queued behind its node. The protocol
models check the earlier form of this rule, in which every member's entry was
reserved before the first replica, and not the form built.

2.4 Port limits
---------------

Each port has an outstanding count. An entry counts from its dispatch to the
port until its COMPLETE. The count therefore includes an ATOMIC arrival that
waits for its grant and a replica whose room is reserved. No entry is
dispatched to a port whose count has reached the ``PORT_CONFIG.LIMIT`` by
which the port was chosen. The reset
value of the limit is 8, so the 16 ports together could take 128 entries. At
32 in-flight entries the table is then the tighter bound, and the limits serve
to share it and to match each cluster's buffer.

A grant uses the same work output handshake as a delivery. The port must
therefore accept every work transfer within a bounded time, and it must not
hold ``work_ready`` low while it waits for a grant or for room. Every word
that can arrive belongs to an entry already counted against its limit. A
port that has room for ``LIMIT`` entries need not refuse one.

3 Units
=======

3.1 Unit sizes
--------------

The RTL contains one module per file, with the units listed below. The first
estimates were made at ``N_INFLIGHT`` = 128, before any synthesis, and the
command tracker was added later without one. The synthesized figures are those
of the netlist at 32 entries (commit db80fea), grouped by unit. A unit
includes the modules below it, except the SRAM wrappers and synchronizers,
which are collected in their own row with the 24 macros.

.. list-table::
   :header-rows: 1
   :widths: 13 18 33 12 12 12

   * - Instance
     - Module
     - Function
     - First estimate (128)
     - Cells (32)
     - Registers (32)
   * - ``u_ingress``
     - ``sch_ingress``
     - Skid buffer, parity and format checks, enqueue request
     - 1,500
     - 555
     - 155
   * - ``u_repl``
     - ``sch_replicator``
     - Group table read, reservation, node table, one replica every four
       cycles
     - 2,000
     - 644
     - 260
   * - ``u_list``
     - ``sch_list_manager``
     - Free lists and free-slot buffer, group and replica queues, ordered
       lists, link macro arbiters and write buffers
     - 8,000
     - 43,392
     - 10,744
   * - ``u_desc``
     - ``sch_descriptor_store``
     - Sixteen banks, bank select and read mux
     - 2,500
     - 1,174
     - 1,048
   * - ``u_dispatch``
     - ``sch_dispatcher``
     - Port choice by group mask, limit and round robin, outstanding counts,
       port output registers
     - 5,500
     - 11,418
     - 1,679
   * - ``u_inflight``
     - ``sch_inflight_table``
     - ``N_INFLIGHT`` entries, searches by tag and by node, select
     - 39,000
     - 13,431
     - 3,239
   * - ``u_switch``
     - ``sch_tag_switch``
     - Head test, atomic waiter queues, grants
     - 3,000
     - 4,556
     - 913
   * - ``g_port[0..15].u_port``
     - ``sch_port``
     - Work output and command input skid buffers
     - 10,000
     - 10,682
     - 3,808
   * - ``u_tracker``
     - ``sch_command_tracker``
     - Pin order of the commands of each port, checked against the words sent
     - (none)
     - 1,783
     - 624
   * - ``u_regs``
     - ``sch_registers``
     - APB slave, clock-crossing bridge, registers, counters
     - 4,000
     - 2,488
     - 704
   * - ``u_tap``
     - ``sch_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and BIST registers
     - 600
     - 205
     - 48
   * - ``u_mbist``
     - ``sch_mbist``
     - March C- sequencers, macro select and fail flags
     - 4,400
     - 401
     - 105
   * - (wrappers)
     - ``sch_sram_*``, ``sch_sync_bit``, ``sch_reset_sync``
     - 24 macros with their pin registers and BIST collars, 33
       synchronizers
     - 1,500
     - 7,695
     - 1,768
   * - (top level)
     - ``tartu_sch``
     - Logic between the units
     - (none)
     - 11,192
     - 16
   * - Total
     -
     -
     - 82,000
     - 109,616
     - 25,111

The figures come from a hierarchical synthesis of commit db80fea with the
constraints, libraries and excluded cells of the flow, run outside the flow
for this count. It keeps every module
but optimizes across their borders, and then assigns each cell to a module.
It matches the flat synthesis of run 21 in cells (109,616), registers
(25,111), area (36,126.7 um2) and the count of each cell type, so the units
add up to the flat total with no difference. Every macro counts as one cell.
At that commit the clock gate wrapper had no instance, and registers held
their value by a multiplexer (section 5.3 gives the gating of release 1.1).

The top-level row holds the cells that synthesis left between units. Most of
them are single inverters (6,309), and 10,414 of the 11,192 connect to a pin
of a unit. A second hierarchical synthesis of the same commit that keeps each
unit at the ports of its RTL gives 116,358 cells, 6.2% above the flat
netlist, with no logic crossing a unit border. Its top level holds 441 cells
and 16 registers, and the in-flight table, the ports and the list manager
grow the most (to 19,412, 14,743 and 46,906 cells).

3.2 Differences from the first estimates
----------------------------------------

The block is 27,616 cells above the first plan. The largest differences have
the causes listed below.

- The list manager (+35,392) holds six macro ports with posted write buffers
  that every read searches for forwarding, 20 entries deep for each link
  macro and 12 for each head and tail bank (19,251 cells, 4,906 registers).
  Its group queues keep the first two entries of each of the 16 groups in
  flip-flops with their descriptors (14,590 cells, 3,835 registers). The
  estimate had none of these buffers.
- The logic between units (11,192) had no estimate.
- The dispatcher (+5,918) has an output register of 72 bits for each of the
  16 ports (1,152 flip-flops), loaded from four sources (grant, descriptor
  read, direct dispatch and replica).
- The SRAM wrappers and the BIST controller together (8,096 against 5,900)
  hold a register stage at the pins of every macro, which the BIST shares
  with the function.
- Within its unit an in-flight entry costs about 420 cells and 101
  flip-flops, against about 305 cells in the estimate. It holds a 32-bit
  tag, slot, node, list, atomic queue, port, word number and 14 state flags,
  and has five read ports, one tag comparison and two comparisons each for
  the node and the atomic queue.
  The estimate scaled to 32 entries is 9,750 cells against 13,431.
- The tag-switch engine (+1,556) has its own macro port for the atomic-queue
  macro (2,052 cells), and the command tracker (1,783) is new.

The registers, descriptor store, replicator, ingress and TAP came out 5,534
cells below their estimates together, and the ports 682 above. Scan is not a
cause, because the synthesized netlist has no scan flip-flops and the scan
step swaps each flip-flop for its scan twin one for one. Synthesis makes no
register copies either (25,111 registers kept, 410 unread ones removed).

3.3 In-flight table size
------------------------

The in-flight table scales with ``N_INFLIGHT``, and the rest of the block does
not. The size was set from three syntheses of one RTL snapshot, which differ
only in ``N_INFLIGHT``. Their results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``N_INFLIGHT``
     - Cells
     - Registers
     - Share of 82,000
   * - 128
     - 147,322
     - 30,983
     - 180%
   * - 48
     - 103,390
     - 23,520
     - 126%
   * - 32
     - 93,156
     - 22,009
     - 114%

Each in-flight entry adds about 564 cells to the block, and the rest of the
block takes about 75,100, against the 43,000 first estimated. Going from 128
to 32 entries removes 37% of the cells, in line with the expected 38%.
``N_INFLIGHT`` is therefore 32, the accepted size nearest 82,000 cells. The
run record "Run: in-flight table size from the cell count" gives the details.

The RTL changed after that snapshot until its freeze, and the block now
synthesizes to 109,616 cells at 32 entries (commit db80fea), 34% above the
first plan. That count is the planned size. The figure of about 82,000 cells
stays the planning figure of the specification. The sign-off limits set the
planned cells to 164,000, twice that figure, and the size check allows 1.5
times that setting (246,000 cells). On the netlist of commit db80fea the check
counts 109,592 cells without the macros and passes with 109,188, buffers and
ties aside. The count is just below the 110,000 synthesized cells that the
sign-off command fits in one level on the sign-off machine, so the block has
little room to grow.

The RTL fix of finding S8 (commit eba9df5) drew a netlist of 112,907 cells in
one synthesis run. Since commit 8c3b012 synthesis keeps the best of four
runs, and the layouts of runs 24 to 26 (run 26 being release 1.0) are
built from 108,945 cells (25,111 registers, 36,111 um2), 0.6% below the
planned size. The unit table keeps
the figures of commit db80fea.

4 Memories and access budget
============================

4.1 Mapping
-----------

Every macro sits behind a wrapper that holds its BIST collar. The macros have
no bit-write mask, and a word is written whole. The mapping is shown below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 6 26 28

   * - Function
     - Macro
     - Count
     - Index
     - Word
   * - Descriptor store
     - ``fakeram_256x64``
     - 16
     - bank slot[11:8], address slot[7:0]
     - Descriptor, or the DONE mark after delivery
   * - Link memory
     - ``fakeram7_2048x39``
     - 2
     - macro slot[0], address slot[11:1]
     - Queue link 12, atomic link 12, auxiliary 15
   * - Ordered-list heads and tails
     - ``fakeram7_256x34``
     - 4
     - bank list[1:0], address list[9:2]
     - Head 12, tail 12, auxiliary 10
   * - Atomic waiter queues
     - ``fakeram7_256x34``
     - 1
     - 8-bit hash of the tag
     - Head 12, tail 12, auxiliary 10
   * - Group table
     - ``fakeram_256x64``
     - 1
     - multicast group
     - Sixteen 4-bit port fields (member, 3-bit copy index)

The queue link threads a free list, a group or replica queue, or an ordered
list, and a slot is in one of them at a time. The atomic link threads the
waiter queues. A write that changes one field takes the others from a copy of
the queue's tail word held in flip-flops, or from fields that are dead in that
state. The link memory needs no read-modify-write.

4.2 Free lists
--------------

Each link macro holds 2,048 slots. Its free list is threaded through its
words and starts empty after a reset. The macro hands out its never-used slots
from a counter before it takes returned slots from its list. The counter's
low bits give the slot's descriptor bank, so consecutive new slots fall in
consecutive banks and the writes that follow a reset spread over all sixteen.
At each allocation a pseudo-random bit chooses the list, and the other
list is used when the chosen one is empty. Freed slots
go to a small free-slot buffer of flip-flops and from there to the free list
of their macro. The random choice keeps any traffic pattern from sorting its
slots by macro. Without it, two groups that alternate at ingress would hold
the even and the odd slots, and the traffic of one of them alone would then
load one link macro with every access.

After a core reset or a BIST run the head and tail banks and the atomic-queue
macro are cleared, 256 words each, in parallel. Initialization ends about 260
cycles after the release, well within the 2,200 cycles given in the Interface
Specification, section 8.2.

4.3 Access budget
-----------------

The sustained rate is one entry every four cycles, and the budget is counted
per frame of four cycles. Each link macro does one access per cycle, and the
two together give 8 accesses per frame. The accesses that an entry's life
makes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Operation
     - Link accesses
     - Other macro accesses
   * - Enqueue (slot from the buffer, append to a group or replica queue)
     - 1 write
     - descriptor write
   * - Free-list pop or push, when the buffer runs empty or full
     - 1 read or 1 write
     - none
   * - Dispatch (pop the queue, append to the ordered list)
     - 1 read, 1 write
     - head/tail read and write, descriptor read
   * - Multicast node append
     - 1 write
     - head/tail read and write, group table read
   * - Complete or switch-out at the list head (next node, free)
     - 1 read
     - head/tail read and write, descriptor read
   * - DONE mark of an entry completed away from its head
     - none
     - descriptor write
   * - Switch-in (append to a waiter queue)
     - 1 write
     - atomic read and write
   * - Grant (pop a waiter queue)
     - 1 read
     - atomic read and write

An entry that is enqueued, dispatched, switched once and completed makes 6 link
accesses, which is 75% of the 8 in a frame. An entry that is not switched makes
4, or 50%. When the free-slot buffer runs empty or full, one more access falls
on the entry, which gives 7 of 8 (88%) at worst. The random choice of free
list spreads these accesses evenly over both macros on average. Over a short
time one macro can still take more than its half. Each macro therefore has an
arbiter with short request queues. Reads are served first, and writes are
posted into a small write buffer searched by slot, so that a read of a pending
word is forwarded. Updates of one list or queue that are in flight at once are
serialized or bypassed. ``LINK_QUEUE_MAX`` records the deepest request queue.

The budget counts every operation as a macro access, so it is an upper bound.
The design saves some of them. An entry that finds its group queue empty waits
at the queue front in flip-flops without a link write, and a switch that is
granted at once skips its waiter queue.

The other macros have more room. The four head and tail banks take 4
accesses per entry over 16 bank cycles in a frame (25%). A stream whose lists
all fall in one bank would need 4 accesses of that bank per entry, which is
the whole frame. The list engine therefore keeps the head and tail words of
the eight most recently used lists in flip-flops. A join or leave of a held
list reads no bank word, and the bank is written only when a copy is given to
another list and its word has changed. The search runs one cycle ahead and is
registered as a one-hot hit. Copies held by operations in flight are never
given up, and an operation behind one that takes a copy of its list moves onto
that copy. A core reset, and so also the end of a BIST run, clears the copies. The atomic macro
takes 4 accesses for each switched entry, which is 50% when half of the
entries switch. The descriptor banks take at most 4 accesses per entry over
64 bank cycles.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The three clocks are asynchronous to each other in functional use. The clock
periods of each mode are listed below. Each mode sets ``scan_mode`` and
``scan_en`` by case analysis, and the constraints name each clock after its
port.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 24 10

   * - Mode
     - ``scan_mode``, ``scan_en``
     - ``clk``
     - ``apb_clk``
     - ``tck``
     - Use
   * - func
     - 0, 0
     - 952 ps
     - 10 ns
     - 20 ns
     - Operation
   * - shift
     - 1, 1
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 20 ns
     - Scan load and unload
   * - capture
     - 1, 0
     - 952 ps
     - 10 ns
     - 20 ns
     - At-speed capture
   * - mbist
     - 0, 0, BIST active
     - 952 ps
     - 10 ns
     - 20 ns
     - BIST run

Setup uncertainty is 3% of each period (28.6 ps for ``clk``) and hold
uncertainty is 10 ps. Derates are 5% on cells and nets, and 10% on the
macros, which have a typical view only. Figures that rest on the macro
timing are therefore estimates.

APB accesses cross into the core through a request and acknowledge handshake
with two-stage synchronizers, and the registers live in the core domain. The
start and status of the TAP's BIST register cross in the same way.

5.2 Resets
----------

The core and APB resets each drive a two-stage synchronizer in their domain.
Its two non-scan flip-flops assert at once with the pin and release on the
second clock edge after it. The TAP controller is reset directly by
``trst_n``, as IEEE 1149.1 provides. Apart from these, every flip-flop resets
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. The
asserted pin also forces the ready and valid outputs of its domain low at once,
so that no port accepts a transfer at the first edge of a reset. This gating is
the only combinational path from a pin to an output. In scan mode the
synchronizers are bypassed from their pins.

What each reset alone does and its minimum length are listed below, as defined
in the Interface Specification, section 8.1.

.. list-table::
   :header-rows: 1
   :widths: 12 38 28 22

   * - Reset
     - Clears
     - Forced while asserted
     - Minimum length
   * - ``rst_n``
     - Every descriptor and entry, the scheduling tables, the registers
       except the group table, the BIST controller
     - ``ing_ready``, every ``work_valid`` and ``cmd_ready`` low
     - 80 ``clk`` cycles (76.2 ns)
   * - ``apb_rst_n``
     - The APB slave and its half of the handshake
     - ``apb_pready``, ``apb_pslverr`` low, ``apb_prdata`` 0
     - 8 ``apb_clk`` cycles (80 ns)
   * - ``trst_n``
     - The TAP controller (Test-Logic-Reset, IDCODE selected) and the TAP's
       half of the BIST start handshake
     - ``tdo`` 0, ``tdo_en`` low
     - 4 ``tck`` cycles (80 ns)

The core logic itself is cleared at the first ``clk`` edge after the pin
falls, because the synchronizer asserts at once and every register resets
synchronously. The core reset is made longer for the TAP, which sees it
through a two-stage synchronizer on ``tck``. The TAP must hold that state for
at least one capture, so that its BIST register captures 0 and a START is
refused, which takes three ``tck`` cycles (60 ns). Eighty ``clk`` cycles are
76.2 ns and cover this with 16 ns to spare. The APB side needs no share of it.
The core half of the bridge is not reset, and the register block answers every
access with an error while it is in reset, which also ends an access that was
already waiting.

The APB slave is cleared at the first ``apb_clk`` edge of its reset. The
handshake is level coded, and a new request is raised only after the old
acknowledge has been seen low. An access in progress is abandoned, and the
core half drops its acknowledge two ``clk`` cycles after the request falls,
once its access has ended. The acknowledge then passes two ``apb_clk`` stages.
That is under four ``apb_clk`` cycles, and the minimum of 8 lets the handshake
be idle when the slave leaves reset, so that the first access after it is not
held back.

The TAP reset clears the start request at once. The core half drops its
acknowledge two ``clk`` cycles later, and the TAP sees that through two
``tck`` stages. Four ``tck`` cycles leave the start handshake idle at the
release, with TMS held high so that the controller stays in Test-Logic-Reset.
A BIST run in progress is not affected by the TAP reset.

The three resets can be asserted and released in any order. While the core is
in reset, every APB access ends with ``apb_pslverr`` = 1 and ``apb_prdata`` =
0, including an access that was already waiting for the core when the reset
was asserted. The TAP keeps working in its separate domain. Its BIST register
then captures 0, and a START shifted into it is ignored.

After the core reset is released the tables are built (section 4.2). During
that time ``STATUS.READY`` is 0, and ``ing_ready`` and every ``cmd_ready``
stay low. The registers can be accessed at once.

5.3 Clock gating
----------------

Register banks that load under an enable are clocked through integrated
clock gates (the kit's ICGx1). Synthesis infers each gate from the enable
that the bank already loads under, so the gate's enable is exactly the
condition under which the bank's multiplexer would have taken new data, and
the multiplexer is removed. A bank gets gates only when at least eight of its
bits share one enable. Synthesis splits a wider bank into groups of at most
eight flip-flops, so that every gate is a leaf of the clock tree, and layout
repair sizes each gate to its load. Registers without an enable (the SRAM
wrappers' pin registers, counters and pipeline stages that load in every
cycle) stay on the free-running clock. A bank that is reset ahead of its
enable loads under the enable or the reset, and its gate opens for either.
The core reset reaches such enables from ``rst_n`` through the scan bypass of
the reset synchronizer, and synthesis gates only timed enables, so its
constraints time ``rst_n`` and ``scan_mode`` from ``clk``. The layout and the
sign-off keep the reset's bound of one clock period. The synthesis of
release 1.1 gives 2,330 gates over 17,631 of the 25,111 registers. Another
1,164 bits share an enable in sets under eight bits, and 425 keep their
multiplexer because their enable is late or untimed.

The minimum width follows from the energy of one clock cycle at the typical
corner (0.7 V), taken from the kit's Liberty and given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Energy per cycle (fJ)
   * - Clock gate, load of its clock pin on the tree (2.19 fF)
     - 1.07
   * - Clock gate, internal, open or closed
     - 0.85 or 0.18
   * - Flip-flop (SDFHx1), internal at the clock pin
     - 0.9
   * - Flip-flop, load of its clock pin on the tree (0.48 fF)
     - 0.23

A gate on N flip-flops whose enable is high in a share d of the cycles saves
about N (1 - d) x 1.13 fJ and costs about 1.25 + 0.67 d fJ in each cycle. At
N = 8 it pays for every enable that is high in less than 80% of the cycles,
while at N = 4 it pays only below 63%. Eight bits therefore keep the gain
for busy enables as well, and they hold the number of gates, each of which is
a node of the tree and an enable path with its own setup and hold check, to
about 2,300.

Each SRAM macro is clocked through its own gate, instantiated in its wrapper
(``sch_clock_gate``). The gate's enable is the registered access enable that
drives the macro's ``ce_in`` pin, so the macro sees a clock edge exactly in
the cycles in which it is accessed, and in every cycle of a BIST run, which
holds the gate open. The macro keeps its read data while its clock is stopped,
as it does when it is clocked with ``ce_in`` low.

The test enable of every gate is joined to ``scan_en`` when the scan
flip-flops are inserted. Shift therefore clocks every flip-flop, and capture
runs through the gates under their functional enables. The tree is built
through the gates, and each macro gate takes the place of the clock buffer
that stood at the macro's clock pin, on the parent of a leaf that clocks the
flip-flops beside it.

6 Floorplan
===========

6.1 Outline
-----------

The core is a rectangle of 1.3:1 (width to height) at 66% utilization.
Utilization counts standard cells (taps included, fill and decap excluded)
and macros over the core area, on the routed layout. The macro area is
derived below from the macro sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 17
     - 11,938
   * - ``fakeram7_2048x39``
     - 20.33 x 166.60
     - 2
     - 6,774
   * - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 5
     - 1,875
   * - Total
     -
     - 24
     - 20,587

The cell area after scan insertion, clock tree and repair is estimated at
11,000 to 15,000 um2. The core area is the sum of cells and macros over 0.66,
and the height is the square root of that area over 1.3. The outlines at both
ends of the estimate, and that of the netlist at 32 entries, are derived
below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cell area (um2)
     - Core area (um2)
     - Height (um)
     - Width (um)
     - Height less bands (um)
   * - 11,000
     - 31,587 / 0.66 = 47,860
     - 191.9
     - 249.4
     - 175.9
   * - 15,000
     - 35,587 / 0.66 = 53,920
     - 203.7
     - 264.8
     - 187.7
   * - 17,315 (netlist at 32 entries)
     - 37,902 / 0.66 = 57,427
     - 210.2
     - 273.2
     - 194.2

The outline follows the latest netlist until RTL freeze and is fixed from
then on. Until then the floorplan script takes the synthesized cell area, adds
the growth of each flip-flop to its scan twin and 12% for the clock tree and
repair, and derives the outline as above, snapped to the row and site grid.
The netlist at 32 entries has 13,821 um2 of synthesized cells, and its scan
flip-flops add 1,638 um2. With the 12% this gives 17,315 um2, above the
estimate. The die adds a margin of 1.08 um on each side of the core.

6.2 Macro arrangement
---------------------

The placement follows the data flow, from ingress at the west to the ports on
the long edges. Every macro has its pins on its west edge (M4), and every
macro is placed unmirrored (R0), so each macro column has a pin channel of
7 um on its west side. The channel carries the pin routing and the hold
buffers that every SRAM input needs at each corner, about five for each input.
Macros stacked in one column are spread over the height between the port
bands, at least 2.16 um and at most 8 um apart, so that horizontal wires can
pass between them below M5. Each macro's origin lies on the 0.048 um track
grid of M4, where every macro pin is, so that the router can reach each pin.

- The sixteen descriptor banks form four columns of four, the first flush with
  the east edge.
- The two link macros stand upright west of the descriptor array.
- The four head and tail banks form one column west of the link macros, and
  the atomic-queue macro stands alone in the next column.
- The group table stands at the west, one pin channel from the west edge,
  level with the ingress pins and beside the replicator.
- The in-flight table is placed in the centre, between the group table and the
  east array, as one compact region. The tag-switch engine and the list
  manager sit on its east side, next to their macros. Ingress, APB, TAP and
  scan logic sit at the west edge.
- Bands of 8 um along the north and south edges hold the port logic in port
  order, and no macro enters them.

The floorplan script finds each macro by its master and instance name, and
stops with an error when a column does not fit between the bands or when the
east array leaves less than four pin channels (28 um) for the core logic.

6.3 Fit check
-------------

The core height less both bands must hold the tallest macro column with its
gaps, and the width must hold every macro column with its channel and leave
the centre for the core logic. The check at both outlines is shown below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - 11,000 um2 of cells
     - 15,000 um2 of cells
     - 17,315 um2 of cells
   * - Height less bands (um)
     - 175.9
     - 187.7
     - 194.2
   * - Descriptor or head and tail column, 4 x 42.0 um and three gaps of
       2.16 um at the least, 174.5 um, spare
     - 1.4
     - 13.2
     - 19.7
   * - Link macro, 166.6 um, spare
     - 9.3
     - 21.1
     - 27.6
   * - Macro columns with channels (um): descriptors 4 x 23.72,
       link 2 x 27.33, head and tail 15.93, atomic 15.93, group table 23.72
     - 205.1
     - 205.1
     - 205.1
   * - Width left for the core logic in the centre (um)
     - 44.3
     - 59.7
     - 68.1

The smallest outline leaves 1.4 um of height, so the cell area must not fall
much below 11,000 um2 without a change to the arrangement. The netlist at 32
entries fits with 19.3 um to spare, and the floorplan script reports 67.8 um
between the group table and the east array. Port bands of
12 um would not fit at that size, since 191.9 - 24 = 167.9 um is less than the
168 um of four banks alone. The check is repeated on each new outline, and the
floorplan check in CI holds every placed layout to the bands, keep-outs, macro
fit, pin sides and utilization.

6.4 Pins
--------

Ports 0 to 7 are placed on the north edge and ports 8 to 15 on the south edge,
on M5, each in port order from west to east. Each port has an equal slice of
the edge, about 31 um at the smallest outline, for its 124 pins. The west
edge carries, from south to north between the bands, the scan pins, ingress,
``clk`` and ``rst_n``, APB and the TAP, on M4. Signals use M1 to M7, with M1
inside the cells and the router on M2 to M7. M8 and M9 carry the power grid.

7 Power
=======

7.1 Grid
--------

The grid is listed below by layer. Each strap layer carries VDD and VSS in
pairs at the pitch given.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - Rails along the rows
   * - M5
     - 0.12
     - 5.4
     - Straps over rows and macros, joined to the macro pins on M4
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.544
     - 10.8
     - Straps
   * - M8, M9
     - 2.0
     - 6.4
     - Mesh, fed from the bumps on M9

Supply enters from bumps on a 50 um pitch over the block, with VDD and VSS
alternating as on a checkerboard, 15 of each. A strap of each net passes
within 3.2 um of every bump site in both directions. The sites are listed in
the TARTU-SCH Constraints, section 6. The vias between M6 and M7 and between M8 and M9
are given a cut pitch, because the default via arrays break the spacing rules
of the kit.

7.2 IR budget
-------------

Static IR drop must be at most 3% per rail at 1.25 times the peak power. Peak
power is the greater of the parallel BIST run and the sustained workload with
replication and switches. Drop scales with power, and the limit is held as
2.4% (3% over 1.25) at the power of each case. At 0.63 V that is 15.1 mV per
rail. A project script reports the drop of both cases and the greater.

Macro power for IR is 1.0 mW for each 256-word macro and 2.0 mW for each
2048x39 macro at one access per cycle, taken in proportion to the access
rate. In the BIST run each macro is accessed in every cycle, and the macros
draw 22 x 1.0 + 2 x 2.0 = 26 mW.

The workload's macro power follows from the access budget (section 4.3) at one
entry every four cycles. The table below bounds it with an entry that is
switched once and finds the free-slot buffer empty or full, which is more than
the workload's mean.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Macros
     - Accesses per entry
     - Accesses per cycle
     - Power (mW)
   * - Link memory (2)
     - 7
     - 1.75
     - 3.50
   * - Head and tail banks (4)
     - 4
     - 1.00
     - 1.00
   * - Atomic queues (1)
     - 4
     - 1.00
     - 1.00
   * - Descriptor banks (16)
     - 4
     - 1.00
     - 1.00
   * - Group table (1)
     - 1 per multicast, at most one per 8 cycles
     - 0.13
     - 0.13
   * - Total
     -
     -
     - 6.6

The workload's macro power is therefore at most 6.6 mW, against 26 mW for
BIST. The sign-off configuration applies the full macro load of 26 mW in both
cases, which bounds the workload case from above. The logic power of each case comes from its activity in the testbench
(the workload run and the BIST run). Which case sets the peak is decided by
the power analysis and is not assumed here.

7.3 Power by part
-----------------

The sign-off power check runs the workload on the final netlist at the
typical corner. Its figure splits by cell as listed below, for release 1.0
(run 26, no clock gate) and release 1.1 (run 37, the gated layout with the
repairs). The
macro rows are estimates, because the macros' views are the kit's stand-ins.
The Liberty power of a macro is all clock-pin energy, so gating a macro's
clock removes it in every idle cycle. The load that the sign-off configuration
adds for each macro (section 7.2) does not depend on activity and is the same
in both.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Cells in 1.1
   * - Macros, Liberty power
     - 70.97
     - 7.36
     - 24
   * - Macros, load added by the configuration
     - 26.00
     - 26.00
     - 24
   * - Flip-flops and latches
     - 31.94
     - 14.16
     - 26,319
   * - Clock gates
     - 0
     - 2.08
     - 2,462
   * - Clock tree buffers and inverters
     - 12.33
     - 9.33
     - 711
   * - Other buffers and inverters
     - 6.40
     - 6.20
     - 43,596
   * - Other logic
     - 2.24
     - 2.27
     - 48,819
   * - Standard cells
     - 52.91
     - 34.05
     - 121,907
   * - Total
     - 149.87
     - 67.40
     -

The standard cells must draw at most 35.0 mW on the workload, one third
below release 1.0. The registers that stay on the free clock bound what
gating can reach. The descriptor banks' pin registers (2,312 flip-flops, 2.98
mW) load in every cycle with no enable, as do the list manager's pipeline
registers, and banks of fewer than eight bits keep their multiplexer. The
table comes from ``make power_breakdown`` on the sign-off's power report.

8 Test
======

8.1 Scan
--------

Every flip-flop except those of the TAP and the reset synchronizers is a scan
flip-flop (SDFH, which has only a QN output). There are 32 chains, stitched by
placement after the first global placement, whose lengths differ by at most
one flip-flop. That keeps the longest chain within 5% of the shortest. Along
each chain the flip-flops behind one clock gate follow one another, so that
few shift paths cross from a free flip-flop into a gated one, where the
gate's delay shows as skew. The layout of run 36 has 26,203 scan flip-flops
in chains of 818 and 819, with 5 lockup latches. The first stages of the data
synchronizers are kept off the chain ends. A DLLx1 lockup latch is placed wherever a chain passes
from one clock to another. ``scan_en`` drives the test enable of every
clock gate (section 5.3), so that shift clocks every flip-flop, and gets a
buffer tree. Shift runs at 100 MHz with ``clk``
and ``apb_clk`` in phase. A shift simulation through every chain
checks the stitching on the final netlist.

8.2 Memory BIST
---------------

The March C- BIST tests all 24 macros in parallel, with one sequencer for the
256-word macros and one for the 2048-word macros. March C- makes 10 accesses
per word. The 2048-word macros take 2,048 x 10 = 20,480 cycles and the
256-word macros 2,560 cycles. Setup and the read pipeline have the remaining
520 cycles of the 21,000-cycle budget. Each collar compares the read data and
keeps a fail flag.

A run is started and read through the TAP's BIST register. It holds the
scheduling logic in reset with every ready and valid output low, and its
end releases that reset, which clears the tables and empties the free lists
again.
The group table holds zeros after a run and must be written again. The
testbench proves detection with a plusarg that forces one bit of one macro
model wrong. The final netlist simulation must show 24 passes and then that
one failure.

9 Timing risks
==============

Three paths set the microarchitecture. The RTL meets them as written, before
the layout is tuned.

The tag search drives a 32-bit key to every in-flight entry over a dense
region. At the planned 128 entries this path set the clock, and at 32 entries
it carries a quarter of that load. The table is placed as one compact region,
and the key is registered beside it. Every entry compares in the next cycle,
and the result is registered at the end of that cycle. The compare and the
reductions use the faster threshold voltages where they must. One key register
serves both the grant test of the tag-switch engine and the dispatcher's check
for an undelivered ATOMIC arrival, which take turns in alternate cycles when
both ask. The entry selects (delivery, grant test and deferred switch) are
priority encoders over the table with a registered result. The delivery
select sees only the oldest pending word of each port, kept in a chain
through the entries, and passes over a word that was chosen and not taken
until no other word is left.

The switch path runs through the head and tail banks and the link macros,
which are 167 um tall. Every macro is read and written from registers placed
at its pins, with no logic between a read and the next register. The switch
path has first claim on each macro's next free cycle. An uncontended switch
of an entry at its list head therefore reaches its waiter queue within 8
cycles of the command at the pins, counted from the worst phase of the
frame.

The descriptor read feeds ports on both long edges. Delivery has a register
stage between the bank mux and the port bands. Every valid and ready interface
is registered on both sides of the pins, and no combinational path crosses the
block edge other than the reset gating of section 5.2.

10 Throughput and latency
=========================

10.1 Latency and hold time
--------------------------

Port hold time runs from the work transfer at the pins to the COMPLETE
transfer at the pins, and a switch's wait for its grant is part of it. The
block's own latency L per entry is the time that an entry holds its in-flight
entry outside the hold time. It runs from dispatch to the work transfer (the
descriptor read, the delivery register and the port skid buffer, and for an
ATOMIC arrival its wait for the grant), plus the time from the COMPLETE
transfer to the release of the entry.

At one dequeue every four cycles, each entry holds its in-flight entry for the
hold time H plus L. The table must hold (H + L) / 4 entries on average, so the
rate is sustained only while H + L stays under 4 ``N_INFLIGHT``. The workload
keeps H between 3.5 and 3.8 ``N_INFLIGHT``, which leaves L between 0.2 and
0.5 ``N_INFLIGHT``. The bound at the chosen and at the planned size is derived
below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``N_INFLIGHT``
     - 4 ``N_INFLIGHT``
     - H, 3.5 to 3.8 ``N_INFLIGHT``
     - L at H = 3.8 ``N_INFLIGHT``
     - L at H = 3.5 ``N_INFLIGHT``
   * - 32 (chosen)
     - 128
     - 112.0 to 121.6
     - under 6.4
     - under 16.0
   * - 128 (planned)
     - 512
     - 448.0 to 486.4
     - under 25.6
     - under 64.0

At 32 entries the bound is tight. The delivery register, the port skid buffer
and the command register alone take several cycles, so one dequeue every four
cycles can be held only in the lower part of the window. The workload runs at
H = 3.55 ``N_INFLIGHT`` (113.6 cycles), where L must stay under 14.4 cycles.
The run measures the mean L by Little's law, from the mean in-flight count
read from ``STATUS``, the dequeue interval and the mean hold time, and prints
it beside the figure ``hold_ratio``.

10.2 Workload
-------------

The sustained workload of the testbench measures the throughput and gives the
activity for power. Ingress offers a descriptor in every cycle, and every port
takes every group with a limit of 15. The mix that the testbench implements is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Multicast share
     - 6% of ingress descriptors, to 12 groups of 2 to 16 member ports drawn
       at random, a mean of 9 replicas each
   * - Tag types
     - 88% ORDERED, 10% UNTAGGED, 2% ATOMIC
   * - Tag spread
     - Half of the descriptors take one of 64 hot tags, the rest a random tag
   * - Switches
     - Half of the entries switch once, to one of 32 atomic tags
   * - Hold time
     - Held to a target of 3.55 ``N_INFLIGHT`` cycles with a spread of 10%
   * - Window
     - 8,000 cycles, after 2,500 cycles of warm-up

An enqueue is a unicast descriptor or a replica, and a dequeue is the first
delivery of an entry (for an ATOMIC arrival, its grant). A switch grant is not
a dequeue. The run also reads ``LINK_QUEUE_MAX``, the deepest link request
queue. Directed runs add a stream of one group on slots of one link macro,
eight hot tags at the workload's hold time, and a burst of ATOMIC arrivals of
one tag beside ordered work.

11 Targets
==========

The targets and the runs that measure them are listed below. The figures of
the testbench are reported with the prefix ``bench_``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - One enqueue and one dequeue every four cycles
     - Workload figures ``enqueue_cycles`` and ``dequeue_cycles`` (at most
       4.0), ``hold_ratio`` (3.5 to 3.8)
   * - Hold time plus L under 4 ``N_INFLIGHT``
     - Workload figure ``hold_ratio`` and the printed latency L
   * - BIST within 21,000 cycles
     - BIST figure ``bist_cycles``
   * - BIST 24 of 24 macros pass, forced fault detected
     - Testbench on the final netlist
   * - Setup and hold met in all four modes, SS and FF
     - Sign-off, with extracted parasitics and 5% OCV
   * - SLVT at most 35% of cells
     - Project script on the final netlist
   * - Hold buffers under 7% of cell area
     - Project script on the final netlist
   * - Longest scan chain within 5% of the shortest
     - Project script on the chain descriptions
   * - Utilization 66%, bands, keep-outs, pin sides, macro orientation
     - Floorplan check in CI
   * - Static IR at most 3% per rail at 1.25 times peak power
     - Sign-off at 2.4% of each case's power, and a project script

==========================================
TARTU-SCH Interface Specification
==========================================

1 Design
========

TARTU-SCH accepts 64-bit work descriptors from the packet parser, holds up
to 4,096 of them, and hands them to 16 core-cluster ports. Work of one tag is
kept in order, an entry can switch to an atomic tag that at most one entry
holds at a time, and a multicast descriptor is replicated to the ports of its
group. This document states what is seen at the pins and registers, fully
enough to verify the block from them. All cycle counts are core clock
(``clk``) cycles unless stated otherwise. Field values are given in
hexadecimal with a ``0x`` prefix.

2 Pins
======

The pins are listed below. Every valid/ready interface transfers a word on
each rising edge of its clock at which both valid and ready are high. Valid,
once raised, and the data with it, must be held by the sender until the
transfer.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - own
     - Core clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ing_valid``, ``ing_ready``, ``ing_data``
     - in, out, in
     - 1, 1, 80
     - ``clk``
     - Ingress (section 3)
   * - ``portN_work_valid``, ``portN_work_ready``, ``portN_work_data``
     - out, in, out
     - 1, 1, 72
     - ``clk``
     - Work output of port N, N = 0 to 15 (section 4)
   * - ``portN_cmd_valid``, ``portN_cmd_ready``, ``portN_cmd_data``
     - in, out, in
     - 1, 1, 48
     - ``clk``
     - Command input of port N (section 5)
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - own, async
     - APB clock (100 MHz) and reset, active low
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - ``apb_clk``
     - APB request (section 7)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_clk``
     - APB response
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - in, in, in, in, out, out
     - 1 each
     - ``tck``
     - IEEE 1149.1 TAP, 50 MHz (section 9). ``tdo_en`` enables the chip's
       TDO pad
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``clk``
     - Test mode and scan shift enable (section 10)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - ``clk``, ``apb_clk``
     - Scan chain inputs and outputs

3 Ingress
=========

3.1 Word format
---------------

The ingress word is laid out as follows. The descriptor (bits 63:0) has the
same layout wherever it appears.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 79:72
     - ``parity``
     - Bit 72+i is the even parity of descriptor byte i (bits 8i+7:8i), so
       that each byte with its parity bit holds an even number of ones
   * - 71:64
     - ``mcast_group``
     - 0 for a unicast descriptor, else the multicast group (index into the
       group table)
   * - 63:32
     - ``tag``
     - 32-bit tag
   * - 31:30
     - ``tag_type``
     - 0 ORDERED, 1 ATOMIC, 2 UNTAGGED; 3 is a format error, and so is
       ATOMIC in a multicast word
   * - 29:26
     - ``group``
     - Dispatch group, 0 to 15 (unicast only)
   * - 25:0
     - ``buffer``
     - Buffer handle, carried unchanged

3.2 Acceptance
--------------

``ing_ready`` is low while the core is in reset, while it initializes after
a reset or a BIST run (``STATUS.READY`` = 0), while no slot is free, and while
a multicast descriptor is being replicated. A word that fails its parity is
accepted and dropped, and ``ERROR_PARITY`` counts it. A word whose tag type is
3, or a multicast word (``mcast_group`` not 0) whose tag type is ATOMIC, is
accepted and dropped, and ``ERROR_FORMAT`` counts it. Replicas share one
place in their list, so they cannot each hold back as ATOMIC arrivals do. A parity failure
is counted as parity only. Every other accepted unicast word is an enqueue.
A multicast word counts only its replicas.

A unicast descriptor joins the dispatch queue of its group. Each group queue
is first in, first out.

A multicast descriptor reads its group table word (section 7.3). A word with
no member port drops the descriptor, and ``ERROR_EMPTY_GROUP`` counts it.
Otherwise one replica is made for each member port and delivered on that port
alone. Each replica is its own entry with its own handle and is counted as an
enqueue. Replicas are issued one every four cycles at most. Ingress accepts
no further word until the last replica of the descriptor has been issued.

Before its replicas are issued, a multicast descriptor waits until every
member port has room under its ``PORT_CONFIG.LIMIT`` (section 4.3) and enough
slots are free for all members. Each replica takes an in-flight entry as it is
issued. Ingress is held while it waits, so a member port whose limit is 0
holds ingress until the limit is raised or the group table word is changed.

4 Work output
=============

4.1 Word format
---------------

The work output word carries either a delivery, which hands a new entry to
the port, or a grant, which answers an earlier SWITCH of an entry that the
port holds.

.. list-table::
   :header-rows: 1

   * - Bits
     - Delivery
     - Grant
   * - 71:64
     - Handle of the new entry
     - Handle of the switched entry
   * - 63:32
     - Tag, as received
     - The atomic tag granted
   * - 31:30
     - Tag type as received (0, 1 or 2)
     - 3
   * - 29:26
     - Group as received; for a replica, the copy index of the port's table
       field in bits 28:26 and 0 in bit 29
     - 0
   * - 25:0
     - Buffer handle as received
     - 0

4.2 Deliveries
--------------

A unicast entry is delivered on one port whose ``PORT_CONFIG.GROUP_MASK`` has
the entry's group bit set. Which of those ports is chosen is free. An entry
that arrived as ATOMIC is delivered only once it holds its tag (section 6.3);
its delivery carries tag type 1 and is its grant. Every enqueue is delivered
exactly once.

A handle names an in-flight entry from its delivery until the COMPLETE that
frees it. It is then free for reuse by a later delivery. Handles are below
``N_INFLIGHT`` (32).

4.3 Outstanding limit
---------------------

Each port has a limit, ``PORT_CONFIG.LIMIT``, on the entries that it holds.
An entry counts against the limit from its dispatch to that port, which can
be before its delivery (an ATOMIC arrival, or a replica whose room is
reserved), until its COMPLETE. No entry is dispatched to a port whose count
is at its limit. A limit of 0 stops dispatch to the port, apart from an entry
chosen for the port before the write (section 6.4).

The port must accept every work transfer within a bounded time, whatever
state its entries are in. In particular it must not hold ``work_ready`` low
until a grant arrives or until it has completed an entry, because every word
that can arrive belongs to an entry already counted against its limit.

5 Commands
==========

5.1 Word format
---------------

The command word is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - ``check``
     - Bit 44+i is the even parity of bits 11i+10:11i
   * - 43:12
     - ``tag``
     - New atomic tag (SWITCH)
   * - 11:10
     - ``tag_type``
     - Must be 1 (ATOMIC) for SWITCH
   * - 9:2
     - ``handle``
     - Entry that the command acts on
   * - 1:0
     - ``opcode``
     - 1 SWITCH, 2 COMPLETE; 0 and 3 are errors

5.2 Checks
----------

Every command is accepted (``cmd_ready`` high) unless the core is in reset or
initializing, or earlier commands of the port are still queued. A command is
then checked in the order of the table below, and the first failed check
drops it and counts it in the register named. A dropped command changes no
entry. A command transferred in the same cycle as a word of its entry counts
as sent before that word.

.. list-table::
   :header-rows: 1

   * - Check
     - Counted in
   * - Check bits wrong
     - ``ERROR_COMMAND``
   * - Opcode 0 or 3, or SWITCH with a tag type other than 1
     - ``ERROR_COMMAND``
   * - Handle not held by this port (never delivered, completed, at or above
       ``N_INFLIGHT``, or held by another port)
     - ``ERROR_HANDLE``
   * - SWITCH or COMPLETE while an earlier SWITCH of the entry waits for its
       grant
     - ``ERROR_STATE``

5.3 COMPLETE
------------

COMPLETE ends an entry. Its handle is freed, and the entry stops counting
against the port's limit, within 12 cycles of the transfer. The handle is then
free for reuse by a later delivery. If the entry held an atomic tag,
the tag is released.

5.4 SWITCH
----------

SWITCH asks that the entry hold the atomic tag given. The entry first waits
until it reaches the head of its ordered list (section 6.1), then joins the
queue of waiters for the new tag. If it held an atomic tag, that tag is
released when it joins the new queue. The grant (section 4.1) is given when
the entry is the oldest waiter on the tag and no entry holds it. The entry
then holds the tag until its next SWITCH or its COMPLETE.

An entry that has no place in an ordered list counts as already at its head.
This holds for an UNTAGGED entry, an entry that has switched before, and an
entry that arrived as ATOMIC.

Commands of one port take effect in their transfer order. Commands of
different ports accepted in the same cycle take effect in a free order.

6 Scheduling rules
==================

6.1 Ordered lists
-----------------

An ORDERED or ATOMIC entry joins an ordered list when it is dispatched, and an
UNTAGGED entry joins none. Entries with equal tags share a list. Entries with
different tags can share one as well, which adds order but never removes it.
A tag T joins list ``L(T) = T[9:0] ^ T[19:10] ^ T[29:20] ^ T[31:30]`` (the
last term zero-extended), where ``^`` is the bitwise exclusive or.
Within one list:

- two unicast entries of one tag and one group are in arrival order;
- two multicast descriptors of one tag are in arrival order, and every
  replica of a descriptor has its parent's place in the list;
- a unicast entry and a multicast descriptor of one tag are in a free order.

An entry leaves its list at its COMPLETE or when its SWITCH joins a waiter
queue. A multicast place leaves the list when every one of its replicas has
left. An entry reaches the head of its list when every place ahead of it has
left.

The rule seen at the pins is this. If entry A is ahead of entry B in their
list, B is not granted until A has been completed or switched at the pins.
An ATOMIC arrival counts as switched from its dispatch, because its implicit
switch leaves the list without a command at the pins. Two ATOMIC arrivals of
different tags in one list are therefore granted in a free order.

6.2 Atomic tags
---------------

At most one entry holds an atomic tag at any time. An entry holds tag T from
the grant that names T (or the delivery of an ATOMIC arrival with tag T) until
its next SWITCH or COMPLETE. A second entry is granted T only after the holder
has transferred that command. An entry is granted when its grant word is first
presented. Grants of one tag follow the order in which the waiters joined the
tag's queue, so two entries of one list that switch to one tag are granted in
list order. Waiters on tag T join waiter queue
``Q(T) = T[7:0] ^ T[15:8] ^ T[23:16] ^ T[31:24]``, and each queue is granted
from its head only.

6.3 ATOMIC arrivals
-------------------

An entry that arrives as ATOMIC with tag T is dispatched as an ORDERED entry
with an implicit SWITCH to T. It is delivered, with tag type 1, when it is
granted T. While one ATOMIC arrival of tag T waits for its delivery, a
second ATOMIC descriptor of T stays at the head of its group queue, and other
groups are served. Undelivered ATOMIC arrivals of one hot tag therefore hold
at most one in-flight entry.

6.4 Where requests meet
-----------------------

The table below gives the outcome wherever two requests can meet on one tag,
entry or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SWITCH to tag T from several ports at once
     - Each joins the queue of T. The order among commands accepted in the
       same cycle is free. Grants then follow queue order.
   * - SWITCH and COMPLETE of one entry
     - A COMPLETE sent while the SWITCH waits for its grant is dropped
       (``ERROR_STATE``) and the grant still comes.
   * - COMPLETE of the holder of T and SWITCH of another entry to T
     - The new waiter is granted once the holder's COMPLETE has been
       transferred and no older waiter on T remains.
   * - Multicast and unicast of one tag
     - Their order is free (section 6.1).
   * - Two waiters on tags that share a waiter queue
     - Grants are made in queue order, so a waiter can wait behind one for
       another tag. Each grant word then waits behind the older words of its
       port, so grants to different ports can be presented out of queue
       order.
   * - APB write of ``PORT_CONFIG`` and dispatch
     - A dispatch decided before the write's response uses the old value,
       even if the entry leaves later. This happens when the entry waits for
       room on its chosen port and its group has no port with room under the
       new value. Every dispatch decided after the response uses the new
       value.
   * - APB write of a group table word and a multicast of that group
     - The descriptor is replicated by the whole old word or the whole new
       word, never by a mix. A descriptor still waiting for port room when
       the write takes effect is replicated by the new word.
   * - APB read of a counter that is counting
     - The value of one cycle during the access.

7 Registers
===========

7.1 Access
----------

The registers sit in the core clock domain behind a 32-bit APB slave in the
APB domain. An access takes several APB cycles (``apb_pready`` is low until
the core has answered). An access to an address not listed below, or any
access while the core is in reset, ends with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0. Writes to read-only registers are ignored without an
error. Addresses are byte addresses, and bits 1:0 are ignored.

7.2 Register map
----------------

The registers are listed below. Counters are cleared by the core reset. Bits
not listed read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5C4D0100
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 READY (initialization done), bit 1 BIST_ACTIVE, bits 15:8
       in-flight entries in use
   * - 0x008
     - ``FREE_SLOTS``
     - RO
     - 4096
     - Free descriptor slots, bits 12:0
   * - 0x010
     - ``ENQUEUE_COUNT``
     - RO
     - 0
     - Enqueues, 32 bits, wrapping
   * - 0x014
     - ``DEQUEUE_COUNT``
     - RO
     - 0
     - First deliveries, 32 bits, wrapping. A delivery is counted when the
       block commits the word to its port, which can be before the word is
       presented
   * - 0x020
     - ``ERROR_PARITY``
     - RW
     - 0
     - Bits 15:0, saturating; a write clears it
   * - 0x024
     - ``ERROR_FORMAT``
     - RW
     - 0
     - As above
   * - 0x028
     - ``ERROR_EMPTY_GROUP``
     - RW
     - 0
     - As above
   * - 0x02C
     - ``ERROR_COMMAND``
     - RW
     - 0
     - As above
   * - 0x030
     - ``ERROR_HANDLE``
     - RW
     - 0
     - As above
   * - 0x034
     - ``ERROR_STATE``
     - RW
     - 0
     - As above
   * - 0x040 + 4N
     - ``PORT_CONFIG`` N
     - RW
     - 0x0008FFFF
     - Bits 15:0 GROUP_MASK, bits 19:16 LIMIT, for port N = 0 to 15
   * - 0x080
     - ``LINK_QUEUE_MAX``
     - RW
     - 0
     - Deepest link-memory request queue seen, bits 7:0; a write clears it
   * - 0x084
     - ``BIST_CYCLES``
     - RO
     - 0
     - Core cycles of the last BIST run, bits 15:0
   * - 0x800 + 8G
     - ``GROUP_TABLE`` G, low
     - RW
     - none
     - Bits 31:0 of group table word G = 0 to 255
   * - 0x804 + 8G
     - ``GROUP_TABLE`` G, high
     - RW
     - none
     - Bits 63:32 of group table word G

7.3 Group table
---------------

Group table word G holds sixteen 4-bit fields. Field P (bits 4P+3:4P) belongs
to port P: bit 4P+3 makes the port a member, and bits 4P+2:4P are the copy
index delivered with its replica. Word 0 is never used for replication.

The table is an SRAM written only whole. A write of the low half is held in a
staging register, and the write of the high half writes the whole word from
both halves. The core reset clears the staging register to 0, so a write of
the high half with no write of a low half since the reset stores 0 in bits
31:0. A read of the low half reads the whole word and stages its high
half, which the next read of the high half of the same word returns. The
write stage and the read stage are separate registers, so table writes and
high-half reads of other words leave the staged half in place until the next
read of a low half. The table's content is
kept through the core reset and lost by a BIST run, and it is undefined after
power-up, so software writes every word that a multicast group uses before
traffic starts. A table access during a BIST run ends with
``apb_pslverr`` = 1.

8 Resets
========

8.1 Each reset alone
--------------------

Each reset pin is asynchronous to every clock. Its assertion takes effect at
once at the outputs named below. The release of ``rst_n`` and ``apb_rst_n``
takes effect two cycles of their clock after the pin rises, through a
synchronizer in their own domain. ``trst_n`` resets the TAP controller
directly, as IEEE 1149.1 allows, and ``tms`` must be held high while it
rises. An APB access may start in any cycle after ``apb_rst_n`` rises, and it
completes once the release has taken effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Outputs while asserted
     - Minimum length
   * - ``rst_n``
     - Every descriptor and entry, the scheduling tables, all registers of
       section 7.2 but the group table, and the BIST controller
     - ``ing_ready``, every ``portN_work_valid`` and ``portN_cmd_ready`` low
     - 80 ``clk`` cycles
   * - ``apb_rst_n``
     - The APB slave. An access in progress is abandoned, and a write in it
       may or may not take effect.
     - ``apb_pready``, ``apb_pslverr`` low, ``apb_prdata`` 0
     - 8 ``apb_clk`` cycles
   * - ``trst_n``
     - The TAP controller (Test-Logic-Reset, IR = IDCODE). A BIST run
       continues, but a TAP reset in the three ``clk`` cycles after the
       ``tck`` edge that leaves Update-DR may cancel the run that it starts.
     - ``tdo`` 0, ``tdo_en`` low
     - 4 ``tck`` cycles

The minimum lengths hold at the rated frequencies of section 2. Each clock may
run below its rated frequency. Each reset must then last its minimum length
plus three cycles of each other clock.

8.2 After a core reset
----------------------

After the core reset is released the block builds its tables. During that
time ``STATUS.READY`` is 0, and ``ing_ready`` and every ``cmd_ready`` stay
low. Initialization ends within 2,200 cycles. The registers can be accessed as
soon as the reset is released.

8.3 The core in reset, seen from APB and the TAP
------------------------------------------------

While the core is in reset an APB access ends with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 (section 7.1). An access already waiting for the core when
the core reset is asserted ends the same way. The TAP works as usual. Its BIST
register then captures 0, and a START written into it is ignored.

9 TAP and BIST
==============

9.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0b0001. The instructions are listed below. Any other code selects BYPASS.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is
high in Shift-IR and Shift-DR and low in every other state and while
``trst_n`` is low, so the TDO pad drives only while data is shifted. ``tdo``
is 0 whenever ``tdo_en`` is low.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x15C4D001 (version 1, part 0x5C4D, manufacturer field 0),
       a constant of the block
   * - 0b1000
     - BIST
     - 26 bits (section 9.2)
   * - 0b1111
     - BYPASS
     - 1 bit

9.2 BIST register
-----------------

Capture-DR loads bit 0 DONE, bit 1 BUSY and bits 25:2 the fail flags of the
24 macros. Update-DR with bit 0 set starts a run, unless one is busy. Bits
shift out from bit 0. A run clears DONE and the fail flags as it starts. The
macros are numbered as follows: 0 to 15 descriptor banks, 16 and 17 link
memories, 18 to 21 ordered-list head and tail banks, 22 atomic queues, 23
group table.

9.3 BIST run
------------

A run tests all 24 macros in parallel with March C- on a solid background
and ends within 21,000 cycles. During the run the scheduling logic is held
in reset: ``ing_ready`` and every ``cmd_ready`` and ``work_valid`` are low,
and ``STATUS.BIST_ACTIVE`` is 1. The registers of section 7.2 keep their
values, and ``STATUS.READY`` is 0 from the start of a run until the
initialization after it has ended. At the end the scheduling logic
initializes as after a core reset (section 8.2), and DONE is set with the
fail flags. The group table holds zeros after a run and must be written again
before multicast is used.
``BIST_CYCLES`` gives the run's length.

10 Scan
=======

``scan_mode`` = 1 selects test mode, in which the reset synchronizers are
bypassed from their pins. ``scan_en`` = 1 holds every clock gate open and
shifts the 32 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains cross from ``clk``
to ``apb_clk`` registers through lockup latches. In functional mode
``scan_mode`` and ``scan_en`` must be 0, and ``scan_out`` has no meaning.

11 Performance
==============

The block sustains one enqueue and one first delivery every four cycles while
ingress offers a descriptor in every cycle, every port accepts its transfers
at once, and the mean port hold time (work transfer to COMPLETE transfer)
stays under 4 ``N_INFLIGHT`` less the block's own latency per entry, which
the TARTU-SCH Specification states.
A SWITCH of an entry that heads its list, and whose waiter queue is empty,
joins the waiter queue within 8 cycles of the command transfer when no other
command or list operation is in the list engine. Under contention no bound is
given, since the engine takes removals of finished list nodes ahead of
commands, and a command waits behind older commands of other ports. When the
block is otherwise idle and no entry holds the new tag, the grant is on the
work output within 14 cycles of the command transfer.

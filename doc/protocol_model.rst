==========================================
TARTU-SCH Protocol Models
==========================================

1 Design
========

The ordering and atomic-tag protocol of the scheduler is checked by two
Murphi models with the Rumur model checker. The message-level model
(``model/murphi/sch_message.m``) covers the whole protocol as ports and
ingress see it, and the pipeline model (``model/murphi/sch_switch_pipeline.m``)
covers the tag-switch path cycle by cycle with its tables. Both run at the
smallest size at which requests collide on one tag, one list and one waiter
queue. ``make model`` runs them outside CI through ``model/murphi/run.sh``.

Both models check the same four properties, listed below.

.. list-table::
   :header-rows: 1

   * - Property
     - Statement checked
   * - Ownership
     - At most one entry holds an atomic tag. At the pins a tag is held from
       its grant (or the delivery of an ATOMIC arrival) until the holder's
       next command is transferred.
   * - Data
     - Every enqueue is delivered exactly once to each member, and the list
       and queue words always describe the entries that are in them.
   * - Order
     - If A is ahead of B in one list, B is not granted before A has been
       completed or switched at the pins. Grants of one tag follow
       switch-in order.
   * - Deadlock
     - From every reachable state all work can drain while ports complete,
       and no state has no move at all.

Deadlock freedom is checked as a Rumur liveness property (from every
reachable state, a state in which every slot and entry is free can be
reached) and by stuck-state detection. Ports are free to hold work for any
finite time, so the check covers ports that complete eventually.

2 Message-level model
=====================

2.1 Operation
-------------

Ingress accepts unicast descriptors (ORDERED, ATOMIC or UNTAGGED) and
multicast descriptors (ORDERED). A unicast descriptor takes a slot and waits
in its group queue. Dispatch sends the head of the queue to a port below its
limit, takes an in-flight entry and appends the entry to the ordered list.
A multicast descriptor takes a slot for its list node and holds ingress
until its members are reserved. The reservation takes one slot, one
in-flight entry and one unit of each member port's limit, then appends the
node with its member count and queues one replica per port.

A port accepts every work word, and sends SWITCH or COMPLETE for any entry
it holds that has no SWITCH pending. Work output and command input are
one-word channels, so a command can be in flight while the scheduler still
acts on the old state. A message that its receiver does not expect (a
delivery of a handle the port holds, a grant without a pending SWITCH, a
command for an entry not held by that port) stops the check with an error.

The switch and grant rules are those of the interface specification,
sections 5.4 and 6. The model takes them as follows.

- The waiter queue is chosen by a hash of the new tag. Its head is granted
  when no entry holds its tag, and the test is repeated after every
  release, switch-in and queue pop.
- An entry with no list place (UNTAGGED, switched before, or an ATOMIC
  arrival after its implicit switch) joins the waiter queue at its SWITCH,
  and its old tag is released when it joins.
- COMPLETE frees the in-flight entry at once. A unicast node that is not at
  the head is marked DONE and freed when it reaches the head, and a
  multicast node counts its members down.
- An ATOMIC descriptor stays at the head of its group queue while an
  ATOMIC arrival of its tag is undelivered.

2.2 Sizes
---------

The sizes are the smallest at which a multicast node, a unicast entry of its
list and a full small-limit port meet.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Ports
     - 2, limits 2 and 1, every port in every group
   * - Tags
     - 2, sharing one ordered list and one waiter queue
   * - Dispatch groups
     - 1
   * - Slots
     - 4 (a multicast of 2 members takes 3)
   * - In-flight entries
     - 3
   * - Multicast group
     - 1, members ports 0 and 1
   * - Channels
     - One word per direction per port

2.3 What the model leaves out
-----------------------------

The following are not in the message-level model.

- A second dispatch group. With two groups the model reached 8.7 million
  states and took 21 minutes, so it was cut to one. The rule that other
  groups are served while an ATOMIC descriptor waits is therefore not
  checked.
- ATOMIC and UNTAGGED multicast descriptors (section 2.5), and groups with
  no member, which ingress drops before any list is touched.
- The command checks of the interface specification, section 5.2. Ports
  send only valid commands.
- Cycle timing, the memories and the replica spacing of four cycles. The
  replicas of one descriptor are queued in one step.
- APB writes of ``PORT_CONFIG`` and the group table during traffic.

2.4 Decisions made in writing the model
---------------------------------------

The specification leaves the following points open at the message level,
and the model decides them as shown.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision in the model
   * - Where a multicast node lives
     - In the slot that the parent takes at ingress. Each replica has a
       slot of its own, freed at its delivery.
   * - When a unicast slot is freed
     - When the entry has been delivered and has left its list. An
       undelivered ATOMIC arrival keeps its slot until its grant, because
       the descriptor is read then.
   * - How deep the replica queues are
     - One replica per port. A reservation waits until the replicas of the
       previous multicast have been delivered.
   * - When an ATOMIC arrival counts as switched for the list-order rule
     - At its dispatch (its implicit SWITCH). Read without this exception
       the rule fails (section 5, item 1).
   * - How tags map to lists and queues
     - Both tags share the one list and the one queue, which is the worst
       case of the hashes.

2.5 Open point
--------------

A multicast descriptor of tag type ATOMIC would give every replica an
implicit switch to one tag. The undelivered-arrival search of the
interface specification, section 6.3, cannot hold a replica back, because its room is already reserved. The
interface specification must state whether such a descriptor is accepted,
dropped as a format error or replicated as ORDERED. The model sends only
ORDERED multicast descriptors.

3 Pipeline model of the tag-switch path
=======================================

3.1 Operation
-------------

The pipeline model advances every unit by one clock cycle per step. In each
cycle at most one event arrives at the pins (an ORDERED dispatch, a SWITCH
or a COMPLETE), and every unit reads flip-flops and macro words as they
stood at the clock edge. The tables are the head/tail word of each list in
its bank, the copies of head/tail words held by the list engine, the queue
and atomic link words of each slot, the head/tail word of the waiter queue
and the in-flight states.

Four units share the tables. Each takes the lock of its list or queue when
it reads the head/tail word, so that updates of one list or queue are
serialized, and releases it with its last write. The two list units search
the copies one cycle before they read, as described in section 3.2. The
stages are shown below. The RTL serializes updates of one waiter queue in the
same way, but issues updates of one list back to back, and the later one takes
the head and tail word and the link that the earlier one decides. The model
keeps the lock for lists, so that bypass is checked by the core tests
(``onelist`` and the random tests), not by the model.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
   * - Append (dispatch)
     - Search the copies
     - Read list word
     - Post link write of the old tail, write list word, flag a new head
     -
   * - Removal (COMPLETE or SWITCH at the head, or a DONE head)
     - Search the copies
     - Read list word
     - Read link of the head
     - Write list word, flag the new head, pass a switch to switch-in
   * - Switch-in
     - Read queue word
     - Post atomic link write of the old tail, write queue word, release the
       old tag, request a grant test
     -
     -
   * - Grant
     - Read queue word
     - Test the holder in the in-flight table, mark the holder, read the
       atomic link of the head
     - Write queue word, put the grant out, request a grant test
     -

The link macro has one port. Reads are served first, and the removal read
goes before the grant read. Link writes are posted into a write buffer of
two words, which drains one word in each cycle without a read, and a link
read is forwarded from the newest buffered write of its slot and field. A
read of dispatch or the free list can take the link macro for a cycle while
a write is posted. A grant test request is set by every release, switch-in
and queue pop, and is cleared when a test starts. When both list units wait
to read one list, the removal goes first.

The holder is marked in the cycle of the test, so a grant test sees every
grant of the cycle before (the specification's one-cycle rule). A release in
the cycle of a test is not seen by that test, and the request set by the
release starts a new one.

3.2 Head and tail copies
------------------------

The list engine holds copies of the head/tail words of recently used lists,
as the specification describes in section 4.3. The model takes them as
follows.

- A list unit searches the copies in its first cycle and registers the hit.
  The search sees the copy taken in the same cycle, and misses a copy given
  up in the same cycle.
- On a hit the unit reads and writes the copy and never the bank. On a miss
  it reads the bank and takes a copy with its write. Empty copies are given
  up first, then the lowest, but never the copy that the other list unit
  has registered, from its search to its write.
- A copy given up is written back to the bank if its word changed after it
  was taken. Once a copy has changed, the bank word of its list is dead and
  the model leaves it undefined.
- When a unit takes a copy for its list, the other unit, if it has searched
  the same list and missed, is moved onto that copy before its read.
- The start state is the state that a core reset leaves. Every table is
  cleared there and no copy is held, so a reset in mid-traffic leads to a
  state that the model already covers.

Besides the four properties, the model checks that the bank word and the
copy of one list never disagree where the bank is read. A bank read of a
list whose copy has changed is an error, a copy that has not changed must
equal its bank word, and every head/tail read, from a copy or the bank,
must give the word of the list as the ghost copy of the list holds it.

3.3 Sizes
---------

The model runs with 3 entries, each with its own slot, 2 tags, 3 lists, 2
head/tail copies, one waiter queue, one link macro and a write buffer of 2
words. With one list unit holding a copy, the other unit finds exactly one
copy that it may give up, so 2 copies for 3 lists is the smallest size at
which a copy is given up while another list is in use. At this size a
switch-in, a grant and a completion of one tag or list can fall in
consecutive cycles.

3.4 What the model leaves out
-----------------------------

The following are not in the pipeline model.

- Multicast nodes, so the flagging of several replicas at a head change is
  checked only in the message-level model.
- ATOMIC arrivals. An ORDERED dispatch followed by a SWITCH covers the same
  path through the engine.
- UNTAGGED dispatch. With it and 3 lists the model reached 4.1 million
  states and took 439 s, so it was cut. An entry that has switched once and
  switches again joins its waiter queue from no list in the same way.
- The copy order of the list engine. The copies are a symmetric set in the
  model, so the lowest copy is the lowest in the order that the checker
  chooses for each state, and any copy that the rules allow can be given
  up.
- The one-cycle delay of the write-back of a copy given up. In the model it
  lands at the end of the cycle, which stands for the forwarding of the
  bank's write buffer.
- Separate in-flight entries and slots. A DONE node keeps its entry until
  it leaves the list.
- The command and work registers at the pins, the second link macro, the
  group queues and the free list. Their link reads appear only as the
  other traffic above, at most one cycle at a time.
- More than one pin event per cycle. Commands of several ports in one cycle
  reach the engine one after the other.
- Latency bounds. The uncontended path from the command at the engine to
  the queue write takes 4 cycles in the model, and the 8-cycle bound from
  the pins is left to the testbench assertion.

Deadlock through a lost grant test can be masked by later traffic, which
starts a new test on another event. The pipeline model therefore checks,
besides draining, that a waiter whose tag is free always has a test
requested or under way.

4 Results
=========

The models as written pass every check. Each fault setting, selected by the
constant ``FAULT`` at the top of the model, breaks one rule and ends in a
counterexample. The runs below used Rumur 2025.02.02 with 2 threads, and
the verifier was compiled with ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - Setting
     - Outcome
     - States
     - Rules fired
     - Time
   * - sch_message
     - as written
     - no error
     - 1,329,232
     - 6,028,105
     - 158 s
   * - sch_switch_pipeline
     - as written
     - no error
     - 2,394,080
     - 8,519,993
     - 227 s

The counterexamples are listed below with the test that the testbench takes
from each one.

.. list-table::
   :header-rows: 1

   * - Model and setting
     - Rule broken
     - Counterexample
     - Test case
   * - sch_message, FAULT 1
     - Grant without the holder test
     - ORDERED entry switches to T, the ATOMIC arrival of T behind it
       switches in, and both are granted
     - ``tests/cases/model_second_holder.txt``
   * - sch_message, FAULT 2
     - One waiter queue per port and tag hash, first-match grant
     - Waiter on port 1 joins first and the waiter on port 0 is granted
       first
     - ``tests/cases/model_grant_order_ports.txt``
   * - sch_message, FAULT 3
     - Multicast node appended before its reservation
     - An ATOMIC arrival behind the node takes the last unit of port 1's
       limit, and the replica for port 1 never leaves, so the block stops
     - ``tests/cases/model_unreserved_multicast.txt``
   * - sch_message, ARRIVAL_OWES
     - List order read without the exception for ATOMIC arrivals
     - Two ATOMIC arrivals of different tags in one list are both
       delivered before either is completed
     - ``tests/cases/model_atomic_arrivals_one_list.txt``
   * - sch_switch_pipeline, FAULT 1
     - No forwarding from the link write buffer
     - A dispatch read holds the link write of a second append back, and
       the removal of the head reads the head's link before it lands
     - ``tests/cases/model_stale_queue_link.txt``,
       ``tests/cases/model_stale_atomic_link.txt``
   * - sch_switch_pipeline, FAULT 2
     - List append not serialized with a head removal
     - An append reads the list word while the removal of the list's only
       entry is writing it
     - ``tests/cases/model_append_during_removal.txt``
   * - sch_switch_pipeline, FAULT 3
     - Grant test request cleared when a test ends
     - The holder completes in the cycle of the waiter's test, the test
       fails on the old holder and clears the release's request
     - ``tests/cases/model_lost_retest.txt``
   * - sch_switch_pipeline, FAULT 4
     - Copy given up while an operation in flight holds it
     - An append to a third list takes the copy that the removal of another
       list's head has found, and the removal writes its word into it
     - ``tests/cases/model_copy_given_up_in_use.txt``
   * - sch_switch_pipeline, FAULT 5
     - Following operation not moved onto a copy
     - A removal and an append of one list both miss, the removal takes a
       copy, and the append reads the old bank word
     - ``tests/cases/model_stale_bank_word.txt``

5 Findings
==========

The checks found no fault in the protocol as the interface specification
states it, with the following points for the specification and the RTL.

1. The list-order rule of the interface specification, section 6.1, holds
   only if an ATOMIC arrival counts as switched at its dispatch. Without
   that exception two ATOMIC arrivals of different tags in one list would
   have to wait for each other, which the design does not do and should
   not do. The sentence must name the exception.
2. The grant test request must be cleared when a test starts, not when it
   ends. Otherwise a release in the cycle of a failing test is lost, and
   the waiter is granted only if some later event tests the queue again.
3. Because every waiter on a tag is in the one queue that the tag's hash
   selects, two grants of one tag are never decided at once. The one-cycle
   rule therefore needs the holder mark of a grant to be visible to the
   test in the next cycle, which the pipeline model takes from the
   in-flight flip-flops.
4. At 3 entries the write buffer needs its forwarding only when other link
   traffic holds a posted write for a cycle. The testbench stream with all
   slots in one link macro is what exposes a missing forward.
5. Without the reservation of the port limit, the deadlock of an unreserved
   multicast node arises with 4 slots and one ATOMIC arrival, before the
   in-flight entries run out. The reservation of the limit unit matters as
   much as that of the in-flight entry.
6. The copy search must see a copy taken in the same cycle, and a copy
   counts as in use from the search that registers it to the write of its
   operation. Either rule alone is not enough, because an operation that
   missed before the copy of its list was taken reads the bank a cycle
   later.

6 Running the models
====================

``model/murphi/run.sh`` writes each setting of a model into ``build/model``,
generates the verifier with ``rumur --threads 2 --deadlock-detection
stuck``, compiles it with ``cc -O2 -mcx16`` and runs it for at most 300 s.
Without an argument it checks both models as written, and with ``fault`` it
also runs every fault setting, each of which must end in its expected
counterexample. A time-out, a build failure or any other outcome fails the
run.

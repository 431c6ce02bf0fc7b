==========================================
TARTU-SCH Design Review
==========================================

1 Scope
=======

The architecture of TARTU-SCH was reviewed before design work by working
concrete cases through it against the requirements. Findings R1 to R14 come
from the review of the first architecture. Findings S1 to S6 come from a
review of the changed architecture, and their fixes are part of the design
described in the TARTU-SCH Specification. S7 and S8 were found later by
testbench runs, and L1 to L6 by a review of the routed layout. Every finding
below was shown with a failing case.

Tests are runs of the top-level testbench, named by their plusarg
(``+test=NAME``), the protocol models run by ``make model``, and the
floorplan check of the placed layout. The status given is that of the
testbench at commit 25a69bf (RTL of d47adb9), on which all eleven runs pass
at seeds 1 to 3. Both protocol models pass, and each model fault setting ends
in its expected counterexample. The pipeline model includes the head and
tail copies of the S7 fix, with two fault settings of its own. No run on a
netlist is counted here.

2 First review
==============

The findings of the first review, with their fixes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six link accesses of one entry on even slots all fall on one macro,
       which has four cycles in a frame.
     - Serious
     - An arbiter for each link macro with short request queues, reads
       first, and a posted write buffer searched by slot with forwarding.
     - ``+test=link_macro``, one group on the slots that a sorted fill
       leaves, passes at 3.68 cycles per dequeue with a deepest request queue
       of 7. ``+test=workload`` reports a deepest queue of 8.
   * - R2
     - A multicast parent takes a frame of its own, so four replicas need
       five frames.
     - Serious
     - The parent goes from the ingress register to the replicator, and its
       writes run beside the first replica.
     - ``+test=multicast`` with member counts of 1 to 16 passes, and
       ``+test=workload`` with its multicast mix gives 3.21 cycles per
       enqueue against 4.0.
   * - R3
     - One member port holds ready low while same-tag unicast entries fill
       the in-flight table behind the node, so the last replica finds no
       entry.
     - Serious
     - The replicator reserves an entry and a slot for each member before
       the append, and unicast dispatch takes only entries above the
       reserve.
     - ``+test=multicast`` with a back-pressured member port and a same-tag
       flood passes. The message-level model finds the deadlock when the node
       is appended before its reservation, and passes with it. The RTL now
       takes each replica's entry as the replica is issued and appends the
       node after the last one. The models check the earlier form.
   * - R4
     - A new head node with one DONE and one waiting replica frees only
       one, and a group word of 0 leaves a node that never finishes.
     - Serious
     - Group table read before the append, a zero-member group dropped and
       counted, a node table of member counts, and every entry of a new head
       flagged.
     - ``+test=multicast`` (head node with DONE and waiting replicas) and
       ``+test=errors`` (empty groups) pass.
   * - R5
     - Completed entries behind a long-held head keep their in-flight
       entries, so a few hot tags cut the rate.
     - Serious
     - The in-flight entry is freed at COMPLETE. A node whose entries have
       all left is found by a node search of the in-flight table at its head
       change, so no DONE mark is written.
     - ``+test=hot_tags`` passes, with eight hot tags at 3.93 cycles per
       dequeue.
   * - R6
     - A hold window up to 3.95 ``N_INFLIGHT`` leaves less time per entry
       than the delivery and command registers take.
     - Serious
     - Window of 3.5 to 3.8 ``N_INFLIGHT`` measured pin to pin, and the
       block's own latency stated and bounded.
     - ``+test=workload`` holds the ratio at 3.556 and gives 3.85 cycles per
       dequeue and 3.21 per enqueue, both within 4.0.
   * - R7
     - A switch that arrives in the wrong phase of the frame waits three
       cycles and reaches its queue at cycle 9.
     - Serious
     - The switch path takes each macro's next free cycle, counted from the
       pins.
     - An assertion in the RTL on the 8-cycle bound, and
       ``+test=switching``, which checks the 14-cycle grant bound at the pins
       in an idle block. Both cover uncontended switches only, which are the
       ones the bound is given for, and both pass.
   * - R8
     - BIST leaves every macro zeroed, so each enqueue takes slot 0 again,
       and a descriptor taken during BIST is lost.
     - Serious
     - BIST holds the scheduling logic in reset, and its end rebuilds the
       tables. Software writes the group table again.
     - ``+test=bist`` runs BIST through the TAP and then traffic without a
       core reset, and passes (20,488 cycles). ``+test=bist_fault`` flags the
       forced macro.
   * - R9
     - At 11,000 um2 of cells, 12 um port bands leave no room for a 168 um
       descriptor column.
     - Serious
     - Port bands of 8 um, and the macro fit checked on every outline.
     - Floorplan check of every placed layout (bands, keep-outs, macro fit,
       utilization). It passes on the latest placement.
   * - R10
     - A ready pin is still high at the first edge of a reset, so a transfer
       is taken into logic that is being reset.
     - Minor
     - Non-scan synchronizer stages with asynchronous reset, and the
       asserted pin forces ready and valid low at once.
     - ``+test=resets`` passes.
   * - R11
     - An append and the removal of the old head update one head and tail
       word at once, and the appended entry is lost.
     - Minor
     - Updates of one list or queue in flight at once are serialized or
       bypassed.
     - ``+test=switching`` with one hot flow finds no fault. The pipeline model finds the lost append without
       serialization, and passes with it.
   * - R12
     - Bits 71:0 are nine bytes, but only eight parity bits exist.
     - Minor
     - Parity covers the eight descriptor bytes.
     - ``+test=errors`` passes.
   * - R13
     - A later multicast joins a list ahead of a unicast entry of its tag
       that still waits in its group queue.
     - Minor
     - None in the design. The order between multicast and unicast of one
       tag is free, and the Interface Specification says so.
     - Scoreboard of every run, which accepts either order. Passes in the
       nine passing runs.
   * - R14
     - A release grants the waiter with the lower entry index, not the one
       that switched first.
     - Minor
     - Grants follow switch-in order. Since S3 every waiter on a tag is in
       one queue, so queue order is switch-in order.
     - ``+test=switching`` with tags that share a waiter queue finds no
       fault. The message-level model checks
       switch-in order and passes.

3 Second review
===============

The findings of the second review, with their fixes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A port with room for four entries holds ready low after four
       switches, so no grant can be transferred and the port hangs.
     - Serious
     - A limit of outstanding entries for each port, counted from dispatch,
       and a port must accept every transfer within it.
     - ``+test=switching`` with a full port whose entries all wait for
       grants finds no fault. The message-level
       model, with port limits of 2 and 1, passes its deadlock check.
   * - S2
     - Unicast entries queued behind a multicast node fill the member port,
       so the node's last replica never gets room.
     - Serious
     - The replicator also reserves one unit of each member port's limit,
       and each port's replicas go out in append order.
     - ``+test=multicast`` with a replica behind same-tag unicast entries at
       a port whose limit is one passes. The message-level model stops
       without the limit reservation, and passes with it.
   * - S3
     - With queues per port, a later switch to tag A heads its own queue and
       is granted before an earlier one.
     - Serious
     - Waiter queues are indexed by an 8-bit hash of the tag alone, and a
       head is granted only when no entry holds its tag.
     - ``+test=switching`` with tags that share a waiter queue, switched
       from two ports in turn, finds no fault.
       The message-level model grants out of order with queues per port, and
       passes as built.
   * - S4
     - SWITCH of an entry without a list node waits for a head that never
       comes, and its old tag stays held.
     - Serious
     - An entry without a list node counts as at the head, and its old tag is
       released when it joins the new queue.
     - ``+test=switching`` with an ATOMIC arrival and an UNTAGGED entry
       switching to a second tag finds no fault.
       The message-level model passes its deadlock check with both rules.
   * - S5
     - A burst of ATOMIC arrivals of one tag fills the in-flight table with
       waiters, and unrelated groups stall.
     - Serious
     - An ATOMIC descriptor is not dispatched while an undelivered ATOMIC
       arrival of its tag exists. It waits at the head of its group queue.
     - ``+test=hot_tags`` gives group 1 3.47 cycles per delivery beside an
       ATOMIC burst in group 0, which meets the rate.
   * - S6
     - Traffic of one group can settle on the odd slots, so every access
       falls on one link macro and an entry takes six cycles.
     - Serious
     - A free list for each link macro, chosen by a pseudo-random bit at
       each allocation.
     - ``+test=link_macro`` fills the block from two alternating groups and
       then runs one group alone within one entry every four cycles.
   * - S7
     - Found by the testbench. Tags whose lists all fall in one head and
       tail bank cost four accesses of that single-port bank per entry (read
       and write at the append, again at the removal), so the stream cannot
       reach one entry every four cycles.
     - Serious
     - The list engine holds the head and tail words of the eight latest
       lists in flip-flops. An operation on a held list reads no bank word,
       and a word is written back only when its copy is given to another list
       and differs from the bank. A core reset, and so the end of BIST, clears
       the copies with the tables.
     - ``+test=link_macro`` passes with every tag in bank 0 at 3.252, 3.253
       and 3.271 cycles per delivery at seeds 1 to 3 (RTL d47adb9), against
       4.747 before. The core test ``onebank`` gives 3.765 cycles per
       delivery on all 256 lists of one bank.
   * - S8
     - Found by the testbench. Every port completes its whole share of the
       in-flight table at once while ingress runs. Early completions return
       their slots past the issue hold, one a cycle, and the returned-slot
       queue drains about one slot in two cycles, so its 16 places overflow
       and descriptors are delivered twice.
     - Serious
     - A side slot enters the returned-slot queue only while the queue holds
       at most four, the bound that issue keeps. The queue is then filled
       only from operations issued at four or fewer, at most two slots a
       cycle for five cycles, and by that count it holds at most 16.
     - ``+test=complete_burst`` passes at seeds 1 to 8 (RTL eba9df5), and
       overflowed at seed 1 before.

4 Mutant survivors
==================

The sign-off's mutant check on the testbench of commit d6ed050 caught 27 of
30 mutants over all modules and 19 of 20 in control logic. Each of the four
survivors was then given a test, and each test was run on a copy of the RTL
of commit 02edd1f with the mutant written in by hand. The survivors and the
outcome of their tests are listed below. With these tests the mutant check on
the testbench of commit dc2e99b catches 29 of 30 over all modules and 20 of
20 in control logic, and survivor 15 alone is left.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Mutant
     - Test
     - Outcome
   * - 0
     - The write buffer of head and tail bank 2 counts entry 5 inverted, so
       the bank holds issue at two entries where it should allow a third.
     - ``+test=link_macro`` streams the same 200 words from a core reset on
       each head and tail bank in turn, with tags that differ in bits 1:0
       alone, and requires every transfer at the pins in the same cycle.
     - Caught. Bank 2 parts from bank 0 at transfer 32 to 49 of 600 at
       seeds 1 to 4.
   * - 4
     - The staged low half of the group table resets with bit 30 set.
     - ``+test=registers_tap`` writes the high half of group word 7 alone
       after a core reset and reads 0 in its low half, as the TARTU-SCH
       Interface Specification, section 7.3, states.
     - Caught. The low half reads 0x40000000.
   * - 15
     - Bit 4 of the returned-slot count is read as 0 in the issue bound, so
       issue resumes at 16 returned slots.
     - ``+test=complete_burst``. Every port holds its entries until the
       in-flight table is full and then completes all of them at once, while
       ingress takes a word in every cycle.
     - The run reaches 16 returned slots, and at seed 1 the RTL of commit
       e8e9b45 overflowed the 16-slot queue (assertion "returned-slot queue
       overflow"; with assertions off, descriptors were delivered twice). An
       early COMPLETE returned its slot past the issue hold, one a cycle,
       while the queue drained about one slot in two cycles. Since commit
       eba9df5 such a slot enters the queue only while it holds at most
       four, and ``+test=complete_burst`` joins the bench and passes at
       seeds 1 to 8. The mutant check at eba9df5 then catches
       30 of 30 and 20 of 20, survivor 15 included.
   * - 103
     - The write enable of the atomic-queue macro ignores the BIST bus, so
       each BIST read of that macro is made as a write of the expected
       value, which the old model answered with the right data.
     - The macro models keep the last read data through a write cycle,
       since the macro's views leave that output open. ``+test=bist`` then
       reads stale data from the macro.
     - Caught. Fail flag of macro 22.

The mutant check of run 35 (commit c4acbf7) caught 93.3% of all mutants and
85.0% of those in control logic with the design's bench alone, above the bars
of 85% and 70%. Each survivor was written into a copy of the RTL by hand and
run with the project's own benches, with the outcome listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Mutant
     - Test
     - Outcome
   * - 22
     - ``tdo_en`` stuck at 1. The design's bench does not connect the pin.
     - ``sch_tap_tb`` and core test ``tap``.
     - Caught. ``tdo_en 1 tdo 0 in TAP reset``.
   * - 27
     - The take of the word ahead is always seen in the in-flight table's
       per-port order, so a word loses its place behind another.
     - Core tests ``sorted`` and ``grantorder``.
     - Caught. ``grant of handle 3 on port 0 ahead of handle 4, switched
       earlier into queue 1``.
   * - 91
     - A held entry takes its group's next port even while its own port has
       room, so that port is passed over in the round robin.
     - Core test ``roundrobin``, added for this mutant. One group on every
       port, with holds of 200 to 300 cycles, and no port may be passed over
       while it has room.
     - Caught. ``buffer 8 on port 6 after buffer 7 on port 4, passing over
       port 5 with room``.
   * - 102
     - Bit 0 of the walk throttle's count stuck at 0, so a long walk is never
       throttled.
     - Core test ``onelist``.
     - Caught by its slot check (``slots of finished nodes still in the
       list``). Its rate stays just within 4.0 cycles (3.999).
   * - 108
     - ``bist.active`` stuck at 0 in a macro gate's enable (finding G6).
     - ``sch_sram_gate_tb``.
     - Caught. ``0 macro clock edges, 1 expected``.

5 Layout review
===============

The routed layout of run 18 and the files behind it were reviewed by reading
them, with no flow run. The findings below were fixed at their cause and,
but for L3, covered by run 21, the layout of commit db80fea. L3 is covered by
the sign-off run of run 25, recorded in the runs record of closure runs 23
to 25, whose flow and sign-off logs also hold no STA-1122 warning (L2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The IR analysis put VDD and VSS each on a 50 um array of its own,
       offset by 21.4 um, so 54 bumps fed the block, with neighbours 30.3 um
       apart. Bumps on a 50 um pitch give 30 sites over the die, shared by
       both nets. With the old mesh the checkerboard drops 4.16% on VDD.
     - Serious
     - One 50 um checkerboard of 15 VDD and 15 VSS sites. The M8 and M9
       straps of each net come every 6.4 um instead of 25 um.
     - Run 21 sign-off IR check at both powers: workload VDD 1.77%, VSS
       1.83%; BIST VDD 1.76%, VSS 1.79%; limit 2.4%.
   * - L2
     - The RVT fast-corner Liberty has a third arc through XOR2 and XNOR2
       (x1, x2) that the slow-corner Liberty lacks, so with both corners
       loaded the layout stages dropped it at the fast corner, and hold
       repair did not see it.
     - Serious
     - The four cells are kept out of synthesis and every repair.
     - Run 21 layout and sign-off logs hold no such warning. Sign-off hold
       at FF +13.3 ps.
   * - L3
     - The clocks, sdc, constrained and exceptions checks were never judged:
       the constraint audit timed out on run 18 beside other runs.
     - Serious
     - The full sign-off runs with nothing else heavy on the machine and a
       tripled time-out.
     - Run 25 sign-off (commit 29312a6), with eight slots, patience 6 and
       nothing beside it but one three-minute layout trial: clocks 44 of 44, sdc 40 of 40, constrained 33
       of 33, exceptions 3 of 3. Clock-pin slew 36.7 ps at TT, port
       registers within 11.0 ps of the mean. SIGNOFF PASS.
   * - L4
     - The specification still planned about 82,000 cells from estimates at
       128 entries, while the block synthesizes 109,616 at 32.
     - Minor
     - The unit table gives each unit's synthesized cells at 32 entries,
       and the planned total is the measured one.
     - TARTU-SCH Specification, unit sizes, from the synthesis of commit
       db80fea.
   * - L5
     - Four mutants survived with reasons but no better test.
     - Minor
     - Each survivor got a test, listed in section 4. The test of survivor
       15 found S8.
     - Mutant check at dc2e99b: 29 of 30 and 20 of 20; at eba9df5, with the
       S8 fix, 30 of 30 and 20 of 20.
   * - L6
     - The README picture showed the wiring over everything and took 1.4 MB.
     - Minor
     - The picture is drawn from the DEF with cells coloured by unit,
       macros labelled, pins on their edges and no wiring.
     - ``make layout_picture`` on the run-21 layout.

6 Clock gating review
=====================

Release 1.1 adds clock gates to register banks and SRAM macros, which changes
the clocking plan. The change was worked through on its first layouts (runs
27 and 28) and on the workload's power report, and every finding below was
shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis ties each gate's test enable low, so in shift the
       flip-flops behind a closed gate miss every edge and their chains lose
       their bits.
     - Serious
     - The scan step joins the test enable of every gate to ``scan_en``.
     - ``make scan_shift`` on run 28 (SCAN PASS, 32 chains), and
       ``make scan_shift_cases``, in which the netlist with one gate's test
       enable cut fails with SCAN FAIL.
   * - G2
     - With the enable multiplexers gone, an ``apb_clk`` capture register
       of held core data is driven straight from a ``clk`` register, and the
       chain order took it for a synchronizer's first stage. Chain 16 held
       only such flip-flops and the scan step stopped (run 27, first start).
     - Serious
     - A flip-flop behind a clock gate loads under an enable and is never
       taken for a first stage.
     - Run 27 and 28 scan steps; the sign-off crossings check of the
       release run.
   * - G3
     - Each macro gate hung on the parent of the nearest leaf, and where that
       leaf drove other gates it stood one level higher: the macro of
       ``g_list_bank[2]`` was clocked 170 ps ahead of its registers.
     - Minor
     - The gate hangs on the parent of a leaf that clocks flip-flops.
     - Run 28 tree report: the macro clocks lie within the registers'
       latency range.
   * - G4
     - Without the multiplexers the input-port paths to the command check
       registers lost their spare setup and hold: +1.8 ps setup at SS and
       +1.0 ps hold at FF in the flow (run 27, first pass), where the
       release asks for +10 ps in sign-off.
     - Serious
     - Setup is repaired to a 10 ps margin at global route and a 13 ps
       margin in the ECO rounds, and the hold padding may buffer the end pin
       itself.
     - Run 27 sign-off slack: setup +11.4 ps, hold +12.8 ps; release run.
   * - G5
     - Banks that are reset ahead of their enable (the in-flight table's
       fields, 2,688 bits) got no gate, because the core reset reaches their
       enable from ``rst_n`` through the scan bypass, which the constraints
       leave untimed. The standard cells drew 36.87 mW, over the 35.0 mW
       target (run 27).
     - Serious
     - The synthesis constraints time ``rst_n`` and ``scan_mode`` from
       ``clk``, and those banks get gates that open for the enable or the
       reset.
     - Run 28 power: standard cells 33.07 mW, in-flight table flip-flops
       3.82 to 1.15 mW.
   * - G6
     - The gate enable of each macro holds the gate open through a BIST
       run, but the design's bench passes with ``bist.active`` stuck at 0
       there (mutant 106), since each BIST access opens the gate by its own
       enable.
     - Minor
     - None to the design. The unit bench of the SRAM wrappers requires a
       macro clock edge in every cycle of a BIST run.
     - ``sch_sram_gate_tb`` fails on that fault and passes on the design.

7 Interface review of release 1.1
=================================

The interface and the RTL of the release 1.1 candidate were read against
each other, and the findings below were each shown by a failing case at the
pins. Each fix has a test that fails on the RTL before it. The runs record
"repairs of six RTL defects and the TAP" gives the failure messages and the
layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A multicast that waits for a port at limit 0 ignores a new word of
       its group and keeps ingress held, and later replicates by the old
       word.
     - Serious
     - A write of the word while the replicator waits makes it read the
       word again, and the reservations of ports that left are returned.
     - Core test ``rewrite``.
   * - D2
     - A dropped word that leaves in the cycle of another word's enqueue
       hides one free slot until a core reset.
     - Serious
     - The ingress count takes each leave on its own.
     - Core test ``dropfill``.
   * - D3
     - A stream of one tag delivers one entry every 5.1 cycles, and the list
       head walks finished nodes one at a time.
     - Serious
     - Operations of one list issue back to back, and the walk removes two
       nodes every four cycles with guessed next nodes.
     - Core test ``onelist`` (3.44 cycles per enqueue and per first
       delivery).
   * - D4
     - The delivery select takes the lowest handle first, so grants starve
       behind untakeable deliveries and replicas of one port leave out of
       append order. A delivery read gives way to every possible write of its
       bank, and after a reset the slots fill one bank at a time.
     - Serious
     - Pending words of one port leave in age order, a word not taken is
       passed over, reads give way only to a write of their bank, and new
       slots step through the banks.
     - Core tests ``grantwait``, ``grantorder`` and ``replicaorder``, and
       the bench's bound on refused reads.
   * - D5
     - A held entry whose port is given limit 0 stops dispatch to every
       port. The same holds for a group served by that port alone, and for a
       cleared ATOMIC front of such a group. A direct word could pass an
       older word of its port.
     - Serious
     - The held entry takes another port of its group, or else goes by the
       limit of its choice. A cleared ATOMIC front without room gives up its
       clearance. Direct words wait for the port's pending words.
     - Core tests ``limitzero``, ``closedgroup`` and ``closedatomic``, and
       the direct-word check in every core test.
   * - D6
     - A table write drops the staged high half of a group table read.
     - Minor
     - Only a low-half read loads the read stage.
     - ``sch_registers_tb``.
   * - D7
     - The TAP has no output enable, so the chip cannot build an IEEE
       1149.1 TDO pad from the block's pins.
     - Serious
     - Output ``tdo_en``, high in Shift-IR and Shift-DR and low under
       ``trst_n``.
     - ``sch_tap_tb`` and core test ``tap``.
   * - D8
     - The ``tms`` and ``tdi`` budgets count from the rising edge of
       ``tck``, which gives the block 12 ns in place of 2 ns.
     - Serious
     - The budgets count from the falling edge in every mode.
     - ``make check_tap_budgets`` and the sign-off constraint checks.
   * - D9
     - CI reads neither the router's violations nor unrouted nets, nor slack
       after routing.
     - Serious
     - CI checks router violations, unrouted and open nets of the routed and
       final layouts, and slack of the final layout in every mode at SS and
       FF, each corner in a session of its own.
     - ``check_routing_cases``, ``check_routing_layout_cases`` and
       ``check_slack_cases``.

Two layout findings came from the first layouts of these fixes (runs 31 and
32). The command tracker repeated the port's command check, and the check's
last gate drove registers in two units, which set the worst setup ends. Scan
stitching joined free flip-flops to gated ones every few hops, and hold
repair paid for each such shift path with buffers, 7,802 of 10,202 after the
clock tree. The tracker now reads the port's register, and the stitch keeps
each gate's flip-flops together.

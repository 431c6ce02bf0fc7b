==========================================
TARTU-SCH Integration Notes
==========================================

1 Design
========

TARTU-SCH is delivered as one flat hard block, ``tartu_sch``, with 24 SRAM
macros inside. It runs at 1.05 GHz in ASAP7 at the SS corner, 0.63 V and
100 C. The die is 284.364 by 219.240 um. The behaviour at its pins is defined
in the TARTU-SCH Interface Specification, and its design in the TARTU-SCH
Specification. These notes give what the chip needs to place, connect, clock,
power and test the block, and describe the views that are handed over with
it.

2 Pins
======

2.1 Placement
-------------

Every signal pin lies on the west, north or south edge. Ports 0 to 7 are on
the north edge and ports 8 to 15 on the south edge, each in port order from
west to east, so the clusters should be arranged in the same order. The west
edge carries the other interfaces. The groups are listed below with the spans
of the abstract of run 37 (commit 507deec), measured from the south-west
corner of the die. The abstract of the released block is the reference.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 8 22

   * - Group
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - West
     - M4
     - y 29.0 to 44.7
   * - Ingress
     - ``ing_valid``, ``ing_ready``, ``ing_data[79:0]``
     - West
     - M4
     - y 89.4 to 108.8
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - West
     - M4
     - y 134.3 to 134.6
   * - APB
     - ``apb_clk``, ``apb_rst_n``, ``apb_paddr[11:0]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - West
     - M4
     - y 160.3 to 180.0
   * - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - West
     - M4
     - y 207.0 to 208.2
   * - Port N, N = 0 to 7
     - ``portN_work_valid``, ``portN_work_ready``, ``portN_work_data[71:0]``,
       ``portN_cmd_valid``, ``portN_cmd_ready``, ``portN_cmd_data[47:0]``
     - North
     - M5
     - Table below
   * - Port N, N = 8 to 15
     - As ports 0 to 7
     - South
     - M5
     - Table below

Each port has 124 pins in a slice of its edge, and the slices of the north
and south edges are placed alike, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - North port
     - South port
     - Span (um)
   * - 0
     - 8
     - x 3.95 to 33.47
   * - 1
     - 9
     - x 39.23 to 68.75
   * - 2
     - 10
     - x 74.51 to 104.03
   * - 3
     - 11
     - x 109.79 to 139.31
   * - 4
     - 12
     - x 145.07 to 174.59
   * - 5
     - 13
     - x 180.30 to 209.82
   * - 6
     - 14
     - x 215.58 to 245.10
   * - 7
     - 15
     - x 250.86 to 280.38

Every valid and ready
interface is registered on both sides of the pins inside the block. The
ingress source is expected beside the west edge, since the ingress budget
assumes that the parser is adjacent. The clusters are far, and their budget
allows for the wire.

2.2 Budgets
-----------

Each input delay and output delay below is the share of the period that the
chip takes outside the block. The minimum delay is 0 on every port. The
derivation of what remains inside is given in the TARTU-SCH Constraints,
section 3.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - Ingress
     - ``clk``
     - 380 ps
     - 380 ps
     - all
   * - Core-cluster ports
     - ``clk``
     - 520 ps
     - 520 ps
     - all
   * - APB
     - ``apb_clk``
     - 4,500 ps
     - 4,500 ps
     - all
   * - TAP (``tms``, ``tdi``, ``tdo``, ``tdo_en``)
     - ``tck``
     - 8,000 ps from the falling edge
     - 8,000 ps to the rising edge
     - all
   * - Scan
     - ``clk``
     - 4,000 ps
     - 4,000 ps
     - shift
   * - Scan
     - ``clk``
     - 380 ps
     - 380 ps
     - func, capture, mbist

``tms`` and ``tdi`` change on the falling edge of ``tck`` and are sampled on
the rising edge, so their input delay counts from the falling edge. ``tdo``
and ``tdo_en`` change on the falling edge, and their output delay counts to
the next rising edge. Every budget counts from the mean clock arrival at
the block's registers of its clock, not from the clock pin. The hand-off
constraints express this as a reference pin, the clock pin of the register
nearest the mean arrival at SS on the layout's parasitics, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Reference register (run 37)
   * - ``clk``
     - ``u_list.u_engine.follow_store[128]$_DFFE_PP_``
   * - ``apb_clk``
     - ``u_regs.u_bridge.rdata_q[17]$_DFFE_PP_``
   * - ``tck``
     - ``u_tap.g_fail_sync[16].u_fail_sync.second_stage$_DFF_P_``

The budgets assume that every input is driven by a BUFx4_ASAP7_75t_R and that
every output drives 4 fF. The reset pins have no input delay. Inside the
block each reset is bounded to one period of its own clock, as described in
the TARTU-SCH Constraints, section 5.1.

3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are asynchronous to each other and need no phase relation in
functional use. Their frequencies and the levels of the test pins in each
mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - ``scan_mode``, ``scan_en``
     - ``clk``
     - ``apb_clk``
     - ``tck``
   * - Functional
     - 0, 0
     - 1.05 GHz
     - 100 MHz
     - 50 MHz
   * - Scan shift
     - 1, 1
     - 100 MHz
     - 100 MHz, in phase with ``clk``
     - 50 MHz
   * - At-speed capture
     - 1, 0
     - 1.05 GHz
     - 100 MHz
     - 50 MHz
   * - Memory BIST
     - 0, 0
     - 1.05 GHz
     - 100 MHz
     - 50 MHz

In scan shift ``clk`` and ``apb_clk`` must come from one source, because
five chains pass from one to the other through lockup latches (section 6.1). A BIST run is
started through the TAP, so no pin selects the memory BIST mode.

3.2 Resets
----------

Each reset pin is active low and asynchronous. ``rst_n`` and ``apb_rst_n``
are synchronized inside the block, and ``trst_n`` resets the TAP controller
directly, with ``tms`` to be held high through its release. ``clk`` and
``apb_clk`` must run while their resets are asserted, because all other
flip-flops reset synchronously. The minimum lengths are listed below. The
reasons are given in the TARTU-SCH Specification, section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 80 ``clk`` cycles (76.2 ns)
     - Clears all scheduling state, counters and port settings. The group
       table is kept.
   * - ``apb_rst_n``
     - 8 ``apb_clk`` cycles (80 ns)
     - Abandons an access in progress. The core is not affected.
   * - ``trst_n``
     - 4 ``tck`` cycles (80 ns)
     - Resets the TAP controller. A BIST run continues.

In shift and capture the reset synchronizers are bypassed, so ``rst_n`` and
``apb_rst_n`` act directly from their pins. The tester must hold them
inactive during a pattern and change them only between patterns.

The resets can be released in any order. At power-up the sequence below is
used.

1. Assert all three resets with every clock running, for at least the
   lengths above.
2. Release the resets.
3. Wait for ``STATUS.READY`` = 1, which follows within 2,200 ``clk`` cycles
   of the core reset release. Registers can be accessed before it.
4. Write ``PORT_CONFIG`` of each port and every group table word that
   multicast will use. The group table content is undefined after power-up.
5. Run the memory BIST if it is wanted (section 6.3), then write the group
   table again.
6. Start traffic.

While the core is in reset, every APB access ends with ``apb_pslverr`` = 1,
and the TAP works as usual but cannot start a BIST run.

4 Port obligations
==================

Each cluster port must keep two rules, or the port can hang.

The first rule is the outstanding limit. ``PORT_CONFIG.LIMIT`` (0 to 15,
reset value 8) bounds the entries that the block hands to the port and that
the port has not completed. An entry counts from its dispatch, which can come
before its delivery, until its COMPLETE has been transferred. A limit of 0
stops dispatch to the port, apart from an entry chosen for the port before the
write (Interface Specification, section 6.4). The chip must set each limit no higher than the
number of work words the cluster can store, because each counted entry can
have at most one word on its way to the cluster.

The second rule is that the cluster accepts every work transfer within a
bounded time. It must never hold ``work_ready`` low while it waits for a
grant, for room, or for its own completion of an entry. A grant uses the same
handshake as a delivery, so a port that held ready low until a grant arrived
would wait for ever.

The sum of the limits should be at least ``N_INFLIGHT`` (32) to reach the
full rate. The rate of one dequeue every four cycles also needs the mean time
from the work transfer to the COMPLETE transfer to stay under
4 ``N_INFLIGHT`` cycles less the block's own latency, as derived in the
TARTU-SCH Specification, section 10.1.

The registers are in the core domain, so an APB access takes several
``apb_clk`` cycles and ``apb_pready`` stays low until the core has answered.
A group table word is written low half first and then high half, and the
write of the high half writes the whole word. It is read low half first. The
register map is in the TARTU-SCH Interface Specification, section 7.

5 Power
=======

5.1 Grid
--------

The grid has rails on M1 and M2, straps on M5 to M7 over the rows and macros,
and straps of 2 um on M8 and M9 in which VDD and VSS alternate every 3.2 um,
so that each net has a strap every 6.4 um on both layers. The grid pins of
the abstract are the M9 straps. Chip signals must not cross the block, since
its signals use M1 to M7 and its grid takes M8 and M9.

5.2 IR share
------------

The block's static IR drop is held to 3% per rail at 1.25 times its peak
power, or 2.4% at the power of each of its two peak cases (parallel BIST and
the sustained workload). At 0.63 V this is 15.1 mV per rail. The drop is
analysed from ideal sources at the bump sites of section 5.3, so the drop of
the chip up to those sites (package, bumps and any chip-level grid) adds to
it. The chip's own share is therefore its total static budget less the
block's 3%. The block's macro power for the analysis is 26 mW in BIST and at
most 6.6 mW in the workload.

5.3 Bump array
--------------

**Bump array assumed by the IR analysis.** The chip must place one 50 um
checkerboard of VDD and VSS bumps over the die, landing on the M9 straps.
The sites lie at x = 17.18 + 50i um (i = 0 to 5) and y = 9.62 + 50j um
(j = 0 to 4) from the south-west corner of the die. A site is VDD where
i + j is even and VSS where it is odd, which gives 15 bumps of each net. A
strap of each net passes within 3.2 um of every site in both directions.

The sign-off IR analysis of run 37 (the layout of run 36, commit 507deec)
fed each bump at one point, the crossing of its net's straps nearest the
site, and gave the drops below. They rest on the macros' typical-only models
and on the macro power stated in section 5.2, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Case
     - VDD
     - VSS
     - Power
   * - Sustained workload
     - 0.99%
     - 1.08%
     - 67.4 mW
   * - Parallel BIST
     - 1.43%
     - 1.36%
     - 104.2 mW

From release 1.1 the BIST run sets the peak, since clock gating took the
workload's power from 149.9 to 67.4 mW while every macro is still clocked in
every BIST cycle. At 1.25 times the worse case the block drops 1.79% on VDD,
against its 3%. Release 1.0 (run 26) dropped 1.86% and 1.84% in the workload
case and 1.83% on both rails in BIST.

5.4 Power
---------

The sign-off power check gives the block's power on the sustained workload
at the typical corner, split by part in the TARTU-SCH Specification, section
7.3. The figures of run 37 are listed below. The macro figures are estimates
on the kit's stand-in views, and the added load is the configuration's
allowance of section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Workload (mW)
     - Parallel BIST (mW)
   * - Standard cells
     - 34.05
     - 30.98
   * - Macros, Liberty power
     - 7.36
     - 47.24
   * - Macros, added load
     - 26.00
     - 26.00
   * - Total
     - 67.40
     - 104.22

6 Test access
=============

6.1 Scan
--------

The block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``. The
chip's test controller sets ``scan_mode`` = 1 for the whole test, and
``scan_en`` selects shift (1) or capture (0). From release 1.1 the block has
2,462 clock gates in run 37 (ICGx1 and its larger sizes, each an integrated
latch and AND), 2,438 on register banks and one on each SRAM macro. The test enable of
every gate is on ``scan_en``, so shift clocks every scan flip-flop. In capture
each gate passes the clock under its functional enable, so a flip-flop behind
a gate captures only where its enable is high, and the pattern generator must
model the gates. The TAP flip-flops and the reset synchronizers are not on
the chains. In functional mode ``scan_mode`` and ``scan_en`` must be 0, and
``scan_out`` must be ignored.

Every scan flip-flop has only an inverting output, so ``scan_out[i]`` shows
the bit shifted in inverted when its chain holds an odd number of
flip-flops. The chains of run 37 are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run 37
   * - Chain length
     - 818 or 819 flip-flops, 26,203 in all
   * - Shift cycles per pattern
     - 819, or 8.19 us at 100 MHz
   * - Lockup latches
     - One each on chains 19 to 23, where the chain passes from ``clk``
       to ``apb_clk``. Each latch is clocked by ``clk`` and open while it
       is low
   * - Clocks on the chains
     - ``clk`` on every chain, and ``apb_clk`` at the end of chains 19 to 23
   * - Clock gates
     - Test enable on ``scan_en`` at every gate, so the shift reaches every
       flip-flop behind a gate

The chain descriptions of the hand-off set (section 7) give each chain's pins,
length, polarity and flip-flops in shift order, with its lockup latches and
the clocks on either side.

6.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. Its instructions are listed below. Any other code selects
BYPASS. ``tdo_en`` beside ``tdo`` is the enable of the chip's TDO pad. It is
high in Shift-IR and Shift-DR, changes with ``tdo`` on the falling edge of
``tck``, and is low while ``trst_n`` is low, so a tri-state pad driven by the
two pins meets IEEE 1149.1.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x15C4D001, with manufacturer field 0. It is selected after
       a TAP reset
   * - 0b1000
     - BIST
     - 26 bits. Capture loads DONE (bit 0), BUSY (bit 1) and the fail flags
       of the 24 macros (bits 25:2)
   * - 0b1111
     - BYPASS
     - 1 bit

The IDCODE is a constant of the block, so a chip that needs its own
manufacturer code must have the block rebuilt with it.

6.3 Memory BIST
---------------

The BIST tests all 24 macros in parallel and is run through the TAP in the
steps below.

1. Load the instruction register with BIST (0b1000).
2. Shift a 26-bit data register value with bit 0 set, and pass Update-DR to
   start the run.
3. Capture and shift out the BIST register until bit 0 (DONE) is 1. A run
   takes at most 21,000 ``clk`` cycles, or 20 us at 1.05 GHz.
4. Read bits 25:2, one fail flag for each macro. All zero is a pass. The
   macro numbers are given in the TARTU-SCH Interface Specification,
   section 9.2.
5. Wait for ``STATUS.READY`` = 1, since the scheduling logic builds its tables
   again after the run.
6. Write every group table word in use again. A run leaves the table at zero,
   and a word of zero drops every multicast descriptor of its group.

During the run no traffic is accepted, every ``work_valid`` is low and the
registers keep their values. ``BIST_CYCLES`` reports the length of the last
run.

7 Hand-off views
================

7.1 Contents
------------

``make views`` builds the hand-off set from the final layout into
``build/handoff/``. The files are listed below with the way each is made.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content and origin
   * - ``tartu_sch.gds``
     - The routed block, with the standard cells' layouts merged by the GDS
       step of the flow. The kit has no layout for the SRAM macros, so they
       stay empty cells of their names (black boxes)
   * - ``tartu_sch.lef``
     - Abstract with the outline, the signal pins on their edges and layers
       (section 2.1), the VDD and VSS straps on M9 as grid pins, and
       obstructions over the whole die on M1 to M9
   * - ``tartu_sch_ss.lib``, ``tartu_sch_ff.lib``
     - Timing models of the SS and FF corners, each written by the timer in
       a session with that corner alone, from the functional constraints
       without a driving cell and with the parasitics of the layout
   * - ``tartu_sch.v``
     - Netlist of the final layout, with scan flip-flops and lockup latches,
       without taps and fill. The netlist simulations run on this file
   * - ``tartu_sch_ss.spef``, ``tartu_sch_ff.spef``
     - Parasitics of the final layout for the slow and fast corners, each
       extracted in that corner's session. The kit has a single set of
       extraction rules, so both hold the same values
   * - ``tartu_sch_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - Constraints of each mode, written by the timer from the project's
       constraints with the clock tree built. Each stands alone, with every
       port budget as a number and the reference pins of section 2.2
   * - ``tartu_sch_scan_chains.txt``
     - Chain descriptions traced in the netlist from each ``scan_out`` pin
       (section 6.1)
   * - ``tartu_sch_test_results.txt``, ``simulation/``
     - Scan shift through every chain, the BIST run, and the BIST run with
       one read bit of a link macro forced wrong, all on ``tartu_sch.v``,
       with a result for each chain and macro and the simulation logs
   * - ``tartu_sch_view_checks.txt``
     - Results of the checks of section 7.2
   * - ``tartu_sch_manifest.txt``
     - Size, SHA-256 checksum and building commit of every file. The GDS
       carries the commit of the layout, and the others that of the views
       step

7.2 Checks
----------

``make views`` checks each view as listed below and fails if any check
fails, after every file is written. ``make views_cases`` shows each check
failing on a bad copy of its input. The last column gives the set of run 26
(commit a745c64).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Check
     - Run 26
   * - Constraints
     - No file reads another. Each is read back on ``tartu_sch.v`` with the
       slow-corner parasitics without a warning, and gives the same worst
       and total negative slack as the session that wrote it
     - All four equal, no warning
   * - Abstract
     - Every netlist port is a pin on the edge and layer of the floorplan,
       the supplies are on M9, and M1 to M9 are blocked over the die
     - 2,222 signal pins
   * - Timing models
     - Each model is read back with the abstract in a wrapper and timed with
       the functional constraints. Setup and hold slack of 20 named ports of
       the ingress, a north port, a south port, APB and the TAP must be
       within 2 ps of the flat block's at the same corner
     - Within 0.8 ps at SS and 0.5 ps at FF
   * - Parasitics
     - Same design, same nets and the same total of each net at both corners
     - 131,997 nets
   * - Layout
     - One top cell ``tartu_sch`` with the extent of the outline, and no
       empty cell other than the macros
     - Pass
   * - Chains
     - The chains traced in the netlist match the stitch's list stage by
       stage, and the polarity follows the flip-flop count
     - 32 chains match
   * - Simulations
     - Every chain shifts its pattern. BIST passes 24 of 24, flags the
       forced macro alone, and a bench expecting no flag fails on it
     - Pass

7.3 Use of the timing models
----------------------------

Each model holds the clock insertion delay of the block as clock-tree arcs on
its clock pins, which a timer adds only to a propagated clock. The chip must
time the block's clocks as propagated, or the block's registers are timed as
if clocked at the pin. On run 26 the insertion of ``clk`` at a sharp edge is
251 to 281 ps at SS and 156 to 179 ps at FF. The clock gates of release 1.1
deepen the tree: in run 37 the mean arrival of ``clk`` at the registers is
285 ps at SS and 173 ps at FF (276 and 173 ps in run 26). The models leave out the driving
cell, so the chip's own driver counts once. Their arcs cover the pins only,
and the paths inside the block are timed by its own sign-off.

The timer leaves exceptions with ``-to`` or ``-through`` out of a model. In
the block's constraints these bound the paths between its clocks, which lie
inside the block and have no arc in the model.

The hand-off constraints name the block's registers as reference pins, so
they serve flat timing on ``tartu_sch.v`` with its parasitics. With the
timing model the chip uses its own constraints for the block's pins.

8 Known limits
==============

The SRAM macros have a typical timing view only. Every figure that rests on
their timing is an estimate, including the slack of paths through the macros
and the arcs of the timing models that start or end at them. The sign-off
derates their delays by 10% each way.

The macros have no layout in the kit. The GDS holds them as empty cells, and
DRC and LVS of the block see them only through their abstracts.

The abstract blocks M1 to M9 over the whole die, so no chip wire can cross the
block. The M9 grid pins lie within that blockage, and the bumps land on them
from above.

The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
cells' pins and extracted no device. Its DRC deck ran on 128 of the die's 638
windows, drawn at random. Its check of the netlist against the RTL rests
1,098 of 82,935 compare points on 20,000 random cycles instead of a proof in
run 37 (14 of 78,183 in run 29). They are the write-buffer words and counts
of the macros' ports, 48 bits of the dispatcher's work words and the work
registers of the ports. The equivalence checks of the final netlist against
the RTL (the sign-off's equiv and ``make equiv``) ended in a proof, with the
scan controls held at 0, and that proof covers those points too.

The views of release 1.0 come from run 26 (commit a745c64), whose release
run passed sign-off. Run 37 (commit 507deec) built the views of the release
1.1 candidate, and its full sign-off passed; the release run of 1.1 has not
been made, so the hand-off record still gives the set of release 1.0.

The macro power after clock gating rests on the clock-pin energy of the
kit's stand-in macro views, so the macro share of the power and IR figures
is an estimate. Capture patterns must model the clock gates, whose enables
decide which flip-flops capture. Their manifest names the commits of the layout and the
views, and the hand-off record in ``runs/`` gives each file's size and
checksum.

==========================================
TARTU-SCH Integration Notes
==========================================

1 Design
========

TARTU-SCH is delivered as one flat hard block, ``tartu_sch``, with 24 SRAM
macros inside. It runs at 1.05 GHz in ASAP7 at the SS corner, 0.63 V and
100 C. The behaviour at its pins is defined in the TARTU-SCH Interface
Specification, and its design in the TARTU-SCH Specification. These notes
give what the chip needs to place, connect, clock, test and power the block.

2 Pins
======

The pins are grouped by interface below, with the edge on which they are
placed. Ports 0 to 7 are placed on the north edge and ports 8 to 15 on the
south edge, each in port order from west to east, so the clusters should be
arranged in the same order. Every valid and ready interface is registered on
both sides of the pins inside the block. The input and output budgets of each
interface, including the scan pins, are given in the TARTU-SCH Constraints,
section 3.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Interface
     - Pins
     - Edge
     - Clock
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - West
     - ``clk``
   * - Ingress
     - ``ing_valid``, ``ing_ready``, ``ing_data[79:0]``
     - West
     - ``clk``
   * - Ports 0 to 7
     - ``portN_work_valid``, ``portN_work_ready``, ``portN_work_data[71:0]``,
       ``portN_cmd_valid``, ``portN_cmd_ready``, ``portN_cmd_data[47:0]``
     - North
     - ``clk``
   * - Ports 8 to 15
     - As ports 0 to 7
     - South
     - ``clk``
   * - APB
     - ``apb_clk``, ``apb_rst_n``, ``apb_paddr[11:0]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - West
     - ``apb_clk``
   * - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - West
     - ``tck``
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - West
     - ``clk``, ``apb_clk``

The ingress source is expected beside the west edge, since the ingress budget
assumes the parser is adjacent. The clusters are far, and their budget allows
for the wire.

3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are asynchronous to each other and need no phase relation in
functional use. Their frequencies in each mode are listed below.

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
the chains pass from one to the other through lockup latches.

3.2 Resets
----------

Each reset pin is active low and asynchronous. ``rst_n`` and ``apb_rst_n``
are synchronized inside the block, and ``trst_n`` resets the TAP controller
directly, with TMS to be held high through its release. ``clk`` and
``apb_clk`` must run while their resets are asserted, because all other
flip-flops reset synchronously. The minimum
lengths are listed below. The reasons are given in the TARTU-SCH
Specification, section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 80 ``clk`` cycles
     - Clears all scheduling state, counters and port settings. The group
       table is kept.
   * - ``apb_rst_n``
     - 8 ``apb_clk`` cycles
     - Abandons an access in progress. The core is not affected.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - Resets the TAP controller. A BIST run continues.

The resets can be released in any order. At power-up the sequence below is
used.

1. Assert all three resets with every clock running, for at least the
   lengths above.
2. Release the resets.
3. Wait for ``STATUS.READY`` = 1, which follows within 2,200 ``clk`` cycles
   of the core reset release. Registers can be accessed before it.
4. Write ``PORT_CONFIG`` of each port and every group table word that
   multicast will use. The group table content is undefined after power-up.
5. Run the memory BIST if it is wanted (section 5), then write the group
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
stops dispatch to the port. The chip must set each limit no higher than the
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

5 APB and TAP use
=================

5.1 Registers
-------------

The registers are in the core domain, so an access takes several
``apb_clk`` cycles and ``apb_pready`` stays low until the core has answered.
A group table word is written low half first and then high half, and the
write of the high half writes the whole word. It is read low half first. The
register map is in the TARTU-SCH Interface Specification, section 7.

5.2 Memory BIST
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

The TAP's IDCODE is 0x15C4D001, with manufacturer field 0. The value is a
constant of the block's TAP, so a chip that needs its own manufacturer code
must have the block rebuilt with it.

6 Scan
======

The block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``, balanced
to within one flip-flop (699 or 700 flip-flops on the placed netlist). A
pattern therefore takes 700 shift cycles, or 7 us at 100 MHz. The chip's test
controller sets ``scan_mode`` = 1 for the whole test, and ``scan_en`` selects
shift (1) or capture (0). In scan mode the reset synchronizers are bypassed,
so each reset acts directly from its pin and must be held inactive during
shift. Clock gates are held open by ``scan_en``. The TAP flip-flops and the
reset synchronizers are not on the chains. In functional mode ``scan_mode``
and ``scan_en`` must be 0, and ``scan_out`` must be ignored.

The chain descriptions list each chain's flip-flops in shift order, with its
length and the lockup latches. They are delivered with the other views.

7 Hand-off views
================

The views delivered to the chip team are listed below. ``make views`` builds
them from the routed layout and collects them in ``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Content
   * - Layout (GDS), ``tartu_sch_final.gds``
     - The routed block with the standard cells' layouts merged. The SRAM
       macros of the kit have no layout and stay empty cells of their name
   * - Abstract (LEF), ``tartu_sch.lef``
     - Outline, pins on M4 (west) and M5 (north and south), blockages, and
       the M9 grid pins
   * - Timing models (Liberty), ``tartu_sch_ss.lib`` and ``tartu_sch_ff.lib``
     - One for the SS corner and one for the FF corner, each written in a
       session with that corner alone
   * - Netlist, ``tartu_sch_final.v``
     - The routed netlist with scan flip-flops and lockup latches
   * - Parasitics (SPEF), ``tartu_sch_final.spef``
     - Extracted from the routed layout with the kit's single set of rules,
       which serves both corners
   * - Constraints (SDC), ``tartu_sch_MODE.sdc``
     - One for each mode (func, shift, capture, mbist), written after the
       clock tree with the port delays taken from it, as described in the
       TARTU-SCH Constraints
   * - Scan chain descriptions, ``scan_chains.txt``
     - Each chain's flip-flops in shift order with its lockup latches

Each timing model is written from constraints without a driving cell on the
inputs, so that the clock-to-output and hold arcs are those of the block
alone. The macros have a typical timing view only, so figures that rest on
them are estimates.

8 Power
=======

The grid has rails on M1 and M2, straps on M5 to M7 over the rows and macros,
and a mesh on M8 and M9 with a VDD and VSS pair every 25 um. The grid pins are
on M9. The chip must place VDD and VSS bumps on a 50 um pitch over the block,
landing on the M9 mesh, as assumed in the block's IR analysis. Chip signals
should not cross the block, since its signals use M1 to M7 and its grid takes
M8 and M9.

The block's static IR drop is held to 3% per rail at 1.25 times its peak
power, or 2.4% at the power of each of its two peak cases (parallel BIST and
the sustained workload). At 0.63 V this is 15.1 mV per rail. The drop is
analysed from ideal sources at the bumps over the block. The drop of the chip
up to those bumps (package, bumps and chip-level grid) adds to it, so the
chip's own share is its total static budget less the block's 3%. The block's
peak power for both cases is reported by the project's IR script, and its
macro power is 26 mW in BIST and at most 6.6 mW in the workload.

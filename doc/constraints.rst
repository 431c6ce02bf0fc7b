==========================================
TARTU-SCH Constraints
==========================================

1 Design
========

TARTU-SCH has three clocks, ``clk`` for the core, ``apb_clk`` for the
register interface and ``tck`` for the TAP, each named after its port. It is
timed in four modes, which differ only in the clock periods and in the values
held by case analysis. Each mode has its own constraint file in ``sdc/``, which
sets the periods, the scan budget and the case analysis, and then reads the
shared ``tartu_sch_common.sdc`` with the clocks, port budgets, derates and
bounds. A fifth file serves layout, and a sixth, which reads it, serves
synthesis. All constraint files are in
ps and fF. The clocks, resets and modes are defined in the TARTU-SCH
Specification, section 5.

The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``tartu_sch_func.sdc``
     - Functional mode, the main mode of sign-off
   * - ``tartu_sch_shift.sdc``
     - Scan shift at 100 MHz
   * - ``tartu_sch_capture.sdc``
     - At-speed scan capture
   * - ``tartu_sch_mbist.sdc``
     - Memory BIST run
   * - ``tartu_sch_flow.sdc``
     - Layout, with ``scan_mode`` and ``scan_en`` free
   * - ``tartu_sch_synth.sdc``
     - Synthesis: the layout file with ``rst_n`` and ``scan_mode`` timed
       from ``clk`` (section 5.1)
   * - ``tartu_sch_common.sdc``
     - Clocks, drivers and loads, derates, port budgets, reset and crossing
       bounds, read by every file above

2 Clocks and modes
==================

2.1 Periods
-----------

The clock periods and setup uncertainties of each mode are listed below. Setup
uncertainty is 3% of the period, rounded up to 0.1 ps, and hold uncertainty is
10 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - ``clk``
     - ``apb_clk``
     - ``tck``
   * - func
     - 952 ps, setup 28.6 ps
     - 10,000 ps, setup 300 ps
     - 20,000 ps, setup 600 ps
   * - shift
     - 10,000 ps, setup 300 ps
     - 10,000 ps, setup 300 ps, in phase with ``clk``
     - 20,000 ps, setup 600 ps
   * - capture
     - 952 ps, setup 28.6 ps
     - 10,000 ps, setup 300 ps
     - 20,000 ps, setup 600 ps
   * - mbist
     - 952 ps, setup 28.6 ps
     - 10,000 ps, setup 300 ps
     - 20,000 ps, setup 600 ps

In shift ``clk`` and ``apb_clk`` have one waveform, so the chains that pass
between them through lockup latches are timed as ordinary paths. In every
other mode the two are asynchronous and only bounded (section 5).

2.2 Case analysis
-----------------

Each mode holds the values below by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Other
   * - func
     - 0
     - 0
     -
   * - shift
     - 1
     - 1
     -
   * - capture
     - 1
     - 0
     -
   * - mbist
     - 0
     - 0
     - BIST run flag (``u_mbist.active``) held at 1

No pin selects a BIST run. It is started through the TAP's BIST register, and
while it runs the controller's run flag puts every collar on the March
sequencer and holds the scheduling logic in reset. The mbist file therefore
holds that flag's flip-flop output at its active value. The flip-flop keeps
only QN once it is a scan flip-flop, so the file reads the pin's name and
holds QN at 0 or Q at 1. The functional paths through the collar multiplexers
and the core logic are then constant, and the mode times the sequencers, the
collars, the macros and the fail flags. The functional mode times every
collar multiplexer with both inputs live, so it covers the BIST paths as
well.

The flow file holds neither ``scan_mode`` nor ``scan_en``, so that synthesis
and layout repair the functional, capture and shift paths together at the
at-speed period. Sign-off then separates them by mode.

3 Port budgets
==============

3.1 Reference
-------------

Every budget counts from the mean clock arrival at the registers of its clock.
The common file takes the clock and reference pin from ``at_mean_arrival`` of
the sign-off installation, which gives the clock alone before the clock tree
is built and adds the register nearest the mean arrival after it. The flow
must read the constraints again once the tree is built, so that timing repair
sees the budgets as sign-off does. The register is chosen when the
constraints are read, and only parasitics read from a SPEF file count in that
choice. Every session that times the routed layout (the ECO stage, the final
report, the routed slack check and the hand-off views) therefore reads the
parasitics first, then the constraints, then the parasitics again for the
output loads. With no parasitics read, the register of run 35 came 6 ps
early at SS and 10 ps early at FF. Every input is driven by a BUFx4_ASAP7_75t_R and
every output drives 4 fF.

3.2 Functional interfaces
-------------------------

The specification gives the outside share of each interface as both its input
and its output delay. The table below derives what remains inside the block
for the path from the pin to the first register, or from the last register to
the pin, in the at-speed modes. The minimum delay is 0 on every port, so a
hold check stands at each register on a port path.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 32

   * - Interface
     - Clock
     - Budget
     - Inside
     - Note
   * - Ingress
     - ``clk``
     - 380 ps
     - 543.4 ps
     - Parser adjacent on the west edge
   * - Core-cluster ports
     - ``clk``
     - 520 ps
     - 403.4 ps
     - Clusters far, pins on the north and south edges
   * - APB
     - ``apb_clk``
     - 4,500 ps
     - 5,200 ps
     - 
   * - TAP inputs (``tms``, ``tdi``)
     - ``tck``, falling to rising edge
     - 8,000 ps
     - 1,400 ps
     - Launched on the falling edge, sampled on the rising edge
   * - TAP outputs (``tdo``, ``tdo_en``)
     - ``tck``, falling to rising edge
     - 8,000 ps
     - 1,400 ps
     - Launched on the falling edge

Inside is the period less the budget and the setup uncertainty, for example
952 - 380 - 28.6 = 543.4 ps for ingress. The TAP follows IEEE 1149.1.
``tms`` and ``tdi`` change on the falling edge of ``tck`` and are sampled on
the rising edge, so their input delay counts from the falling edge. ``tdo``
and ``tdo_en`` change on the falling edge and the next device samples them on
the rising edge, so their output delay counts to the rising edge. Either way
the block has half a period, 10,000 - 8,000 - 600 = 1,400 ps, for the clock
tree, the flip-flop and the ``trst_n`` gate. The TAP is placed at the west edge beside
its pins, where that path is a few gates long.

3.3 Scan pins
-------------

The scan pins have no budget in the specification, so it is set here. In shift
the tester drives ``scan_in`` and strobes ``scan_out`` at 100 MHz through the
chip's test pads and scan routing. The chip keeps 4,000 ps (40% of the shift
period) each way for its pads, its routing to the block's west edge and the
tester's edge placement. The block keeps 10,000 - 4,000 - 300 = 5,700 ps for
the path from ``scan_in`` to the first flip-flop of a chain and from the last
one to ``scan_out``. Those paths are a buffer or two long when the first and
last flip-flop of each chain are placed near the west edge, so most of the
margin is left to the chip.

In the at-speed modes the scan pins carry no test data, but they stay timed.
They take the ingress budget of the same edge, 380 ps, which holds the head
and tail flip-flop of every chain close to its pins.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - ``scan_in`` input delay
     - ``scan_out`` output delay
     - Inside
   * - shift
     - 4,000 ps
     - 4,000 ps
     - 5,700 ps
   * - func, capture, mbist
     - 380 ps
     - 380 ps
     - 543.4 ps

The sign-off configuration holds the scan pins to these budgets by port
entries of its own, since the specification's limits name no budget for them.
Both scan budgets count from ``clk``. A chain that ends on an ``apb_clk``
flip-flop is timed in shift as a synchronous path, and in the other modes
under the crossing bound of section 5.2.

4 Derates and limits
====================

Cells and nets are derated by 5% early and late. The three SRAM macros
(fakeram_256x64, fakeram7_2048x39 and fakeram7_256x34) have a typical timing
view only, so their cell delays are derated by 10% each way, set on their
library cells. Figures that rest on the macro timing are estimates.

The constraints set no maximum transition, capacitance or fanout, so the
Liberty limits of the kit apply. A slew limit on the clock paths would have to
be measured by the project itself at every corner and mode, and none is
needed beyond the kit's.

5 Exceptions
============

5.1 Resets
----------

``rst_n``, ``apb_rst_n`` and ``trst_n`` are asynchronous inputs with no input
delay. Each gets a maximum delay of one period of its own clock, with clock
latency ignored at the register end, and no hold or removal check. The bound
makes an assertion reach its synchronizer, the TAP controller and the ready
and valid outputs that it forces low within one cycle of its clock. Where an
output is the end of the path, its output delay is taken from the bound, so
``rst_n`` reaches ``ing_ready`` within 952 - 380 = 572 ps. In shift and
capture ``scan_mode`` takes the core and APB resets past their synchronizers,
and the same bound then holds on the whole reset network.

Synthesis puts a clock gate only on an enable whose inputs are all timed
and lie under no exception. The core reset enters the enable of every bank
that is reset ahead of its enable, and reaches it from ``rst_n`` through the
scan bypass. ``tartu_sch_synth.sdc`` therefore takes the bound off ``rst_n``
and gives ``rst_n`` and ``scan_mode`` an input delay of 0 at ``clk``, for
synthesis alone. The layout and sign-off time the gates' enables under the
bound above, as they time the data pins of those banks.

5.2 Clock crossings
-------------------

Every crossing between ``clk`` and the other two clocks passes a two-stage
synchronizer, or carries data that is held while a synchronized strobe is up.
Each direction gets a maximum delay of one ``clk`` period, with clock latency
ignored, and no hold check. Held data then settles before the synchronized
strobe that qualifies it is used, which is two ``clk`` edges or more after the
data was launched. No full false path or clock group is used, so every
crossing keeps a bound.

5.3 List
--------

Every exception of the constraint files is listed below with its reason and
what proves it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 24 22

   * - Exception
     - Modes
     - Bound
     - Reason
     - Proof or test
   * - Case analysis on ``scan_mode``, ``scan_en``
     - all
     - 
     - Mode selection (section 2.2)
     - Scan shift simulation through every chain on the final netlist
   * - Case analysis on the BIST run flag
     - mbist
     - 
     - No pin selects a BIST run
     - Testbench run ``bist``: 24 of 24 macros pass, and ``bist_fault``
       flags the forced macro
   * - Maximum delay from ``rst_n``, no hold
     - all
     - ``clk`` period
     - Asynchronous reset (section 5.1)
     - ``tests/periph/sch_wrappers_tb.sv``: the synchronizer asserts at once
       and releases on the second edge. Testbench run ``resets``: each reset
       alone in mid-traffic. Sign-off crossings, scheme reset
   * - Maximum delay from ``apb_rst_n``, no hold
     - all
     - 10,000 ps
     - Asynchronous reset
     - ``tests/periph/sch_registers_tb.sv``: an access across an APB reset at
       every cycle offset. Sign-off crossings, scheme reset
   * - Maximum delay from ``trst_n``, no hold
     - all
     - 20,000 ps
     - Asynchronous TAP reset
     - Testbench runs ``resets`` and ``registers_tap``: ``tdo`` is 0 while
       ``trst_n`` is asserted, and IDCODE is selected after it. Unit bench
       ``sch_tap_tb`` and core test ``tap``: ``tdo_en`` falls at once with
       ``trst_n``
   * - Maximum delay ``apb_clk`` to ``clk`` and back, no hold
     - func, capture, mbist
     - ``clk`` period
     - APB request and acknowledge handshake with held request and response
       words (section 5.2). The flow constraints keep the hold check, because
       shift mode times these paths as synchronous
     - ``tests/periph/sch_registers_tb.sv``: an access across a core reset at
       every cycle offset. Sign-off crossings, schemes synchroniser and
       qualified
   * - Maximum delay ``tck`` to ``clk`` and back, no hold
     - all
     - ``clk`` period
     - BIST start handshake and the BIST status bits, each through two stages
     - ``tests/periph/sch_bist_tb.sv``: BIST through the TAP on all 24
       collars. Sign-off crossings, scheme synchroniser

6 Sign-off configuration
========================

``signoff/tartu_sch.toml`` includes the specification's limits and adds what
follows the implementation: the four modes with their files, the macros with
their behavioural models in ``tb/models/``, the crossing schemes, the scan
insertion and the power cases.

The crossing schemes are listed below. The reset entries that name only the
test modes come first in those modes.

.. list-table::
   :header-rows: 1
   :widths: 30 16 20 34

   * - Source
     - Scheme
     - Modes
     - Reason
   * - ``rst_n``, ``apb_rst_n``
     - reset
     - func, mbist
     - Two-stage synchronizer in the reset's own domain
   * - ``rst_n``, ``apb_rst_n``
     - other
     - shift, capture
     - Synchronizers bypassed from the pins in scan mode. The tester changes
       a reset only between patterns
   * - ``trst_n``
     - other
     - all
     - TMS is held high through the release (IEEE 1149.1), so the controller
       stays in Test-Logic-Reset
   * - APB request and acknowledge
     - synchroniser
     - all
     - Level-coded handshake
   * - APB request and response words
     - qualified
     - all
     - Held while the strobe is up
   * - BIST start and acknowledge
     - synchroniser
     - all
     - TAP to core handshake
   * - BIST busy, done, fail flags, core reset state
     - synchroniser
     - all
     - A bit each. The flags settle before DONE rises, and DONE takes one
       stage more

Scan is added after synthesis, so equivalence and gate-level simulation hold
``scan_en`` and ``scan_mode`` at 0, and ``scan_in`` and ``scan_out`` are
compared in functional mode only. The lockup latches of the chains are
allowed as latches, and the two low APB address bits are allowed as unread
inputs, since registers are addressed by 32-bit words.

Power is taken from the testbench's ``workload`` run. The variant
``-D case=bist`` takes it from the ``bist`` run instead, and both cases are
held to the IR limit of 2.4%. Macro power is 1.0 mW for each 256-word macro
and 2.0 mW for each 2048x39 macro in both cases. That is the BIST load of
26 mW, and it bounds the workload's macro power of at most 6.6 mW from above,
so the workload's IR figure is pessimistic.

The supply is fed at ideal sources in place of the bumps. Bump sites lie on
one 50 um array over the frozen die of 284.364 by 219.240 um, six columns by
five rows, and VDD and VSS alternate as on a checkerboard. A checkerboard puts
four bumps of the other net around each bump, so that no point of the block
is more than 50 um from a bump of either net. Alternating by rows would leave
100 um between the rows of one net. Each net has 15 bumps, at the sites
listed below, where i counts columns and j counts rows from 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - Site x (um)
     - Site y (um)
   * - VDD
     - 17.18 + 50i, with i + j even
     - 9.62 + 50j
   * - VSS
     - 17.18 + 50i, with i + j odd
     - 9.62 + 50j

Each bump is fed at one point, the crossing of its own net's M8 and M9 straps
nearest the site, which lies within 3.2 um of it in x and in y. The script
``scripts/write_bump_sources.py`` writes these points from the final DEF into
the sign-off configuration. A single point for each bump is pessimistic, since
a bump's pad joins every strap of its net beneath it.

The straps of M8 and M9 are 2 um wide, the M8 maximum, and those of VDD and
VSS alternate every 3.2 um, so that each net covers 31% of both layers. An
estimate on the run-20 placement, with the workload's instance powers and the
sign-off's layer resistances, gave the drops below for the checkerboard.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M8 and M9 straps of each net
     - VDD drop
     - VSS drop
   * - 2 um every 25 um (runs 16 to 20)
     - 4.16%
     - not run
   * - 2 um every 10 um
     - 2.70%
     - not run
   * - 2 um every 8 um
     - 2.33%
     - not run
   * - 2 um every 6.4 um (run 21 on)
     - 1.95%
     - 1.81%

The same estimate gave 2.15% for the old arrays of one bump every 50 um for
each net, against the sign-off's 1.93% on run 18, so it reads about 10% high.
The worst drop lies at the descriptor banks on the east edge, whose supply
pins are reached through the M5 straps.

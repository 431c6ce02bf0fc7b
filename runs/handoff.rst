=====================================
Run: hand-off set
=====================================

1. Status
=========

``make views`` builds the hand-off set into ``build/handoff/`` and checks
each view, as the TARTU-SCH Integration Notes, section 7, describe. The
release set is built later from the signed-off layout and recorded here in
the same tables.

**The figures below are a trial of the views scripts, not a release.** They
come from the run-20 layout (commit 4162935), which is not signed off, with
the views scripts of commit a1a62b7. The layout was copied into a separate
work tree at commit a1a62b7. Its flow settings (the power grid among them)
had changed since run 20, so make was told not to remake the final database
or the GDS, and only the views step ran::

   make -o build/flow/tartu_sch_final.odb -o build/flow/tartu_sch_final.gds \
        MAKE="make -o build/flow/tartu_sch_final.odb -o build/flow/tartu_sch_final.gds" \
        VIEW_THREADS=2 CHECK_THREADS=2 LAYOUT_COMMIT=4162935 views

The step took 7.5 minutes on two threads, most of it in the six timer
sessions that write the views and the eight that read them back. The netlist
simulations took under a minute. ``make views`` ended with exit 0, and
``make views_cases`` with exit 0 in 37 s.

2. Trial on run 20
==================

2.1 Checks
----------

Every check of the views passed, as listed below.

===========  ======  ==============================================================
Check        Result  Note
===========  ======  ==============================================================
sdc func     pass    stands alone and reads back equal
sdc shift    pass    stands alone and reads back equal
sdc capture  pass    stands alone and reads back equal
sdc mbist    pass    stands alone and reads back equal
lef          pass    2,222 pins on their edges and layers, supplies on M9, M1 to M9
                     blocked
liberty ss   pass    2,222 pins, arcs within 0.8 ps of the flat block
liberty ff   pass    2,222 pins, arcs within 0.4 ps of the flat block
spef         pass    133,464 nets, the same totals at both corners
gds          pass    top cell tartu_sch, 282 cells, the three macro cells empty
chains       pass    32 chains of 781 to 782 flip-flops, 25,001 in all, stitch
                     description matched
scan shift   pass    32 chains, 4,151 bits checked
BIST         pass    24 of 24 macros pass, BIST_CYCLES 20,488
BIST fault   pass    only macro 17 (``u_list.g_link[1]``) flagged, and the bench
                     that expects no flag fails
===========  ======  ==============================================================

2.2 Constraints
---------------

Each mode's constraints gave the same slack (ps) when written and when read
back on the hand-off netlist, with no warning, as listed below.

=======  =========  =========  ========  ========
Mode     Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =========  =========  ========  ========
func     2.4        0.0        26.0      0.0
shift    1,208.8    0.0        26.0      0.0
capture  2.4        0.0        26.0      0.0
mbist    -11.0      -18.7      26.0      0.0
=======  =========  =========  ========  ========

The mbist figure is the layout's, not a fault of the views. Two endpoints
miss setup at SS in that mode, the worst from
``g_port[3].u_port.command_error`` to ``u_regs.error_events[17]`` with the
run flag held active, while the same endpoints meet in func. The views
check does not judge slack. The sign-off's slack check judges it on the
release layout.

2.3 Timing models
-----------------

Each model was read back in a wrapper and timed against the flat block on 20
named ports. The first rows at SS read as follows (slack in ps, budgets
counted from the clock pin)::

   interface port                 dir  setup flat    model   diff  hold flat    model   diff
   ingress   ing_valid            in        313.4    313.4   +0.0     -176.7   -176.7   +0.0
   ingress   ing_ready            out       -87.5    -88.2   -0.7      420.7    420.7   +0.0
   north     port2_work_valid     out      -134.0   -134.7   -0.7      380.6    380.4   -0.2
   south     port13_work_data[0]  out      -199.2   -200.0   -0.8      511.6    511.6   +0.0
   tap       tdo                  out      1048.0   1047.7   -0.3    10288.8  10288.8   +0.0

A first read-back with ideal clocks gave model slacks up to 281 ps away from
the flat block, because the model holds the clock insertion as clock-tree
arcs that the timer adds only to a propagated clock. With the clocks
propagated, as the read-back now does, the largest difference is 0.8 ps at
SS and 0.4 ps at FF. The Integration Notes, section 7.3, carry the rule.

2.4 Manifest
------------

The manifest names the layout's commit for the GDS, given by hand here
because three stage inputs had changed since the layout was built, and the
views commit for every other file. Its head and two of its rows read::

   # Views step: commit a1a62b763672
   # Layout: build/flow/tartu_sch_final.odb, md5 0ca685ab70b533eb4f7ea43128ade856, commit 4162935 (named by hand; 3 stage inputs have changed since, such as flow/pdn.tcl, flow/settings.mk, flow/settings.tcl)
   tartu_sch.gds                              228492154  7ab73b7595a3c87d55f426d53caabed03e0a92ae885cbdf12d3aa5f780ded15b  4162935
   tartu_sch.lef                                 368924  f46866958a524a6d1a0f9ebdf1502f0a8d7e4545f2eafee60b66efc7daab67f8  a1a62b763672

3. Failing cases
================

``make views_cases`` gives each check a bad copy of its input, and each
failed as listed below.

=============================================  ==================================================
Bad input                                      Result
=============================================  ==================================================
``ing_valid`` renamed in the func constraints  sdc func fails, 3 warnings, the first
                                               ``port 'ing_valid_spare' not found``
First M4 pin of the abstract moved to M3       lef fails, ``apb_clk on M3 at the west edge``
One model slack 5 ps off                       liberty ss fails, ``a model arc differs by 5.0 ps``
Flip-flops 5 and 6 of chain 3 swapped          chain tracing fails at stage 5 of chain 3
Scan log of a description without one flop     scan shift fails, 1 of 32 chains
BIST log of the forced fault as the clean run  BIST fails
=============================================  ==================================================

4. Not checked
==============

The GDS was not compared with the abstract pin by pin, and its DRC and LVS
are left to the sign-off command. The netlist was not proved equal to the
RTL in this step, since ``make equiv`` proves the same write of the layout.
The models were compared on 20 ports through their slack, not arc by arc. The
two SPEF files hold the same values by construction. The abstract of run 20
has the old M9 mesh of a strap of each net every 25 um, not the 6.4 um straps
of the present grid. The drop figures of the bump array are not part of this
set.

=====================================
Run: hand-off set
=====================================

1. Status
=========

``make views`` builds the hand-off set into ``build/handoff/`` and checks
each view, as the TARTU-SCH Integration Notes, section 7, describe.

**The set below is that of run 26, the layout of release 1.0.** It was
built in a clean checkout of commit a745c64, with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--release``, which makes the GDS and the views
ahead of the release run of the sign-off command. The release run ended in SIGNOFF PASS (runs record "hold margin and
release run 26"). Synthesis gave
the same 108,945 cells as runs 23 to 25. From synthesis to the manifest the
build took seven minutes. ``make views_cases`` ran on this set in a copy of
its build folder (commit 8746051, which takes the forced-fault BIST log from
the set itself) and ended with exit 0 in 24 s (section 3).

2. Run 26 set
=============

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
lef          pass    2,222 pins on their edges and layers (992 north and 992 south
                     on M5, 238 west on M4), supplies on M9, M1 to M9 blocked
liberty ss   pass    2,222 pins, arcs within 0.8 ps of the flat block
liberty ff   pass    2,222 pins, arcs within 0.5 ps of the flat block
spef         pass    131,997 nets, the same totals at both corners
gds          pass    top cell tartu_sch, 283 cells, the three macro cells empty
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
back on the hand-off netlist, with no warning, as listed below. The timer is
the layout tool's, on its own extraction at SS.

=======  =========  =========  ========  ========
Mode     Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =========  =========  ========  ========
func     9.2        0.0        36.3      0.0
shift    1,192.4    0.0        36.3      0.0
capture  9.2        0.0        36.3      0.0
mbist    6.7        0.0        36.3      0.0
=======  =========  =========  ========  ========

On run 23 the same step gave mbist -13.5 ps, which led to the BIST-mode
round of the ECO stage (runs record of closure runs 23 to 25).

2.3 Timing models
-----------------

Each model was read back in a wrapper and timed against the flat block on 20
named ports. Some rows at SS read as follows (slack in ps, budgets counted
from the clock pin)::

   interface port                 dir  setup flat    model   diff  hold flat    model   diff
   ingress   ing_valid            in        348.5    348.5   +0.0     -196.4   -196.4   +0.0
   ingress   ing_ready            out       -96.6    -97.4   -0.8      463.8    463.8   +0.0
   north     port2_work_valid     out      -168.8   -169.4   -0.6      415.2    415.0   -0.2
   south     port13_work_data[0]  out       -53.9    -54.6   -0.7      378.4    378.4   +0.0
   apb       apb_paddr[2]         in       5111.7   5111.7   +0.0       14.3     14.3   +0.0
   tap       tdo                  out       985.5    985.3   -0.2    10341.7  10341.7   +0.0

The largest difference is 0.8 ps at SS and 0.5 ps at FF. Each model was
written in a timer session of its own corner, from constraints without the
driving cell, so the fast model carries the fast corner's delays. Against the
set of run 25, ``apb_paddr[2]`` gains 24.7 ps of hold and loses 28.9 ps of
setup at SS: the ECO stage's hold padding put a buffer on the short branch
of two APB address registers, where 5 ns of setup slack was free.

2.4 Manifest
------------

The manifest lists 22 files. Its head and some rows read::

   # Views step: commit a745c6422b2d
   # Layout: build/flow/tartu_sch_final.odb, md5 c2ab2f7066bb78695aebebb1561ac1e1, commit a745c6422b2d (every stage input has the content of this commit)
   tartu_sch.gds                              227648512  367500fbcf147be770c1602a8c7e9fac27e78d3066de0908b99903b412e493ea  a745c6422b2d
   tartu_sch.lef                                 371693  4d1e05b607788d6dedeb641c617e7ac3bab169c19cc074bf47793e97de66800f  a745c6422b2d
   tartu_sch.v                                 17640862  175f90530480d1f09fc88fe0d505c9f16228c498db49b76cc4664569ec8bc184  a745c6422b2d
   tartu_sch_ss.lib                             6341775  1bb96595006f8f797695245e67bb39aa09cf25c8b507a46239d575bdc2237315  a745c6422b2d
   tartu_sch_ff.lib                             5903978  03ad18befb01e618f84ba448277439aae16a5906a4517c8bb05955a885c09003  a745c6422b2d
   tartu_sch_ss.spef                          206994595  892142d887eea4d6a14e9741df0d4ac9a6421b8d533aae9f54065e9f205b303f  a745c6422b2d
   tartu_sch_ff.spef                          206994638  5164ae4cb4a55ddc321e9d482cd91d8a174cd4026ad0709938df0229a8fecb84  a745c6422b2d

3. Failing cases
================

``make views_cases`` gives each check a bad copy of its input, and each
failed as listed below, on the set of run 26.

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
two SPEF files hold the same values by construction. The drop figures of the
bump array are not part of this set.

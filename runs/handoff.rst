=====================================
Run: hand-off set
=====================================

1. Status
=========

``make views`` builds the hand-off set into ``build/handoff/`` and checks
each view, as the TARTU-SCH Integration Notes, section 7, describe.

**The set below is that of run 24, which is not released.** It was built in
a clean checkout of commit 8f233c9, with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--record``, which makes the GDS and the views
ahead of the sign-off run. Synthesis gave the same 108,945 cells as the
runs of commits 66b6c95 and 581bbc1, and the final database has the same
checksum as that of commit 581bbc1 (md5 b42b73ed). From synthesis to the
manifest the build took under eight minutes, the views two and a half of
them. ``make views_cases`` ended with exit 0 in 49 s on the set of commit
581bbc1, whose views have the same checksums but for the GDS, which holds
its date. A release set is built again from the release layout once it
passes sign-off, and replaces these figures.

2. Run 24 set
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
lef          pass    2,222 pins on their edges and layers, supplies on M9, M1 to M9
                     blocked
liberty ss   pass    2,222 pins, arcs within 0.7 ps of the flat block
liberty ff   pass    2,222 pins, arcs within 0.5 ps of the flat block
spef         pass    132,354 nets, the same totals at both corners
gds          pass    top cell tartu_sch, 284 cells, the three macro cells empty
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
func     15.9       0.0        20.7      0.0
shift    1,195.0    0.0        20.7      0.0
capture  15.9       0.0        20.7      0.0
mbist    0.6        0.0        20.7      0.0
=======  =========  =========  ========  ========

On run 23 the same step gave mbist -13.5 ps, which led to the BIST-mode
round of the ECO stage (runs record of closure runs 23 to 25).

2.3 Timing models
-----------------

Each model was read back in a wrapper and timed against the flat block on 20
named ports. Some rows at SS read as follows (slack in ps, budgets counted
from the clock pin)::

   interface port                 dir  setup flat    model   diff  hold flat    model   diff
   ingress   ing_valid            in        368.1    368.1   +0.0     -229.0   -229.0   +0.0
   ingress   ing_ready            out       -93.2    -93.9   -0.7      461.0    461.0   +0.0
   north     port2_work_valid     out      -187.3   -188.0   -0.7      436.1    435.9   -0.2
   south     port13_work_data[0]  out       -80.8    -81.5   -0.7      402.1    402.1   +0.0
   apb       apb_paddr[2]         in       5133.0   5133.0   +0.0       -3.8     -3.8   +0.0
   tap       tdo                  out      1009.2   1009.0   -0.2    10322.5  10322.5   +0.0

The largest difference is 0.7 ps at SS and 0.5 ps at FF. Each model was
written in a timer session of its own corner, from constraints without the
driving cell, so the fast model carries the fast corner's delays.

2.4 Manifest
------------

The manifest lists 22 files. Its head and some rows read::

   # Views step: commit 8f233c920bea
   # Layout: build/flow/tartu_sch_final.odb, md5 b42b73ede4b0e16afa70ed90140d1ba3, commit 8f233c920bea (every stage input has the content of this commit)
   tartu_sch.gds                              228473542  a07aba0b4271fe0fc9f33036a14046939e6d5a7b923a636ae1307faabd50ae33  8f233c920bea
   tartu_sch.lef                                 371693  4d1e05b607788d6dedeb641c617e7ac3bab169c19cc074bf47793e97de66800f  8f233c920bea
   tartu_sch.v                                 17678188  5ba53d2b73fd4759f07e54cd3f6f2344404681f2d55e938d5f4cc63358e17e59  8f233c920bea
   tartu_sch_ss.lib                             6084084  bfaa1dd70c95d01a3d132d8d1809027a237acae98874bf7fafbd1160065e1052  8f233c920bea
   tartu_sch_ff.lib                             6142967  4f97965f3b433f4510d89437b313645fc7df47e41fc2c137884871f818c9a771  8f233c920bea
   tartu_sch_ss.spef                          206784791  0b3355b4afff4ab1d6e47ee74cbc0c539735d5fe7f31fe90e48c4e735dbf9558  8f233c920bea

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
two SPEF files hold the same values by construction. The drop figures of the
bump array are not part of this set.

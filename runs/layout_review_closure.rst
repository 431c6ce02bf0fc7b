=====================================
Run: layout review closure
=====================================

1. Changes
==========

Runs 21 and 22 carry the fixes of the layout review (TARTU-SCH Design Review,
section 5) and of finding S8. Run 21 is the layout of commit db80fea,
synthesized at commit 1ce14d7, and its full sign-off ran from commit 8168337
with ``make signoff SIGNOFF_FLAGS=--record``. Beside it ran its own BIST case
and checks, and at times testbench and mutant runs at two jobs, a
hierarchical synthesis and, for ten minutes, the layout of run 22. Run 22 is
the layout of commit eba9df5, which changes the RTL for S8.

==========================  ==============================================
Change                      Commit and effect
==========================  ==============================================
Dont-use RVT XOR2 and       1ce14d7. The fast-corner arcs of every cell
XNOR2 (x1, x2)              match the slow corner, and no layout log of
                            run 21 holds the dropped-arc warning
M8 and M9 straps every      db80fea. Each net covers 31% of both layers,
6.4 um (was 25 um)          for one bump checkerboard
One 50 um checkerboard of   a5b9e91. 15 VDD and 15 VSS feed points, one a
VDD and VSS bumps           bump, at the strap crossing nearest each site
Side slots held at four     eba9df5. Early completions can no longer
returned slots              overflow the returned-slot queue (S8)
==========================  ==============================================

2. Run 21 sign-off
==================

The sign-off command's results on run 21 are listed below. The run was
started with ``--record``, which writes its figures to ``runs/signoff.csv`` at
its end, so the record check compares nothing.

=====================  ======================================================
Check                  Result
=====================  ======================================================
lock, size, design     pass (109,592 cells without the macros)
structure, crossings   pass, crossings 17 of 17 items
bench, coverage        16 of 16 runs; 99.5% of lines and 98.9% of branches by
                       the design's own bench
mutants                27 of 30, 19 of 20 control (bench of commit d6ed050)
gatesim, equiv, rtl    pass; rtl proves all but 14 of 78,159 compare points,
                       which pass 20,000 random cycles
placement, grid,       pass
macros, parasitics
power, ir              pass; workload VDD 1.77%, VSS 1.83% against 2.4%
drc, lvs               pass (drc on 128 of 638 windows, no marker outside the
                       rules that stock blocks break)
slack, corners,        84 of 84 items; worst setup +21.2 ps (SS), worst hold
electrical             +13.3 ps (FF)
routing                not finished at landing
clocks, sdc,           not finished at landing: the constraint audit of the
constrained,           functional and shift modes at SS had run for 80 minutes
exceptions             and more, and those of capture and BIST had not started
goals, record          not reached (judged at the end of the run)
=====================  ======================================================

The timing lines of the slack check read as follows (worst of each corner, in
ns).

::

    func/SS  setup   0.0212 slack (MET)   hold  0.0413 slack (MET)
    func/TT  setup   0.2140 slack (MET)   hold  0.0215 slack (MET)
    func/FF  setup   0.3204 slack (MET)   hold  0.0133 slack (MET)
    shift/SS setup   5.3007 slack (MET)

The BIST case (``-D case=bist --only power,ir``) and the own checks ran beside
it on the same layout.

==================================  ======================================
Check                               Result
==================================  ======================================
IR, workload                        VDD 1.77%, VSS 1.83% against 2.4%
IR, BIST (145.8 mW)                 VDD 1.76%, VSS 1.79% against 2.4%
``check_ir``                        not run, since it reads the full
                                    run's report, written at its end; by
                                    hand, VSS 1.83% x 1.25 = 2.29%
                                    against 3%
``check_floorplan``                 pass
``check_utilization``               65.87% of the core, at most 66%
``check_slvt``                      6.7% of 129,430 cells
``check_hold_buffers``              2.57% of cell area (5,888 cells)
``check_chain_balance``             782 against 781 flops
``scan_shift``                      32 chains, 4,151 bits
``reset_sim``                       control outputs known for 2,500
                                    cycles
``bist_sim``, ``bist_sim_cases``    24 of 24 pass, the forced bit flags
                                    macro 17 alone
``equiv``                           equivalent
==================================  ======================================

Against run 18, setup at SS rose from +11.1 to +21.2 ps and hold at FF from
+11.0 to +13.3 ps, while utilization fell from 66.06% to 65.87%. The new
grid takes M8 and M9 alone, so routing was unchanged in kind (109 tracks of
global-route overflow, no router violation).

3. Finding S8 and run 22
========================

The burst run written for mutant survivor 15 (``+test=complete_burst``)
overflowed the 16-place returned-slot queue on the RTL of run 21 at seed 1,
and with assertions off delivered descriptors twice. Early completions
entered the queue past the issue hold, one a cycle, while it drained about
one slot in two cycles. Commit eba9df5 holds them back while the queue holds
more than four, and the bench with the burst run passes 17 of 17, the burst
at seeds 1 to 8.

The change is one gate, but synthesis mapped the whole netlist differently:
112,907 cells against 109,616 and 36,422 um2 against 36,127 um2, with the
same 25,111 registers. Run 22 then routed at 66.52% of the core.

=========  ===========  ==========  =========  ========  ========  ========
Run        Synth cells  Cell area   SS setup   FF hold   Overflow  Util.
=========  ===========  ==========  =========  ========  ========  ========
21         109,616      19,412 um2  +8.8 ps    +6.8 ps   109 trk   65.87%
22         112,907      19,812 um2  +5.8 ps    +8.6 ps   113 trk   66.52%
=========  ===========  ==========  =========  ========  ========  ========

Slack in this table is the flow's final report. On run 22 the SLVT share is
8.3%, hold buffers 2.60% and the chains 782 against 781, all within their
targets, but utilization is over 66%. The scan shift, the reset simulation,
the equivalence proof and the floorplan and slack checks of CI pass on it.

A probe on the run-22 database after the ECO stage, not part of the flow,
downsized cells on paths with slack (power recovery of the router's repair,
with 5 ps of setup margin kept). It saved 117 um2 of the 20,165 um2 of cells
and taps, which would bring the layout to about 66.33%, and left SS setup at
+0.4 ps. That alone does not reach 66%, so it was not added to the flow. The
S8 fix can also go in as an ECO on the routed database of run 21, whose
synthesis met the target, since the fix is one AND gate on the side queue's
pop.

4. Not run
==========

The full sign-off of run 21 had not ended at landing: the routing check and
the constraint audit behind clocks, sdc, constrained and exceptions were
still running, so those four checks are again not judged on any layout, and
``runs/signoff.csv`` still holds the figures of run 20. The run-18 audit had
timed out after 60 minutes beside other runs. This time it ran with the
tripled time-out and less work beside it, and the functional mode alone
took over 80 minutes, against about 20 minutes for a whole sign-off run at
90,000 cells that the machine's notes give.

Run 22 has had no sign-off run and no IR analysis. The hand-off views have
been built only from run 20, as a trial of their scripts. CI (``.ci/run``) ran
in a clean clone with an empty HOME at commit 3c4e3c6 and passed in 3,434 s,
beside the last part of the run-21 sign-off on two cores. It built run 22,
whose utilization passed as the listed miss.

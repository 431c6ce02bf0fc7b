==============
Layout runs
==============

Each row is one run of the flow that decided something, with its record
beside this file. For runs that end at placement, setup figures are the
functional mode at the SS corner with ideal clocks and placement parasitics
(``make place_timing``), and overflow is the global placer's density
overflow. For later stages, figures are those of the stage reached, in the
flow constraints at SS (hold at the worse of SS and FF), and overflow counts
global-route tracks. Area is the standard-cell area, taps included, and
utilization counts the macros too. DRC counts the router's violations.

1. Runs
=======

The runs so far are listed below, oldest first. The RTL was still changing,
so each row names its commit. Timing of these runs rests on RTL whose core
was a few hours old, and is not comparable from row to row.

====  ==========================  ========  ===================  ========  ========  =========  ========  ===  ==========  =====
No.   Record                      RTL       Stage reached        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Util.
====  ==========================  ========  ===================  ========  ========  =========  ========  ===  ==========  =====
1     placement_utilization       7ca218d   detailed placement   -567.2    -544.2    12.6       0.099     n/a  22,911      67.8%
2     first_synthesis             3cf02ba   synthesis            -979      n/a       n/a        n/a       n/a  19,018      n/a
3     placement_utilization       3cf02ba   detailed placement   -597.5    -475.6    11.6       0.100     n/a  23,290      64.8%
4     (group table moved)         3cf02ba   detailed placement   -590.2    -442.6    9.9        0.100     n/a  23,333      64.9%
5     placement_at_32_entries     ca39851   detailed placement   -283.1    -104.5    13.0       0.098     n/a  16,819      64.9%
6     placement_at_32_entries     ca39851   detailed placement   -138.8    -18.9     15.1       0.100     n/a  16,628      64.9%
7     placement_at_32_entries     ca39851   detailed placement   3.0       0.0       30.4       0.100     n/a  16,612      64.8%
8     placement_at_32_entries     02b79ee   detailed placement   -17.4     -0.4      24.9       0.100     n/a  18,467      65.0%
9     placement_frozen_rtl        67195d7   detailed placement   -73.6     -8.5      28.5       0.100     n/a  18,690      64.9%
10    placement_frozen_rtl        932be6e   detailed placement   5.4       0.0       33.2       0.100     n/a  18,860      64.9%
11    clock_tree_and_global_r.    67195d7   global route         -62.2     -6.8      33.8       98 trk    n/a  n/a         n/a
12    routing_first_pass          932be6e   global route         +1.7      0.0       11.6       94 trk    n/a  19,450      66%
13    routing_first_pass          932be6e   GDS                  +20.5     0.0       7.1        111 trk   0    19,486      65.9%
14    routing_first_pass          d47adb9   GDS                  +3.8      0.0       9.5        79 trk    0    19,727      65.8%
15    signoff_first_runs          d47adb9   GDS                  +2.5      0.0       6.2        47 trk    0    n/a         n/a
16    signoff_first_runs          efdc891   sign-off             +17.1     0.0       6.6        58 trk    0    19,744      65.8%
17    signoff_first_runs          efdc891   GDS, IR (BIST)       +2.2      0.0       4.0        n/a       0    n/a         n/a
18    signoff_first_runs          748eb55   sign-off             +3.4      0.0       12.3       50 trk    0    19,881      66.06%
19    signoff_first_runs          748eb55   GDS                  +2.6      0.0       6.0        74 trk    0    19,772      65.88%
20    signoff_first_runs          4162935   GDS                  +2.4      0.0       4.9        73 trk    0    19,801      65.93%
21    layout_review_closure       db80fea   sign-off             +8.8      0.0       6.8        109 trk   0    19,412      65.87%
22    layout_review_closure       eba9df5   GDS                  +5.8      0.0       8.6        113 trk   0    19,812      66.52%
23    closure_runs_23_to_25       66b6c95   GDS                  +15.9     0.0       7.5        136 trk   0    19,485      65.99%
24    closure_runs_23_to_25       581bbc1   sign-off, partial    +15.9     0.0       7.5        136 trk   0    19,485      65.99%
25    closure_runs_23_to_25       29312a6   sign-off, pass       +9.2      0.0       10.4       86 trk    0    19,446      65.92%
26    hold_margin_and_release     a745c64   release, pass        +9.2      0.0       13.1       86 trk    0    19,451      65.93%
27    clock_gating                fde0f9f   sign-off, partial    +11.4     0.0       15.9       226 trk   0    19,103      64.79%
28    clock_gating                4a4f2e2   GDS, power           +10.3     0.0       15.9       45 trk    0    18,989      64.60%
29    clock_gating                fed94dc   sign-off, pass       +10.3     0.0       15.9       45 trk    0    18,989      64.60%
30    defect_repairs              4ab98b7   sign-off slack       +10.0     0.0       16.0       101 trk   0    19,032      64.67%
31    defect_repairs              4eeb237   GDS                  +4.6      0.0       15.9       n/r       0    19,591      65.59%
32    defect_repairs              759a65e   GDS                  +18.6     0.0       15.5       n/r       0    19,902      66.09%
33    defect_repairs              af11208   GDS                  +15.0     0.0       15.8       n/r       0    19,558      65.53%
34    defect_repairs              c4acbf7   GDS                  +15.0     0.0       16.0       255 trk   0    19,562      65.54%
35    defect_repairs              c4acbf7   sign-off, pass       +15.0     0.0       16.0       255 trk   0    19,562      65.54%
36    port_reference              507deec   GDS                  +15.1     0.0       16.0       255 trk   0    19,560      65.53%
37    port_reference              507deec   sign-off, pass       +15.1     0.0       16.0       255 trk   0    19,560      65.53%
====  ==========================  ========  ===================  ========  ========  =========  ========  ===  ==========  =====

Run 2 gives the synthesis estimate of the miss, and its area is the
synthesized cell area before scan. Runs 1 to 4 have 128 in-flight entries and
runs 5 to 7 have 32. Run 5 is synthesized at medium effort, run 6 at high
effort, and run 7 adds the setup repair at placement. Run 8 has the command
tracker, which ``design.json`` did not list yet, so its file was added by hand.
Run 10 is the CI flow in a clean clone at commit 0c67596, after the command
word and its check result were registered at the pins. Run 11 takes a copy of
run 9's placement through the clock tree and global route, and its overflow
counts tracks, not density. Run 12 stopped in detailed routing, with no access
to the macro pins. Runs 13 and 14 reach the GDS, and run 14 has the head and
tail copies of the list engine. Run 16 is the layout at RTL freeze, judged by
the sign-off command (its slack in the table), and run 17 adds the wider M8
and M9 straps of commit fa0a345. Run 18 has the two crossing fixes of
commits 02edd1f and 748eb55 and is the layout of the second full sign-off
run, whose row gives the flow's final figures. Run 19 limits setup repair
behind the clock tree to failing paths, which broke the scan-enable slew,
and run 20 repairs slew ahead of it. Run 21 has the fixes of the layout review
(the RVT XOR2 and XNOR2 left out, and M8 and M9 straps every 6.4 um) and is
the layout of the third full sign-off run. Run 22 has the RTL fix of finding
S8. Run 23 synthesizes that RTL as the best of four draws, and run 24 adds
an ECO round that times and repairs setup in the BIST mode; its changed cell
leaves the table's figures as they were. Run 25 gives the reset input the
port buffer that the setup repair had taken out in run 24, and is the first
layout to pass the whole sign-off. Run 26 adds the ECO stage's hold padding
of the weakest ends (68 buffers) and is the layout of release 1.0, judged by
the release run of the sign-off command. Run 27 is the first layout with
clock gates on register banks and macros, with its power and slack judged
by the sign-off command alone. Run 28 also gates the banks that are reset
ahead of their enable, and is the layout of the release 1.1 candidate. Run 29
rebuilds that layout byte for byte from a clean checkout and passes the full
sign-off, which recorded its figures. Runs 30 to 34 lay out the repairs of
six RTL defects and the TAP's output enable: run 30 before the list engine's
and the dispatcher's second round, whose slack alone was judged by the
sign-off command, run 31 with them, run 32 with the command tracker reading
the port's check register, run 33 with scan chains that keep each gate's
flops together, and run 34 with the ECO's port hold margin. Run 35 rebuilds run 34 byte for
byte from a clean checkout and passes the full sign-off, which recorded its
figures; its setup of +9.8 ps misses the release's +10 ps. Run 36 reads
the constraints on the parasitics in the ECO stage, which then repairs setup
to 13 ps, on the routed database of run 35, and run 37 rebuilds it byte for
byte from a clean checkout and passes the full sign-off with setup +14.6 ps. The overflow of
runs 31 to 33 was not recorded, since each run's reports replaced those of
the one before.

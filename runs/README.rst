Runs
====

Each row is one run of the flow or of the sign-off command on a committed state. Slack figures are at the
slow corner (1.08 V, 125 C) in func mode with 5% derates and 225 ps setup uncertainty; placement-stage
slack uses wires estimated from placement and ideal clocks, so hold before the clock tree is shown but not
yet repaired. Overflow and DRC columns read "not run" until a run reaches global or detailed routing.
From run 13 on, sign-off rows give the command's worst setup and worst hold over every mode and corner,
the flow's final global-route overflow in tracks, and the kit deck's DRC markers.

==== ========== ========== =============== ========= ======= ============ ========== ======== ============ ====================
Run  Commit     Level      Stage reached   WNS (ns)  TNS     Hold (ns)    Overflow   DRC      Cell area    Record
==== ========== ========== =============== ========= ======= ============ ========== ======== ============ ====================
1    9ddd506    ornel_lane synthesis       n/a       n/a     n/a          not run    not run  375,914 um2  `r01_cell_count`_
2    32d97c4    ornel_lane synthesis       n/a       n/a     n/a          not run    not run  332,543 um2  `r01_cell_count`_
3    9ddd506    ornel_lane placement       +0.621    0       not judged   not run    not run  446,117 um2  `r02_chain_length`_
4    94a538e    ornel_lane placement       +0.895    0       -0.424       not run    not run  401,256 um2  `r03_placed_timing`_
5    94a538e    ornel_pf   placement       +0.537    0       +0.202       not run    not run  314,755 um2  `r03_placed_timing`_
6    c05123c    ornel_pf   bench, mutants   n/a       n/a     n/a          n/a        n/a      n/a          `r04_first_mutants`_
7    17d7039    ornel_pf   scan shift      n/a       n/a     n/a          n/a        n/a      n/a          `r05_scan_shift`_
8    bc8898f    ornel_pf   scan shift      n/a       n/a     n/a          n/a        n/a      n/a          `r05_scan_shift`_
9    f039afa    ornel_lane routed, own      +0.803    0       +0.090       0          0        421,576 um2  `r06_target_scripts`_
10   f039afa    ornel_pf   routed, own      -1.599    -3.181  -1.068       0          0        331,856 um2  `r06_target_scripts`_
11   44806db    ornel_lane sign-off, whole  +0.765    0       +0.102       0          0        421,576 um2  `r07_first_signoff`_
12   f039afa    ornel_pf   sign-off, whole  -1.540    -3.054  pass         0          16       331,856 um2  `r07_first_signoff`_
13   6b10fdc    ornel_pf   sign-off, part   +0.333    0       +0.042       48         not run  331,115 um2  `r08_top_timing_fixes`_
14   cfd8eed    ornel_pf   power and IR     n/a       n/a     n/a          n/a        n/a      n/a          `r08_top_timing_fixes`_
15   3e94435    ornel_lane sign-off, whole  +0.937    0       +0.100       12         0        421,877 um2  `r09_make_signoff`_
16   3e94435    ornel_pf   sign-off, whole  +0.278    0       +0.069       22         0        328,292 um2  `r09_make_signoff`_
17   3e94435    ornel_lane own checks       n/a       n/a     n/a          n/a        n/a      421,877 um2  `r09_make_signoff`_
18   29fa085    ornel_lane sign-off, whole  +0.877    0       +0.084       12         0        421,570 um2  `r09_make_signoff`_
19   29fa085    ornel_pf   sign-off, whole  +0.275    0       +0.066       22         0        334,247 um2  `r09_make_signoff`_
20   29fa085    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r09_make_signoff`_
21   2e048ea    both       unit synthesis   n/a       n/a     n/a          not run    not run  n/a          `r10_planned_size`_
22   aeb315f    ornel_lane sign-off, part   +0.985    0       +0.053       0          not run  422,518 um2  `r11_flow_signoff_libraries`_
23   aeb315f    ornel_pf   sign-off, part   +0.387    0       +0.089       0          not run  326,427 um2  `r11_flow_signoff_libraries`_
24   3535157    ornel_lane sign-off, whole  +0.985    0       +0.053       0          0        422,518 um2  `r13_closing_run`_
25   3535157    ornel_pf   sign-off, whole  +0.387    0       +0.089       0          0        326,427 um2  `r13_closing_run`_
26   3535157    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r13_closing_run`_
27   546b24a    ornel_lane sign-off, whole  +0.985    0       +0.053       0          0        422,518 um2  `r13_closing_run`_
28   546b24a    ornel_pf   sign-off, whole  +0.387    0       +0.089       0          0        326,427 um2  `r13_closing_run`_
29   546b24a    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r13_closing_run`_
30   aa557d9    ornel_lane sign-off, whole  +0.985    0       +0.053       0          0        422,518 um2  `r14_release_run`_
31   aa557d9    ornel_pf   sign-off, whole  +0.387    0       +0.089       0          0        326,427 um2  `r14_release_run`_
32   aa557d9    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r14_release_run`_
33   8dec4c1*   ornel_lane routed, own      +0.907    0       +0.047       0          0        460,819 um2  `r15_release_1_1_outline`_
34   2351516    ornel_lane sign-off, whole  +0.972    0       +0.066       0          0        462,209 um2  `r15_release_1_1_outline`_
35   2351516    ornel_pf   sign-off, whole  +0.282    0       +0.085       0          0        337,021 um2  `r15_release_1_1_outline`_
36   d4a95cb    ornel_pf   routed, own      -0.217    n/a     +0.048       0          0        335,390 um2  `r15_release_1_1_outline`_
37   df5929d    ornel_pf   routed, own      +0.273    0       +0.040       0          0        340,167 um2  `r15_release_1_1_outline`_
38   0c4edb2    ornel_lane global route     +0.712    0       +0.100       0          not run  461,161 um2  `r15_release_1_1_outline`_
39   34f4089    ornel_lane sign-off, whole  +0.853    0       +0.058       0          0        461,161 um2  `r16_release_1_1`_
40   34f4089    ornel_pf   sign-off, whole  +0.412    0       +0.066       0          0        373,968 um2  `r16_release_1_1`_
41   34f4089    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r16_release_1_1`_
42   cd20bc3    ornel_pf   sign-off, slack  +0.411    0       +0.103       0          not run  370,216 um2  `r16_release_1_1`_
43   cd20bc3    ornel_lane sign-off, whole  +0.853    0       +0.058       0          0        461,161 um2  `r16_release_1_1`_
44   cd20bc3    ornel_pf   sign-off, whole  +0.411    0       +0.103       0          0        370,216 um2  `r16_release_1_1`_
45   cd20bc3    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r16_release_1_1`_
46   813e7ea    both       bench, mutants   n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
47   cd20bc3    ornel_lane sign-off, whole  +0.853    0       +0.058       0          0        461,161 um2  `r17_release_rerun`_
48   cd20bc3    ornel_pf   sign-off, whole  +0.411    0       +0.103       0          0        370,216 um2  `r17_release_rerun`_
49   cd20bc3    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
50   17aa62d    both       landing checks   n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
51   ebf22bf    both       landing checks   n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
52   ebf22bf    ornel_lane mutants          n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
53   ebf22bf    ornel_lane mutants          n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
54   ebf22bf    ornel_lane mutants          n/a       n/a     n/a          n/a        n/a      n/a          `r17_release_rerun`_
55   cd60207    ornel_lane sign-off, slack  +0.515    0       +0.050       15         not run  400,251 um2  `r18_release_1_2_area`_
56   062cf25    ornel_pf   sign-off, slack  +0.426    0       +0.052       1          not run  359,498 um2  `r18_release_1_2_area`_
57   65d3617    both       bench, mutants   n/a       n/a     n/a          n/a        n/a      n/a          `r18_release_1_2_area`_
58   5d53176    ornel_lane sign-off, whole  +0.515    0       +0.050       15         0        400,251 um2  `r18_release_1_2_area`_
59   6969b4f    ornel_pf   sign-off, whole  +0.426    0       +0.052       1          not run  359,498 um2  `r18_release_1_2_area`_
60   6969b4f    ornel_pf   power, IR, DRC   n/a       n/a     n/a          n/a        0        359,498 um2  `r18_release_1_2_area`_
61   a6e57f6    ornel_lane sign-off, whole  +0.515    0       +0.050       15         0        400,251 um2  `r19_release_1_2`_
62   a6e57f6    ornel_pf   sign-off, whole  +0.466    0       +0.071       1          0        351,446 um2  `r19_release_1_2`_
63   a6e57f6    both       own checks       n/a       n/a     n/a          n/a        n/a      n/a          `r19_release_1_2`_
64   89ec792    ornel_lane bench, mutants   n/a       n/a     n/a          n/a        n/a      n/a          `r23_bench_survivors`_
65   89ec792    ornel_pf   bench, mutants   n/a       n/a     n/a          n/a        n/a      n/a          `r23_bench_survivors`_
66   75fc157    ornel_lane global route    +0.517    0       +0.120       15         not run  400,251 um2  `r22_lane_overflow`_
67   9ee87ee    ornel_lane sign-off, part  +0.533    0       +0.057       0          0        400,988 um2  `r22_lane_overflow`_
68   d66173b    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r24_release_1_3`_
69   31e3c05    ornel_pf   sign-off, slack +0.397    0       +0.065       0          not run  n/a          `r21_placed_timing`_
70   bc79def    ornel_pf   sign-off, slack +0.409    0       +0.061       0          not run  357,821 um2  `r21_placed_timing`_
71   37d0e3b    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r24_release_1_3`_
72   dff199a    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r24_release_1_3`_
73   dff199a    ornel_lane sign-off, whole +0.639    0       +0.051       0          0        401,017 um2  `r24_release_1_3`_
74   dff199a    ornel_pf   sign-off, whole +0.409    0       +0.061       0          0        357,821 um2  `r24_release_1_3`_
75   dff199a    both       own checks      n/a       n/a     n/a          n/a        n/a      n/a          `r24_release_1_3`_
76   15c101c    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r24_release_1_3`_
77   84eb34d    ornel_pf   ECO sign-off    +0.409    0       +0.037       0          0        n/a          `r26_eco`_
78   84eb34d    ornel_lane sign-off, whole pass      n/a     pass         n/a        n/a      n/a          `r26_eco`_
79   7ef7c67    ornel_lane sign-off, whole +0.639    0       +0.051       0          0        401,017 um2  `r26_eco`_
80   7ef7c67    ornel_pf   ECO sign-off    +0.409    0       +0.061       0          0        358,819 um2  `r26_eco`_
81   7ef7c67    both       own checks      n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
82   fa6cfff    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
83   02a2da8    ornel_lane sign-off, whole +0.639    0       +0.051       0          0        401,017 um2  `r26_eco`_
84   02a2da8    ornel_pf   ECO sign-off    +0.409    0       +0.061       0          0        358,819 um2  `r26_eco`_
85   02a2da8    both       own checks      n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
86   02a2da8    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
87   dff199a    both       final database  n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
88   7ef7c67    ornel_pf   sign-off, slack +0.409    0       +0.061       n/a        not run  n/a          `r26_eco`_
89   2c55d54    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
90   37fff09    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
91   bb1a0f7    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r26_eco`_
92   410ec18    ornel_pf   reset sweeps    n/a       n/a     n/a          n/a        n/a      n/a          `r27_reset_assertion`_
93   410ec18    ornel_pf   reset crossings n/a       n/a     n/a          n/a        n/a      n/a          `r27_reset_assertion`_
94   410ec18    ornel_lane sign-off, whole +0.639    0       +0.051       0          0        401,017 um2  `r27_reset_assertion`_
95   410ec18    ornel_pf   sign-off, whole +0.495    0       +0.069       0          0        350,876 um2  `r27_reset_assertion`_
96   410ec18    both       own checks      n/a       n/a     n/a          0          n/a      n/a          `r27_reset_assertion`_
97   410ec18    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r27_reset_assertion`_
98   895bc16    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r27_reset_assertion`_
99   3071aa8    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r27_reset_assertion`_
100  d87a390    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r27_reset_assertion`_
101  6f54303    ornel_pf   sign-off, drc   n/a       n/a     n/a          n/a        2        350,876 um2  `r28_topmetal2_space`_
102  5031b5f    ornel_pf   routed, own      +0.155    0       +0.037       0          0        354,387 um2  `r28_topmetal2_space`_
103  3cc9381    ornel_lane sign-off, whole +0.639    0       +0.051       0          0        401,017 um2  `r28_topmetal2_space`_
104  3cc9381    ornel_pf   sign-off, whole +0.424    0       +0.056       0          0        354,387 um2  `r28_topmetal2_space`_
105  3cc9381    both       own checks      n/a       n/a     n/a          0          n/a      n/a          `r28_topmetal2_space`_
106  f55658c    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r28_topmetal2_space`_
107  af6513f    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r28_topmetal2_space`_
108  af6513f    both       landing checks  n/a       n/a     n/a          n/a        n/a      n/a          `r28_topmetal2_space`_
==== ========== ========== =============== ========= ======= ============ ========== ======== ============ ====================

.. _r01_cell_count: r01_cell_count.rst
.. _r02_chain_length: r02_chain_length.rst
.. _r03_placed_timing: r03_placed_timing.rst
.. _r04_first_mutants: r04_first_mutants.rst
.. _r05_scan_shift: r05_scan_shift.rst
.. _r06_target_scripts: r06_target_scripts.rst
.. _r07_first_signoff: r07_first_signoff.rst
.. _r08_top_timing_fixes: r08_top_timing_fixes.rst
.. _r09_make_signoff: r09_make_signoff.rst
.. _r10_planned_size: r10_planned_size.rst
.. _r11_flow_signoff_libraries: r11_flow_signoff_libraries.rst
.. _r12_overflow_antennas: r12_overflow_antennas.rst
.. _r13_closing_run: r13_closing_run.rst
.. _r14_release_run: r14_release_run.rst
.. _r15_release_1_1_outline: r15_release_1_1_outline.rst
.. _r16_release_1_1: r16_release_1_1.rst
.. _r17_release_rerun: r17_release_rerun.rst
.. _r18_release_1_2_area: r18_release_1_2_area.rst
.. _r19_release_1_2: r19_release_1_2.rst
.. _r20_parent_timing: r20_parent_timing.rst
.. _r21_placed_timing: r21_placed_timing.rst
.. _r22_lane_overflow: r22_lane_overflow.rst
.. _r23_bench_survivors: r23_bench_survivors.rst
.. _r24_release_1_3: r24_release_1_3.rst
.. _r25_shift_phase: r25_shift_phase.rst
.. _r26_eco: r26_eco.rst
.. _r27_reset_assertion: r27_reset_assertion.rst
.. _r28_topmetal2_space: r28_topmetal2_space.rst

Run 33 used commit 8dec4c1 with a lane outline 876 um wide, which was not committed. The flow's own
runs 36 and 37 give the final report's slack over every mode and corner (run 36's total was not kept),
and run 38 the slack at global route. Run 41 stopped at the shift-edge target (6.933 ns at the slow
corner), and run 42 timed only the slack checks, on a top built from the inputs of runs 43 and 44. Run 46
ran the landing checks' function checks of both levels (bench, coverage, mutants), and stopped at the
lane's mutant bar. Runs 47 to 49 repeat the release run of runs 43 to 45, run 50 is the whole landing
script on commit 17aa62d, which passed, and run 51 the same on commit ebf22bf, which stopped at the lane's
mutant bar. Runs 52 to 54 ran the lane's mutants alone. Runs 55 to 60 are the development runs of release 1.2: run 59
passed every check that did not read the lane's report, which it looked for in another folder, and run 60
ran those checks once the report was there: power, IR, LVS and DRC passed, and levels failed because the
lane's report of run 58 failed its record check. Runs 61 to 63 are the release run of release 1.2. The
record `r20_parent_timing`_ has no run of its own: it times the top's Liberty views in a parent on the
databases of runs 61 and 62. Runs 64
and 65 ran the function checks of the testbench with its port tests of the unit-bench survivors.
Run 66 is the lane of commit 75fc157 rebuilt to its global routes, whose overflow equals that of run 61,
and run 67 the lane with the mirrored strip and the two-cut rail stacks, judged by sign-off's layout,
timing and deck checks without the function checks. Runs 69 and 70 timed the top with and without the
repair margins of commit f6ab07f, on the lane and south ports of release 1.3. Runs 68, 71 and 72 are the
landing script with its four groups side by side, all passed. Runs 73 to 75 are the release run of release
1.3, and run 76 the landing script on the commit that records it. The record `r25_shift_phase`_ has no
run of its own: it reads the build folders of runs 61 to 63 and 73 to 75.

Runs 77 to 91 are those of release 1.4, the ECO of the top. Run 77 is the ECO's sign-off in development
(62 cells), and run 78 the lane's of the same build, of which only the verdicts and the ECO's slack were
kept. Runs 79 to 81 are the release run of commit 7ef7c67, which passed; the landing script beside it
(run 82) failed at a planted fault of the ECO bench, so the release run was made again from commit
02a2da8 (runs 83 to 85, with the landing script beside it, run 86). Run 87 rebuilt both levels of commit
dff199a to their final databases, to compare their checksums with the release run's 1.3 databases, and
run 88 timed the release 1.3 top that run 79 rebuilt, with the slack check alone, for the ECO's slack
before and after; its top has the final DEF checksum of run 87's build of commit dff199a. Run 89 is the
landing script on commit 2c55d54, with the ECO bench's planted faults split between the two function
groups, with nothing else running, and runs 90 and 91 the same on the commits that record the release,
the second with the two halves of the faults named in ``scripts/eco.mk``.

Runs 92 to 97 are those of release 1.5, the top laid out again with the reset change. Run 92 is the reset
sweeps of commit 410ec18 on the release 1.4 databases, and run 93 the reset-crossing check of commit
410ec18 on the release 1.4 sources (commit 30e784a); both fail, as they must. Runs 94 to 96 are the
release run of commit 410ec18, and run 97 the landing script on it, which failed at the planted fault
ack_sync_reset that the change makes harmless; run 98 is the landing script on commit 895bc16, which runs that
fault as one on which the underrun_clear run must pass and records the release, and run 99 the landing
script on commit 3071aa8, which corrects two reset statements of the specification and interface, and
run 100 the same on commit d87a390, whose bench checks build the testbench through one macro. The other
later commits change documents and records only.

Runs 101 to 105 are those of release 1.6, the top laid out again with the new supply ring. Run 101 is the
sign-off's drc check of commit 6f54303, with the project's TopMetal2 deck, on a rebuild of the release 1.5
top, which fails with the deck's two markers (its DRC column counts them), and run 102 the top flow of
commit 5031b5f with the new ring, whose figures are the flow's own. Runs 103 to 105 are the release run of
commit 3cc9381, and run 106 the landing script on commit f55658c, which records it. A later commit takes
the STATUS sequence's accept time from the pixel's own entry in the testbench, with the same checks, and
runs 107 and 108 are the landing script on commit af6513f: run 107 failed in the sign-off command's own
mutant proof, and run 108 passed.

Runs 30 and 31 wrote ``runs/signoff.csv``, the sign-off command's record of each level's main figures
(``signoff run --record``, called by ``make signoff``), which later whole runs are compared with.

Release 1.2: area recovery of the lane
======================================

Synthesis by unit
-----------------

Each unit that changed was synthesized alone and in the whole lane before it was kept (``make unit-cells``
at commit 65d3617, specification, Area recovery). The whole lane went from 22,159 to 18,163 cells and the
top's own logic from 13,613 to 13,475, with the lane's views of the same commit:

===================== ========= ========= ========= =========
Lane unit             1.1 cells 1.2 cells 1.1 regs  1.2 regs
===================== ========= ========= ========= =========
normalizer            3,939     1,587     69        171
tag stage             3,391     2,705     581       581
bilinear              3,302     3,229     336       176
prefetcher            2,458     2,458     272       272
descriptor queue      2,051     2,051     821       821
stepper               1,928     1,553     259       259
tile cache            1,479     1,147     612       364
step vectors (4)      1,136     1,136     0         0
accumulator           497       497       75        75
fill routing          412       323       213       76
output FIFO           390       390       187       187
MBIST                 218       187       36        36
whole lane            22,159    18,163    3,790     3,348
===================== ========= ========= ========= =========

Synthesis for area on the 1.1 RTL gave 22,204 cells, and per-channel constant sums in the normalizer at
its old timing 21,142 for the lane: neither reached 19,000.

Lane outline
------------

The lane was laid out at 779.04 um, the widest cut on the site grid within 1.20 mm2 at a height of 1,540
um, on states that were not all committed:

========================================== ======= ========== =========== ======== =======
Build                                      Cells   Cell area  Utilization Setup    Hold
========================================== ======= ========== =========== ======== =======
RTL a22f280, placer's repair kept          22,962  414,560    54.4%       +0.746   +0.029
the placer's repair left out               23,012  413,081    54.2%       n/a      n/a
RTL 65d3617 (no bank write register)       22,255  399,838    52.5%       +0.513   +0.011
hold margin into the memories 150 ps       22,580  403,142    52.9%       +0.490   +0.084
hold margin 120 ps (commit cd60207)        22,272  400,251    52.5%       +0.515   +0.050
========================================== ======= ========== =========== ======== =======

Cell areas are in um2 and utilization is the flow's own figure (the floorplan check reads 52.8% for the
last build, over the core less the banks and their keep-outs). The second build stopped at global
routing. The first two were too full for the 53% limit, and the bank write register (137 registers)
was then taken out. With the flow's hold margin of 100 ps, hold into the memories from the fill input
register fell to +0.011 ns after routing, since the routed wires come out faster than their estimate;
120 ps leaves +0.050 ns for 413 um2 more of cells. Sign-off's slack check on the last build gave the
same figures (run 55).

Global-route overflow
---------------------

Global routing of the lane ends with 12 tracks over the adjusted capacity on 12 gcell edges (Metal2 8,
Metal4 4) and 15 after the incremental routing that follows repair, all in the cache channel beside the
two strips' pin fields, at y 475 to 576 and 994 to 1,159 um, and every edge still has free tracks.
Detailed routing finishes without a violation (sign-off routing and DRC, run 58). Release 1.1's lane, 80
um wider, ended with none. The cells in the channel are mostly its own: 399 tie cells, one for each
constant memory pin, the wrappers' capture and compare logic (501), memory pin buffers and hold cells. Tried
on the last build, none kept:

=============================================== ================ =================
Change                                          First route      After repair
=============================================== ================ =================
none (cd60207)                                  12               15
Metal2 and Metal3 reserve 25% instead of 30%    5                13
and Metal4 5% instead of 10%                    8                9
cache channel 45.12 um instead of 40            1                3
channel 45.12 um and Metal2-3 at 25%            2                3
cache channel 49.92 um                          4                6
routability-driven placement                    12               15
a region reserve over the channel               18               23
=============================================== ================ =================

The region reserve cuts capacity on top of the layer's own, so it cannot give a layer back tracks. The
overflow is left open (README).

Top
---

The top's outline follows the lane: 1,998.08 x 3,390 um (6.773 mm2). Its first build at commit 762891d
gave sign-off setup +0.171 ns on the port path desc_sof to desc_ready (budget 3.0 ns), against +0.464 ns
in release 1.1: the placer had put the two gates between the pins at y = 1,270 um beside the
scheduler's registers, so the path climbed the spine and came back. Moving them to the south edge
between the pins (commit 062cf25) gave +0.426 ns worst setup and +0.052 ns hold (run 56), and 634 fewer
cells, because the port path no longer needed repair buffers.

The top's final database held 1,525 diodes beside the lane pins, placed blind because the lane's
placed abstract has no antenna values. The routed abstract that the top uses from its clock tree on has
them on all 336 signal pins (the values equal the gate and diffusion areas behind each pin in the lane's
final database), so the diodes were taken out and the views step now stops on a routed abstract without
them (commit fde65a1). The router's antenna repair then added 4 diodes, and sign-off's antenna check
passed. The top fell to 18,893 cells, but its setup repair on the global routes sized the fill arbiter's
join compare differently, and sign-off setup fell to +0.108 ns on that path. With 200 ps of setup margin
in that repair (commit c8c90ea) sign-off gave +0.466 ns and hold +0.071 ns, for 18,894 cells. Letting the
placer keep its own repair passes at the top (commit 202e3dd, reverted in a6e57f6) placed it at +0.592
ns instead of -1.474 ns, but sign-off then read -0.042 ns on the same join compare, with 19,545 cells.

Function checks and sign-off
----------------------------

The function checks of both levels (bench, coverage, mutants) on the RTL of commit 65d3617 (run 57):

================================== ===================== =====================
Figure                             ornel_lane            ornel_pf
================================== ===================== =====================
mutants caught, all and control    26/30, 15/20          28/30, 17/20
survivors                          8, 24, 28, 29; 100,   23, 25; 92, 96, 97
                                   105, 107, 110, 111
================================== ===================== =====================

Of the survivors, the reachable ones became planted faults of the unit benches (commits 2b5c737,
6969b4f), and two change no output: a bit of the prefetcher's reach that the step vector's bound keeps
at zero, and an inverted carry bit in a step vector's carry-save sum that never moves a rounded step.
The lane's mutant of a step vector's first carry-save sum (``sum_low[0]`` stuck at 0), which changes no
output, was again among the draws and was proved equivalent in both runs, so the lane's bar over all
modules (26 of 30) is again met with no margin.

The whole sign-off of the lane (run 58) passed every check but the record, whose figures are those of
release 1.1. The top's (run 59) passed every check but the record and those that read the lane's report,
which they looked for in build/signoff/ornel_lane. Run 60 ran these again with the report there: power,
IR, LVS and DRC passed, and levels failed, because the lane's report of run 58 failed its record check.
The top's layout changed after these runs (the diodes at the lane pins and the setup margin on the
global routes), and the release run (runs 61 to 63) signed off both levels.

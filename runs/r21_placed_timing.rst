Release 1.3: placed timing against sign-off
===========================================

Release 1.2 placed the top at -1.474 ns setup and signed it off at +0.466 ns, so the placement-stage
figure said nothing about the layout's timing. Keeping the placer's own repair passes at the top placed it
at +0.592 ns, but that build signed off at -0.042 ns. Both builds were taken apart path by path, and the
flow was changed at the two causes found: the repair after global placement timed cells that were not yet
legal, and the estimate on the global routes priced Metal5 and Metal3 wires below their extraction.

Builds
------

Every figure below comes from one of these builds. Slack is setup at the slow corner unless marked
otherwise. Sign-off figures are from ``signoff run ... --only slack,electrical``, worst over every mode and
corner.

====== ======================================================================================
Build  Content
====== ======================================================================================
R      release 1.2, commit a6e57f6 (runs 61 and 62)
K      R's flow with the placer's repair passes kept at the top, as in commit 202e3dd, on R's
       lane (not committed)
L      commit e6743b3 (legalization before the placement repair), top only, on R's lane
E      the flow of commit 2a2ebf7 (estimate on global routes fitted to extraction, no setup margin
       there), top only, on R's lane
F0     commit 2a2ebf7, both levels rebuilt from synthesis
F      commit f6ab07f, both levels rebuilt from synthesis (``make THREADS=4 final-top final-lane``)
====== ======================================================================================

Placed setup of release 1.2
---------------------------

The top's worst placed path ran between two bits of the ingress's sequence counter:

::

    u_scheduler.u_ingress.seq_count[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)  0.229 pF  0.772 ns
    remap29403/Y (sg13g2_xnor2_1)                                       0.253 pF  3.080 ns
    u_scheduler.u_ingress.seq_count[10]$_DFF_PN0_/D                    slew 3.316 ns
    slack (VIOLATED)                                                    -1.474

Global placement had left ``seq_count[9]`` and ``seq_count[10]`` at (1,629.3, 555.7) and (1,584.1, 545.8)
um, inside lane 2's outline, together with 108 other cells over the lanes. The repair in
``flow/steps/place.tcl`` ran on those positions and the detailed placement after it moved both flops to x =
1,156.3 um in the spine (473 and 428 um), while the xnor that the repair had built for the path landed at
x = 1,963.2 um east of the lane. Timed on R's global placement, the repair ended at -0.107 ns worst slack
and +1.095 ns on this endpoint, and the same session read -1.474 ns once it had legalized. Sizing, the
ideal clock and the port budgets play no part: the repair never saw the wires it was judged on. The tree
stage mended the path only because it starts from a legal placement.

Legalizing before the repair (commit e6743b3) placed the top at +0.650 ns (build L), with 17,756 cells
against 17,922, and the lane at +0.702 ns (build F, +0.647 in R).

Sign-off of the placer's repair passes
--------------------------------------

Build K reproduced the figures of release 1.2's trial: +0.592 ns placed, 19,545 cells, -0.042 ns at
sign-off. The failing path is not the fill arbiter's join compare, as ``runs/r18_release_1_2_area.rst``
has it, but a capture-mode path from ``vid_ready`` to ``u_egress.underruns[9]``, into which the hold repair
on the global routes had put four ``sg13g2_dlygate4sd3_1`` (``hold10910`` to ``hold10913``, 2.67 ns). Its
capture setup read +2.547 ns after the tree, +0.117 ns on the global routes and -0.058 ns in the flow's
final report. The join
compare itself signed off at +0.141 ns in K against +0.466 ns in R.

=================================================== ============ ============ ============
Join compare, func, slow                            R            K            L
=================================================== ============ ============ ============
after the tree (placement estimate)                 +0.261       +0.688       +0.800
global routes (their estimate)                      +0.576       +0.498       +0.409
final database, global-route estimate               +0.576       +0.497       +0.408
final database, placement estimate                  +0.473       +0.027       +0.390
extracted (sign-off)                                +0.465       +0.141       +0.312
=================================================== ============ ============ ============

The cells of the path are nearly the same in R and K (K has three more inverters, and ``_13545_`` went from
``nand2_2`` to ``nand2_1`` in K's repair on the global routes), and the clocks cost about the same: launch
at 2.634 ns and capture at 2.415 ns with 0.145 ns of common path credited in K, against 2.419 and 2.193
ns with 0.174 ns in R. The difference is in the wires. The path's nets longer than 40 um hold 1,815 um of
wire in K, 1,260 um of it in Metal5 and TopMetal1, against 1,034 and 462 um in R, and the estimate on the
global routes prices those layers low:

========== ========================================= ===========================
Layer      estimate / extracted, platform's values    with the fitted values
========== ========================================= ===========================
Metal2     1.06 to 1.09                               1.06
Metal3     0.80 to 0.83                               0.96 to 1.01
Metal4     0.95 to 1.00                               0.97 to 0.98
Metal5     0.69 to 0.71                               0.94 to 1.00
all nets   0.89 to 0.92                               0.98 to 0.99
========== ========================================= ===========================

The ratios are of wire capacitance on the nets longer than 40 um that run at least 60% in the layer,
against the slow-corner extraction that sign-off uses: with the platform's values on the final databases
of R (both levels), K and L, and with the fitted ones on those of R's lane, K and L. The join compare rows
above give the worst path into ``u_fill_arbiter.count`` (in L also ``last_entry``). The
estimate on the global routes therefore read the join compare 0.356 ns better than extraction in K, and
0.111 ns in R. The repair on the global routes, which sizes down paths with slack above its margin, left
the path where its estimate showed enough.

Fix
---

Three changes, each on its own commit:

* The placement repair runs on a legal placement (e6743b3).
* Each level names the setup margin of its three repairs in its own settings (7649e94).
* The estimate on the global routes takes the fitted Metal2 to Metal5 capacitances at the slow corner
  (``flow/lib/kit.tcl``), and the fast corner keeps the platform's (2a2ebf7). The placement estimate is
  left as it is: on R's final database it read the join compare within 8 ps of extraction.

With R's lane, the top then signed off at +0.479 ns and +0.085 ns hold with no setup margin (build E). Both
levels rebuilt from synthesis (F0) gave the top a different netlist, since the lane's views had changed,
and it signed off at +0.349 ns on a capture path into the reorder read capture and at -0.025 ns hold in
shift, from ``u_mbist_seq.u_march`` into the memories' BIST inputs, with 110 tracks of overflow after the
repair. In a variant of F0 with 400 ps of setup margin (not committed), the repair session on the
global routes timed one of these paths, into bank 1's ``B_BIST_DIN[4]``, at +0.117 ns and sign-off at
-0.019 ns: the session times several modes and corners together, sign-off one of each alone. Commit
f6ab07f sets the top's margin on the global routes to 400 ps and gives the test-mode link hold repair 150
ps (build F).

Results
-------

========== ======= ======= ======= ======= ======== ======== ======== ========
Build      Placed  Tree    Global  Final   Sign-off Sign-off Cells    Overflow
                           routes  (flow)  setup    hold
========== ======= ======= ======= ======= ======== ======== ======== ========
R lane     +0.647  +0.653  +0.517  +0.515  +0.515   +0.050   22,272   15
R top      -1.474  +0.254  +0.349  +0.319  +0.466   +0.071   18,894   2
K top      +0.592  +0.198  +0.191  -0.058  -0.042   +0.081   19,545   6
L top      +0.650  +0.156  +0.253  +0.228  +0.313   +0.080   18,881   2
E top      +0.650  +0.156  +0.158  +0.210  +0.479   +0.085   18,898   1
F0 top     +0.094  +0.109  +0.086  +0.177  +0.349   -0.025   19,179   110
F lane     +0.702  +0.605  +0.201  +0.600  +0.601   +0.085   22,360   3
F top      +0.094  +0.109  +0.119  +0.203  +0.503   +0.029   19,490   6
========== ======= ======= ======= ======= ======== ======== ======== ========

Slack is in ns, placed and after the tree with the flow's estimates, cells are those of the final
database, and overflow is in tracks, from the last ``GRT-9010`` line of the global-route log. Build F
passes sign-off's slack and electrical checks at both levels, and ``make check-floorplan
check-floorplan-lane-final`` passes on it (lane 52.8% at final), with its planted faults found.

F's placed figures are those of its own netlist: the top's worst placed path is now the port path from
``fs_req_ready`` to ``u_fill_arbiter.front_addr[13]`` (+0.094 ns, ideal clock and a 3.75 ns budget), and
the lane's a memory read into ``u_cache.g_bank[1].u_bank.b_capture[16]`` (+0.702 ns).

Open
----

* The top's sign-off hold in F is +0.029 ns, below R's +0.071 ns, on the same shift-mode paths into the
  memories' BIST inputs, which the repair session times about 0.14 ns better than sign-off. The 150 ps
  link margin covers most of that, for 438 delay cells against 97 in R.
* The top ends global routing with 6 tracks over capacity in F (2 in R's log), all with free tracks.
  It has 302 hold cells after the tree and 739 added on the global routes (3.4% of its cell area together,
  0.97% in R), and 596 cells more than R, the lane 88 more.
* The lane's overflow fell from 15 to 3 tracks in F, a side effect of the fitted estimate on the lane's
  repair on the global routes, which was not the aim here.
* The flow's own timing of port paths derates the reference register's clock latency late at launch and
  early at capture, which sign-off does not. F's final report takes 3.149 ns at launch and 2.849 ns at
  capture for ``desc_sof`` to ``desc_ready`` and reads +0.203 ns, where sign-off takes 3.160 ns for both
  and reads +0.503 ns. The flow's figures for port paths after the tree are about 0.3 ns low.
* The top's results move by up to 0.15 ns with its synthesized netlist (E against F0 on one flow), so one
  build per setting was compared. TopMetal1 carries under 2% of the top's wire and keeps its LEF
  capacitance. No whole sign-off, gate-level bench, hand-off or target script was run on F.

With the lane's overflow fix and the top's south ports
-------------------------------------------------------

Build F was made before the lane's inner strip was mirrored and before the top's south ports were placed
between the reorder memories (``runs/r22_lane_overflow.rst``). On main with both (commit 31e3c05, run 69)
the top's global routes ended without overflow, and sign-off's slack check gave +0.397 ns setup and +0.065
ns hold with F's 400 ps setup margin and 150 ps link hold margin. Without them (commit bc79def, run 70) it
gave +0.409 ns and +0.061 ns with 378 cells fewer, so both margins went back to the general values:

========== ======= ======= ======= ======== ======== ======== ========
Build      Placed  Global  Final   Sign-off Sign-off Cells    Overflow
                   routes  (flow)  setup    hold
========== ======= ======= ======= ======== ======== ======== ========
run 69     +0.770  +0.066  +0.122  +0.397   +0.065   19,103   0
run 70     +0.770  +0.068  +0.132  +0.409   +0.061   18,725   0
========== ======= ======= ======= ======== ======== ======== ========

Both builds used the lane of commit 31e3c05, placed at +0.639 ns with no overflow. The flow's final report
of run 70 reads -0.008 ns of hold in shift at the fast corner, on the AXI4-Lite read data outputs and a
frame-store input, which sign-off, timing the port budgets without the launch and capture derates, reads
as met. The release run (``runs/r24_release_1_3.rst``) gives the figures of the released commit.

Outlines of release 1.1
=======================

DESC_DEPTH 8 grows the lane's logic, so both outlines were cut again before the release run. The
floorplan structure is that of release 1.0: memory strips against the outer edge, the cache channel, the
ports on the spine edge, and at the top two lane stacks about a 360 um spine, the south band and the
supply taps at the third points of the north, east and west edges.

Lane
----

Synthesis at DESC_DEPTH 8 gives 22,155 cells (sign-off's synth_cells), against 21,085 at DESC_DEPTH 4.
Each unit alone (``make unit-cells`` on commit d4a95cb) puts the growth in the descriptor queue (2,051
cells against 1,117) and the tag stage (3,391 against 3,340), and 22,159 cells for the whole lane.

A first cut 876 um wide (run 33, commit 8dec4c1 with that width, not committed) held 460,819 um2 of
cells at its final database, 50.6% of the free core. For 52.5% the core was narrowed by 21.6 um, and the
854.4 um lane (run 34) read 52.9% in the floorplan check, 0.1 point inside the specification's 53%. It
was widened to 858.72 um (commit d4a95cb), which reads 52.4% (461,135 um2 of cells over 880,221 um2).

=================== ========= ================= =================== ============= ============
Lane width (um)     Run       Cells (um2)       Utilization         Setup (ns)    Hold (ns)
=================== ========= ================= =================== ============= ============
876.0               33        460,819           50.6% (flow)        +0.907        +0.047
854.4               34        462,209           52.9% (check)       +0.972        +0.066
858.72              36        461,135           52.4% (check)       not reported  not reported
=================== ========= ================= =================== ============= ============

At 858.72 um the lane's first global route ended with one track of Metal4 overflow in the tag stage
(gcell at 489.6, 662.4 um), which the 854.4 um cut did not have, and one again after repair, on an edge
that still had free tracks beyond the reserve.

Metal4 reaches no cell pins, and its reserve was taken from 15% to 10% (commit 0c4edb2). Both routes
then end with none, at +0.712 ns setup and +0.100 ns hold at global route (run 38).

Sign-off of the 854.4 um lane (run 34) passed every check but the record, whose figures are those of
release 1.0 (raster beats a pixel 1.5 against 2.373, die area 1.316 mm2 against 1.241, and the like).
The release run rewrites the record.

Top
---

The top is two lanes, the spine, the edge and ring margins wide: 2 x (30 + 10 + 858.72) + 360 =
2,157.44 um, and 3,390 um tall as before. The east and north supply taps of the power configuration move
with the outline (x 719.15, 1,438.29 and 2,146.36 for VDD). Sign-off of the 2,148.8 um top on the 854.4
um lanes (run 35) passed every check but the lane's record and its own, at +0.282 ns setup and +0.085
ns hold.

The first build of the 2,157.44 um top (run 36) missed setup by 0.217 ns in mbist at the slow corner,
on port B of the west reorder memory::

   u_reorder.g_bank[0].u_sram.u_macro/B_DOUT[1]    5.638   8.230 ^
   rebuffer2259/X (sg13g2_buf_1)          0.194 pF 0.970   9.200 ^
   _13130_/X (sg13g2_mux2_1)                       0.552   9.751 ^
   u_reorder.g_bank[0].u_sram.b_capture[1]$_DFF_P_/D       9.752
                                                          -0.217   slack (VIOLATED)

The memory's read data arrive 5.6 ns after its clock, and the placer had put the port B capture
registers in the spine (x 985 um), 750 um from their pins, because they also feed the egress. Global
route estimated the path at +0.065 ns. The same registers stood in the spine in every earlier build,
with enough slack left by chance. After global placement the top now moves the bypass multiplexer, any
buffers and the capture register of every memory data output under that pin in the register strip
(``flow/ornel_pf/place.tcl``, commit df5929d). The same build then reads +0.227 ns at global route and
+0.273 ns after routing (run 37), where the worst path is the desc_sof to desc_ready feed-through.

======== ========= =================== ============ ============ ===========
Run      Commit    Top width (um)      Setup (ns)   Hold (ns)    Note
======== ========= =================== ============ ============ ===========
35       2351516   2,148.8             +0.282       +0.085       sign-off
36       d4a95cb   2,157.44            -0.217       +0.048       flow
37       df5929d   2,157.44            +0.273       +0.040       flow
======== ========= =================== ============ ============ ===========

Chains stay below 600 flops: 8 of 473 to 474 in the lane, and 32 at the top, each 98 to 100 top flops
and one lane chain, 571 to 574 in all.

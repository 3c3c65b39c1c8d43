Release 1.3: global-route overflow of the lane
===============================================

Cause
-----

Release 1.2's lane ends its first global route with 12 tracks over the adjusted capacity (Metal2 8,
Metal4 4) and its incremental route after repair with 15, all on vertical gcell edges of the cache
channel between x = 151 and 166 um, beside both strips' address and data pins. The build below is
commit 75fc157 rebuilt from its floorplan (run 66), whose overflow equals that of runs 61 and 62:

.. image:: r22_lane_channel_before.png
   :width: 480
   :alt: cache channel of the lane at global route, release 1.2, overflowing gcell edges outlined

The picture (``make channel-picture``) shows x = 110 to 350 um and y = 1,040 to 1,200 um, the outer
strip on the left, the inner strip in the middle and the main logic on the right, with the router's
overflowing gcell edges outlined in red. The channel holds 2,671 cells and 37,921 um2 of cell area, about
87% of its rows: 691 tie cells of constant memory pins (bit masks and the read port's write data), 545
pin and repair buffers, 233 read capture registers, 183 hold cells into the memories and the bypass,
compare and address logic. The router's report gives two causes.

- The capacity of every overflowing edge is 12 tracks, against 23 at x = 173 to 180 um in the same
  channel. The edges lie under the TopMetal1 pair that runs down the middle of the channel, and there
  each rail crossing takes a stack of eight-cut vias as wide as the 3.2 um strap, on Metal2 to Metal5.
  With a stack on every rail, 3.78 um apart, no vertical Metal2 or Metal4 wire passes under either strap.
- The inner strip was turned R270, so its pins lie in the opposite order to the outer strip's (A_DIN[0]
  at y = 69.7 um on bank 0 and 748.5 um on bank 2). Nets that two facing banks share, such as the bank
  addresses and the clock, ran along the channel for up to 680 um instead of across it.

Fixes, judged at global route
-----------------------------

Each build below starts from its floorplan, at 4 threads. Overflow is in tracks after the first route and
after the incremental route behind repair:

=============================================================== ========== ========== ===========
Lane build                                                      First      After      Wire length
                                                                route      repair     (um)
=============================================================== ========== ========== ===========
release 1.2 floorplan (commit 75fc157)                          12         15         1,780,806
density limit of 30% or 50% over the channel                    about 37   (stopped)
inner strip mirrored (MXR90)                                    2          2          1,774,375
and ties and memory pin buffers made ahead of global placement  2          2
rail via stacks two cuts wide, strips as in release 1.2         1          2          1,748,702
inner strip mirrored and rail via stacks two cuts wide          0          0          1,728,213
=============================================================== ========== ========== ===========

A density limit over the channel emptied it (93 cells left at both limits), and the tie cells and pin
buffers that the memory pins need moved to the channel's ends and the gap between the banks, so the
nets crowded there instead. Making the tie cells and pin buffers before global placement, so that the
placer counts their area, changed nothing: the repair after placement joins tie cells again where a
neighbour serves the same constant (1,006 of 1,848). Joined memory pins are still kept apart, because
the router links neighbouring pins of one memory along its edge on Metal2 and leaves notches there
(commit 44806db), and that holds for a tie net as much as for a signal.

Mirrored, the inner strip puts each pin at the same height as its twin on the outer strip, so the shared
nets cross the channel. Two cuts a via layer under each TopMetal1 strap (``add_pdn_connect -max_columns
2``) leave most of the strap's width open to vertical wires: the router's Metal2 capacity rose from
128,715 to 149,319 tracks and Metal4's from 168,949 to 190,642. The current in a rail's stack is about
12 uA on average (34.6 mW a lane at 1.2 V over about 2,300 stacks a net), far under the 0.4 mA a cut that the technology LEF allows. Both are kept (commit 9ee87ee), and sign-off's layout, timing and deck checks passed on that lane
(run 67). The make target ``route-overflow`` now fails a level whose global route leaves overflow.

The release run of release 1.3 (runs 73 to 75, commit dff199a) builds the lane with both changes and with
the placed-timing changes of ``runs/r21_placed_timing.rst``:

.. image:: r22_lane_channel_after.png
   :width: 480
   :alt: cache channel of the lane at global route, release 1.3, no overflowing gcell edge

=============================== ================== ==================
Figure                          release 1.2 (61)   release 1.3 (73)
=============================== ================== ==================
overflow, first and after       12, 15              0, 0
final cells                     22,272              22,544
utilization (floorplan check)   52.8%               52.9%
setup, sign-off (ns)            +0.515              +0.639
hold, sign-off (ns)             +0.050              +0.051
static IR, workload             0.042%              0.194%
DRC markers                     0                   0
=============================== ================== ==================

The lane's static drop under the workload rose more than fourfold, because each rail now reaches its
TopMetal1 strap through two cuts a via layer instead of eight. It stays within the lane's 0.8% share.

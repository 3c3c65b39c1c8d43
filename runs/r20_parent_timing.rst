The top's Liberty views in a parent
===================================

The figures come from the release 1.2 databases of runs 61 and 62 (commit a6e57f6), copied into a build
folder, with the views, hand-off files and checks of this record's commits written from them. The release
1.3 run will repeat them on its own databases.

Cause
-----

clk_axil is clk_core divided by 2 in the top and forwarded on an output pin, and the AXI4-Lite budgets
count from that pin. The model writer gave clk_axil no arc, so a parent's generated clock on the pin got
no latency (warning 1062), and it referred every s_axil_* check and delay to clk_core, whose every edge
the timer then took as a capture or launch edge. The integration notes had the parent set the latency by
hand from a table and add multicycle paths. Even so the views stayed pessimistic by 0.15 to 0.22 ns at the
slow corner, because a clk_core arc counts the clock path up to the pin once for each end, while the
block's own timing removes that shared path's pessimism. Kept on clk_core, the arcs cannot hold that
credit: an output's early delay would have to exceed its late one (by up to 0.33 ns on s_axil_rdata, seen
in a first attempt that moved the clk_core arcs).

Fix
---

The top's views step (scripts/forwarded_clock.tcl) measures each s_axil_* path against the clk_axil pin
in every corner's session, with the budgets set to zero, and writes a second model with the divided clock
treated as data, for its clk_core to clk_axil arc. scripts/forwarded_clock.py puts that arc on the
clk_axil pin and refers the s_axil_* tables to it. A parent now needs one generated clock on the pin.
OpenSTA notes the 196 arcs from the output pin with warning 1212 and builds them. The arcs hold for the
0.020 pF of the block's constraints on clk_axil: the clk_core to clk_axil arc rises by 4.6 ps a fF at the
slow corner and 1.9 at the fast one before derating, and the view moves the block's AXI4-Lite registers
with it.

The check (``make parent-timing``, run by ``make handoff``) times the parent of tests/cases/parent with the
top's Liberty and compares it with the top's flat timing in its hand-off netlists and SPEF. It passed::

   PARENT TIMING PASS: 848 slacks within 0.050 ns of the flat timing, the largest difference +0.023 ns
   (scan_in[0] hold fall at the slow corner), comparison in build/handoff/ornel_pf/parent/comparison.txt

The s_axil_* slacks against the flat timing (worst over the ports, model less flat, ns):

==================================================== ================ ================ ================ ================
Views and parent constraints                         Slow setup       Slow hold        Fast setup       Fast hold
==================================================== ================ ================ ================ ================
release 1.2 views, generated clock alone             -9.496 to -5.651 -2.052 to +1.849 -8.376 to -6.691 -0.901 to +0.809
release 1.2 views, latency and multicycle paths of   -0.218 to -0.154 -0.222 to -0.165 -0.097 to -0.072 -0.101 to -0.075
the integration notes
views with the forwarded clock, generated clock      -0.001 to +0.017 -0.015 to +0.006 +0.001 to +0.003 -0.014 to +0.001
alone
==================================================== ================ ================ ================ ================

The first two rows were timed once with the committed parent and scripts/parent_timing.tcl on the
release 1.2 views of build/handoff, the second with the latencies 1.83 to 2.03 ns (slow) and 0.80 to 0.89
ns (fast) from the integration notes' table and their four multicycle paths; neither is kept as a check.
In the first row the output hold reads up to 1.849 ns better than the block's, which a parent would have
taken as margin. The other interfaces' ports are the same in all three rows, within 23 ps of the flat
timing.

The views step now times the placed views from the driver-free copy of the constraints too, as it did
the routed ones; the placed lane model came out the same with and without the driving cells, because
its clocks are ideal. A driving cell left in the copy stops the step. Each corner has its own session in
the views rules of both levels: the fast views' clock-to-output delays are their own (lane res_valid 0.664
ns fast against 1.627 slow, top fs_req_valid 1.646 against 4.048). The antenna guard of the routed
abstract reads a given abstract in its planted fault.

Runs
----

``make handoff THREADS=2`` and ``make handoff-faults THREADS=2``, each with ``-o`` on every stage
database of both levels (2_floorplan to 6_final). Commit b81c4b4 changed flow/lib/report.tcl after
a6e57f6, which every stage stamp hashes, and without ``-o`` make rebuilt the lane from its floorplan. The
re-extracted SPEF files differ from those of run 63 only in their date line, the lane's views are the
same bytes, and the read-back matched sign-off as in run 63. ``make handoff-faults`` rejected all eight
planted faults: the five of the read-back, the lengthened hold of s_axil_wvalid (-0.095 ns), the abstract
without antenna values (336 pins) and the driving cell behind a semicolon.

Not checked: other timers than OpenSTA on the views, parent loads on clk_axil other than 0.020 pF, the
typical corner in the parent, and the test modes, which have no views.

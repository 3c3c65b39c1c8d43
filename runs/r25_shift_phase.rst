Release 1.3: the top's shift phase
===================================

The shift-edge target of release 1.3 reads 7.618 ns at the slow corner, top phase to lane 0, against
8.434 ns in release 1.2, lane 3 to the top phase. At the fast corner it reads 9.064 ns against 9.369 ns.
The lanes' phases moved by 0.1 to 0.6 ns. The top phase moved by about 3 ns, so the nearest pair changed
sides. Its registers' mean arrival rose from 2.63 to 5.78 ns in sign-off's timing, as the integration
notes of both releases give it, which is the 3.15 ns of ``runs/r24_release_1_3.rst``. The mean of the late
arrivals in the flat timing rose from 2.770 to 6.085 ns (3.315 ns), the earliest by 2.817 ns and the
latest by 3.117 ns.

Every figure below is read from the release runs' build folders, of runs 61 to 63 for release 1.2 and
runs 73 to 75 for release 1.3. Nothing was rebuilt. The arrivals come from ``scripts/shift_phase_path.tcl``,
which reads the flat design of the shift-edge target at one corner and adds the arrivals at the phase
generator and the tree roots, a split by tree and each tree's latest clock path. Wire lengths and
places come from ``scripts/def_nets.py`` on the final DEFs, with ``B`` the release run's build folder::

   env DESIGN=ornel_pf NETLIST=$B/ornel_pf/6_final.v SPEF=$B/ornel_pf/parasitics \
     LANE_NETLIST=$B/ornel_lane/6_final.v LANE_SPEF=$B/ornel_lane/parasitics SDC_DIR=constraints/ornel_pf \
     MODES=shift CORNERS=slow WORK_DIR=build/readback sta -no_init -exit scripts/shift_phase_path.tcl
   python3 scripts/def_nets.py $B/ornel_pf/6_final.def _01017_ net33850

Its clock insertion table equals that of the target's logs at the slow corner in both releases.

Cause
-----

The flow's clock scripts are the same in both releases. Between a6e57f6 and dff199a only the clock tree
step's setup margin became a setting, still 0. The skew bound of the tree is also unchanged. The top
phase is late for three reasons, all of them already present at the tree stage. The flow's own line
after the tree reads::

   release 1.2:  top phase at the core registers: 2.562 ns before, 2.562 ns after
   release 1.3:  top phase at the core registers: 6.145 ns before, 6.145 ns after

First, the clk_test tree reaches the top phase gate (``u_phase_gen.u_top_shift_gate``) 1.795 ns later. In
release 1.2 four inverters ran from the clk_test port on the north edge straight down to the gate, 1.9 mm
south, and reached its clock pin at 0.424 ns. In release 1.3 thirteen buffers reach it at 2.219 ns. The
branch runs south to y = 1,588 um beside the gate, back north to y = 2,461 um and south again, through
four ``sg13g2_buf_1`` and ``buf_2`` cells on the way::

   2   0.012   0.089   0.209   2.077 ^ clkbuf_9_0__f_clk_test/X (sg13g2_buf_1)
   1   0.005   0.037   0.142   2.219 ^ clkbuf_leaf_8_clk_test/X (sg13g2_buf_2)
   3   0.193   1.211   1.002   3.221 ^ u_phase_gen.u_top_shift_gate.u_cell/GCLK (sg13g2_slgcp_1)

The other four phase gates stayed near 1.1 ns (0.96 to 1.17 ns before), and the ring counter's registers
moved from 2.750 to 3.041 ns. The top gate's clock pin alone was brought towards the ring counter's
registers. The tree step runs under the functional constraints, with scan_en and test_mode at 0, and there
no register is timed behind a phase gate. The tree can therefore treat the gate's clock pin as an end of
the clk_test tree and has no reason to keep it early. Which change of input made the 1.3 tree balance the
top gate was not found. The inputs of the tree step differ by the south ports (clk_core moved from
x = 1,101.6 to 1,026.2 um and clk_vid from 1,730.4 to 1,190.9 um), by the placement repair on a legal
placement and by the new lane views. Only a rebuild could isolate one of them.

Second, the top phase net has no buffered branch. In release 1.2 the tree put a tree of nine buffers on
the gate's output (``clkbuf_*__01017_``), rooted at a ``sg13g2_buf_1`` beside the gate. The gate then
drove 10.6 um of wire and 0.007 pF. In release 1.3 the same net runs 1,054 um, 1,024 um of it in
TopMetal1, to the core tree's test multiplexer, the video phase delay cell 189 um south and one
``sg13g2_buf_1`` at y = 2,347 um that carries the phase on to the AXI4-Lite tree at y = 3,198 um. The
gate is the kit's only integrated clock gate, ``sg13g2_slgcp_1``. Its Liberty delay at the slow corner
grows by about 4.3 ps per fF, and with 0.193 pF it takes 1.002 ns against 0.173 ns, with a 1.211 ns edge.
That edge also slows the two multiplexers ahead of the core tree by 0.303 ns.

Third, the core tree is 0.43 ns deeper on average, with path depth 9 to 20 against 9 to 19. The top's
trees were built of buffers only (756 cells in the tree step's report, against 805 in release 1.2, of
which 407 were inverters).

The flow's phase delay step then aligned the AXI4-Lite and video trees 0.3 ns behind the late core tree,
with four delay cells instead of two. These cells set no part of the latest edge, because the core tree
and reorder port B end later (6.155 and 6.142 ns against 6.131 ns on the AXI4-Lite tree). Lane 0's delay
cell gave the same 0.85 ns in both releases (2.135 to 2.988 ns at the tree stage of release 1.3).

Slow corner, late arrivals in ns unless stated:

============================================== ======================== ========================
Top phase, slow corner                         Release 1.2 (runs 62-63) Release 1.3 (runs 74-75)
============================================== ======================== ========================
clk_test port to the top gate's clock pin      0.424, 4 inverters       2.219, 13 buffers
other phase gates' clock pins                  0.956 to 1.165           1.129 to 1.253
ring counter registers                         2.750                    3.041
gate output net: wire, load                    10.6 um, 0.007 pF        1,054 um, 0.193 pF
buffers on the gate's output net               9 (a tree)               1 (``sg13g2_buf_1``)
gate delay, output edge                        0.173, 0.062             1.002, 1.211
gate output to the core tree root              0.395                    0.698
core tree, root to registers, mean             1.745                    2.171
cells of the three trees, inverters            805, 407                 756, 0
delay cells of the phase step, AXI4-Lite/video 1 / 1                    3 / 1
mean at the core tree (2,699 registers)        2.737                    6.090
earliest and latest, whole top phase           1.232, 3.038             4.049, 6.155
lane 0 phase, earliest                         3.678                    3.772
separation, slow (nearest phase)               8.434 (lane 3)           7.618 (lane 0)
separation, fast (nearest phase)               9.369 (lane 3)           9.064 (lane 0)
============================================== ======================== ========================

The rise of the core tree's mean, 3.353 ns, divides as 1.795 ns on the clk_test branch, 0.829 ns in the
gate, 0.303 ns in the two multiplexers and 0.426 ns in the tree. By tree, release 1.3 reads:

========== ======= ========== ======= =======
Tree       Sinks   Earliest   Mean    Latest
========== ======= ========== ======= =======
core       2,699   4.049      6.090   6.155
reorder B  70      5.474      6.113   6.142
AXI4-Lite  173     5.511      6.117   6.131
video      243     5.328      5.995   6.033
========== ======= ========== ======= =======

Next base release
-----------------

A re-implementation should restore release 1.2's clock path to the top phase and then place the phase
on purpose. There are three changes.

* The flow should give the top phase gate's output a buffer beside the gate ahead of the tree step,
  whose loads are the AXI4-Lite and video test multiplexers. The gate then drives only the core tree's
  multiplexer. Release 1.2's figures put this at about 0.8 ns in the gate and 0.3 ns in the multiplexers.
* The clock step should time the shift mode after the tree and stop when a phase gate's clk_test
  arrival stands more than 0.3 ns from the others. The clk_test branch to the top gate alone cost 1.8 ns,
  and the end targets were the first to see it.
* Lane 0's delay should follow from the shift mode's measured windows, not from the fixed single cell of
  release 1.1. With release 1.3's windows, the top window centred between lane 3 and lane 0 would give
  9.30 ns on each side, which needs the top 1.68 ns earlier. Lane 0 centred between the top and lane 1
  would give 8.45 ns, which needs lane 0 0.84 ns later.

With the first two changes the top phase would return to about release 1.2's place, about 2.6 ns
earlier. Lane 3 would then be the nearest phase again, at about 8.4 ns.

The ECO of release 1.4
----------------------

The target reads clock arrivals at register clock pins only, so stitching the new flops into a chain
does not move it. It has 0.618 ns of margin at the slow corner and 2.064 ns at the fast one. Only the
late edge of the top phase is binding, so a new flop that arrives earlier than 6.155 ns (slow) and 2.495
ns (fast) changes nothing. The estimates below are from the Liberty tables and the paths above. They
were not timed on an ECO database.

* A new flop on an existing leaf adds 2.75 fF of clock pin (``sg13g2_sdfrbpq_1``) and its wire, about
  6 fF at 30 um. On a ``sg13g2_buf_8`` leaf, at about 0.6 ps per fF, that is about 5 ps a flop. The
  AXI4-Lite tree's latest register is only 24 ps below the binding 6.155 ns, and the video tree's 122 ps.
  Seven flops spread over leaves should cost under 0.05 ns, which leaves the slow separation above 7.57 ns.
  Smaller leaf drivers grow faster with load, and their slopes were not read.
* Leaves drive at most 8 pins. A new flop that needs a new leaf buffer behind an existing leaf adds one
  stage, 0.16 to 0.17 ns for a ``buf_8`` leaf in the paths read. On the AXI4-Lite or video tree that gives
  about 7.45 ns at the slow corner. A new leaf buffer beside the others, on the same parent, adds only its
  input load to the parent.
* The phase gate, ``load_slew33935``, the four ``top_phase_delay_*`` cells, ``lane0_phase_delay33370``
  and the clock multiplexers set the whole window. The ECO's legalization and repairs must neither move
  nor resize them. A move of the buffer at y = 2,347 um, for example, changes the 1 mm net that sets the
  gate's delay.
* The ECO can win margin. A second ``sg13g2_dlygate4sd3_1`` behind lane 0's delay cell would add about
  0.6 ns at the slow corner (0.54 to 0.58 ns in the table at light load, with the 5% derate) and about
  0.25 ns at the fast one. The top to lane 0 separation would then read about 8.2 and 9.3 ns, and lane 0
  to lane 1 would fall from 9.292 to about 8.7 ns (slow) and from 9.679 to about 9.4 ns (fast). Only
  shift-mode paths cross that cell.
* A buffer on the top gate's output for the long branch would save about 1 ns on the core tree, but it
  moves the core tree against the AXI4-Lite and video trees. Their 0.3 ns lag holds the shift hold of the
  s_axil_* and vid_* outputs, so that change needs more timing than the delay cell does.

Not checked
-----------

The reason the tree balanced the top gate in release 1.3 was not found, and no tree was rebuilt. The
split by tree and the clock paths were read at the slow corner only. At the fast corner only the
target's own table was read. The ECO figures are Liberty estimates and were not timed.

Release 1.1: joined fill reads, the top phase, and the release run
===================================================================

Raster rate at 16 cycles
------------------------

With the dealer's wait rule at DESC_DEPTH 8 (commit 8dec4c1) the testbench's 16-line 1:1 raster band ran
at 77.70 Mpixel/s at the bench's frame-store latency of 8 cycles and 73.98 at 16, the longest latency
that the interface specification states, against the video rate of 74.25. Lines whose quads cross a row
pair need two beats a pixel and are held to 66.7 Mpixel/s by the port, and at 16 cycles the other lines
(81 to 85) do not make up the difference. Larger request buffers, routing FIFOs, read limits or slot
counts change nothing in the cycle model, and RUN 8 is the best run length, so the lanes' lookahead and
the port set the rate.

The review's second option, joining requests for a row pair that another lane has issued, was modelled
first: the cycle model gives 80.83 Mpixel/s at 16 cycles with half of the requests joined, and the
fill-message model with joins passes, with a join behind an older read (review case R24) and a join
counted as a read (R25) planted as faults (commits f8dacff, 9f454e9). The fill arbiter was then changed
(commit 79a6689): reads enter the order queue at issue with their row pair and a lane mask, and a lane
joins a queued read while none of its beats has left and while it is younger than every read the lane
still waits for.

============================================ ============= ============= ===============
Raster run                                    Release 1.0   8dec4c1       Release 1.1
============================================ ============= ============= ===============
1:1, latency 8, Mpixel/s                      56.2 (port)   77.70         88.94
1:1, latency 16, Mpixel/s                     not run       73.98         77.37
1:1, fill beats a pixel                       2.373         1.500         0.751
2.6:1, fill beats a pixel                     9.138         3.699         3.401
============================================ ============= ============= ===============

The 1.0 figure is the port limit at its beats per pixel, since the run then only reported it.

Top phase in shift
------------------

The first build with joined reads failed sign-off's hold checks in shift at the top: 36 register
endpoints (worst -0.435 ns, ``u_registers.height_tiles_q[3]`` to ``u_scheduler.u_ingress.height_tiles[3]``)
and 37 output ports (worst -0.646 ns at ``s_axil_rdata[24]``), although the flow's link-hold pass had
added 403 delay cells. The AXI4-Lite registers were clocked 1.4 ns ahead of the core registers::

   u_phase_gen.u_top_shift_gate.u_cell/GCLK     2.849
   u_axil_clock_mux_func.u_cell/X               3.937   ->  u_registers.r_data_q[24] CLK  4.310
   u_core_clock_mux_func.u_cell/X               3.814   ->  u_scheduler.u_ingress.frame_base[1] CLK  5.724

In func the divider's delay keeps the AXI4-Lite tree level with the core tree, and in shift the divider
is passed by. In the builds before, the tree builder had happened to put 1.7 ns of buffers on the top
phase's branch to the AXI4-Lite multiplexer; with the joined reads it did not. After the tree the top
now times each top tree's mean register arrival from its functional multiplexer and adds delay cells
ahead of the shallower trees' phase inputs until they are within 0.15 ns of the core tree (commit
b75503a). In the release run that took the AXI4-Lite tree from 4.628 to 6.132 ns and the video tree from
5.075 to 6.129 ns against 6.116, and the link-hold pass added 230 delay cells. Shift hold at the top then
reads +0.066 ns at the fast corner (output ``s_axil_rdata[14]``).

Shift edges
-----------

The first release run, on commit 34f4089 (runs 39 to 41), passed the sign-off of both levels, the hand-off
views, the floorplan checks and the gate-level tests, and stopped at the shift-edge target::

   clk_shift_top      3309     3.988     6.321   2.333 clk_shift_lane0       6.933
   clk_shift_lane0    3792    13.253    13.749   0.496 clk_shift_top         6.933

The top phase's latest registers (the fill arbiter's request path, 6.321 ns after the top edge) came
6.933 ns before lane 0's earliest, whose edge follows 10 ns later, against 7 ns. The top phase's tree is
the deepest of the five, and with the clock tree of the joined reads it reaches the top shift gate
2.85 ns after clk_test, against 0.53 ns in the builds before. A delay cell ahead of lane 0's phase input
now moves lane 0 later (2.152 to 2.987 ns at its phase input), and the AXI4-Lite and video trees are
brought 0.3 ns beyond the core tree, which widens the shift output hold of the s_axil_* outputs (commit
cd20bc3). On a top built from the same inputs the separation reads 7.666 ns at the slow corner and 9.090
ns at the fast corner, and sign-off's slack checks pass with shift output hold +0.119 ns at the fast
corner (run 42).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit cd20bc3 with an empty build
folder (runs 43 to 45), then ``make handoff``::

   step             result       time  verdict or log
   build-lane       pass          95s  logs/build-lane.log
   build-top        pass         158s  logs/build-top.log
   signoff-lane     pass        1254s  SIGNOFF PASS ornel_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   signoff-top      pass        1442s  SIGNOFF PASS ornel_pf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   handoff          pass         324s  logs/handoff.log
   check-floorplan  pass          29s  logs/check-floorplan.log
   check-lane-final pass          20s  logs/check-lane-final.log
   gate-tests       pass         223s  logs/gate-tests.log
   targets          pass        1625s  logs/targets.log

The die-area goals are out of the locked limits during this release, so ``goals`` is not applicable at
the lane and passes at the top on its other goals. The record is not applicable because the run writes
it (``runs/signoff.csv``).

Worst paths of each level (sign-off, slow corner for setup, fast for hold):

=========== ======================= =========== ====================================================
Level       Check                   Slack (ns)  Path
=========== ======================= =========== ====================================================
ornel_lane  setup, func and mbist   +0.853      ``u_control.u_prefetch.target_index[0]`` to
                                                ``read_step_xv[11]``
ornel_lane  output setup            +1.160      ``res_data[30]`` to ``scan_out[2]``
ornel_lane  hold                    +0.058      ``u_fill_route.fill_wr_addr[7]`` to bank 3 A_ADDR[7]
ornel_pf    setup, func and mbist   +0.411      ``u_fill_arbiter.read_ptr[2][1]`` to ``count[0][2]``
ornel_pf    output setup            +0.464      ``desc_sof`` to ``desc_ready``
ornel_pf    hold, capture           +0.103      ``desc_u[13]`` to ``u_ingress.hold_u[13]``
ornel_pf    hold, shift             +0.105      ``u_mbist_seq.u_march.bist_addr[6]`` to a reorder
                                                memory's A_BIST_ADDR[6]
ornel_pf    output hold, shift      +0.119      ``u_registers.r_data_q[24]`` to ``s_axil_rdata[24]``
=========== ======================= =========== ====================================================

The worst setup path at the top runs through the join compare, from a lane's buffer read pointer to
another lane's request count. desc_sof to desc_ready, with its 3.0 ns budget at each side, is the worst
port path at +0.464 ns, and the dealer's wait does not reach it (review case R22). The flow's own report gives it +0.193 ns, without the clock-reconvergence credit that sign-off
gives.

=========================================== ======================== ========================
Figure                                      Release 1.0 (runs 30-32) Release 1.1 (runs 43-45)
=========================================== ======================== ========================
lane outline (um)                           805.92 x 1,540           858.72 x 1,540
top outline (um)                            2,051.84 x 3,390         2,157.44 x 3,390
lane utilization, final                     52.8%                    52.4%
synthesis cells, lane and top               21,085 and 11,132        22,155 and 13,583
final cells, lane and top                   25,530 and 18,024        26,812 and 20,699
setup, lane and top (ns)                    +0.985, +0.387           +0.853, +0.411
hold, lane and top (ns)                     +0.053, +0.089           +0.058, +0.103
power, workload (mW)                        184.9, 41.2 a lane       189.2, 41.8 a lane
static IR, workload, lane and top           0.046%, 0.401%           0.050%, 0.412%
coverage, lane and top                      99.5/98.5, 99.3/97.3     99.5/98.5, 99.3/97.4
mutants, lane and top                       26/30 16/20, 27/30 18/20 26/30 16/20, 27/30 18/20
chains (flops)                              419-420, 515-516         473-474, 577-580
global-route overflow                       0, 0                     0, 0
DRC markers                                 0, 0                     0, 0
=========================================== ======================== ========================

The project's own checks of run 45:

=========================================== ============================================
Check                                       Result
=========================================== ============================================
hand-off read-back against sign-off         top within 12.8 ps in every mode and corner
floorplan, lane final                       utilization 52.4%, chains 8 x 473-474
floorplan, top                              channels 40.0 um, chains 32 x 577-580
gate-level scan shift, four-state, MBIST    pass, MBIST 5,138 cycles
shift edges, slow and fast                  7.666 and 9.090 ns (top phase to lane 0)
hold buffers, lane and top                  0.98% and 1.24% of cell area
flat timing, both levels                    setup +0.411 ns, hold +0.058 ns
static IR, 1.25 x peak, lane and top        0.110% and 0.600% (sum 0.709%)
static IR, shift load, lane and top         0.067% and 0.703%
=========================================== ============================================

Release 1.3: the release run
============================

Runs 73 to 75: release 1.3 on a clean checkout
----------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit dff199a with an empty build
folder, then ``make handoff``::

   step             result       time  verdict or log
   build-lane       pass         202s  logs/build-lane.log
   build-top        pass         329s  logs/build-top.log
   signoff-lane     pass        1333s  SIGNOFF PASS ornel_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-top      pass        1579s  SIGNOFF PASS ornel_pf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   handoff          pass         488s  logs/handoff.log
   check-floorplan  pass          28s  logs/check-floorplan.log
   check-lane-final pass          15s  logs/check-lane-final.log
   gate-tests       pass         176s  logs/gate-tests.log
   targets          pass        1594s  logs/targets.log

Both levels signed off. ``runs/signoff.csv`` as the run wrote it is the new sign-off record. The final
DEFs of both levels have the same checksums as the builds of runs 69 (lane) and 70 (top), which were
made at 4 threads, so the flow gives the same layout at 4 and 8 threads.

=========================================== ======================== ========================
Figure                                      Release 1.2 (runs 61-63) Release 1.3 (runs 73-75)
=========================================== ======================== ========================
global-route overflow, lane and top         15, 1                    0, 0
setup at placement, lane and top (ns)       +0.647, -1.474           +0.639, +0.770
setup, lane and top (ns)                    +0.515, +0.466           +0.639, +0.409
hold, lane and top (ns)                     +0.050, +0.071           +0.051, +0.061
synthesis cells, lane and top               18,159 and 13,473        18,159 and 13,389
final cells, lane and top                   22,272 and 18,894        22,544 and 18,725
placed cells, block                         107,982                  108,901
power, workload (mW)                        159.2, 34.6 a lane       158.8, 34.3 a lane
static IR, workload, lane and top           0.042%, 0.361%           0.194%, 0.365%
coverage, lane and top                      99.5/99.2, 99.4/97.8     99.5/99.2, 99.4/97.8
mutants, lane and top                       26/30 15/20, 28/30 17/20 26/30 17/20, 28/30 19/20
DRC markers                                 0, 0                     0, 0
=========================================== ======================== ========================

The project's own checks of run 75:

=========================================== ============================================
Check                                       Result
=========================================== ============================================
floorplan, lane at its final database       52.9% (401,017 um2 over 758,540 um2), die
                                            1,199,722 um2 within 1,200,000
floorplan, top                              channels 40.0 um, die 6,773,491 um2 within
                                            6,800,000, chains 518-521
global-route overflow, every route          none at either level
shift edge separation                       7.618 ns slow (top phase to lane 0), 9.064
                                            fast
hold buffers                                lane 1.29% (515 cells), top 1.17% (415)
flat timing, every mode and corner          setup +0.409 ns, hold +0.043 ns
static IR, 1.25 x peak, lane and top        0.437%, 0.524% (summed 0.946%)
static IR, shift load, lane and top         0.229%, 0.671% (summed 0.900%)
hand-off read-back                          within 10.0 ps (lane) and 18.7 ps (top) of
                                            sign-off's slack
parent timing                               848 slacks within 50 ps, largest -0.031 ns
                                            (s_axil_wvalid hold, slow)
MBIST on the final netlists                 5,138 clk_core cycles a pass, both passes
=========================================== ============================================

The shift edge separation fell from 8.434 ns (run 63) to 7.618 ns at the slow corner, because the top's
shift phase now reaches its registers later (clk_shift_top mean arrival 5.78 ns against 2.63 ns in the
clock table of the integration notes); it stays above the 7 ns target. Hand-off checksums (SHA-256, first
16 digits) of run 75:

=================== ================ =================== ================
File                SHA-256          File                SHA-256
=================== ================ =================== ================
ornel_pf.gds        a69482290af60574 ornel_lane.gds      660499173e3937e1
ornel_pf.v          944d5a0f38e0da93 ornel_lane.v        c362087e5414ec7b
ornel_pf.lef        5fa1dfe7a2a8fedb ornel_lane.lef      954ef8038d9543b7
ornel_pf_slow.lib   cb63f57a37010468 ornel_lane_slow.lib b7ecdbf15a6be722
ornel_pf_fast.lib   e66944a62c5235f7 ornel_lane_fast.lib bd5cbaeba71efd13
=================== ================ =================== ================

The complete list, with the SPEF, SDC and STIL files, is ``build/handoff/*/SHA256SUMS``.

Worst paths
-----------

======== ===== ======================================================== =====================
Level    Check Path                                                     Slack, mode, corner
======== ===== ======================================================== =====================
lane     setup u_norm.second_recip[5] to u_norm.first_value[4]          +0.639 ns, func, slow
lane     hold  fill_data_q[61] to bank 1's write data                   +0.051 ns, capture,
                                                                        fast
top      setup desc_sof to desc_ready (port path, 3.0 ns budget)        +0.409 ns, func, slow
top      hold  u_mbist_seq.u_march.data_value to a reorder memory's     +0.061 ns, shift, fast
               BIST data input
======== ===== ======================================================== =====================

The flow's own final report reads the top's port paths about 0.3 ns lower (``runs/r21_placed_timing.rst``),
at +0.132 ns setup and -0.008 ns hold in shift.

Landing script
--------------

The landing script runs its four groups side by side (commit d66173b). On clean clones it passed in runs
68 (commit d66173b, longest group 1,190 s, the unit group), 71 (commit 37d0e3b, 784 s, the layout group,
after the bench's planted faults moved behind the layout checks) and 72 (commit dff199a, 881 s, beside the
release run), and run 76 on commit 15c101c, which records this run, in 729 s (the layout group) with
nothing else running. The lane's mutants were 26/30 and 15/20 in run 68, before the port tests of the survivors
were merged, and 26/30 and 17/20 in runs 71 and 72.

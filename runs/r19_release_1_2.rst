Release 1.2: the release run
============================

Runs 61 to 63: release 1.2 on a clean checkout
----------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit a6e57f6 with an empty build
folder, then ``make handoff``::

   step             result       time  verdict or log
   build-lane       pass          84s  logs/build-lane.log
   build-top        pass         187s  logs/build-top.log
   signoff-lane     pass        1334s  SIGNOFF PASS ornel_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-top      pass        1768s  SIGNOFF PASS ornel_pf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   handoff          pass         322s  logs/handoff.log
   check-floorplan  pass          30s  logs/check-floorplan.log
   check-lane-final pass          13s  logs/check-lane-final.log
   gate-tests       pass         138s  logs/gate-tests.log
   targets          pass        1669s  logs/targets.log

Both levels signed off. ``runs/signoff.csv`` as the run wrote it is the new sign-off record (commit
5c62b1b). The lane's build is the one of run 58: its final DEF has the same checksum, and so has the
top's with that of the build on which the diodes at the lane pins and the setup margin were tried.

=========================================== ======================== ========================
Figure                                      Release 1.1 (runs 43-45) Release 1.2 (runs 61-63)
=========================================== ======================== ========================
lane outline (um)                           858.72 x 1,540           779.04 x 1,540
top outline (um)                            2,157.44 x 3,390         1,998.08 x 3,390
die area, lane and top (um2)                1,322,429 and 7,313,722  1,199,722 and 6,773,491
lane utilization, final (floorplan check)   52.4%                    52.8%
synthesis cells, lane and top               22,155 and 13,583        18,159 and 13,473
final cells, lane and top                   26,812 and 20,699        22,272 and 18,894
placed cells, block                         127,947                  107,982
setup, lane and top (ns)                    +0.853, +0.411           +0.515, +0.466
hold, lane and top (ns)                     +0.058, +0.103           +0.050, +0.071
hit latency (cycles)                        19                       20
raster 1:1 at latency 8 and 16 (Mpixel/s)   88.94, 77.37             88.58, 76.30
power, workload (mW)                        189.2, 41.8 a lane       159.2, 34.6 a lane
static IR, workload, lane and top           0.050%, 0.412%           0.042%, 0.361%
coverage, lane and top                      99.5/98.5, 99.3/97.4     99.5/99.2, 99.4/97.8
mutants, lane and top                       26/30 16/20, 27/30 18/20 26/30 15/20, 28/30 17/20
chains (flops, floorplan check)             473-474, 577-580         418-419, 518-521
global-route overflow (tracks)              0, 0                     15, 1
DRC markers                                 0, 0                     0, 0
=========================================== ======================== ========================

The project's own checks of run 63:

=========================================== ============================================
Check                                       Result
=========================================== ============================================
floorplan, lane at its final database       52.8% (400,251 um2 over 758,540 um2), die
                                            1,199,722 um2 within 1,200,000
floorplan, top                              channels 40.0 um, die 6,773,491 um2 within
                                            6,800,000, chains 518-521
shift edge separation                       8.434 ns slow (top phase to lane 3), 9.369
                                            fast
hold buffers                                lane 1.06% (375 cells), top 0.97% (309)
flat timing, every mode and corner          setup +0.466 ns, hold +0.050 ns
static IR, 1.25 x peak (own script)         lane 0.090%, top 0.501% (summed 0.584%)
static IR, shift load (own script)          lane 0.090%, top 0.682% (summed 0.768%)
gate-level MBIST                            5,138 clk_core cycles
hand-off read-back                          timing within 8.7 ps (lane) and 10.3 ps
                                            (top) of sign-off's
=========================================== ============================================

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 8 55 25

   * - Level
     - Check
     - Path
     - Slack
   * - ornel_lane
     - setup
     - ``u_control.u_stepper.setup_index[2]`` to ``row_v[21]`` through the queue read and the start point
     - +0.515 ns, func and mbist, slow
   * - ornel_lane
     - hold
     - ``fill_data_q[102]`` to bank 3's write data
     - +0.050 ns, fast
   * - ornel_pf
     - setup
     - ``u_fill_arbiter.read_ptr[0][1]`` to ``count[3][2]`` through the join compare
     - +0.466 ns, func and mbist, slow
   * - ornel_pf
     - hold
     - ``u_reorder.free_gray[5]`` into its synchronizer
     - +0.071 ns, capture, fast

The lane's setup margin went to the stepper's set-up path, whose start point is formed from the queue's
read port in one cycle: at 779.04 um the queue and the stepper sit closer to the cache channel and the
path is about 0.3 ns longer. The lane's hold margin is set by hold into the memories from the fill input
register, repaired with 120 ps in hand. The top's setup margin rose by 0.055 ns on the same join compare
as in release 1.1.

Mutants
-------

The lane caught 26 of 30 over all modules, with its step vector mutant that changes no output proved
equivalent in this run, and 15 of 20 in control logic; the top 28 of 30 and 17 of 20. The survivors are
those of run 57, and each reachable one is a planted fault of a unit bench (``runs/r18_release_1_2_area.rst``).

Hand-off views
--------------

The hand-off views' SHA256 sums (``build/handoff/*/SHA256SUMS``)::

   b17ba84da0e6d48adae791abb8cf8736c40766278a6c097b4073e9ad0f6a6c6f  ornel_lane/ornel_lane.gds
   b5840d18e7a72c3ea2557d6d40e319d46e62899e091f3bd6f8437629b14c33b5  ornel_lane/ornel_lane.v
   c0f4616329ae8d6b96b6928a0da63ae094b6ac933be8476c6e073dc0dbe6f18e  ornel_lane/ornel_lane.lef
   2767845f5ecc12014297445ff9f067514d64652226d2a675ab035c76911b80da  ornel_lane/ornel_lane.stil
   24704cb64a0dbca790f5ed95503cd697633422108d4ddbea35fd1622192d4427  ornel_lane/ornel_lane_slow.lib
   aee45e85b95acc4148d8ffd99fd4bade97c3d30468e47a4bb2c5a0d2bb860402  ornel_lane/ornel_lane_slow.spef
   8956ffd823ab995af6f2401278cdbafe09191b64b3a336488791eaa9edf53d7f  ornel_lane/ornel_lane_typical.lib
   f5df54e992752c97bc5b27cb5fcd6267049ba858761e39c8ea16e8c48d3a1a97  ornel_lane/ornel_lane_typical.spef
   4e3be5178b50d04991896a2e16c6b8f3a649124d082800c2056c0f8ad295240a  ornel_lane/ornel_lane_fast.lib
   8b9b0da2ab9a5f8cccc0eb8778edc0c4ce5749bc1aac6aa07eed9cbc6c5ce3b3  ornel_lane/ornel_lane_fast.spef
   2ecf2777a03716eab0435b539558188b8474ec43c7f534ee1ef648bee1563737  ornel_lane/ornel_lane_func.sdc
   3eaff5c5e8460875b0020eddff7b3f39a7f4fbb93e5b6c796d81d15b6ae8a1aa  ornel_lane/ornel_lane_mbist.sdc
   bacd2e8ac8c5ff0093ec325b97bce3425458f349cc85cdb6780a4d2de9c7707f  ornel_lane/ornel_lane_capture.sdc
   69ecca8cffca57bbdf21b8931c015fba281f591295973cad085b00003dafa04f  ornel_lane/ornel_lane_shift.sdc
   f0c87faf74e17f28161bcead6eb10aa39d447e0549ee5baaf53209c3b32388fc  ornel_pf/ornel_pf.gds
   3ab450e6533f6e619ddddda9f156a5358696971750cd43dc516c586f99386df4  ornel_pf/ornel_pf.v
   b5109022dffc0fb58fed7671d5fea79ba628343637b09de090a06fdc66834132  ornel_pf/ornel_pf.lef
   d1f0a256912f4322157a303362d312f5295f8d64f8037eca2c152d10624c9b70  ornel_pf/ornel_pf.stil
   10a0114335341eddef22e3163794f160f546ee3a13f3d638c1567e65b2a997a5  ornel_pf/ornel_pf_slow.lib
   ba2e3f8bbf4d424add984189b271ddcba0b0c49081ba515aa4334df594740963  ornel_pf/ornel_pf_slow.spef
   b83231da7b2cd527f17d647a7f547531f9261ba466e724a72f647676d1d7f129  ornel_pf/ornel_pf_typical.lib
   06cb4e1e79c72d4ba3e8d032d8eb94c94793c72085540ec02e2e91da52345d0c  ornel_pf/ornel_pf_typical.spef
   715f1c50e4240aba1cf8bb41696b5af73230719404cef94b040b9ee8eae4bcce  ornel_pf/ornel_pf_fast.lib
   a4a6e92786844538f2848f91d634f5208a7af983c7b2e8cee49d0085e96b9413  ornel_pf/ornel_pf_fast.spef
   738b8122e3be05c6ee9f30a10bfcf88b488a5622379f9eec88cb484dbb02e74b  ornel_pf/ornel_pf_func.sdc
   f42b63b7f9abff4577bf4c092dbe8f347fe13ef83ebaabcecf91cbf6762a80ea  ornel_pf/ornel_pf_mbist.sdc
   12462ae3210753cec7befc3ab3597fdddebd135ce9e3fdfde6ce55425cadc2e9  ornel_pf/ornel_pf_capture.sdc
   f4f59dbf4afe6eaa1e78f1e26363024702d6a963ed473e13f7a9b1f06caee6f0  ornel_pf/ornel_pf_shift.sdc

Growth to the final database
----------------------------

``make cell-growth`` on the release run (both levels, cells by cause):

=============================  =========  =========
Added cells                    Lane       Top
=============================  =========  =========
timing repair buffers          2,289      3,402
tie cells                      815        613
clock tree                     634        805
logic rebuilt by repair        500        183
hold buffers                   375        352
port buffers                   334        404
memory pin buffers             257        110
antenna diodes                 0          3
shift phase delay cells        0          3
synthesized cells removed      -1,091     -454
growth                         +4,113     +5,421
=============================  =========  =========

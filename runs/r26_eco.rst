Release 1.4: the ECO of the top and the release run
===================================================

Release 1.4 is an ECO of the routed release 1.3 top (``eco/README.rst``): seven registers and the logic
of the underrun clear and the ID revision join the 1.3 netlist in free sites, and only the changed nets are
routed again. The lane is the release 1.3 lane.

Runs 77 and 78: the ECO in development
--------------------------------------

Run 77 is ``signoff run signoff/ornel_pf_eco.toml`` on commit 84eb34d, whose ECO added 62 cells (no delay
cell on the ID's read path). It passed every check but ``record``, which failed because the run was not
made with ``--record``. Its hold was +0.037 ns at the fast corner, on the new path from s_axil_araddr to
the read data register's bit 0, against +0.083 ns for the other read data bits; commit 5cf56a8 gave that
path a delay cell (63 cells). Run 78 is the lane's sign-off of the same build, which passed. The logs of
both runs were not kept; their figures are those written down when they ended.

Runs 79 to 82: the release run of commit 7ef7c67
------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 7ef7c67, which declared the
freeze, with an empty build folder: every step passed in 37 minutes, ``SIGNOFF PASS ornel_lane`` (28
checks, run 79) and ``SIGNOFF PASS ornel_pf_eco`` (30 checks, run 80), with the project's checks and the
hand-off views (run 81). The checkout lay in a folder where the sign-off command finds no lock to compare,
so its ``lock`` check was not applicable. The landing script on commit fa6cfff beside it (run 82) failed:
the ECO bench's planted fault ``ack_sync_reset`` passed the underrun_clear run (below, "Planted fault
ack_sync_reset"). Commit 02a2da8 changes the testbench patch only, so the release run was made again from
it.

Runs 83 to 86: the release run of commit 02a2da8
------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 02a2da8 with an empty build
folder, in a folder where the sign-off command finds the lock to compare::

   step             result       time  verdict or log
   build-lane       pass          96s  logs/build-lane.log
   build-top        pass         176s  logs/build-top.log
   eco              pass          33s  logs/eco.log
   signoff-lane     pass         668s  SIGNOFF PASS ornel_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top      pass         844s  SIGNOFF PASS ornel_pf_eco: 31 passed; not applicable: rebuilt, faults, record
   check-floorplan  pass          15s  logs/check-floorplan.log
   check-lane-final pass           9s  logs/check-lane-final.log
   check-top-final  pass          13s  logs/check-top-final.log
   gate-lane        pass           1s  logs/gate-lane.log
   gate-top         pass          86s  logs/gate-top.log
   targets-lane     pass         112s  logs/targets-lane.log
   targets-top      pass         868s  logs/targets-top.log
   eco-skew         pass          95s  logs/eco-skew.log
   handoff          pass         302s  logs/handoff.log

Both levels signed off: the lane (run 83) and the ECO'd top (run 84), with the project's checks on the
ECO database and the hand-off views (run 85). ``runs/signoff.csv`` as the run wrote it is the new sign-off
record. Run 86, the landing script on commit 02a2da8 beside it, passed in 28.4 minutes: its longest
group, the top's function checks followed by the twelve planted faults of the ECO bench three at a time,
took 1,706 s, the lane's function checks 600 s, the unit group 510 s and the layout group 691 s. The ECO
stage's database is the same in both release runs (final DEF ``016435e5994ba9f1...`` in runs 80 and 84).

The 1.3 databases
~~~~~~~~~~~~~~~~~

The release run builds release 1.3 first. Its final DEFs have the SHA-256 sums
``28da8122d29fe1f0...`` (lane) and ``5e73f06cf74994d5...`` (top), in runs 79 and 83 alike, and a build of
commit dff199a, the release 1.3 commit of runs 73 and 74, made on the same machine with the release run's
make options at 8 threads (run 87, ``make final-lane final-top``), gave the same sums. The
GDS files of runs 83 and 87 differ only in the write dates of their library and structure headers: read
record by record with those dates left out, they are equal (a one-off reading of the GDS records, not
part of the flow). The lane's hand-off netlist, LEF and Liberty views have the checksums of run 75. Its
GDS checksum differs from run 75's, as the checksum of every GDS that the flow writes does from run to run;
run 75's GDS was not kept, so the comparison without dates is with run 87.

What the ECO did
~~~~~~~~~~~~~~~~

From the ECO stage's log (``build/eco/ornel_pf/logs/eco.log``) and the frozen check of run 84:

=========================================== =================================================
Figure                                      Run 84
=========================================== =================================================
cells added                                 63 (plan 70): 7 scan flops (sg13g2_sdfrbpq_1),
                                            1 tie-high, 2 clock leaf buffers (sg13g2_buf_8),
                                            1 delay cell (sg13g2_dlygate4sd1_1) and 52 gates,
                                            37 of them sg13g2_nor2b_1 (``eco/README.rst``,
                                            "Logic change")
cells removed, resized, moved               0, 0, 0
filler cells                                116 removed from the sites that the new cells took,
                                            95 placed again in the gaps that were left
nets routed again, frozen check             147 against the 1.3 DEF (plan 150); the ECO's own
                                            list holds 133
detailed route of the changed nets          17 violations after the first pass (15 Metal2
                                            shorts, 2 spacings), 0 at the end
global route of the ECO'd placement         no overflow on any layer
frozen: ports, pins, pin order, outline,    0 changes each
placement
scan chains                                 the four AXI flops into the chain to
                                            scan_out[31] ahead of u_registers.w_strobe_q[0],
                                            the three video flops into the chain to
                                            scan_out[29] ahead of u_egress.underruns[8];
                                            32 chains of 517 to 523 flops in the STIL
                                            description (517 to 520 in 1.3); the floorplan
                                            check's bound is 518 to 523 (518 to 521)
clock leaves                                clkbuf_leaf_eco__00963_ beside
                                            clkbuf_leaf_1__00963_, clkbuf_leaf_eco__00988_
                                            beside clkbuf_leaf_5__00988_
=========================================== =================================================

The new cells lie between (818.6, 2936.0) and (1090.9, 3372.9) um, beside the register block and the
AXI synchronizer at the north end of the spine (``make eco-picture``; red, new cells; grey, the cells
that they connect to):

.. image:: r26_eco_cells.png
   :width: 360
   :alt: the ECO's 63 new cells among the cells that they connect to

Slack before and after
~~~~~~~~~~~~~~~~~~~~~~

Worst setup (register and port paths) and hold over every endpoint, by mode and corner, from the sign-off
command's slack check: before, on the release 1.3 top as the release run rebuilt it (run 88,
``signoff run signoff/ornel_pf.toml --only slack``), and after, on the ECO'd top (run 84):

========= ======= ================= =================
Mode      Corner  setup (ns)        hold (ns)
                  1.3 / 1.4         1.3 / 1.4
========= ======= ================= =================
func      slow    +0.409 / +0.409   +0.260 / +0.260
func      typical +0.738 / +0.738   +0.184 / +0.184
func      fast    +0.918 / +0.918   +0.083 / +0.083
mbist     slow    +0.409 / +0.409   +0.260 / +0.260
mbist     typical +0.738 / +0.738   +0.184 / +0.184
mbist     fast    +0.918 / +0.918   +0.083 / +0.083
capture   slow    +0.909 / +0.909   +0.202 / +0.202
capture   typical +1.238 / +1.238   +0.184 / +0.184
capture   fast    +1.419 / +1.419   +0.069 / +0.069
shift     slow    +1.501 / +1.500   +0.162 / +0.162
shift     typical +3.226 / +3.225   +0.178 / +0.178
shift     fast    +4.213 / +4.213   +0.061 / +0.061
========= ======= ================= =================

Of the 87 items of the slack check, 24 moved by at most 0.135 ns (the recovery check into the underrun
count in capture mode, 2.443 to 2.308 ns at the slow corner, whose registers now take the clear); no worst
path changed but the typical-corner setup in capture mode, which moved from s_axil_awvalid to vid_ready
into the underrun count (+3.642 to +3.617 ns). The new paths have no item of their own: each is within the
worst figures above. The flat timing of the ECO'd top with the lane gives setup +0.409 ns and hold
+0.043 ns (capture, fast), as in 1.3.

Clock skew of the new registers (``make eco-skew``, func):

=============================== ========= ============== ============== =============== ===============
Registers                       Clock     late, slow     early, slow    skew, slow      skew, fast
=============================== ========= ============== ============== =============== ===============
clear_req_q, clear_pend_q and   clk_axil  3.184          2.865          +0.313 / -0.341 +0.130 / -0.135
the acknowledge synchronizer
the request synchronizer and    clk_vid   1.930          1.736          +0.185 / -0.209 +0.078 / -0.090
clear_ack_q
=============================== ========= ============== ============== =============== ===============

The skew is the new register's clock arrival less that of its partners (the held write index, strobes,
data and response valid for clk_axil; the underrun and Gray count for clk_vid), late less early for
setup and early less late for hold.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ================================= =================
Figure                                      Release 1.3 (runs 73-75)          Release 1.4
=========================================== ================================= =================
sign-off, top                               29 checks passed (lock not        31 (lock and
                                            compared)                         frozen included)
setup, top, every mode and corner (ns)      +0.409                            +0.409
hold, top, every mode and corner (ns)       +0.061                            +0.061
synthesis cells, top's own logic            13,389                            13,478
coverage, lines and branches, top           99.4/97.8                         99.4/97.8
mutants, top, all and control               28/30, 19/20                      28/30, 19/20
bench, underrun clear read                  n/a                               5 clk_axil cycles
                                                                              (bound 8)
power, workload (mW)                        158.8                             158.8
static IR, workload (sign-off)              0.365%                            0.365%
shift edge separation, slow and fast        7.618, 9.064 ns                   7.618, 9.064 ns
hold buffers, top                           1.17%                             1.16%
flat timing, setup and hold                 +0.409, +0.043 ns                 +0.409, +0.043 ns
static IR, 1.25 x peak, top                 0.524%                            0.524% (VSS)
static IR, shift load, top                  0.671%                            0.671% (VDD)
global-route overflow                       none                              none
scan shift, top chains                      32 chains pass                    32 chains, 683
                                                                              shift steps
MBIST on the final netlists                 both passes                       both passes
four states after reset                     pass                              pass, ID 4F500101
parent timing                               848 slacks, largest -0.031 ns     848 slacks,
                                                                              largest -0.031 ns
=========================================== ================================= =================

Hand-off checksums (SHA-256, first 16 digits) of run 85, of the views in ``build/eco/handoff``:

=================== ================ =================== ================
File                SHA-256          File                SHA-256
=================== ================ =================== ================
ornel_pf.gds        807ca3d379f85f07 ornel_lane.gds      cded4380de06dbed
ornel_pf.v          2424a6feaff7d478 ornel_lane.v        c362087e5414ec7b
ornel_pf.lef        5fa1dfe7a2a8fedb ornel_lane.lef      954ef8038d9543b7
ornel_pf_slow.lib   8b3fe16e34ef3724 ornel_lane_slow.lib b7ecdbf15a6be722
ornel_pf_fast.lib   596479db2aed7fde ornel_lane_fast.lib bd5cbaeba71efd13
=================== ================ =================== ================

The lane's views other than its GDS have the checksums of run 75 (``runs/r24_release_1_3.rst``), and the
top's LEF that of release 1.3. A GDS file's checksum changes from run to run with the write dates in its
headers; read without them, the ECO'd top's GDS of runs 80 and 84 and its hand-off copy are equal. The
complete list, with the SPEF, SDC and STIL files, is ``build/eco/handoff/*/SHA256SUMS``.

Run 89: the landing script
--------------------------

On commit 2c55d54, which splits the ECO bench's twelve planted faults between the two function groups,
six after each level's function checks, the landing script passed on a clean clone in 16.4 minutes with
nothing else running: the top's function checks with their six faults took 981 s, the lane's with theirs
844 s, the layout group 455 s and the unit group 324 s. Run 86, with all twelve faults behind the top's
function checks and beside the release run, took 28.4 minutes. On the commits that record the release it
passed in 14.6 minutes (run 90, commit 37fff09) and 14.6 minutes (run 91, commit bb1a0f7, which names the
two halves of the faults in ``scripts/eco.mk``; top group 877 s).

Planted fault ack_sync_reset
----------------------------

The planted fault ``ack_sync_reset`` resets the acknowledge synchronizer with the AXI reset. After an AXI
reset the register block then raises a new request at once, while the video side still holds the
acknowledge of the clear before, and takes the returning acknowledge as the new clear's. The video side
acts on the new request only where its clk_vid edges happen to sample both the request's low gap and its
short new level. In the underrun_clear run of commit 7ef7c67 the AXI reset came at one phase of the
100 ns clk_vid, at which they did: the clear acted at the first clk_vid edge after its response, and the
fault passed (run 82). Commit 02a2da8 moves the reset through the 100 ns period in seven steps of one
clk_axil cycle: the fault now reads 15 where 2
to 14 are wanted at the third step, and the patched design passes all seven. This part of the run holds
rst_axil_n low for one clk_axil cycle, shorter than the four cycles that the interface asks for, and
clk_vid at 100 ns is slower than specified: both only widen the window that the fault needs. The new run adds about
30 us of simulated time to the underrun_clear run (222 us against 190 us).

Clock nets and supply wires
---------------------------

The frozen check does not compare clock nets and supply wires (review case R41). A one-off reading of the
NETS and SPECIALNETS sections of the final DEFs of run 83 (the 1.3 top) and run 84 (the ECO'd top), not
part of the flow and not committed, found both supply nets with every wire unchanged, 63 new nets, none
removed, and 84 existing nets whose pins or wires changed: with the 63 new nets, the 147 of the frozen
check. Of the 827 clock nets, two changed, clknet_2_0__f__00963_ and clknet_7_3__f__00988_, the clk_axil
and clk_vid branches that drive the two new leaf buffers.

What was not checked
--------------------

- The new paths' slacks are not listed one by one; the slack check covers them in its worst figures.
- Clock nets and supply wires of the 1.3 layout are not compared by the frozen check or any check of
  the flow; they were read once (above, review case R41).
- A read of the count in the window after a clear, with a delay for each Gray bit, is not simulated
  (review case R36).
- The per-via current of the lane's rail stacks and the dynamic drop at a shift edge (review case R44).

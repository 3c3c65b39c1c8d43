Release 1.5: reset assertion at clock edges, and the release run
================================================================

In release 1.4 the video and AXI resets passed reset synchronizers that assert with the pin. Two registers
that these resets do not clear could then take an untimed next state. The egress's free_ptr, which only
the core reset clears, counts pop, and pop fell between clk_vid edges when rst_vid_n cleared vid_valid,
so some of its ten bits could take the increment and others not. The register block cleared BUDGET, RUN,
FRAME_BASE and FRAME_SIZE synchronously with a level that fell between clk_axil edges, so each bit that
the core reads could keep its old value or take its reset value for a cycle. Release 1.5 synchronizes
both resets into a clock in both directions (``doc/design_review.rst``, R47 to R49) and lays the top out
again.

Runs 92 and 93: the checks on release 1.4
-----------------------------------------

Run 92 is ``make reset-sweep`` of commit 410ec18 on the release 1.4 databases (the ECO'd top and the lane
of a build of commit c966f8d, with the ECO's constraints). Both sweeps fail within seconds::

   RESET SWEEP VIDEO FAIL in 30 s: exit status 0, BENCH FAIL at 32044.021 ns: rst_vid_n -4.920 ns from the
     free_ptr edge after 1ff: free_ptr keeps 0ff, the sink took 1535 pixels (1ff), 0 of them after the fall
   BENCH FAIL at 32158.499 ns: pixel 1535 (1x1): got y 724 cb 538 cr 524 sof 0 eol 0, want y 213 cb 558 ...
   RESET SWEEP AXI FAIL in 18 s: exit status 0, BENCH FAIL at 14008.987 ns: rst_axil_n -3.595 ns from a
     clk_axil edge: BUDGET is 3X at a clk_core edge 10.780 ns after the fall, neither c7 before the reset
     nor its reset value 38

The video sweep failed at its 58th offset of 1,141, where the kept pointer lost its top bit of 0x1ff and
the egress resumed 256 entries early after the release; the AXI sweep at its 43rd of 861, where bits of
BUDGET and of the FRAME_SIZE width went unknown at a timing-check violation. A reset in mid-cycle reached the
raced registers' inputs 3.876 to 4.629 ns after the pin of rst_vid_n and 1.639 to 3.252 ns after that of
rst_axil_n, within the windows of the sweeps.

Run 93 is ``make reset-crossings`` on the RTL of commit 30e784a, the release 1.4 sources before the
change, with the list of commit 410ec18. It fails with 30 crossings that the list does not hold, 11 on
rst_vid_n (free_ptr, issue_ptr, the FIFO entries, the reorder memories' port B and three synchronizer
stages, all behind the egress's clear) and 19 on rst_axil_n (every register of the block, from the output
of its reset synchronizer); on rst_core_n its 466 crossings are those that the list accepts.

Development
-----------

The first layouts of the changed top, each a whole flow of a few minutes, showed two causes that the flow
did not meet alone. Their global routes ended one or two tracks over the reserve in one or two gcells, at
the lane spine (Metal2, Metal4) or below reorder bank 1 (Metal3), with physical tracks free, where the
router stops; a region adjustment below the memories made the first route worse (3,575 tracks against
2,486) and was dropped, and lower reserves on Metal2 to Metal4 ended every route without overflow. Shift
hold then missed by up to 0.147 ns at reorder bank 0's BIST data pins, which hold about 1 ns after a clock
0.8 ns late and took four delay cells where the link hold repair stopped at three rounds, and by up to
0.057 ns from vid_ready to egress registers, which the repair left to the port budgets. With five rounds
and port paths taken, a 9 ps miss stayed at the fast corner after extraction; a 0.2 ns margin for every
link added 2,819 delay cells, and a 0.2 ns margin at the memories' pins alone 271. These runs used the
sign-off command's slack and electrical checks on uncommitted states and are not rows of the run table.

One layout timed the top with lane views rebuilt from the placed lane, because a make call without the
routed lane's views goal rewrote them; its sign-off showed clk_lane slews of 2.7 ns and was repeated after
``make views-lane-final``. The AXI port gate of the first change opened at the first clk_axil edge after the
pin rose, ahead of the clear for a pulse shorter than the synchronizer's delay, and the underrun_clear run
(acknowledge-held case, a one-cycle AXI reset) failed with "write response to 020 before its address and
data"; the gate now opens only once the clear has acted (commit 56c559f).

Runs 94 to 96: the release run of commit 410ec18
-------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 410ec18 with an empty build
folder, in a folder where the sign-off command finds the lock to compare, took 44 minutes::

   step             result       time  verdict or log
   build-lane       pass          85s  logs/build-lane.log
   build-top        pass         164s  logs/build-top.log
   signoff-lane     pass         871s  SIGNOFF PASS ornel_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top      pass         944s  SIGNOFF PASS ornel_pf: 30 passed; not applicable: frozen, rebuilt, faults, record
   check-floorplan  pass          21s  logs/check-floorplan.log
   check-lane-final pass          13s  logs/check-lane-final.log
   check-top-final  pass          19s  logs/check-top-final.log
   gate-lane        pass           0s  logs/gate-lane.log
   gate-top         pass         122s  logs/gate-top.log
   targets-lane     pass         116s  logs/targets-lane.log
   targets-top      pass         838s  logs/targets-top.log
   reset-sweep      pass         281s  logs/reset-sweep.log
   reset-crossings  pass          11s  logs/reset-crossings.log
   handoff          pass         276s  logs/handoff.log

Both levels signed off: the lane (run 94) and the top (run 95), with the project's checks, the reset
sweeps, the reset-crossing check and the hand-off views (run 96). The lane's final DEF has the checksum of
the release 1.3 and 1.4 lane (``28da8122d29fe1f0...``). ``runs/signoff.csv`` as the run wrote it is the new
sign-off record.

============================================  ===========================  ===========================
Figure                                        Release 1.4 (runs 84, 85)    Release 1.5 (runs 95, 96)
============================================  ===========================  ===========================
setup / hold, every mode and corner           +0.409 / +0.061 ns           +0.495 / +0.069 ns
setup at placement, slow corner               +0.770 ns (1.3 top)          +0.660 ns
placed cells                                  18,788                       18,404
hold buffers                                  1.16%                        0.60%
chains                                        518 to 523                   518 to 521
shift edge separation, slow and fast          7.618 and 9.064 ns           8.332 and 9.304 ns
flat timing, setup / hold                     +0.409 / +0.043 ns           +0.495 / +0.051 ns
static IR, workload, peak, shift              0.365, 0.524, 0.671%         0.340, 0.505, 0.638%
global-route overflow                         0                            0
reset sweeps, video and AXI                   fail (run 92)                1,141 and 861 offsets pass
parent timing                                 848 slacks, -0.031 ns        848 slacks, +0.035 ns
============================================  ===========================  ===========================

On the new top the video sweep found two pixels transferred after the fall of rst_vid_n at 969 offsets and
three at 173, as the interface allows, and no register timing violation outside the removed checks.

Runs 97 to 100: the landing script
----------------------------------

The landing script on commit 410ec18 failed in the lane's group: the planted fault ack_sync_reset of
release 1.4 passed the underrun_clear run ("run +test=underrun_clear passed the planted fault
ack_sync_reset"), while the other eleven were caught. In release 1.5 the AXI handshakes open one clk_axil
edge after the registers' clear lifts, so the first write response, and with it the first clear, comes at
the third rising edge after it, when the acknowledge synchronizer has taken a held acknowledge again even
if the AXI reset cleared it; the fault changes nothing at the ports. It moved to a list of faults on which
the run must pass (``make clear-faults-equivalent``), and the landing script was run again on the commit
that records this.

Run 98, the landing script on commit 895bc16 with an empty HOME on a clean clone and nothing else running,
passed in 16.2 minutes: the top's function checks with half of the caught faults took 972 s, the lane's
with the other half and the equivalent fault 905 s, the unit group 579 s and the layout group 607 s.

Run 99, the same on commit 3071aa8 (two sentences of the specification and the interface, no other file),
passed in 16.9 minutes: 1016 s, 944 s, 593 s and 645 s for the same four groups.
Run 100, the same on commit d87a390 (the bench checks' five testbench builds made one macro, no change
of option or check), passed in 15.9 minutes: 950 s, 866 s, 539 s and 590 s.

Not checked
-----------

The sweeps run at the slow corner only, with the timing checks of synchronizer first stages and of every
scan data pin removed and the SRAM models' checks at their defaults; the simulator leaves about a thousand
wire delays into the lane pins unapplied (up to 0.153 ns). On the new top no reset changes a raced register
between edges, so the end of each window is argued from the synchronizer, not measured. A read of STATUS,
ERROR or MBIST at the last clk_axil edge before a core reset stops it (R50) and the Gray count set to 0 in
one step (R51) stay as the interface states them.

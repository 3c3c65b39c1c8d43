Port tests of the unit-bench survivors
======================================

Release 1.2 left the reachable survivors of both levels' mutant runs to planted faults of the unit benches
(runs 57 and 61). Commit 89ec792 adds two sequences to the testbench: shared tiles in the hazards run and
core reset pulses in capture mode in the resets run (specification, Mutant survivors). Commit d9d58e9 adds
the proof that the tag stage's demand claim never meets a release (``make formal``).

Runs 64 and 65: function checks of commit 89ec792
-------------------------------------------------

``signoff run signoff/ornel_lane.toml --only lock,design,bench,coverage,mutants -j 4`` (run 64) and the same
for ``ornel_pf`` (run 65), one after the other, on the RTL of commit 65d3617 with the new testbench::

   PASS  mutants      2 of 2 items passed, 658 s
           note: survivor 8 (all): ... entry_stale[1] stuck at 0 in 'entry_stale[read_pointer]' ...
           note: survivor 24 (all): ... bit 12 of 'read_ny[1] ? reach_yu <<< 1 : 24'sd0' stuck at 0 ...
           note: survivor 28 (all): ... 'index[ADDRESS_BITS-1:0] == ADDRESS_BITS'(DESC_DEPTH - 1)' stuck at 1 ...
           note: survivor 29 (all): rtl/lane/ornel_lane_tags.sv:156: u_control.u_tags.smp_valid is never reset
           note: survivor 100 (control): ... u_mbist.u_march.address[3] stuck at 0 ...
           note: survivor 105 (control): rtl/lane/ornel_lane.sv:77: mbist_en_q stuck at 1
           note: survivor 110 (control): ... u_mbist.u_march.start stuck at 1 as the condition of 'if (start) begin' ...

The draws are those of release 1.2. The lane's mutants 107 and 111 and the top's mutant 92 fail the hazards
run, each with row pairs requested twice in the shared-tile sequence, and the top's mutant 96 fails the
resets run, with fs_req_valid high after a reset pulse and a fill request that no pixel reads. The lane's
mutant 10 was proved equivalent again.

================================== ===================== ===================== =====================
Figure                             lane, run 61          lane, run 64          top, run 62 / run 65
================================== ===================== ===================== =====================
mutants caught, all                26/30                 26/30                 28/30, 28/30
mutants caught, control            15/20                 17/20                 17/20, 19/20
survivors                          8, 24, 28, 29; 100,   8, 24, 28, 29; 100,   23, 25; 97
                                   105, 107, 110, 111    105, 110
lines, branches                    99.5%, 99.2%          99.5%, 99.2%          99.4%, 97.8% (both)
bench runs in Verilator            21.1 s                30.4 s                27.7 s (run 65)
================================== ===================== ===================== =====================

The bench times of runs 64 and 65 were taken beside other jobs. The hazards run took 2.4 to 2.6 s in them
against 0.9 s in run 61, and the resets run 2.3 to 2.6 s against 2.0 s. The bench figures are those of
release 1.2.

Other checks
------------

Each survivor's mutant was also run by hand, on run 61's mutant model rebuilt with the new testbench:
one slot's claim term is mutated in each, slot 7 in mutant 107 and slot 0 in 111 and in the top's 92. The
hazards run fails with the shared tile in slots 5 and 7 for mutant 107, in slots 0, 13, 14 and 15 for 111,
and in slots 0 and 14 for 92, and the unmutated model passes the hazards and resets runs. Run 61's own compiled mutant
bench gave 87.44 and 75.68 Mpixel/s on the raster run with the lane's mutant 28 in every lane, against 88.58
and 76.30 without it, so the lookahead changes only the rate.

The hazards and resets runs pass in the simulator in four states (18.3 s and 21.6 s); the other runs were
not repeated there. ``make formal`` proves every assertion of the tag stage harness with PDR in 7 s and
reaches its three covers, and ``make formal-faults`` fails on its planted fault, at the assertion that ties
the demand to the stepper's pixel. A stronger assertion, that no demand is left when a release is
registered, was decided neither by PDR in 10 minutes, with the prefetcher's walk cut free, nor by
k-induction in 5, and is not part of the check.

Open
----

The lane's bar over all modules still rests on the proof of mutant 10. Its other survivors over all
modules change nothing that the specification defines at the ports, so no port test can give the bar a
margin. The top's mutant 97 needs results waiting in a lane's output FIFO, which the runs of this commit
do not hold.

Release 1.1 again, and the lane's mutant margin
===============================================

Run 46: landing checks of commit 813e7ea
----------------------------------------

The landing checks on a clean checkout of commit 813e7ea (the RTL and benches of release 1.1, commit
cd20bc3, with documents after it), with an empty HOME and 8 threads, ran while the release run below
built both levels on another 8 threads. The top's function checks passed as in the release run, with 27
of 30 and 18 of 20 mutants caught. The lane caught 25 of its 30 drawn mutants, against the bar of 26,
and 16 of 20 in control logic, so the landing script stopped::

   FAIL  mutants      1 of 2 items passed, 399 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors over all modules were 6, 10, 22, 26 and 27. In the release runs 43 and 44 they were 6,
22, 26 and 27. The bench figures were those of the release run.

Runs 47 to 49: release 1.1 on a clean checkout
----------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit cd20bc3 with an empty build
folder, then ``make handoff``, as in runs 43 to 45::

   step             result       time  verdict or log
   build-lane       pass         129s  logs/build-lane.log
   build-top        pass         233s  logs/build-top.log
   signoff-lane     pass        1798s  SIGNOFF PASS ornel_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   signoff-top      pass        2086s  SIGNOFF PASS ornel_pf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   handoff          pass         290s  logs/handoff.log
   check-floorplan  pass          25s  logs/check-floorplan.log
   check-lane-final pass          16s  logs/check-lane-final.log
   gate-tests       pass         202s  logs/gate-tests.log
   targets          pass        1847s  logs/targets.log

Both levels signed off, and ``runs/signoff.csv`` as the run wrote it is equal, line for line, to the
record of runs 43 and 44. In this run the lane's mutant 10 was proved equivalent and replaced, and the
lane caught 26 of 30 (survivors 6, 22, 26, 27) and 16 of 20, as in run 43.

The hand-off views' SHA256 sums (``build/handoff/*/SHA256SUMS``)::

   d82f62aaac391e216b3f542ed19a6997c3e74b27cf5444840b37bfa336a91b07  ornel_lane/ornel_lane.gds
   ce852f23a17a193383105d0c4ca8e5bcd38feb128fa95c1243abf43056614932  ornel_lane/ornel_lane.v
   f9599959b917dbe0448ac49c04741a3e999933df935647201455690bdf5f2000  ornel_lane/ornel_lane.lef
   218aa8bff1542ef465a9bf95463f6831e2407e2cdab10395962e48dd6cf8db0f  ornel_lane/ornel_lane.stil
   e2ef47353dcf031a15eba2ffbea78a7f6b07d9079eace1bb3a8166e3694c1dcc  ornel_lane/ornel_lane_slow.lib
   29b73dc5ec9c3ba0654a477785d82471b3d6809a46e991a228ddb202e64de26c  ornel_lane/ornel_lane_slow.spef
   5888b398d5fd4ca9a32a77e2e8e1fbf7036d372110d632ab5ee285b632dfab84  ornel_lane/ornel_lane_typical.lib
   8ba355f98cdb50d3f48458e5c9a6baabf8afea06c86073d21cda0c1306751e41  ornel_lane/ornel_lane_typical.spef
   9c3b0c3eda66f0ba7b5a5c1e567cddccdf607b9f5d256c35058343b739b1b051  ornel_lane/ornel_lane_fast.lib
   fc96df79b12e11eedc2613bc060a2dbfc4c9863e0a02e4a6d5f191833f5346f1  ornel_lane/ornel_lane_fast.spef
   089b2f5a7c8cde0152e1fcb9040121b11506a6fb82f45cfea9db64511a6aafbd  ornel_lane/ornel_lane_func.sdc
   77b6da8d1053589ded48e7c63b66f6ed4d7ac1b4b7b965975ff8f05fd4f205fa  ornel_lane/ornel_lane_mbist.sdc
   40b9da3caa472191a82738c28a1872d1a6e5b86aa3d2312be065e30c838f1f76  ornel_lane/ornel_lane_capture.sdc
   b8970c4fb1df5601c78f37fe1f096311be33c329c6931ebbfbaa770563a4b845  ornel_lane/ornel_lane_shift.sdc
   28403b9883692b8e86ae7461effd8a99cb0e66201eb4260d9ee8c05c6235deb9  ornel_pf/ornel_pf.gds
   f610b15112ab3558bc6167b31f8a45473034dab82b65f54502cae1718bf7d29b  ornel_pf/ornel_pf.v
   5477b3b9d0887f2cf48970b65e2a8b97e4e5b7b25d79a7482834089bc552b4f9  ornel_pf/ornel_pf.lef
   13850b807bb9007c271d1f1dcd8b978ff6e0b102dd0c0c50c5821f0ef0373880  ornel_pf/ornel_pf.stil
   90b49a59e242ef661cf047c66d10f20e10082ec12eaaae869f0d12cc21d58f8a  ornel_pf/ornel_pf_slow.lib
   af96ec157a8a053f96b5e290b978e1c44794a044a80c2b5e8e452db261003629  ornel_pf/ornel_pf_slow.spef
   9c577f0e04516175349e11f8e284f7adaebda760606f53da6d7a8ffcacdb8c7a  ornel_pf/ornel_pf_typical.lib
   de263116f337d3b039e46bffa6c4fe89c596a1e072b4bc7a11d02215d42ac31c  ornel_pf/ornel_pf_typical.spef
   9a048520e5210378df48fa3c26e759d5281dbd120c21d406e7d525dc8a671905  ornel_pf/ornel_pf_fast.lib
   ac959195f0a0df55bc8182a0b6d40462f3c7b30e781d15df1282336b8a5cebce  ornel_pf/ornel_pf_fast.spef
   01a6cb0c80806cfe508a878ce2c1b1991f31eaf47b39759f3225b5144c798b8d  ornel_pf/ornel_pf_func.sdc
   ab843a4ee0c44e91d35a55cd6b7d2af5037f3f6fb0a3fd5fc2255a40a23bd7f3  ornel_pf/ornel_pf_mbist.sdc
   b79c07e50d7aef976eefd7172263a556f0a7322900228ae4f64cb0d1025662e8  ornel_pf/ornel_pf_capture.sdc
   3eee3f5958a90b9452c37a7283797ce470bc71ac8eedded22596581b18386bb1  ornel_pf/ornel_pf_shift.sdc

The netlists, LEF, Liberty, STIL descriptions and SDC have the sums of run 45 (compared by their first
eight hex digits, which is what was kept of run 45). The GDS and SPEF sums differ from run 45's, because
each file carries the time it was written (the GDS library dates, the SPEF ``*DATE`` line).

The project's checks of run 49 read as in run 45: shift edges 7.666 ns at the slow corner (top phase to
lane 0), hold buffers 0.98% and 1.24%, static IR at 1.25 x peak 0.110% (lane) and 0.600% (top), and in
shift 0.067% and 0.703%.

Mutant 10
---------

The mutant is ``sum_low[0]`` stuck at 0 at the first XOR of ``sum_mid`` in
``rtl/lane/ornel_lane_step_vector.sv`` (line 11, in the compressor of the line-32 call). Bit 0 of
``sum_mid`` is the XOR of bit 0 of ``sum_low`` (bit 0 of the term), bit 0 of ``carry_low`` (a carry
shifted left, always 0) and bit 0 of ``sum_high`` (bit 0 of ``term << 6``, ``term << 8`` and 256, always
0), and the carry out of that bit is 0 with the mutant and without it. So the mutant lowers
``term * 341 + 256`` by one at odd terms and changes nothing else. The step takes bits 21:9 of that sum,
which change only where the sum is a multiple of 512, and ``341 * term + 256`` is one only for
``term = 256 (mod 512)``, an even term. The mutant therefore changes no output.

The command's proof of it gave two verdicts on the same RTL. In run 47 it ended::

   No output failed in 7 frames.  Time =     0.21 sec
   Reached limit on the number of timeframes (8).
   Networks are equivalent.  Time =     3.13 sec

In run 46, and in a run of the lane's mutants alone on the working tree (``--only design,mutants -j 4``,
beside the top's sign-off of run 48), the log ends after its second line, and the mutant stays a
survivor. Run 46 and that run shared the machine with a sign-off on 8 threads. In run 50, the landing
checks of commit 17aa62d on a clean checkout with nothing else running, the proof ended with
``Networks are equivalent.  Time =     3.51 sec``, and the lane caught 26 of 30 (survivors 6, 22, 26, 27)
and 16 of 20; the landing script passed in 23 minutes.

Runs 51 to 54 ran the lane's function checks again on commit ebf22bf (the landing script in run 51,
``--only design,mutants`` in the others), each on a machine with nothing else running:

==== ====== ========================== ====================================================
Run  Jobs   Mutants, all modules       Proof of mutant 10
==== ====== ========================== ====================================================
51   8      25 of 30, FAIL             its log empty
52   8      25 of 30, FAIL             undecided; ``patience = 4`` in a copy of the
                                       configuration, which left every proof's limits as they
                                       were (``prlimit --cpu=20`` and ``--cpu=13``)
53   4      26 of 30, PASS             ``Networks are equivalent.  Time =     3.03 sec``
54   4      26 of 30, PASS             ``Networks are equivalent.  Time =     3.27 sec``
==== ====== ========================== ====================================================

The command runs each proof under a limit of CPU time, and its verdict on mutant 10 is not the same
from run to run on the same inputs: of the runs of the function checks alone at 8 jobs, one in four
proved it (runs 46, 50, 51, 52), and at 4 jobs two in three (the run beside the top's sign-off, 53 and
54). The whole sign-off at 8 jobs proved it in runs 43 and 47. The landing script now runs the function
checks at 4 jobs. The lane's bar over all modules (26 of 30) is still met only while that proof
finishes, and no test can catch a mutant that changes no output; the other survivors are below.

The other survivors
-------------------

With each survivor on, the mutants' bench of run 46 (``+signoff_mutant=N``, ``+verilator+seed+1``) ran
all twelve runs. Mutants 6, 10, 22 and 27 printed the same lines as the bench without a mutant in every
run, apart from Verilator's run times. Mutant 26 changed fill counts and raster figures and passed:

=========================== ========== ============
Run                         No mutant  Mutant 26
=========================== ========== ============
smoke, fills                165        163
peak, fills                 45         41
mbist, fills                453        472
raster 1:1, latency 8       88.94      88.90
raster 1:1, latency 16      77.37      76.25
=========================== ========== ============

- 6, ``u_norm.product_high[16]`` stuck at 0: that bit is set only for a mean of 32,768 or more, and the
  mean of 10-bit samples is at most 1,023, so only the clamp's unused range changes.
- 22, bit 12 of ``read_ny[1] ? reach_yu <<< 1 : 0`` stuck at 0 in the prefetcher's footprint: the bit is
  bit 11 of a step at a grid of 3 or 4 rows, whose magnitude is at most 1,364 (below).
- 26, the wrap test of ``next_index`` stuck at 1 in the prefetcher's ``fetch_index``: the lookahead reads
  the wrong queue entry, its range does not match the next target, and the walk starts a few cycles later
  from the right entry. Only timing changes, within the raster check's bound, and the specification
  states no rate for the prefetcher's walk that a check could hold it to.
- 27, the reset of ``u_tags.smp_valid`` lost: by the RTL, after a reset the tag stage may pass one sample
  with neither first nor last set (both are reset); the accumulator gives no result without last, and its
  next first sample overwrites the sums.

Step vector bench
-----------------

``tests/unit/ornel_step_vector_tb.sv`` compares the step vector unit with the specification's formula
``(term * Q(n) + 256) >>> 9`` (Subsample positions) at all 4,096 terms and the four grid sizes, and checks
that steps at grids of 3 and 4 stay below 2,048 in magnitude, which mutant 22's bit needs::

   ornel_step_vector_tb: 16,384 terms and sizes compared, largest magnitude at grids of 3 and 4: 1364
   BENCH PASS

It runs in ``make unit-tests``, and its planted fault ``step_sum_bit`` (bit 9 of ``sum_mid`` cleared) in
``make unit-tests-fault``::

   ERROR: tests/unit/ornel_step_vector_tb.sv:43: step of term -2046 at grid size 3 is -1364, expected -1363
   planted fault step_sum_bit: caught by ornel_step_vector_tb

On a copy of the unit with mutant 10's function (bit 0 of ``sum_mid`` cleared), edited by hand and not
kept, the bench passed, as the arithmetic above gives; with bit 1 cleared it also passed (the sum falls by
two only at terms whose bit 1 is set, where neither residue 0 nor 1 modulo 512 falls), and bit 2 changes
the step at 16 terms. The sign-off command's mutant runs use the top-level testbench only, so this bench
catches no drawn mutant there.

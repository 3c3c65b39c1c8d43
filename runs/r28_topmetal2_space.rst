Release 1.6: TopMetal2 space at the supply ring, and STATUS read timing
=======================================================================

The top's supply ring had two rails 16.5 um wide and 2.5 um apart. On TopMetal2, along the south and north
sides, that breaks TM2.bR, which asks 5.0 um beside a line wider than 5.0 um over a run of more than
50.0 um. The sign-off's drc check passed the release 1.5 top, because the kit's deck checks the rule as a
separation of TopMetal2 against its own wide parts, and that reports a wide line beside a narrow one but
not two wide lines side by side. Release 1.6 spaces the rails 5 um apart at 15 um each, moves the sign-off
supply taps onto the rails' centre lines, and adds the project's own deck for the rule
(``signoff/decks/topmetal2_wide_space.drc``) to the top's sign-off configuration. It keeps the ring's
extent from 2 to 37 um off the die edge, which the lanes' lower halves need for their current.

STATUS, ERROR.SEQ and MBIST reach the register block through a status register on clk_core that loads at
the edges at which clk_axil falls. With that load at the edges at which clk_axil rises instead, every run
of the testbench passed, because none timed a STATUS read against the core's state. The smoke run now
holds one pixel on its fill and reads STATUS at clk_core offsets -1 to 7 from its accept, over both
clk_axil phases, and wants busy from three edges after the accept on.

Run 101: the check on release 1.5
---------------------------------

The deck on the top's GDS of a build of commit 7c49ed4 (release 1.5) reports both gaps in 4 s, and the
sign-off's drc check of commit 6f54303 on a rebuild of the same layout (``signoff run
signoff/ornel_pf.toml --only drc``, 2 jobs, 1,398 s) fails with them::

   FAIL  drc          4 of 5 items passed, 1398 s
           fail own/topmetal2_wide_space/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5.0 um over a
             run of more than 50.0 um: 5.0 um' at (999.04, 19.75) in ornel_pf, (999.04, 3370.25) in ornel_pf

On the same GDS the kit's deck itself (its run_drc.py with the recommended rules on, on the four tables that
hold them: TopMetal2, MIM, pad and npn substrate tie) found no violation in 54 s. The lane and the kit's
SRAM have no TopMetal2 shape, so the top's GDS holds every one of the block.

Run 102: the new ring
---------------------

The top flow of commit 5031b5f, with the lane of release 1.5, routed with no DRC and no overflow, and the
deck finds no marker on its GDS. Its final DEF has the checksum of the release run's
(``dab5d2e092ab240b...``). The flow's own final report gave +0.155 ns setup (func, slow) and +0.037 ns
hold (capture, fast); it times port paths below sign-off (``runs/r21_placed_timing.rst``). A ``make
signoff`` of commit 5031b5f at 4 threads was stopped during the top's sign-off, after the lane had passed,
when the testbench change was committed, and its figures are not used.

The STATUS sequence was run on the RTL of commit 3cc9381 and on a copy with the status register's load
inverted (``make bench-faults``, planted fault status_phase)::

   BENCH FAIL at 3903.750 ns: STATUS reads 00000001 at 2 clk_core edges after the accept at a rising clk_axil
     edge, want 00000000
   planted fault status_phase: caught by run status_timing

The unchanged RTL reads 0 at offsets -1 to 2 and 1 at 3 to 7 in both simulators. The smoke run's simulated
time grows from 229 to 234 us.

Runs 103 to 105: the release run of commit 3cc9381
--------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 3cc9381 with an empty build
folder, in a folder where the sign-off command finds the lock to compare, took 41 minutes::

   step             result       time  verdict or log
   build-lane       pass          66s  logs/build-lane.log
   build-top        pass         130s  logs/build-top.log
   signoff-lane     pass         627s  SIGNOFF PASS ornel_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top      pass         824s  SIGNOFF PASS ornel_pf: 30 passed; not applicable: frozen, rebuilt, faults, record
   check-floorplan  pass          15s  logs/check-floorplan.log
   check-lane-final pass           8s  logs/check-lane-final.log
   check-top-final  pass          13s  logs/check-top-final.log
   gate-lane        pass           0s  logs/gate-lane.log
   gate-top         pass          71s  logs/gate-top.log
   targets-lane     pass         105s  logs/targets-lane.log
   targets-top      pass         897s  logs/targets-top.log
   reset-sweep      pass         317s  logs/reset-sweep.log
   reset-crossings  pass          16s  logs/reset-crossings.log
   handoff          pass         326s  logs/handoff.log

The top's drc check ran the project's deck beside the kit's (``own/topmetal2_wide_space: 1 rules ran``,
no marker). The top's final DEF checksum is ``dab5d2e092ab240b...``, and the lane's final DEF has the checksum of releases 1.3 to 1.5 (``28da8122d29fe1f0...``).
``runs/signoff.csv`` as the run wrote it is the new sign-off record.

============================================  ===========================  ===========================
Figure                                        Release 1.5 (runs 95, 96)    Release 1.6 (runs 104, 105)
============================================  ===========================  ===========================
setup / hold, every mode and corner           +0.495 / +0.069 ns           +0.424 / +0.056 ns
setup at placement, slow corner               +0.660 ns                    +0.688 ns
placed cells                                  18,404                       18,948
hold buffers                                  0.60%                        0.81%
chains                                        518 to 521                   518 to 521
shift edge separation, slow and fast          8.332 and 9.304 ns           8.043 and 9.186 ns
flat timing, setup / hold                     +0.495 / +0.051 ns           +0.424 / +0.051 ns
static IR, workload, peak, shift              0.340, 0.505, 0.638%         0.406, 0.545, 0.716%
global-route overflow                         0                            0
reset sweeps, video and AXI                   1,141 and 861 offsets pass   1,141 and 861 offsets pass
parent timing                                 848 slacks, +0.035 ns        848 slacks, -0.026 ns
TM2.bR markers of the project's deck          2 (run 101)                  0
============================================  ===========================  ===========================

The rails lost 9% of their width, and the drop under the shift load rose to 0.716% on VDD against the
limit of 0.8%. The worst workload drop
moved to the west end of the south band (VDD 0.406% at the west reorder SRAM's capture registers).

Run 106: the landing script
---------------------------

Run 106, the landing script on commit f55658c with an empty HOME on a clean clone and nothing else
running, passed in 17.1 minutes: the top's function checks with half of the caught faults took 1,027 s,
the lane's with the other half and the equivalent fault 956 s, the unit group 592 s and the layout group
808 s, which builds and runs the new planted fault status_phase beside start_room and bank_data (590 to
645 s in runs 98 to 100)::

   BENCH FAIL at 3903.750 ns: STATUS reads 00000001 at 2 clk_core edges after the accept at a rising clk_axil
     edge, want 00000000
   planted fault status_phase: caught by run status_timing

Runs 107 and 108, the landing script on commit af6513f (the STATUS sequence's accept time taken from the
pixel's entry in the expected queue, and its scope listed in tb/pending), each on a clean clone with an
empty HOME. Run 107 failed after 887 s in the lane's function group, where the sign-off command's mutant
check stopped on an error of its own while it cleared a proof file::

   ERROR mutants      0 of 1 items passed, 395 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))

Its build folder had held the start of an earlier landing run on the previous commit, which was stopped a
minute in, and processes of that run may have outlived the stop in the same folder; the cause was not
established. Run 108 on a new build folder, with nothing else running, passed in 17.5 minutes (1,048 s,
963 s, 595 s and 834 s), with both levels' mutant checks and the planted fault status_phase passing.

Not run: the kit's recommended rules other than TM2.bR on release 1.6, since the design has no MIM
capacitor, pad or npn transistor. The smoke run was not repeated with per-bit delays, and the STATUS
sequence times only the rise of busy; ERROR.SEQ and MBIST pass the same status register and are not timed.

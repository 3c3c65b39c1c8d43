Closing run
===========

``make signoff`` was run on a fresh clone of commit 546b24a with an empty build folder, 8 threads and
``SIGNOFF_ARGS=--record`` (runs 27 to 29). Since runs 18 to 20 the flow implements against sign-off's
cell Liberty and LEF and extracts as sign-off does (``r11_flow_signoff_libraries``), global routing ends
with no overflow at either level (``r12_overflow_antennas``), the top repairs its test modes as described
there, the hand-off views are sign-off's parasitics and are read back by ``make handoff``, which now
runs after sign-off, and the locked limits carry goals on the die area of both levels. The RTL is that
of the freeze (ef7a711).

.. code-block:: text

   step             result       time  verdict or log
   build-lane       pass          76s  logs/build-lane.log
   build-top        pass         108s  logs/build-top.log
   signoff-lane     pass         909s  SIGNOFF PASS ornel_lane: 28 passed; not applicable: lock, frozen,
                                       rebuilt, levels, faults, record
   signoff-top      pass        1178s  SIGNOFF PASS ornel_pf: 29 passed; not applicable: lock, frozen,
                                       rebuilt, faults, record
   handoff          pass         230s  logs/handoff.log
   check-floorplan  pass          18s  logs/check-floorplan.log
   check-lane-final pass           7s  logs/check-lane-final.log
   gate-tests       pass          19s  logs/gate-tests.log
   targets          pass        1600s  logs/targets.log

The whole goal took 69 minutes. The figures of runs 24 and 25 equal those of runs 27 and 28 in every
entry of both reports, apart from the bench's simulation time.

Lock is not applicable in a clone outside the project's folder; ``signoff run --only lock`` passes at
both levels in the project's folder. Record wrote ``runs/signoff.csv``. The die-area goals pass at both
levels (1,241,116.8 um2 against 1,241,200, and 6,955,737.6 um2 against 6,955,800).

The hand-off read-back of the timing views gives sign-off's worst slack at every mode and corner within
4.4 ps (the hand-off SDC resolves each port budget's reference register once, sign-off at each corner):

.. code-block:: text

   ornel_pf read-back timing, build/handoff/ornel_pf/readback_timing.tsv
   mode     corner    setup ns   hold ns sign-off setup  sign-off hold  setup change   hold change
   func     slow        0.3872    0.3290         0.3872         0.3290       -0.0000       -0.0000
   func     fast        0.9186    0.0972         0.9186         0.0972       -0.0000       +0.0000
   capture  fast        1.4186    0.0891         1.4186         0.0891       -0.0000       -0.0000
   shift    fast        5.4180    0.0972         5.4203         0.0972       -0.0023       +0.0000

=========================================  ===================  ===================  ===================
Figure                                     Runs 18 to 20        Runs 27 to 29,       Runs 27 to 29,
                                           (lane / top)         ornel_lane           ornel_pf
=========================================  ===================  ===================  ===================
setup slack, worst mode and corner         +0.877 / +0.275 ns   +0.985 ns            +0.387 ns
hold slack, worst mode and corner          +0.084 / +0.066 ns   +0.053 ns            +0.089 ns
die area                                   1.241 / 6.956 mm2    1,241,116.8 um2      6,955,737.6 um2
cells, synthesis / final database          20,989 / 25,269,     21,085 / 25,530      11,132 / 18,024
                                           11,025 / 17,957
standard-cell area                         421,570 / 334,247    422,518 um2          326,427 um2
power, workload                            40.74 / 184.57 mW    41.23 mW             184.89 mW (lanes in)
static IR, workload (sign-off)             0.036% / 0.339%      0.046%               0.401%
static IR, 1.25 x peak (own)               0.077% / 0.487%      0.104%               0.578%
static IR, shift load (own)                0.108% / 0.584%      0.096%               0.652%
global-route overflow (tracks)             12 / 22              0                    0
DRC markers, router violations             0, 0 / 0, 0          0, 0                 0, 0
lines / branches covered                   99.5 / 98.5%,        99.5% / 98.5%        99.3% / 97.3%
                                           99.3 / 97.3%
mutants caught, all / control              26/30, 16/20;        26/30, 16/20         27/30, 18/20
                                           27/30, 18/20
hold cells (own)                           1.18% / 2.30%        1.11%                0.86%
shift edge separation (own)                7.292 ns             7.603 ns (both levels, worst)
flat timing, setup / hold (own)            +0.275 / +0.046 ns   +0.387 / +0.053 ns (both levels, worst)
lane utilization, final database (own)     52.7%                52.8%
scan chains (own)                          419-420, 515-516     8 x 419-420          32 x 515-516
=========================================  ===================  ===================  ===================

Figures of the closing run come from its sign-off reports, ``build/signoff/summary.txt`` and the logs of
``make targets`` and ``make check-floorplan``. The top's static IR rose from 0.339% to 0.401% at the
workload, and the own check's figures with it, because the via stacks from the rails to the TopMetal1
straps were cut to four cuts across for routing room (``r12_overflow_antennas``); every figure stays
under the limit of 0.8%. The hold cells of the top fell from 2.30% to 0.86% of its cell area, because
hold repair no longer pads the test modes' port paths.

What failed on the way
----------------------

The first closing run, on commit 3535157 (runs 24 to 26), passed every step up to the targets, with the
same figures as above, and then failed there:

.. code-block:: text

   Error: shift_edges.tcl, 1 build/ornel_lane/parasitics holds one file a corner, so the session must
   time a single corner, not slow fast

The shift-edge check compares both corners in one session, and the flow's corner files serve a session
of one corner only, so it stopped before timing anything. It now reads each level's nominal file, as it
did before the flow wrote corner files (commit 546b24a). ``make targets`` and ``make targets-faults``
then passed on the databases of that run, every planted fault rejected. The DEF files of runs 24 and 27
have the same checksums at both levels.

``make antenna-strict`` ran once, on the top's GDS of run 25, and passed (``r12_overflow_antennas``).
``make handoff-faults`` and ``make gate-faults`` ran on the databases of runs 24 and 25 and rejected
every damaged view and planted fault (``HANDOFF FAULTS PASS: every damaged view rejected``, ``FOUR STATE
FAULT PASS``, ``MBIST GATE FAULT PASS``).

Not checked
-----------

The flow's own timing at the clock-tree and global-route stages still reads the test modes' port paths
from one session of several modes and corners. The lane's mutant survivors, the output FIFO full case at
the top (``tb/pending``) and review case R20 are unchanged.

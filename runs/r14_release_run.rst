Release run
===========

Release 1.0 is commit aa557d9, whose files that the build reads are those of the closing commit 546b24a;
it adds only the closing run's records. ``make signoff`` was run on a fresh clone of it with an empty
build folder, 8 threads and ``SIGNOFF_ARGS=--record``, and ``make handoff`` after it (runs 30 to 32).

.. code-block:: text

   step             result       time  verdict or log
   build-lane       pass         120s  logs/build-lane.log
   build-top        pass         142s  logs/build-top.log
   signoff-lane     pass        1100s  SIGNOFF PASS ornel_lane: 28 passed; not applicable: lock, frozen,
                                       rebuilt, levels, faults, record
   signoff-top      pass        1177s  SIGNOFF PASS ornel_pf: 29 passed; not applicable: lock, frozen,
                                       rebuilt, faults, record
   handoff          pass         267s  logs/handoff.log
   check-floorplan  pass          22s  logs/check-floorplan.log
   check-lane-final pass           9s  logs/check-lane-final.log
   gate-tests       pass          23s  logs/gate-tests.log
   targets          pass        1346s  logs/targets.log

The goal took 70 minutes. ``make handoff`` after it found every view current, printed both read-back
tables and passed in 3 seconds.

The DEF files of both levels have the same checksums as those of the closing run (runs 27 to 29), and
both sign-off reports give the same figures in every entry but the bench's simulation time, so the
figures of ``r13_closing_run`` and the README's targets table hold for the release. The hand-off read-back
gives sign-off's worst slack at every mode and corner within 4.4 ps, as in the closing run. Lock is not
applicable in a clone outside the project's folder.

Hand-off views
--------------

The views are in ``build/handoff/ornel_lane`` and ``build/handoff/ornel_pf``, each with its SHA256SUMS.
The GDS and SPEF files carry the date of their writing, so their checksums change from run to run; the
others are the same as in the closing run.

.. code-block:: text

   86087f035e439af2878d116942dc846c737a9b5d3c34c6d003e3be3b0b92221b  ornel_lane/ornel_lane.gds
   f1046d537a00b79ece8d72151b5347a313b6b21e39f32809aa5acacfac1d364d  ornel_lane/ornel_lane.v
   e4538ae5f0d6ebd92721e22a244cc31b8fe799476f9c1e57266461d68fe912f4  ornel_lane/ornel_lane.lef
   48ac66594e420f464373f997c0a233d655addde202592a2b5e5e358f5aa136b1  ornel_lane/ornel_lane.stil
   4c585fe9639155d9f851a139acf488af1076ecf75f4f3bfd70ddfbdea5425843  ornel_lane/ornel_lane_slow.lib
   4a133ca2762de497e537543b127f51dafe0f15c7899852bca6b93065f5d0cb7b  ornel_lane/ornel_lane_slow.spef
   1bef138d93a71a8228d0b833f00176192be2bd3ab72814979b61fe2343d86fa5  ornel_lane/ornel_lane_typical.lib
   694c5c803a3ea798e6bff7e7ea46900bd4400835b66df67a3dec0ffff807e064  ornel_lane/ornel_lane_typical.spef
   3cc9252765b11c00adb044a77d6275244b4ad3aea6b61ca7ac52c147a889bc1d  ornel_lane/ornel_lane_fast.lib
   87c65b471d371e374f423e284c8ae43e9e6b963527892e8b1532efd497cd8ab9  ornel_lane/ornel_lane_fast.spef
   be057acde4ecbe9f7c86fc3ffb3eb1862f6499c9f553445f6c224674851d89a9  ornel_lane/ornel_lane_func.sdc
   1112c3b909d31b162a45865a2f98b7ba3f1c6a948560b855990f765fab277eb2  ornel_lane/ornel_lane_mbist.sdc
   4628e67d655da6f6eed50f9a0c2e624c2d9abeb499e5aaa2065967032c7634c0  ornel_lane/ornel_lane_capture.sdc
   3b317da975668110977921eb630454d7d5a2c8385ad723022e0c19f4c559ce8f  ornel_lane/ornel_lane_shift.sdc
   0e824b71f5ba6fe4fb865dd04c196cce017f0f6ce184373951219860fc864289  ornel_pf/ornel_pf.gds
   1845ec1161faca968f4d9c07a787c47afb365d4dd37869b6b8e5d0649f56dc5d  ornel_pf/ornel_pf.v
   3260edb30571c059e74ca3906929fef0b43351ee778bc607bf9f7b3bc05de508  ornel_pf/ornel_pf.lef
   804dcedb4e8c3dc19beea905cbf94f15c6481034550779347c70834c5c503aac  ornel_pf/ornel_pf.stil
   5462f970f5a2885375ce0d425897149a1a9713a0a84c435b4e584697abe29308  ornel_pf/ornel_pf_slow.lib
   df1387e134f4e990fc3ec373e3f4195e66d69dd39c8ce0f1d316da16de940e3e  ornel_pf/ornel_pf_slow.spef
   4e6432291b8b86a5e2f1420302e8cd7bf92465fd31c0d4f0bf61b316a8e84c3b  ornel_pf/ornel_pf_typical.lib
   08f9f63e8ea73b732a9df975589da5fa17080e8866c7f5639f22a60ac6359d00  ornel_pf/ornel_pf_typical.spef
   095a8408f708396cec061e61ea7f48fa3a9bc0a970871a8f0bb30b495d0d72f9  ornel_pf/ornel_pf_fast.lib
   dfbf70b60a97c9d9cacb4e09567b1f75b5c23184e07a85dca9de1e5e135ff764  ornel_pf/ornel_pf_fast.spef
   14ced9af62e73114633cd3912e07d3377f7795e76b4a6939016fa1a8059cd8cd  ornel_pf/ornel_pf_func.sdc
   2070ad5d3f4ad324e3773d007616ca627dea387cd8989e7b38c0a70084d01db9  ornel_pf/ornel_pf_mbist.sdc
   c90b01b242b3d1e982dbf9da8ccd55b4dff1b459d876fa1aee87ffc438ea604c  ornel_pf/ornel_pf_capture.sdc
   8b04f899b051eabb2b00a6d3fd4a9a1f6a261cdb2686bcbbe705b8bf224d7427  ornel_pf/ornel_pf_shift.sdc

Not checked here
----------------

``make handoff-faults``, ``make gate-faults``, ``make targets-faults`` and ``make antenna-strict`` were
not run again on the release databases; they ran on the closing databases of runs 24 and 25, whose DEF
files these equal. The top's Liberty views are read back only as the lane's model inside the top; their
error on the AXI4-Lite paths is listed in ``tb/pending``.

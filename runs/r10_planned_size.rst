Cell count by unit for the planned size
=======================================

The requirement's cell counts were estimates made before the RTL, and the lane synthesizes about 31%
above its own. To find where the lane's cells sit, every unit that the lane and the top instantiate was
synthesized alone with the level synthesis's libraries, LEFs, script and register policy, and the sum of
the units was set against each whole level (run 21). The specification's planned size (Sizes and
margins, Planned size) is taken from this run and from runs 18 to 20.

Run
---

Commit 2e048ea, whose RTL is that of the freeze (ef7a711), DESC_DEPTH 4, slow corner libraries of the
flow (the platform's cell Liberty and LEF, as sign-off reads them), 4 threads:

.. code-block:: text

   make -j3 -f Makefile -f scripts/units.mk unit-cells THREADS=4 UNITS_LANE_VIEWS=build/so3/ornel_lane/views

The 34 syntheses take 13 s in all, and each ends with the synthesis self-check proved. A parameterized unit
is read from a copy of its source with the lane's tag width as the default (37 in the cache, 25 in the
bilinear stage, 20 in the accumulator and 14 in the normalizer). Each unit has its clocks at the level's
periods (7.5 ns, 13.468 ns for the video clock, 15 ns for the AXI clock, 10 ns for the test clock), the
level's uncertainty, derates, driving cell and load, scan_en and test_mode at 0, and 30% of the period
outside the unit at each port. The whole top reads the lane's slow Liberty and LEF of run 18.

The table is written to ``build/units/unit_cells.txt``. Cells include SRAMs, and the area is that of the
standard cells.

.. code-block:: text

   ornel_lane
   unit            module                  instances cells each  registers   cells  SRAMs    area
   tags            ornel_lane_tags                 1       3340        563    3340      0   54082
   prefetch        ornel_lane_prefetch             1       2452        268    2452      0   35579
   queue           ornel_lane_queue                1       1117        412    1117      0   26607
   stepper         ornel_lane_stepper              1       1921        256    1921      0   27831
   step_vector     ornel_lane_step_vector          4        284          0    1136      0   10740
   fill_route      ornel_lane_fill_route           1        412        213     412      0   12445
   cache           ornel_lane_cache                1       1479        612    1479      4   42660
   bilinear        ornel_lane_bilinear             1       3302        336    3302      0   45598
   accum           ornel_lane_accum                1        497         75     497      0    7595
   norm            ornel_lane_norm                 1       3939         69    3939      0   40619
   outfifo         ornel_lane_outfifo              1        390        187     390      0   11173
   mbist           ornel_lane_mbist                1        218         36     218      0    3271
   lane_gate       ornel_clock_gate                2          1          0       2      0      62
   sum of units                                                      3027   20205      4  318262
   whole           ornel_lane                      1                  3356   21089      4  333713
   whole less sum of units                                            329     884      0   15451
   control         ornel_lane_control              1      10338       1734   10338      0  166776
   cache_bank      ornel_sram_2p                   4        376        536    1504      4   40033
   control less the units in it                                        22     -40           -508
   cache less the units in it                                          76     -25           2627

   ornel_pf
   scheduler       ornel_scheduler                 1       1298        391    1298      0   27719
   fill_arbiter    ornel_fill_arbiter              1       1600        584    1600      0   39069
   collector       ornel_collector                 1       1793        708    1793      0   44921
   reorder         ornel_reorder                   1       4235        898    4235      2   74508
   egress          ornel_egress                    1        628        199     628      0   13814
   registers       ornel_registers                 1        689        171     689      0   13000
   mbist_seq       ornel_mbist_seq                 1        299         65     299      0    5123
   phase_gen       ornel_phase_gen                 1         17          5      17      0     459
   clock_divider   ornel_clock_divider             1          6          4       6      0     212
   clock_mux       ornel_clock_mux                15          1          0      15      0     299
   clock_buf       ornel_clock_buf                 1          1          0       1      0      15
   reset_sync      ornel_reset_sync                8          4         16      32      0     987
   sum of units                                                      3041   10613      2  220126
   whole less 4 lane boxes  ornel_pf               1                  3053   11070      2  223015
   whole less sum of units                                             12     457      0    2889
   ingress         ornel_ingress                   1        388        159     388      0   10017
   grid_size       ornel_grid_size                 1        427          0     427      0    4136
   budget          ornel_budget                    1        225          8     225      0    2382
   dealer          ornel_dealer                    1        124         23     124      0    2112
   reorder_bank    ornel_sram_2p                   2        376        268     752      2   20078
   scheduler less the units in it                                     201     134           9072
   reorder less the units in it                                       630    3483          54430

Sum against the whole
---------------------

The lane's units sum to 20,205 cells against 21,089 for the whole lane. The lane's own 314 port registers
and the control's 22 frame-limit registers are in no unit. Seven unit registers are missing from the
whole lane's netlist: ``smp_weight[0]`` of the tag stage, ``quad_weight[0]`` of the stepper, bit 22 of
the three tag registers of the bilinear stage and of the two of the cache, all the low bit of the
subsample weight. The remaining 555 cells come from timing the lane as one, under its port budgets,
rather than each unit alone. Most of the growth is in o21ai, nand2 and xor2 cells (1,436 more together),
against 257 fewer inverters of drive 2 and up. Inside the control and the cache, shared
logic makes the holder smaller than its parts (40 and 25 cells).

The top's units sum to 10,613 cells against 11,070 for the top's own logic. The 12 registers outside the
units are the core status, error clear and invalidate registers of ``ornel_pf``. The rest, 445 cells, is
again the difference between timing the top as one and each unit alone.

Sizes
-----

============================  ==========  =====================  ===================
Level                         Estimate    Synthesis              Final database
============================  ==========  =====================  ===================
ornel_lane, each              16,000      20,989 (run 18)        25,269 (run 18)
ornel_pf, own logic           12,500      11,025 (run 19)        17,957 (run 19)
block                         76,500      94,981                 119,033
============================  ==========  =====================  ===================

The synthesis figures of runs 18 and 19 are those that sign-off recorded (``runs/signoff.csv``). The
flow's own synthesis in the build of runs 18 and 19 gave 20,993 and 11,031 cells (the top with its four
lane boxes), with the kit's cell Liberty 0.1.4. At commit 2e048ea the flow reads the platform's 0.1.3,
which sign-off reads, and gives 21,089 and 11,074, 0.5% and 0.4% more.

The control (the queue, step vectors, stepper, tag stage, prefetcher and fill routing) holds 10,338
cells, half the lane. No per-unit estimate exists, so the excess over 16,000 cannot be charged to one
unit. The largest units are the normalizer (3,939), the tag stage (3,340) and the bilinear stage (3,302),
and the tag stage and the prefetcher hold 5,792 cells together.

Checks of the run
-----------------

The recipe fails when a parameter copy does not take the lane's value, and when the lane views for the
whole top are missing. Both were planted once: ``parameter_cache=TAG_BITS=37`` stopped the cache unit
at its ``grep`` with make's error 1, and ``UNITS_LANE_VIEWS=build/no_such_views`` stopped the whole top
at its ``test -f``. The whole lane of this run was also built through the flow's own target (``make
synth-lane BUILD=build/units_lane``), which gave the same 21,089 cells.

Not checked
-----------

The unit constraints are a fixed share of the period at every port, not each boundary's real budget. The
reorder buffer and its SRAM wrappers miss by up to 0.31 ns on port paths, from bist_en_b into the SRAMs'
BIST enable pins, whose setup time the 30% share does not leave, and from the fail flags to bist_fail.
The prefetcher misses by 0.01 ns from demand_valid to demand_accept. Their counts are taken as
synthesized. Final-database counts by unit were not taken, so the growth from synthesis to
the final database (20% in the lane, 63% at the top) is given per level only. The whole top was not
synthesized against lane views of commit 2e048ea.

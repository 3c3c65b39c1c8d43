Global-route overflow and antennas at the lane edges
====================================================

Overflow
--------

Global routing of runs 18 and 19 ended with 12 tracks of overflow at the lane and 22 at the top, all
vertical, which detailed routing cleared. The congestion reports place them as follows.

============ ============================================ ======================================
Level        Hot spot (um)                                Layer and cause
============ ============================================ ======================================
ornel_lane   cache channel at bank 0's pins,              Metal4, capacity 10 to 20 a gcell with
             x 151 to 180, y 403 to 417                   the 30% reserve, demand one over
ornel_lane   tag stage, x 468 to 576, y 734 to 784        Metal4, capacity 10 to 12
ornel_pf     spine beside the lanes' pin edges,           Metal2 and Metal4, under the TopMetal1
             x 842 to 900 and 1,130 to 1,209              straps' via stacks
ornel_pf     corners of lanes and memories,               gcells cut by a halo or a via stack,
             (1,195, 223), (1,720, 72), (1,015, 2,980)    capacity 1 to 6
============ ============================================ ======================================

Metal4 reaches no cell pins at either level, yet it lost 30% of its tracks to the same reserve as
Metal2 and Metal3. With 15% (commit 290b3a0) the lane ends global routing with no overflow, and the top
with 2 tracks of Metal2 in the gcell (1,195.2, 223.2) to (1,202.4, 230.4), at the east lanes' south-west
corner, where the nets of the south band turn north into the spine. A TopMetal1 strap (x 1,196.24 to
1,204.24) ends there, and like every strap it drops a full-width via stack onto each Metal1 rail it
crosses, which closes the vertical tracks beneath it on Metal2 to Metal5 over its whole length.

Moving the straps to stand symmetric in the spine (commit c79cc07) only moved the overflow beside the
new strap columns (6 tracks). The via stacks were then cut to four cuts across (commit 7b0a8b9), which
gave global routing 37% more Metal2 and Metal4 capacity at the top (Metal2 228,191 to 313,023, Metal4
274,200 to 377,911) with the straps back at their first offset. Two single tracks of TopMetal1 remained,
in the row of gcells just south of each reorder memory (x 468 and 1,634, y 72 to 79), where nets climb
onto TopMetal1, the only vertical layer over the memories, and a 10% reserve left two of the three
tracks of a 7.2 um gcell. TopMetal1 reaches no cell pins and now has no reserve (commit e8e1f6b).

=========================================== ============ ============ ==================
Build                                        Lane         Top          Top layers
=========================================== ============ ============ ==================
runs 18, 19 (29fa085)                        12           22           Metal2 5, Metal4 14,
                                                                       TopMetal1 3
Metal4 reserve 15%                           0            2            Metal2 2
symmetric straps                             0            6            Metal2 3, TopMetal1 3
four-cut via stacks, symmetric straps        0            1            TopMetal1 1
four-cut via stacks, first offset            0            2            TopMetal1 2
no TopMetal1 reserve (run 22)                0            0
=========================================== ============ ============ ==================

The figures are those of the first global route, before repair. The lane's tightest area after the
change reads 113% of what detailed routing can fill over 0.2% of the die, in the tag stage; detailed
routing ends with no violations at both levels.

Antennas at the lane edges
--------------------------

The lane's abstract carries no antenna values, so the top puts an antenna diode beside each lane input
and each gate that a lane output drives, and sign-off does not see those nets' antennas. ``make
antenna-strict`` runs a stricter copy of the kit's antenna deck on the top's merged GDS
(``scripts/antenna_strict.py``): a layer's metal counts until a diode is joined at that layer or below,
every gate is judged by the limit without a diode (200), and the gates at 150 or more are listed with
their ratio. ``make antenna-strict-fault`` plants one inverter with 500 um of Metal2 on its input, which
the check rejects at a ratio of 620. Release 1.1 removed that script and its goals, because the deck is a
check that the sign-off command makes; antennas are judged by the command on the merged GDS.

On the top's GDS of run 19, on four threads in 20.5 minutes, no gate reached 200. The worst ratios:

.. code-block:: text

   ratio    x um      y um     largest layer
   199.99   1197.18   535.45   Metal4
   199.7    1186.14   2002.09  Metal2
   199.5    1184.53   1782.83  Metal4
   199.5    893.16    1839.21  Metal2

1,211 gates had a ratio of 100 or more. The worst sit in the spine beside the lanes' pin edges, where
the router's antenna repair, which works to the same limit, stopped just under it. With a diode
counted only where it is joined, the deck cannot tell whether a diode beside a lane pin was needed, so
all of them are kept.

On the top's GDS of the first closing build (commit 3535157, run 25), with the deck copy of commit
7cad251, on four threads in 20.9 minutes, no gate reached 200, and 432 gates had 150 or more. The closing
run 28 (commit 546b24a, which differs only in a check script) wrote DEF files of both levels with the
same checksums and a GDS that differs from this one only in the structures' time stamps (1,770 bytes of
the same 59,955,478).

.. code-block:: text

   strict antenna ratios of ornel_pf (build/ornel_pf/6_final.gds)
   gates at 150 or more: 432; at the limit of 200 or more: 0; over 220: 0
   rule categories with markers: none
      ratio       x um       y um  largest layer
     199.64     862.15     138.24  m4_ratio
     199.61     856.38    1170.49  m4_ratio
     199.31    1127.58     319.86  m4_ratio
     198.97    1205.34     217.93  m4_ratio
     198.90    1272.50     127.23  m5_ratio
   ANTENNA STRICT PASS ornel_pf

A first attempt on that GDS wrote no report, because the deck resolves a relative report path from the
input's folder; the check failed on the missing report, and the script now passes absolute paths.

The strict deck and its targets were removed in release 1.1, because the antenna check belongs to the
sign-off command, which judges antennas on the merged GDS.

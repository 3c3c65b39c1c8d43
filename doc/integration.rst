=====================
Integration notes
=====================

Ornel-PF is delivered as one hardened top level, ``ornel_pf``, which holds
four placed copies of the lane partition. It sits between the address
generator, the frame store and the video output path of the effects
processor. The ports are specified in the interface specification
(doc/interface.rst), and the hand-off views are the GDS, LEF, Liberty,
netlist, SPEF and SDC of both levels.

Figures come from the signed-off runs of release 1.6 on commit 3cc9381
(runs/README.rst): run 103 for the lane, run 104 for the top and run 105
for the project's own checks and the hand-off views. A figure from another
source names it. Each figure is given in one place only. The tables of pins,
supply taps, clock arrival, reference registers and scan chains are
generated from the build of these runs by scripts/integration_tables.py and
scripts/integration_clocks.tcl, as described under "Regenerating the
tables".

Changes in release 1.6
======================

Release 1.6 lays the top out again with a supply ring of two 15 um rails
5 um apart, in place of 16.5 um rails 2.5 um apart, which broke the kit's
TopMetal2 space beside wide lines (TM2.bR). The ring still fills 2 to 37 um
from the die edge. The twelve supply pins are 15 x 15 um on the rails'
centre lines, 9.5 um (VDD) and 29.5 um (VSS) from the die edge (table under
"Supply"), so a parent's supply wires must move with them. The outline, the
port list, the signal pins, the registers and the lane are those of release
1.5. The netlist, SPEF, GDS, Liberty, LEF and STIL of the top change with the
new layout, and the tables of this document are generated from the build of
runs 103 to 105.

Changes in release 1.5
======================

Release 1.5 lays the top out again from the release 1.4 sources with a
change of its reset logic, and the lane is the lane of release 1.3. The
outline, the port list, the pin shapes and positions, the supply taps and
the registers are those of release 1.4. The resets behave as follows
(doc/interface.rst, "First cycle after a reset" and "Requests that meet"):

- rst_vid_n and rst_axil_n act at clock edges. vid_valid falls just after
  the second or third clk_vid edge after rst_vid_n falls, and every earlier
  edge with vid_valid and vid_ready high transfers a pixel.
- The AXI4-Lite ready and valid outputs still fall as rst_axil_n asserts.
  BUDGET, RUN, FRAME_BASE and FRAME_SIZE take their reset values at the
  second or third clk_axil edge after it, and the handshakes open just
  after the second or third clk_axil edge after its release.
- rst_vid_n must be held low for at least two clk_vid cycles, as rst_axil_n
  for four clk_axil cycles. vid_ready and the master's outputs must meet
  their input timing at every edge while a reset asserts.

A parent needs no new constraint. The hand-off views of release 1.5 come
from ``make handoff``: the netlist, SPEF, GDS, Liberty and STIL change with
the new layout.

Changes in release 1.3
======================

The south pins lie between the two reorder SRAMs, 748.80 to 1,249.44 um
from the west edge at a pitch of about 1.68 um, in the same order as
before (table under "Outline and pins"). The outline, the port list, the
north pins, the supply taps and the protocol of every port are unchanged.
The top's Liberty views carry the forwarded clk_axil, so a parent times the
AXI4-Lite port from the views alone (under "Forwarded clk_axil").

Changes in release 1.2
======================

The lane is 79.68 um narrower than in release 1.1 and the die 159.36 um
narrower, at the same height, so lanes 2 and 3, the east reorder SRAM, every
signal pin and the supply taps have moved (table under "Outline and pins").
The port list, the pin order and the edge of each pin are unchanged, and so
is the protocol of every port.

The hit latency is 20 clk_core cycles for one subsample, one more than in
release 1.1, because the lane's normalizer forms the three channels through
one shared product. The rates of the cached workload are unchanged, and the
1:1 raster rate at a frame-store latency of 16 cycles is 76.30 Mpixel/s
(77.37 in release 1.1). The lane's abstract carries antenna values on every
pin, so a parent routes to the lanes without diodes beside their pins.

Changes in release 1.1
======================

The lane is 52.8 um wider than in release 1.0 and the die 105.6 um wider,
at the same height, so the lanes, the east reorder SRAM, every signal pin
and the supply taps have moved (table under "Outline and pins"). The port
list, the pin order and the edge of each pin are unchanged.

A 1:1 raster frame is now delivered at the video rate for frame-store read
latencies of up to 16 cycles. Each lane queue holds 8 descriptors
(DESC_DEPTH 8). A run shorter than RUN pixels ends for lack of credit only
when another lane holds at least DESC_DEPTH - 2 credits, and the pixel
otherwise waits for its own lane in a registered stall of two entries, so
desc_ready still depends only on registers and desc_sof. The fill arbiter
joins a lane's request for a row pair to a read of the same row pair that
another lane has already issued. A joined request is invisible at the
ports, except that the frame store receives fewer reads, about half as many
in a 1:1 raster frame (figures under "Known limits"). The protocol of every
port is unchanged.

Outline and pins
================

The origin is the south-west corner of the die, and every position below is
in um from it.

=================== ============================================ ===========
Item                Size and position (um)                       Orientation
=================== ============================================ ===========
die                 1,998.08 x 3,390
core rows           1,937.76 x 3,326.4 from (30.24, 30.24)
lanes 0 and 1       779.04 x 1,540 at (40, 230.34) and           R0
                    (40, 1,810.34)
lanes 2 and 3       779.04 x 1,540 at (1,179.04, 230.34) and     MY
                    (1,179.04, 1,810.34)
reorder SRAMs       702.83 x 136.97 at (40, 79.14) and           R0
                    (1,255.44, 79.14)
=================== ============================================ ===========

The frame store, descriptor and video ports are on the south edge, west to
east in that order, with clk_core and rst_core_n between the frame store and
descriptor pins and clk_vid and rst_vid_n between the descriptor and video
pins, so the three neighbours should sit south of the block in the same
order. The AXI4-Lite port with clk_axil and rst_axil_n and the test pins are
on the north edge, within the 360 um spine between the lane stacks, because
no wire of the top crosses a lane. The east and west edges hold only supply
pins.

Every signal pin is a 0.2 x 1.0 um rectangle on Metal4 that touches the die
edge. The pins of one edge are spread evenly over their stretch of it, bit 0
of each bus first from the west. Positions are the pin centres along the
edge (x), read from the abstract of run 105 (the same as release 1.3's).

South edge, 299 pins at a pitch of about 1.68 um, between the reorder SRAMs:

================== ========= ==== ====== ====================
Port               Direction Bits Layer  Position (um)
================== ========= ==== ====== ====================
fs_req_valid       output    1    Metal4 748.80
fs_req_ready       input     1    Metal4 750.24
fs_req_addr[0:31]  output    32   Metal4 752.16 to 804.00
fs_rsp_valid       input     1    Metal4 805.92
fs_rsp_ready       output    1    Metal4 807.36
fs_rsp_data[0:127] input     128  Metal4 809.28 to 1,022.88
fs_rsp_last        input     1    Metal4 1,024.32
clk_core           input     1    Metal4 1,026.24
rst_core_n         input     1    Metal4 1,027.68
desc_valid         input     1    Metal4 1,029.60
desc_ready         output    1    Metal4 1,031.04
desc_u[0:15]       input     16   Metal4 1,032.96 to 1,057.92
desc_v[0:15]       input     16   Metal4 1,059.84 to 1,084.80
desc_dudx[0:11]    input     12   Metal4 1,086.72 to 1,104.96
desc_dvdx[0:11]    input     12   Metal4 1,106.88 to 1,125.12
desc_dudy[0:11]    input     12   Metal4 1,127.04 to 1,145.28
desc_dvdy[0:11]    input     12   Metal4 1,147.20 to 1,165.44
desc_seq[0:11]     input     12   Metal4 1,167.36 to 1,185.60
desc_sof           input     1    Metal4 1,187.52
desc_eol           input     1    Metal4 1,188.96
clk_vid            input     1    Metal4 1,190.88
rst_vid_n          input     1    Metal4 1,192.32
vid_valid          output    1    Metal4 1,194.24
vid_ready          input     1    Metal4 1,195.68
vid_y[0:9]         output    10   Metal4 1,197.60 to 1,212.48
vid_cb[0:9]        output    10   Metal4 1,214.40 to 1,229.28
vid_cr[0:9]        output    10   Metal4 1,231.20 to 1,246.08
vid_sof            output    1    Metal4 1,248.00
vid_eol            output    1    Metal4 1,249.44
================== ========= ==== ====== ====================

North edge, 179 pins at a pitch of about 1.9 um:

=================== ========= ==== ====== ====================
Port                Direction Bits Layer  Position (um)
=================== ========= ==== ====== ====================
clk_axil            output    1    Metal4 829.92
rst_axil_n          input     1    Metal4 831.84
s_axil_awvalid      input     1    Metal4 833.76
s_axil_awready      output    1    Metal4 835.68
s_axil_awaddr[0:11] input     12   Metal4 837.60 to 858.72
s_axil_wvalid       input     1    Metal4 860.16
s_axil_wready       output    1    Metal4 862.08
s_axil_wdata[0:31]  input     32   Metal4 864.00 to 923.04
s_axil_wstrb[0:3]   input     4    Metal4 924.96 to 930.72
s_axil_bvalid       output    1    Metal4 932.64
s_axil_bready       input     1    Metal4 934.56
s_axil_bresp[0:1]   output    2    Metal4 936.48 to 938.40
s_axil_arvalid      input     1    Metal4 940.32
s_axil_arready      output    1    Metal4 942.24
s_axil_araddr[0:11] input     12   Metal4 944.16 to 964.80
s_axil_rvalid       output    1    Metal4 966.72
s_axil_rready       input     1    Metal4 968.64
s_axil_rdata[0:31]  output    32   Metal4 970.56 to 1,029.60
s_axil_rresp[0:1]   output    2    Metal4 1,031.52 to 1,033.44
clk_test            input     1    Metal4 1,035.36
test_mode           input     1    Metal4 1,036.80
scan_en             input     1    Metal4 1,038.72
scan_in[0:31]       input     32   Metal4 1,040.64 to 1,099.68
scan_out[0:31]      output    32   Metal4 1,101.60 to 1,160.64
mbist_en            input     1    Metal4 1,162.56
mbist_start         input     1    Metal4 1,164.48
mbist_done          output    1    Metal4 1,166.40
mbist_fail          output    1    Metal4 1,168.32
=================== ========= ==== ====== ====================

Layers and routing over the block
---------------------------------

The top routes its signals on Metal2 to TopMetal1 and its standard-cell
rails on Metal1. TopMetal2 carries only the top's power grid. Each lane
routes on Metal1 to Metal5, with its grid on Metal5 and TopMetal1.

The abstract (``ornel_pf.lef``) blocks every layer from Metal1 to TopMetal2
over the whole outline. No metal layer over the block is free, so the parent
must route around it. The abstract carries the antenna data of every signal
pin.

Supply
======

VDD and VSS enter the block only at its supply ring, through twelve pins of
15 x 15 um, two per net on each of the north, west and east sides at
their third points. The pins lie inside the outline under the abstract's
blockage and do not reach the die edge, so the parent must draw its supply
wires onto them in the pins' own layer, TopMetal2 from the north and
TopMetal1 from the west and east, because no layer above is free.

The current of each pin is the sum over the grid resistors that leave it in
sign-off's static IR solution of the top at the workload power of run 104
(157.82 mW, from the ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
files of the sign-off output). The lower west and east pins carry the most,
because the lanes' lower halves draw their current along the ring's west and
east sides.

=== ========= ===== ======== ======== ============= ============
Net Layer     Edge  x (um)   y (um)   Size (um)     Current (mA)
=== ========= ===== ======== ======== ============= ============
VDD TopMetal2 north 666.03   3,380.50 15.00 x 15.00 7.54
VDD TopMetal2 north 1,332.05 3,380.50 15.00 x 15.00 8.44
VDD TopMetal1 west  9.50     1,130.00 15.00 x 15.00 31.34
VDD TopMetal1 west  9.50     2,260.00 15.00 x 15.00 26.44
VDD TopMetal1 east  1,988.58 1,130.00 15.00 x 15.00 31.34
VDD TopMetal1 east  1,988.58 2,260.00 15.00 x 15.00 26.42
VDD total                                           131.53
VSS TopMetal2 north 666.03   3,360.50 15.00 x 15.00 8.69
VSS TopMetal2 north 1,332.05 3,360.50 15.00 x 15.00 8.37
VSS TopMetal1 west  29.50    1,130.00 15.00 x 15.00 34.30
VSS TopMetal1 west  29.50    2,260.00 15.00 x 15.00 23.00
VSS TopMetal1 east  1,968.58 1,130.00 15.00 x 15.00 34.15
VSS TopMetal1 east  1,968.58 2,260.00 15.00 x 15.00 23.01
VSS total                                           131.53
=== ========= ===== ======== ======== ============= ============

Under the project's own peak load, 1.25 times the testbench's peak run
(180 mW, run 105), each net carries 150 mA. With the same split the lower
west and east pins would carry about 38 mA each. The split at that load was
not solved.

Grid
----

=================== =========================== ========== ====================
Element             Layer                       Width (um) Pitch (um)
=================== =========================== ========== ====================
ring, each net      TopMetal2 (north, south),   15         5 apart
                    TopMetal1 (west, east)
straps across the   TopMetal2                   12         40
die
straps in the       TopMetal1                   8          60
spine, south band
and edge margins
straps over the     Metal5                      1.2        45.36
reorder SRAMs
cell rails          Metal1                      0.44       3.78
=================== =========================== ========== ====================

VDD is the outer ring, 2 to 17 um from the die edge, and VSS the inner one,
22 to 37 um from it. The TopMetal2 straps of both nets cover about 60% of
the die and join the lanes' TopMetal1 supply pins. Each cell rail reaches a
TopMetal1 strap through a via stack of at most four cuts across the strap,
which leaves the routing tracks under the rest of the strap free on Metal2
to Metal5. In the lane the stacks are two cuts across, which puts the lane's
worst drop in its cache channel.

Static IR drop
--------------

The static IR drop is allowed 2% of the 1.2 V supply in all, shared as 0.8%
in the lane, 0.8% at the top and 0.4% (4.8 mV) for the parent's grid up to
the supply pins. The drops of the two levels add.

=========================== ============= =============== =============== =====
Load                        Level         VDD             VSS             Run
=========================== ============= =============== =============== =====
workload, sign-off          ornel_lane    0.194%          0.181%          103
workload, sign-off          ornel_pf      0.406%          0.312%          104
1.25 x peak, own check      ornel_lane    0.437%          0.405%          105
1.25 x peak, own check      ornel_pf      0.545%          0.416%          105
1.25 x peak, own check      levels summed 0.982%          0.821%          105
shift load, own check       ornel_lane    0.229%          0.202%          105
shift load, own check       ornel_pf      0.716%          0.608%          105
shift load, own check       levels summed 0.945%          0.810%          105
=========================== ============= =============== =============== =====

The workload power is 157.82 mW for the block with its lanes and 34.31 mW
for one lane (runs 104 and 103), at the signed-off clock periods.

Clocks
======

=========== ========= ================= ================= ============ ==========
Port        Direction func (ns)         mbist (ns)        capture (ns) shift (ns)
=========== ========= ================= ================= ============ ==========
clk_core    input     7.5               7.5               not used     not used
clk_vid     input     13.468            13.468            not used     not used
clk_test    input     10.0 (phase ring) 10.0 (phase ring) 10.0         10.0
clk_axil    output    15.0              15.0              20.0         100.0
=========== ========= ================= ================= ============ ==========

clk_core and clk_vid have no relation to each other, and every crossing
between them inside the block is synchronized. In the test modes both are
deselected by the clock multiplexers and may run or stop. In func and mbist
clk_test only steps the ring counter of the shift phase generator, which has
no function there, so it may be held low.

Forwarded clk_axil
------------------

clk_axil is clk_core divided by 2 in a toggle register (``u_clk_div``) and
driven out on the clk_axil port through a buffer (``u_clk_axil_buf``). The
AXI4-Lite master must be clocked from this port. The input and output delays
of s_axil_* are budgets of 7.5 ns each, measured at the clk_axil pin of the
block, so the insertion delay of the master's own clock tree from that pin
counts against the master's half of the cycle. clk_axil stops low while
rst_core_n is asserted, after a complete high phase, and restarts with a
complete high phase at the third clk_core edge after the release. In the test
modes the divider, which is kept off the chains, halves clk_test in capture
and the top shift phase in shift.

The table gives the delay from the source clock pin to the clk_axil pin,
counted from the clk_core edge in func and from the clk_test edge in capture
and shift. In shift the path also passes the phase generator's gate of the
top phase. It was timed with the clock arrivals under "Insertion delay".

======= ============ ============ ============ ============
Mode    Clock        Slow (ns)    Typical (ns) Fast (ns)
======= ============ ============ ============ ============
func    clk_axil_out 2.35 to 2.61 1.47 to 1.63 0.96 to 1.07
capture clk_axil_out 2.50 to 2.80 1.56 to 1.74 1.03 to 1.14
shift   clk_axil_out 2.50 to 2.79 1.55 to 1.73 1.03 to 1.14
======= ============ ============ ============ ============

Each Liberty view of the top carries the forwarded clock. Its clk_axil pin
has a clock-to-output arc from clk_core, which gives the delay of the table
above as a function of the load on the pin, and every s_axil_* check and
delay is referred to the clk_axil pin, from which the budgets count. The
parent declares the forwarded clock on the block's pin and propagates it,
and the timer then takes its latency from the view at every corner::

   create_generated_clock -name clk_axil -source [get_ports clk_core] \
       -divide_by 2 [get_pins u_pf/clk_axil]
   set_propagated_clock [all_clocks]

No latency figure and no multicycle path is needed. The master launches and
captures on clk_axil edges 15 ns apart, and the timer removes the pessimism
of the clock path up to the pin, which both ends share, as the block's own
timing does. The parent applies the block's 5% derates, because the view's
delays, on these pins as on every other, are written without them. OpenSTA
notes each arc from the clk_axil output with warning 1212 ("timing group
from output port") and builds it, and ``suppress_message STA 1212`` silences
them.

The arcs hold for the load of the block's constraints on clk_axil, 0.020 pF.
A heavier load delays the pin but not the block's AXI4-Lite registers, so
the view then moves those registers with the pin. At the slow corner each
further fF on clk_axil makes the master's paths about 5 ps too
optimistic in the view (about 2 ps at the fast corner). The parent should
therefore buffer clk_axil close to the pin.

The model writer gives clk_axil no arc and refers the s_axil_* arcs to
clk_core, with each end's clock path counted apart. Kept on clk_core, those
arcs would need the parent to restore the divide-by-2 edges by multicycle
paths and to set the forwarded clock's latency by hand, and they still could
not give back the shared clock path's pessimism. That pessimism, 0.15 to
0.22 ns at the slow corner in the views of release 1.2
(runs/r20_parent_timing.rst), cannot be folded into a clk_core arc, because
an output's early delay would then have to exceed its late one. Referring the
arcs to the pin times them as the block's constraints do. The writer has no
option for either, so the views step of the top (scripts/forwarded_clock.tcl)
measures, in each corner's session, every s_axil_* path against the clk_axil
pin with the budgets set to zero, and writes a second model with the divided
clock treated as data, whose only use is its clk_core to clk_axil arc.
scripts/forwarded_clock.py then puts that arc on the clk_axil pin and refers
each s_axil_* table to it, keeping the table's shape along the data pin's
transition or the load and moving it to the measured value at the measured
condition. It stops on any table or figure that does not match.
``make handoff`` checks the result in a parent ("Parent timing check").

Insertion delay
---------------

The table gives the earliest and the latest clock arrival at the register
clock pins of the flat design (the top's netlist with the lane netlist in
each lane, the memories left out), counted from the clock's edge at its
input pin. The shift phases are counted from their own edges. The figure in
brackets is sign-off's mean arrival at the top's own registers (run 104),
from which the port budgets count. The flat design is that of runs 103 and
104, timed by scripts/integration_clocks.tcl with the parasitics of each
corner and the platform's cell Liberty. At the slow and fast corners the
ranges equal those of the flat timing of run 105.

======= =============== ===== =================== =================== ===================
Mode    Clock           Sinks Slow (ns)           Typical (ns)        Fast (ns)
======= =============== ===== =================== =================== ===================
func    clk_core        16102 1.00 to 2.95 (2.70) 0.63 to 1.83 (1.69) 0.42 to 1.21 (1.13)
func    clk_axil        177   2.68 to 3.02 (2.85) 1.67 to 1.89 (1.78) 1.10 to 1.25 (1.18)
func    clk_vid         316   1.84 to 2.18 (2.00) 1.16 to 1.38 (1.26) 0.77 to 0.91 (0.84)
func    clk_test        5     2.64 to 2.94 (2.79) 1.66 to 1.85 (1.75) 1.11 to 1.24 (1.17)
capture clk_test        16600 1.16 to 3.11 (2.87) 0.72 to 1.94 (1.79) 0.48 to 1.29 (1.19)
shift   clk_test        5     2.64 to 2.94 (2.79) 1.66 to 1.85 (1.75) 1.11 to 1.24 (1.17)
shift   clk_shift_top   3195  1.15 to 3.37 (2.90) 0.71 to 2.09 (1.81) 0.48 to 1.39 (1.21)
shift   clk_shift_lane0 3350  3.97 to 4.62 (4.39) 2.44 to 2.83 (2.67) 1.60 to 1.85 (1.73)
shift   clk_shift_lane1 3350  3.48 to 4.07 (3.85) 2.13 to 2.48 (2.33) 1.38 to 1.61 (1.50)
shift   clk_shift_lane2 3350  2.52 to 3.00 (2.80) 1.58 to 1.88 (1.73) 1.07 to 1.25 (1.15)
shift   clk_shift_lane3 3350  2.60 to 3.10 (2.95) 1.64 to 1.93 (1.82) 1.10 to 1.29 (1.21)
======= =============== ===== =================== =================== ===================

mbist has the func trees. In the hand-off SDC of run 105 each port budget
counts from the clock pin of one register near the mean arrival, found on
the final database of run 104:

======= ============= ===========================================================
Mode    Clock         Reference pin
======= ============= ===========================================================
func    clk_core      ``u_collector.g_lane[2].g_entry[3].seq_q[7]$_DFF_P_/CLK``
func    clk_vid       ``u_egress.fetch_valid[1]$_DFF_PN0_/CLK``
mbist   clk_core      ``u_collector.g_lane[0].g_entry[0].data_q[16]$_DFF_P_/CLK``
mbist   clk_vid       ``u_egress.fetch_valid[1]$_DFF_PN0_/CLK``
mbist   clk_axil      ``u_registers.u_underrun_sync.sync_meta[7]$_DFF_P_/CLK``
capture clk_test      ``u_reorder.g_bank[0].u_sram.a_capture[20]$_DFF_P_/CLK``
shift   clk_shift_top ``u_fill_arbiter.order_key[7][11]$_DFFE_PP_/CLK``
======= ============= ===========================================================

The parent should therefore balance its clock tree so that the neighbours'
registers see the clock one mean arrival after the block's clock pin, as the
reference register does. Any difference comes out of the neighbour's share
of the budget.

Resets
======

The three resets are active low and may be asserted at any time, in any
order and alone, and released in any order. rst_core_n acts as soon as it
falls and is released through two-stage synchronizers. rst_vid_n and
rst_axil_n pass two-stage synchronizers in both directions, so they act at a
clock edge one to three cycles after they fall, and they must be held low for
at least two clk_vid and four clk_axil cycles. vid_ready and the outputs of
the AXI4-Lite master must meet their input timing at every edge, also while a
reset asserts. The effect of each reset alone
is given in the specification (doc/specification.rst, "Clocks, resets and
modes"), and the ports after each release in the interface specification
("First cycle after a reset").

=========== ============================================== =========================
Reset alone Clears                                         Keeps
=========== ============================================== =========================
rst_core_n  scheduler, fill arbiter, reorder buffer,       BUDGET, RUN, FRAME_BASE
            every lane, ERROR.SEQ and the underrun count,  and FRAME_SIZE
            and stops clk_axil low
rst_vid_n   vid_valid, the egress read-ahead buffer and    every committed pixel and
            the underrun count                             the read pointer
rst_axil_n  BUDGET, RUN, FRAME_BASE, FRAME_SIZE and        traffic in flight and
            ERROR.SEQ                                      STATUS, UNDERRUN and
                                                           MBIST
=========== ============================================== =========================

At power-up clk_core must run for at least three edges while rst_core_n is
low, because the clk_axil divider has no reset and stops its output low only
through a synchronizer on clk_core. Later pulses of rst_core_n must contain
at least one rising clk_core edge. After rst_core_n falls, clk_axil rises
once more, at the first or second clk_core edge, and stays low from the
third until it restarts. rst_axil_n is synchronized on clk_core, so an AXI
reset during a core reset clears the AXI4-Lite registers at the first
clk_axil edge after the restart, and rst_axil_n may be released before or
after rst_core_n. After the release
of rst_core_n a descriptor is accepted at the fifth clk_core edge.

The frame store must be reset with rst_core_n, so that no beat of a request
made before a core reset arrives after it. In capture and shift every reset
synchronizer passes rst_core_n directly, and rst_vid_n and rst_axil_n are
not used.

Frame store
===========

The frame store answers each 64-byte request with four 128-bit beats in
request order, the fourth with fs_rsp_last. At most eight requests are
outstanding. fs_rsp_ready is high whenever the core is out of reset, so the
frame store never has to hold a beat.

The source frame is stored in 8x8 tiles of 256 bytes in raster order of
tiles, from FRAME_BASE, which must be 256-byte aligned. A frame start makes
the block drain and invalidate its caches, which costs about one hit
latency per frame.

Descriptor source and video sink
================================

The descriptor source sends one descriptor per output pixel in raster order,
with desc_sof on the first pixel of each frame and desc_eol on the last of
each line. desc_seq is checked against the block's own count, and a
mismatch only sets ERROR.SEQ.

A descriptor with desc_sof is not taken until the block has drained the
previous frame. desc_ready is formed from desc_sof within the cycle, so the
source must present desc_sof from a register and never derive it from
desc_ready. With the port's 3.0 ns input and output delays, the path from
the desc_sof pin to the desc_ready pin has the remaining 1.5 ns of the
cycle, less the clock uncertainty.

The video sink receives the pixels in descriptor order. It should hold
vid_ready low outside active video, because a cycle with vid_ready high and
no pixel counts as an underrun once a frame has started.

Key channel
===========

The key channel is filtered by a second instance of the same block. The key
frame is stored in the same tile format with the key in the Y field. Both
instances receive the same descriptors, so the descriptor source must hold
each descriptor until both instances have taken it, and the video sink pairs
their outputs in order. Each instance has its own frame store port, AXI4-Lite
slave, reset pins, test pins and scan chains.

Test
====

=========== ========= ======= ======== =========================================
Mode        test_mode scan_en mbist_en Use
=========== ========= ======= ======== =========================================
func        0         0       0        normal operation
mbist       0         0       1        memory test of all 18 SRAMs
capture     1         0       0        scan capture on clk_test
shift       1         1       0        scan shift, five phases from clk_test
=========== ========= ======= ======== =========================================

test_mode, scan_en and mbist_en are static within a mode, and no path from
them is timed. scan_en must change only while clk_test is stopped, and
test_mode only while every clock is stopped, because it switches the clock
multiplexers. mbist_en is raised and lowered with the block idle, as the
MBIST sequence below describes.

Scan
----

Every flop is on a chain except the five flops of the phase generator's ring
counter and the clk_axil divider. The top has 4 * LANE_CHAINS (32) chains
from scan_in to scan_out. Chain k * 8 + c runs through chain c of lane k and
then through a segment of 99 to 104 top flops, as the flow's chain report
counts them. The lengths below are those of the STIL files of run 105,
traced from the final netlists of runs 103 and 104, and are exact. The
floorplan check of run 105 gives the top's chains as 518 to 521 flops, because it adds the longest lane chain (419) to every
top segment, so its figures bound the lengths from above.

========== ====== ========== ===== ======== ============
Level      Chains Length     Cells Inverted Master clock
========== ====== ========== ===== ======== ============
ornel_lane 8      418 to 419 3348  0        clk_lane
ornel_pf   32     517 to 520 16591 0        clk_test
========== ====== ========== ===== ======== ============

In shift mode the block gates clk_test into five phases, one clk_test pulse
each, so a shift step lasts five clk_test periods (50 ns) and every flop
shifts once in it. Edge times are at the clk_test pin, from the first
rising edge of the step.

=============== =================================== ============ ============
Phase           Flops                               Rising (ns)  Falling (ns)
=============== =================================== ============ ============
clk_shift_top   top segments                        0            5
clk_shift_lane0 lane 0, and its reset synchronizer  10           15
clk_shift_lane1 lane 1, and its reset synchronizer  20           25
clk_shift_lane2 lane 2, and its reset synchronizer  30           35
clk_shift_lane3 lane 3, and its reset synchronizer  40           45
=============== =================================== ============ ============

Every flop's shift edge must stay at least 7 ns from the edges of the other
phases. Each corner is timed on its own parasitics. The smallest separation
measured is 8.043 ns, between the top phase and lane 3 at the slow corner,
and 9.186 ns at the fast corner (run 105).

A pattern is applied as follows.

1. Set test_mode high, mbist_en low and rst_core_n high, with clk_test
   stopped. rst_core_n clears every register through the bypassed
   synchronizers and must stay high while the chains shift.
2. Give at least one clk_test pulse with scan_en low, which is a capture
   cycle. The ring counter has no reset and is loaded with the top phase
   only at a clk_test edge with scan_en low, so every shift sequence then
   starts with the top phase.
3. Raise scan_en with clk_test stopped, and give 5 clk_test pulses per shift
   step, 523 steps (2,615 pulses, 26.15 us) to load and unload the longest
   chain. The tester changes scan_in within 4 ns of the top phase and
   strobes scan_out in the last 20 ns of each step, before the next top
   phase, both counted from the top phase's mean arrival (table under
   "Insertion delay").
4. Lower scan_en with clk_test stopped, and give the capture pulses at
   10 ns. Every register then runs on clk_test. The tester drives the inputs
   at the start of a test cycle and strobes the outputs 4 ns before its end,
   both counted from the mean arrival of clk_test. rst_core_n changes only
   while clk_test is stopped.

The chain order is delivered with the netlist as ``ornel_pf.stil``. The
clk_axil divider keeps running in every test mode, so clk_axil toggles at the
rates of the clock table.

MBIST
-----

March C- runs through the BIST port of every SRAM, port A first, at the
clk_core period, with one engine in each lane and one for the two reorder
SRAMs. A run takes 5,120 to 5,152 clk_core cycles (specification, "MBIST"),
and the gate-level run of the final netlists took 5,138 cycles, 38.5 us at
7.5 ns (run 105).

1. With test_mode and scan_en low, clk_core and clk_vid running and every
   reset released, stop the descriptor traffic and wait until STATUS.busy is
   low and every pixel has left the video port.
2. Raise mbist_en. The block stops the video egress, waits for its
   synchronized acknowledge and then sets STATUS bit 1. The testbench reads
   the bit 20 clk_core cycles after raising mbist_en.
3. Raise mbist_start for at least three clk_core cycles, or keep it high
   until mbist_done rises. The pin is synchronized to clk_core, and a start
   raised before STATUS bit 1 is set runs once the mode is entered.
4. mbist_done falls when the run starts and rises when every engine has
   finished. mbist_fail is valid from the clk_core edge at which mbist_done
   rises, and both hold until the next start or a core reset. The MBIST
   register gives the failing engines (doc/interface.rst, "Registers").
5. Lower mbist_start and then mbist_en. The tile caches are invalidated when
   the run ends, so traffic may resume without a reset.

A new run needs mbist_start low and then high again. mbist_done and
mbist_fail are clk_core registers with the 3.75 ns output budget.

Hand-off views
==============

``make handoff`` writes the views of each level from its final database into
build/handoff/ornel_lane and build/handoff/ornel_pf, with a SHA256SUMS file
in each folder. LEVEL stands for ornel_lane or ornel_pf, CORNER for slow,
typical or fast, and MODE for func, mbist, capture or shift.

===================== ==========================================================
File                  Content
===================== ==========================================================
LEVEL.gds             layout, with the cells', memories' and (at the top) lanes'
                      layouts merged in
LEVEL.lef             abstract with pins and blockages on every routing layer
LEVEL_CORNER.lib      timing model of the functional mode for one corner
LEVEL.v               final netlist, with the lanes as ornel_lane instances at
                      the top
LEVEL_CORNER.spef     parasitics of the final database for one corner
LEVEL_MODE.sdc        constraints of one mode
LEVEL.stil            scan chain description
===================== ==========================================================

=========== =================== =================== ============================
Corner      Cell Liberty and    SRAM Liberty (kit)  Capacitance of the nominal
            LEF (platform,                          extraction
            revision 0.1.3)
=========== =================== =================== ============================
slow        1.08 V, 125 C       1.08 V, 125 C       x 1.12
typical     1.20 V, 25 C        1.20 V, 25 C        x 1.0
fast        1.32 V, -40 C       1.32 V, -55 C       x 0.88
=========== =================== =================== ============================

The cell Liberty and LEF are the flow platform's copies, which sign-off
reads, and the SRAM views are the kit's. The final database of each level
is extracted once from its DEF with the kit's OpenRCX rules
(IHP_rcx_patterns.rules) at nominal, and each corner's parasitics scale that
extraction's capacitance as in the table, which equals sign-off's
extraction. The timing models are written from the final database and that
corner's parasitics, one corner a session, because a session with several
corners loaded gives the fast model the slow clock-to-output delays. They are
timed from a copy of the constraints without the driving cells, because the
model writer would otherwise count the clock port's driver into every arc,
and the top's models carry the forwarded clock ("Forwarded clk_axil"). The
hand-off SPEF files are those per-corner parasitics, so the hand-off netlist,
SPEF and SDC reproduce sign-off's timing.

``make handoff`` reads every view back before it writes the checksums. A
timing session of its own for each level, corner and mode reads the netlist,
that corner's SPEF and Liberty and the mode's SDC, fails on any net without
parasitics and on any constraint that matches nothing, and writes the worst
setup and hold to readback_timing.tsv beside sign-off's figures. The LEF is
compared with the GDS outline and pin shapes, and the STIL chains with the
netlists, by a structural trace and by the gate-level shift bench. ``make
handoff-faults`` damages one view of each kind and requires each read-back
to reject it. The hand-off SDC files leave the clocks ideal, so a timing
session must propagate them (set_propagated_clock [all_clocks]) after
reading the SDC, as the read-back does.

Each SDC file holds the committed constraints of its mode in one file, with
every sourced file expanded in place. The port budgets of the committed
files count from a register near the mean clock arrival, which a sign-off
procedure finds on the routed clock tree. In the hand-off files each such
call is replaced by the register that it picks on the final database (table
under "Insertion delay"), so they read in any SDC timer. The read-back of
run 105 gives sign-off's worst setup and hold slack of every mode and corner
within 10.0 ps at the lane and 8.4 ps at the top (2.1 ps in release 1.5),
because the hand-off files fix each reference register once and sign-off
picks it again at each corner.

The chain description is the ScanStructures block of STIL (IEEE 1450),
traced from the final netlist. Each ScanChain gives its ScanIn and ScanOut
ports and its ScanCells in shift order from scan_in. A link through an odd
number of inverters is marked with ``!`` ahead of the cell it feeds, and
ScanInversion gives the sense of the whole chain. At the top the names of
lane flops carry the lane instance and a slash
(``g_lane[0].u_lane/...``). ScanMasterClock is clk_test at the top, where the
five shift phases are generated inside the block, and clk_lane at the lane.

Parent timing check
-------------------

``make handoff`` also times a parent that holds only the block and brings
every pin out to a port of its own (tests/cases/parent). Its constraints
give each port the block's budget and board side: clk_core and clk_vid at
their ports, the forwarded clock as above, the uncertainty and the 5%
derates of the block, a sg13g2_buf_4 driving every input and 0.020 pF on
every output. The frame store, descriptor, video and test neighbours count
their budgets from the clock arrival at the block's reference register, as
the hand-off SDC does, which is taken from the flat timing below. The
parent is timed with the top's hand-off Liberty alone, one corner a session,
and compared with the top's flat timing: the hand-off netlists of both
levels, each lane's SPEF read under its instance, and the hand-off SDC of
func. The check compares the worst setup and hold slack of the paths through
every s_axil_* port, and through one input and one output of each other
interface, at each edge, at the slow and fast corners. It fails on a
difference over 50 ps, on a port with a path in one timing only, on a table
line that does not parse, and on any warning of the timer other than the
1212 of the clk_axil arcs. The low address bits and the response outputs
time no path in either, because the registers ignore the bits and the
responses are always OKAY, and they are listed as such. ``make
handoff-faults`` gives the check a model in which the hold of s_axil_wvalid
is 0.1 ns longer, and the check rejects it.

In the release run (run 105) the check passed, with 848 slacks compared and
the largest difference -0.026 ns (s_axil_wvalid hold at the slow corner).
On the release 1.2 databases of runs 61 and 62 it passed with the largest
difference +0.023 ns (runs/r20_parent_timing.rst), and the table, from those
databases, gives the s_axil_* ports of least slack and of largest difference
and the other ports compared. Slacks are in ns, the model's slack less the
flat slack is the difference, and setup and hold are the worst of both
edges.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10

   * - Port
     - Check
     - Slow model
     - Slow flat
     - Difference
     - Fast model
     - Fast flat
     - Difference
   * - s_axil_wvalid
     - setup
     - 4.242
     - 4.243
     - -0.000
     - 6.136
     - 6.136
     - +0.000
   * - s_axil_wstrb[2]
     - hold
     - 0.452
     - 0.444
     - +0.008
     - 0.130
     - 0.129
     - +0.001
   * - s_axil_wstrb[0]
     - hold
     - 0.507
     - 0.499
     - +0.008
     - 0.157
     - 0.156
     - +0.001
   * - s_axil_arready
     - setup
     - 5.574
     - 5.567
     - +0.007
     - 6.606
     - 6.605
     - +0.001
   * - s_axil_rdata[19]
     - hold
     - 0.819
     - 0.819
     - +0.000
     - 0.314
     - 0.313
     - +0.001
   * - fs_rsp_valid
     - setup
     - 0.837
     - 0.837
     - +0.001
     - 2.438
     - 2.437
     - +0.000
   * - fs_rsp_valid
     - hold
     - 0.948
     - 0.934
     - +0.014
     - 0.336
     - 0.334
     - +0.001
   * - fs_req_valid
     - setup
     - 1.164
     - 1.156
     - +0.009
     - 2.668
     - 2.668
     - +0.001
   * - fs_req_valid
     - hold
     - 1.991
     - 1.992
     - -0.001
     - 0.695
     - 0.693
     - +0.001
   * - desc_valid
     - setup
     - 1.086
     - 1.085
     - +0.001
     - 2.979
     - 2.977
     - +0.002
   * - desc_valid
     - hold
     - 0.697
     - 0.684
     - +0.014
     - 0.266
     - 0.264
     - +0.002
   * - desc_ready
     - setup
     - 0.494
     - 0.495
     - -0.002
     - 0.958
     - 0.959
     - -0.001
   * - desc_ready
     - hold
     - 0.596
     - 0.595
     - +0.001
     - 0.213
     - 0.212
     - +0.000
   * - vid_ready
     - setup
     - 4.141
     - 4.138
     - +0.003
     - 6.061
     - 6.058
     - +0.004
   * - vid_ready
     - hold
     - 0.706
     - 0.703
     - +0.003
     - 0.228
     - 0.231
     - -0.003
   * - vid_valid
     - setup
     - 5.555
     - 5.555
     - +0.000
     - 6.618
     - 6.623
     - -0.005
   * - vid_valid
     - hold
     - 1.357
     - 1.351
     - +0.006
     - 0.474
     - 0.469
     - +0.005
   * - scan_in[0]
     - setup
     - 1.234
     - 1.251
     - -0.017
     - 2.628
     - 2.640
     - -0.012
   * - scan_in[0]
     - hold
     - 1.291
     - 1.256
     - +0.035
     - 0.470
     - 0.457
     - +0.013
   * - mbist_done
     - setup
     - 2.651
     - 2.639
     - +0.013
     - 3.193
     - 3.193
     - +0.000
   * - mbist_done
     - hold
     - 0.708
     - 0.706
     - +0.002
     - 0.237
     - 0.235
     - +0.002

The s_axil_* ports differ by at most 17 ps at the slow corner and 14 ps at
the fast one. The resets and mbist_start are asynchronous at the block and
are not timed in the parent.

Known limits
============

================================ ============================================= =================
Limit                            Figure                                        Source
================================ ============================================= =================
1:1 raster rate                  the video rate is held up to a frame-store    doc/interface.rst
                                 read latency of 16 cycles only
cell count                       109,124 placed (4 x 22,544 + 18,948) against  runs 103, 104
                                 the requirement's estimate of about 76,500.
                                 In synthesis 18,159 a lane against 16,000,
                                 and 13,476 for the top's own logic against
                                 12,500
sustained 1x1 and 2x1 traffic    4 pixels per 12 cycles a lane (44.4           start_rates run,
                                 Mpixel/s), limited by the 4-entry output      commit 1fd18f8
                                 FIFO; one a cycle (133.3 Mpixel/s) for the
                                 block while the pixels spread over the lanes
load on clk_axil                 the timing model's s_axil_* arcs hold for     record
                                 0.020 pF on clk_axil; each further fF makes   r20_parent_timing
                                 the master's paths about 5 ps optimistic at
                                 the slow corner
================================ ============================================= =================

The raster run of the testbench measures 0.751 fill beats a pixel at 1:1 and
3.401 at 2.6:1, against 0.75 and at least 1.69 planned, and 88.58 Mpixel/s
at 1:1 with a frame-store read latency of 8 cycles (run 104). Beyond 16
cycles a 1:1 raster frame may fall below the video rate, and every pixel
stays correct. The budgeted workload of about 7 subsamples a pixel hits in
the caches and reaches 76.19 Mpixel/s (run 104).

The specification plans each level at its synthesized size
(doc/specification.rst, "Planned size"). The block's size is set by its
outline, which release 1.2 cut again from the lane's final database after
its area recovery (doc/specification.rst, "Area recovery"), and its power
figures include every placed cell.

Pixels of one to three subsamples are started more slowly than the stepper
could launch them, because a first subsample waits until the free output
FIFO entries exceed the pixels in flight (specification, "Lane queue and
stepper"). Grids of four and of five or more subsamples are not slowed.

No top-level testbench run fills a lane's output FIFO, not even the
bank_bursts run, whose results of three lanes meet on one reorder bank. The
full-FIFO case of the output FIFO rule is covered by the lane's datapath
bench only (specification, "Output FIFO at the top").

Regenerating the tables
=======================

The generated tables are rebuilt from a build folder (here BUILD) that holds
the hand-off views, the sign-off output and the final netlists and
parasitics of both levels, after ``make signoff``. The views, the sign-off
output and the top's database lie in BUILD/handoff, BUILD/signoff/ornel_pf
and BUILD/ornel_pf. The tables above were rebuilt from the build of runs 103
to 105. Each command prints reStructuredText tables.

::

   python3 scripts/integration_tables.py pins BUILD/handoff/ornel_pf/ornel_pf.lef
   python3 scripts/integration_tables.py taps BUILD/handoff/ornel_pf/ornel_pf.lef \
       BUILD/signoff/ornel_pf
   python3 scripts/integration_tables.py chains BUILD/handoff/ornel_lane/ornel_lane.stil \
       BUILD/handoff/ornel_pf/ornel_pf.stil
   python3 scripts/integration_tables.py references BUILD/handoff/ornel_pf/ornel_pf_*.sdc

The clock tables need one timing session per mode and corner. For each MODE
(func, capture, shift) and CORNER (slow, typical, fast)::

   env DESIGN=ornel_pf NETLIST=BUILD/ornel_pf/6_final.v SPEF=BUILD/ornel_pf/parasitics \
       LANE_NETLIST=BUILD/ornel_lane/6_final.v LANE_SPEF=BUILD/ornel_lane/parasitics \
       SDC_DIR=constraints/ornel_pf MODES=MODE CORNERS=CORNER \
       WORK_DIR=BUILD/integration/MODE_CORNER \
       sta -no_init -exit scripts/integration_clocks.tcl > BUILD/integration/clocks_MODE_CORNER.log
   python3 scripts/integration_tables.py clocks BUILD/signoff/ornel_pf/report.json \
       BUILD/integration/clocks_*.log

Each session takes about a minute and a half and 1.2 GB.

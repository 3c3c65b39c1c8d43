=====================
Integration notes
=====================

Ornel-PF is delivered as one hardened top level, ``ornel_pf``, which holds
four placed copies of the lane partition. It sits between the address
generator, the frame store and the video output path of the effects
processor. The ports are specified in the interface specification
(doc/interface.rst), and the hand-off views are the GDS, LEF, Liberty,
netlist, SPEF and SDC of both levels.

Figures come from the signed-off runs of release 1.1 on commit cd20bc3
(runs/README.rst): run 43 for the lane, run 44 for the top and run 45 for
the project's own checks and the hand-off views. A figure from another
source names it. Each figure is given in one place only. The tables of pins,
supply taps, clock arrival, reference registers and scan chains are
generated from the build of these runs by scripts/integration_tables.py and
scripts/integration_clocks.tcl, as described under "Regenerating the
tables".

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
die                 2,157.44 x 3,390
core rows           2,097.12 x 3,326.4 from (30.24, 30.24)
lanes 0 and 1       858.72 x 1,540 at (40, 230.34) and           R0
                    (40, 1,810.34)
lanes 2 and 3       858.72 x 1,540 at (1,258.72, 230.34) and     MY
                    (1,258.72, 1,810.34)
reorder SRAMs       702.83 x 136.97 at (40, 79.14) and           R0
                    (1,414.8, 79.14)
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
edge (x), read from the abstract of run 45.

South edge, 299 pins at a pitch of about 6.95 um:

================== ========= ==== ====== ====================
Port               Direction Bits Layer  Position (um)
================== ========= ==== ====== ====================
fs_req_valid       output    1    Metal4 43.68
fs_req_ready       input     1    Metal4 50.40
fs_req_addr[0:31]  output    32   Metal4 57.60 to 272.64
fs_rsp_valid       input     1    Metal4 279.84
fs_rsp_ready       output    1    Metal4 286.56
fs_rsp_data[0:127] input     128  Metal4 293.76 to 1,176.00
fs_rsp_last        input     1    Metal4 1,182.72
clk_core           input     1    Metal4 1,189.92
rst_core_n         input     1    Metal4 1,196.64
desc_valid         input     1    Metal4 1,203.84
desc_ready         output    1    Metal4 1,210.56
desc_u[0:15]       input     16   Metal4 1,217.76 to 1,321.92
desc_v[0:15]       input     16   Metal4 1,328.64 to 1,433.28
desc_dudx[0:11]    input     12   Metal4 1,440.00 to 1,516.32
desc_dvdx[0:11]    input     12   Metal4 1,523.52 to 1,599.84
desc_dudy[0:11]    input     12   Metal4 1,606.56 to 1,683.36
desc_dvdy[0:11]    input     12   Metal4 1,690.08 to 1,766.40
desc_seq[0:11]     input     12   Metal4 1,773.60 to 1,849.92
desc_sof           input     1    Metal4 1,857.12
desc_eol           input     1    Metal4 1,863.84
clk_vid            input     1    Metal4 1,870.56
rst_vid_n          input     1    Metal4 1,877.76
vid_valid          output    1    Metal4 1,884.48
vid_ready          input     1    Metal4 1,891.68
vid_y[0:9]         output    10   Metal4 1,898.40 to 1,961.28
vid_cb[0:9]        output    10   Metal4 1,968.00 to 2,030.40
vid_cr[0:9]        output    10   Metal4 2,037.60 to 2,100.00
vid_sof            output    1    Metal4 2,107.20
vid_eol            output    1    Metal4 2,113.92
================== ========= ==== ====== ====================

North edge, 179 pins at a pitch of about 1.9 um:

=================== ========= ==== ====== ====================
Port                Direction Bits Layer  Position (um)
=================== ========= ==== ====== ====================
clk_axil            output    1    Metal4 909.60
rst_axil_n          input     1    Metal4 911.52
s_axil_awvalid      input     1    Metal4 913.44
s_axil_awready      output    1    Metal4 915.36
s_axil_awaddr[0:11] input     12   Metal4 917.28 to 938.40
s_axil_wvalid       input     1    Metal4 939.84
s_axil_wready       output    1    Metal4 941.76
s_axil_wdata[0:31]  input     32   Metal4 943.68 to 1,002.72
s_axil_wstrb[0:3]   input     4    Metal4 1,004.64 to 1,010.40
s_axil_bvalid       output    1    Metal4 1,012.32
s_axil_bready       input     1    Metal4 1,014.24
s_axil_bresp[0:1]   output    2    Metal4 1,016.16 to 1,018.08
s_axil_arvalid      input     1    Metal4 1,020.00
s_axil_arready      output    1    Metal4 1,021.92
s_axil_araddr[0:11] input     12   Metal4 1,023.84 to 1,044.48
s_axil_rvalid       output    1    Metal4 1,046.40
s_axil_rready       input     1    Metal4 1,048.32
s_axil_rdata[0:31]  output    32   Metal4 1,050.24 to 1,109.28
s_axil_rresp[0:1]   output    2    Metal4 1,111.20 to 1,113.12
clk_test            input     1    Metal4 1,115.04
test_mode           input     1    Metal4 1,116.48
scan_en             input     1    Metal4 1,118.40
scan_in[0:31]       input     32   Metal4 1,120.32 to 1,179.36
scan_out[0:31]      output    32   Metal4 1,181.28 to 1,240.32
mbist_en            input     1    Metal4 1,242.24
mbist_start         input     1    Metal4 1,244.16
mbist_done          output    1    Metal4 1,246.08
mbist_fail          output    1    Metal4 1,248.00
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
16.5 x 16.5 um, two per net on each of the north, west and east sides at
their third points. The pins lie inside the outline under the abstract's
blockage and do not reach the die edge, so the parent must draw its supply
wires onto them in the pins' own layer, TopMetal2 from the north and
TopMetal1 from the west and east, because no layer above is free.

The current of each pin is the sum over the grid resistors that leave it in
sign-off's static IR solution of the top at the workload power of run 44
(189.16 mW, from the ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
files of the sign-off output). The lower west and east pins carry the most,
because the lanes' lower halves draw their current along the ring's west and
east sides.

=== ========= ===== ======== ======== ============= ============
Net Layer     Edge  x (um)   y (um)   Size (um)     Current (mA)
=== ========= ===== ======== ======== ============= ============
VDD TopMetal2 north 719.15   3,379.75 16.50 x 16.50 9.32
VDD TopMetal2 north 1,438.29 3,379.75 16.50 x 16.50 9.26
VDD TopMetal1 west  10.25    1,130.00 16.50 x 16.50 39.34
VDD TopMetal1 west  10.25    2,260.00 16.50 x 16.50 30.19
VDD TopMetal1 east  2,147.19 1,130.00 16.50 x 16.50 39.35
VDD TopMetal1 east  2,147.19 2,260.00 16.50 x 16.50 30.17
VDD total                                           157.63
VSS TopMetal2 north 719.15   3,360.75 16.50 x 16.50 8.97
VSS TopMetal2 north 1,438.29 3,360.75 16.50 x 16.50 8.90
VSS TopMetal1 west  29.25    1,130.00 16.50 x 16.50 38.75
VSS TopMetal1 west  29.25    2,260.00 16.50 x 16.50 31.26
VSS TopMetal1 east  2,128.19 1,130.00 16.50 x 16.50 38.60
VSS TopMetal1 east  2,128.19 2,260.00 16.50 x 16.50 31.16
VSS total                                           157.64
=== ========= ===== ======== ======== ============= ============

Under the project's own peak load, 1.25 times the testbench's peak run
(220 mW, run 45), each net carries 183 mA. With the same split the lower
west and east pins would carry about 46 mA each. The split at that load was
not solved.

Grid
----

=================== =========================== ========== ====================
Element             Layer                       Width (um) Pitch (um)
=================== =========================== ========== ====================
ring, each net      TopMetal2 (north, south),   16.5       2.5 apart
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

VDD is the outer ring, 2 to 18.5 um from the die edge, and VSS the inner one,
21 to 37.5 um from it. The TopMetal2 straps of both nets cover about 60% of
the die and join the lanes' TopMetal1 supply pins. Each cell rail reaches a
TopMetal1 strap through a via stack of at most four cuts across the strap,
which leaves the routing tracks under the rest of the strap free on Metal2
to Metal5.

Static IR drop
--------------

The static IR drop is allowed 2% of the 1.2 V supply in all, shared as 0.8%
in the lane, 0.8% at the top and 0.4% (4.8 mV) for the parent's grid up to
the supply pins. The drops of the two levels add.

=========================== ============= =============== =============== =====
Load                        Level         VDD             VSS             Run
=========================== ============= =============== =============== =====
workload, sign-off          ornel_lane    0.037%          0.050%          43
workload, sign-off          ornel_pf      0.410%          0.412%          44
1.25 x peak, own check      ornel_lane    0.083%          0.110%          45
1.25 x peak, own check      ornel_pf      0.589%          0.600%          45
1.25 x peak, own check      levels summed 0.671%          0.709%          45
shift load, own check       ornel_lane    0.060%          0.067%          45
shift load, own check       ornel_pf      0.694%          0.703%          45
shift load, own check       levels summed 0.754%          0.771%          45
=========================== ============= =============== =============== =====

The workload power is 189.16 mW for the block with its lanes and 41.83 mW
for one lane (runs 44 and 43), at the signed-off clock periods.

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
func    clk_axil_out 2.45 to 2.71 1.55 to 1.71 1.04 to 1.16
capture clk_axil_out 2.62 to 2.91 1.66 to 1.86 1.13 to 1.26
shift   clk_axil_out 5.36 to 5.95 3.31 to 3.67 2.16 to 2.39
======= ============ ============ ============ ============

The Liberty model of the top has no arc from clk_core to clk_axil, and it
times every s_axil_* pin against clk_core. In the parent the timer then
finds no path to a clock generated on the clk_axil pin and gives it no
latency, so hold into the AXI4-Lite inputs reads as violated. It also
captures those inputs at the clk_core edge 7.5 ns after the master's launch
instead of 15 ns. The parent's constraints must therefore give the forwarded
clock its latency from the table above, added to the arrival of clk_core at
the block's pin, and must allow the AXI4-Lite paths two clk_core cycles. In
the example below axil_input_pins and axil_output_pins hold the block's
s_axil_* input and output pins::

   create_generated_clock -name clk_axil -source [get_pins u_pf/clk_core] \
       -master_clock clk_core -divide_by 2 [get_pins u_pf/clk_axil]
   set_clock_latency -source -early 2.45 [get_clocks clk_axil]
   set_clock_latency -source -late 2.71 [get_clocks clk_axil]
   set_multicycle_path -setup 2 -end -from [get_clocks clk_axil] -to $axil_input_pins
   set_multicycle_path -hold 1 -end -from [get_clocks clk_axil] -to $axil_input_pins
   set_multicycle_path -setup 2 -start -from [get_clocks clk_core] \
       -through $axil_output_pins -to [get_clocks clk_axil]
   set_multicycle_path -hold 1 -start -from [get_clocks clk_core] \
       -through $axil_output_pins -to [get_clocks clk_axil]

The latencies shown are those of func at the slow corner. These constraints
were tried on a parent that holds only the block and brings its s_axil_*
pins out to ports at the 7.5 ns budgets against the forwarded clock, with
minimum input and output delays of 0 as in the block's own constraints. The
slow and fast models of run 45 were read, each with the latencies of its
corner from the table. The timer then checked the inputs against the
clk_core edge 15 ns after the launch and hold at the launch edge. With the
models of release 1.0 it did not finish within 30 minutes without
-master_clock.

In that parent the model's slack on the s_axil_* paths differs from the
block's own timing by -1.1 to +3.3 ns. The table gives the worst slack of
each check in the parent and in the flat timing of the final netlists of
runs 43 and 44 with their parasitics and the committed func constraints,
which hold the same budgets at the clk_axil pin.

======= ===== ========== ========= ========== =========
Pins    Check Slow model Slow flat Fast model Fast flat
              (ns)       (ns)      (ns)       (ns)
======= ===== ========== ========= ========== =========
inputs  setup 3.40       4.37      5.81       6.12
inputs  hold  3.20       0.44      1.34       0.12
outputs setup 8.61       5.35      8.04       6.51
outputs hold  -0.27      0.81      -0.13      0.32
======= ===== ========== ========= ========== =========

The model overstates the hold slack of the inputs and the setup slack of the
outputs. The negative hold slack of the outputs comes from the model alone,
because the flat timing meets it at both corners. The parent must therefore
keep its side of every s_axil_* path within the 7.5 ns budget, as the block
does on its side, and time these paths with the hand-off netlist and SPEF
wherever it needs more than the budget.

Insertion delay
---------------

The table gives the earliest and the latest clock arrival at the register
clock pins of the flat design (the top's netlist with the lane netlist in
each lane, the memories left out), counted from the clock's edge at its
input pin. The shift phases are counted from their own edges. The figure in
brackets is sign-off's mean arrival at the top's own registers (run 44),
from which the port budgets count. The flat design is that of runs 43 and
44, timed by scripts/integration_clocks.tcl with the parasitics of each
corner and the platform's cell Liberty. At the slow and fast corners the
ranges equal those of the flat timing of run 45.

======= =============== ===== =================== =================== ===================
Mode    Clock           Sinks Slow (ns)           Typical (ns)        Fast (ns)
======= =============== ===== =================== =================== ===================
func    clk_core        17991 0.94 to 2.97 (2.71) 0.60 to 1.85 (1.71) 0.42 to 1.24 (1.15)
func    clk_axil        173   2.78 to 3.12 (2.95) 1.76 to 1.98 (1.87) 1.19 to 1.35 (1.27)
func    clk_vid         313   1.67 to 1.99 (1.84) 1.08 to 1.27 (1.18) 0.74 to 0.88 (0.81)
func    clk_test        5     2.70 to 2.99 (2.84) 1.70 to 1.88 (1.78) 1.14 to 1.26 (1.20)
capture clk_test        18482 1.10 to 3.14 (2.88) 0.72 to 1.99 (1.83) 0.50 to 1.34 (1.24)
shift   clk_test        5     2.70 to 2.99 (2.84) 1.70 to 1.88 (1.78) 1.14 to 1.26 (1.20)
shift   clk_shift_top   3309  3.85 to 6.17 (5.77) 2.36 to 3.81 (3.56) 1.53 to 2.48 (2.32)
shift   clk_shift_lane0 3792  3.84 to 4.38 (4.17) 2.38 to 2.72 (2.57) 1.57 to 1.81 (1.69)
shift   clk_shift_lane1 3792  3.81 to 4.36 (4.09) 2.34 to 2.68 (2.49) 1.51 to 1.75 (1.61)
shift   clk_shift_lane2 3792  2.69 to 3.15 (2.99) 1.69 to 1.96 (1.86) 1.13 to 1.33 (1.25)
shift   clk_shift_lane3 3792  2.68 to 3.11 (2.92) 1.68 to 1.95 (1.81) 1.13 to 1.32 (1.21)
======= =============== ===== =================== =================== ===================

mbist has the func trees. In the hand-off SDC of run 45 each port budget
counts from the clock pin of one register near the mean arrival, found on
the final database of run 44:

======= ============= ===========================================================
Mode    Clock         Reference pin
======= ============= ===========================================================
func    clk_core      ``u_collector.g_lane[2].g_entry[3].data_q[23]$_DFF_P_/CLK``
func    clk_vid       ``u_reorder.g_bank[0].u_sram.b_capture[22]$_DFF_P_/CLK``
mbist   clk_core      ``u_collector.g_lane[0].g_entry[3].data_q[25]$_DFF_P_/CLK``
mbist   clk_vid       ``u_egress.underruns[9]$_DFFE_PN0P_/CLK``
mbist   clk_axil      ``u_registers.w_data_q[8]$_DFFE_PP_/CLK``
capture clk_test      ``u_mbist_seq.u_march.bist_ren$_DFF_PN0_/CLK``
shift   clk_shift_top ``u_reorder.written[0][96]$_DFFE_PN1P_/CLK``
======= ============= ===========================================================

The parent should therefore balance its clock tree so that the neighbours'
registers see the clock one mean arrival after the block's clock pin, as the
reference register does. Any difference comes out of the neighbour's share
of the budget.

Resets
======

The three resets are active low, asserted asynchronously and released
through two-stage synchronizers inside the block. They may be asserted in any
order and alone, and released in any order. The effect of each reset alone
is given in the specification (doc/specification.rst, "Clocks, resets and
modes"), and the ports after each release in the interface specification
("First cycle after a reset").

=========== ============================================== =========================
Reset alone Clears                                         Keeps
=========== ============================================== =========================
rst_core_n  scheduler, fill arbiter, reorder buffer and     the AXI4-Lite registers
            every lane, the underrun count, and stops
            clk_axil low
rst_vid_n   vid_valid, the egress read-ahead buffer and    every committed pixel and
            the underrun count                             the read pointer
rst_axil_n  every register, to its reset value             traffic in flight
=========== ============================================== =========================

At power-up clk_core must run for at least three edges while rst_core_n is
low, because the clk_axil divider has no reset and stops its output low only
through a synchronizer on clk_core. The AXI4-Lite registers are cleared
synchronously at clk_axil edges, which begin only after the release of
rst_core_n, so rst_axil_n may be released before or after rst_core_n. While rst_core_n is
asserted the AXI4-Lite master receives no clock edge. After the release of
rst_core_n a descriptor is accepted at the fifth clk_core edge.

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
then through a segment of 103 to 106 top flops. The lengths below are those
of the STIL files of run 45, traced from the final netlists of runs 43 and
44, and are exact. The floorplan check of run 45 gives the top's chains as
577 to 580 flops, because it adds the longest lane chain (474) to every top
segment, so its figures bound the lengths from above.

========== ====== ========== ===== ======== ============
Level      Chains Length     Cells Inverted Master clock
========== ====== ========== ===== ======== ============
ornel_lane 8      473 to 474 3790  0        clk_lane
ornel_pf   32     576 to 579 18473 0        clk_test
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
measured is 7.666 ns, between the top phase and lane 0 at the slow corner,
and 9.090 ns at the fast corner (run 45).

A pattern is applied as follows.

1. Set test_mode high, mbist_en low and rst_core_n high, with clk_test
   stopped. rst_core_n clears every register through the bypassed
   synchronizers and must stay high while the chains shift.
2. Give at least one clk_test pulse with scan_en low, which is a capture
   cycle. The ring counter has no reset and is loaded with the top phase
   only at a clk_test edge with scan_en low, so every shift sequence then
   starts with the top phase.
3. Raise scan_en with clk_test stopped, and give 5 clk_test pulses per shift
   step, 579 steps (2,895 pulses, 28.95 us) to load and unload the longest
   chain. The tester changes scan_in within 4 ns of the top phase and
   strobes scan_out in the last 20 ns of each step, before the next top
   phase, both counted from the top phase's mean arrival (table under
   "Insertion delay").
4. Lower scan_en with clk_test stopped, and give the capture pulses at
   10 ns. Every register then runs on clk_test. The tester drives the inputs
   at the start of a test cycle and strobes the outputs 4 ns before its end,
   both counted from the mean arrival of clk_test. rst_core_n may change
   just after a capture edge.

The chain order is delivered with the netlist as ``ornel_pf.stil``. The
clk_axil divider keeps running in every test mode, so clk_axil toggles at the
rates of the clock table.

MBIST
-----

March C- runs through the BIST port of every SRAM, port A first, at the
clk_core period, with one engine in each lane and one for the two reorder
SRAMs. A run takes 5,120 to 5,152 clk_core cycles (specification, "MBIST"),
and the gate-level run of the final netlists took 5,138 cycles, 38.5 us at
7.5 ns (run 45).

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
corners loaded gives the fast model the slow clock-to-output delays. The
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
run 45 gives sign-off's worst setup and hold slack of every mode and corner
within 3.5 ps at the lane and 12.8 ps at the top, because the hand-off files
fix each reference register once and sign-off picks it again at each corner.

The chain description is the ScanStructures block of STIL (IEEE 1450),
traced from the final netlist. Each ScanChain gives its ScanIn and ScanOut
ports and its ScanCells in shift order from scan_in. A link through an odd
number of inverters is marked with ``!`` ahead of the cell it feeds, and
ScanInversion gives the sense of the whole chain. At the top the names of
lane flops carry the lane instance and a slash
(``g_lane[0].u_lane/...``). ScanMasterClock is clk_test at the top, where the
five shift phases are generated inside the block, and clk_lane at the lane.

Known limits
============

================================ ============================================= =================
Limit                            Figure                                        Source
================================ ============================================= =================
1:1 raster rate                  the video rate is held up to a frame-store    doc/interface.rst
                                 read latency of 16 cycles only
cell count                       127,947 placed (4 x 26,812 + 20,699) against  runs 43, 44
                                 the requirement's estimate of about 76,500.
                                 In synthesis 22,155 a lane against 16,000,
                                 and 13,583 for the top's own logic against
                                 12,500
sustained 1x1 and 2x1 traffic    about 4 pixels per 11 cycles a lane           specification
                                 (48 Mpixel/s), limited by the 4-entry output
                                 FIFO
timing model at the s_axil_*     overstates the hold slack of the inputs and   run 45
pins                             the setup slack of the outputs (table under
                                 "Forwarded clk_axil")
================================ ============================================= =================

The raster run of the testbench measures 0.751 fill beats a pixel at 1:1 and
3.401 at 2.6:1, against 0.75 and at least 1.69 planned, and 88.94 Mpixel/s
at 1:1 with a frame-store read latency of 8 cycles (run 44). Beyond 16
cycles a 1:1 raster frame may fall below the video rate, and every pixel
stays correct. The budgeted workload of about 7 subsamples a pixel hits in
the caches and reaches 76.19 Mpixel/s (run 44).

The specification plans each level at its synthesized size
(doc/specification.rst, "Planned size"). The block's size is set by its
outline, which release 1.1 cut again from the lane's synthesis at DESC_DEPTH
8 (doc/design_review.rst, R23), and its power figures include every placed
cell.

Pixels of one to three subsamples are started more slowly than the stepper
could launch them, because a first subsample waits until the free output
FIFO entries exceed the pixels in flight (specification, "Lane queue and
stepper"). Grids of four and of five or more subsamples are not slowed.

No top-level testbench run fills a lane's output FIFO, so the full-FIFO case
of the output FIFO rule is covered by the lane's own bench only.

Regenerating the tables
=======================

The generated tables are rebuilt from a build folder (here BUILD) that holds
the hand-off views, the sign-off output and the final netlists and
parasitics of both levels. The tables above were rebuilt from the build of
runs 43 to 45. Each command prints reStructuredText tables.

::

   python3 scripts/integration_tables.py pins BUILD/handoff/ornel_pf/ornel_pf.lef
   python3 scripts/integration_tables.py taps BUILD/handoff/ornel_pf/ornel_pf.lef BUILD/signoff/ornel_pf
   python3 scripts/integration_tables.py chains BUILD/handoff/ornel_lane/ornel_lane.stil \
       BUILD/handoff/ornel_pf/ornel_pf.stil
   python3 scripts/integration_tables.py references BUILD/handoff/ornel_pf/ornel_pf_*.sdc

The clock tables need one timing session per mode and corner. For each MODE
(func, capture, shift) and CORNER (slow, typical, fast)::

   env DESIGN=ornel_pf NETLIST=BUILD/ornel_pf/6_final.v SPEF=BUILD/ornel_pf/parasitics \
       LANE_NETLIST=BUILD/ornel_lane/6_final.v LANE_SPEF=BUILD/ornel_lane/parasitics \
       SDC_DIR=constraints/ornel_pf MODES=MODE CORNERS=CORNER WORK_DIR=BUILD/integration/MODE_CORNER \
       sta -no_init -exit scripts/integration_clocks.tcl > BUILD/integration/clocks_MODE_CORNER.log
   python3 scripts/integration_tables.py clocks BUILD/signoff/ornel_pf/report.json \
       BUILD/integration/clocks_*.log

Each session takes about a minute and a half and 1.2 GB.

=========================
Ornel-PF interface
=========================

The block ``ornel_pf`` has no parameters. Its functional ports use valid/ready
handshakes, in which a transfer takes place at a rising edge of the port's
clock at which both valid and ready are high, and a valid, once high, stays
high with its data unchanged until the transfer. The formats and the
arithmetic behind the ports are given in the specification
(doc/specification.rst).

Each interface below states its clock and the part of the clock period that
its input and output delays take outside the block.


Top ports
=========

Clocks and resets
-----------------

=========== === ===== ===========================================================
Port        Dir Width Description
=========== === ===== ===========================================================
clk_core    in  1     Core clock, 7.5 ns.
rst_core_n  in  1     Core reset, active low, asserted asynchronously.
clk_vid     in  1     Video clock, 13.468 ns, asynchronous to clk_core. The
                      function does not depend on its period, and a slower
                      clk_vid is not supported.
rst_vid_n   in  1     Video reset, active low, synchronized to clk_vid.
clk_axil    out 1     clk_core divided by 2, forwarded to the AXI4-Lite master.
rst_axil_n  in  1     AXI reset, active low, synchronized to clk_core.
=========== === ===== ===========================================================

Frame store read port
---------------------

The port runs on clk_core with a 3.75 ns budget.

============== === ===== ========================================================
Port           Dir Width Description
============== === ===== ========================================================
fs_req_valid   out 1     A row-pair request.
fs_req_ready   in  1     The frame store takes the request.
fs_req_addr    out 32    Byte address of the row pair, 64-byte aligned.
fs_rsp_valid   in  1     A response beat.
fs_rsp_ready   out 1     High whenever the core is out of reset.
fs_rsp_data    in  128   Beat data, four pixels of the row pair.
fs_rsp_last    in  1     High on the fourth beat of each response.
============== === ===== ========================================================

Every request is answered by exactly four beats, in request order, the last
with fs_rsp_last high. The block ends a response on fs_rsp_last, and a
response of any other length has no defined outcome. At most eight requests
are outstanding, and with fs_req_ready held high the block makes at most two
requests in any four cycles. A request, once valid, is held with its address
until fs_req_ready. The frame store must be reset with rst_core_n, so that no
beat of a request made before a core reset arrives after it.

The read latency is counted in clk_core cycles from the edge that accepts a
request to the edge from which the first beat of its response is offered on
fs_rsp_valid. With a latency of L cycles, a request accepted at edge A has
its first beat transferred at edge A + L + 1. The output rates of the
specification hold for latencies of up to 16 cycles, when the frame store
offers a beat in every cycle in which one is due. At 16 cycles the
testbench's 1:1 raster band runs at 76.30 Mpixel/s (raster run), above the
video rate of 74.25 Mpixel/s. A longer latency, or a response with gaps
between its beats, keeps every pixel correct and only lowers the raster
rate; the cycle model gives 77.3 Mpixel/s at 24 cycles (specification,
Throughput). The rate of frames whose footprints hit in the
tile caches does not depend on the latency.

Requests of several lanes for the same row pair are served by one read while
the first read's response has not begun, so the port carries fewer requests
than the lanes make. The order of requests and responses at the port is that
of the reads.

Descriptor port
---------------

The port runs on clk_core with a 3.0 ns budget.

=========================================== === ===== ===============================
Port                                        Dir Width Description
=========================================== === ===== ===============================
desc_valid                                  in  1     A descriptor.
desc_ready                                  out 1     The block takes it.
desc_u, desc_v                              in  16    Pixel centre, unsigned 12.4.
desc_dudx, desc_dvdx, desc_dudy, desc_dvdy  in  12    Jacobian, signed 3.8.
desc_seq                                    in  12    Sequence number.
desc_sof                                    in  1     First pixel of a frame.
desc_eol                                    in  1     Last pixel of a line.
=========================================== === ===== ===============================

desc_ready is the only output of the block that depends on an input in the
same cycle: it is low while desc_sof is high and the frame has not started
(see the table of requests that meet). The source must therefore not form
desc_sof from desc_ready. Apart from desc_sof, desc_ready depends on
registers only, the dealer's wait for a lane included. No other output
depends on desc_valid or desc_sof within a cycle.

Video port
----------

The port runs on clk_vid with a 6.0 ns budget.

================= === ===== =====================================================
Port              Dir Width Description
================= === ===== =====================================================
vid_valid         out 1     A filtered pixel.
vid_ready         in  1     The sink takes it.
vid_y             out 10    Luma.
vid_cb, vid_cr    out 10    Chroma.
vid_sof, vid_eol  out 1     desc_sof and desc_eol of the pixel's descriptor.
================= === ===== =====================================================

Pixels leave in the order in which their descriptors were accepted. The sink
holds vid_ready low outside active video, because every clk_vid cycle with
vid_ready high and no pixel after the first pixel of a frame is counted as an
underrun.

The output rate assumes that the block has a lead at the start of a frame.
The sink raises vid_ready for the first pixel at least 280 clk_vid cycles
after vid_valid first rises in the frame, which is one horizontal blanking
interval of 1080-line video, and holds it high through active video. With
that lead and a frame-store latency of 8 cycles, the testbench's raster run
(``+test=raster``, one of sign-off's bench runs) shows no underrun in 8 lines
of 1:1 raster taken without blanking, with clk_vid at 13.468 ns (74.25 MHz).

AXI4-Lite slave
---------------

The port runs on the forwarded clk_axil, with a 7.5 ns budget measured at the
clk_axil pin.

================ === ===== ======================================================
Port             Dir Width Description
================ === ===== ======================================================
s_axil_awvalid   in  1     Write address valid.
s_axil_awready   out 1     Write address ready.
s_axil_awaddr    in  12    Write byte address, bits [1:0] ignored.
s_axil_wvalid    in  1     Write data valid.
s_axil_wready    out 1     Write data ready.
s_axil_wdata     in  32    Write data.
s_axil_wstrb     in  4     Byte enables.
s_axil_bvalid    out 1     Write response valid.
s_axil_bready    in  1     Write response ready.
s_axil_bresp     out 2     Always OKAY (0).
s_axil_arvalid   in  1     Read address valid.
s_axil_arready   out 1     Read address ready.
s_axil_araddr    in  12    Read byte address, bits [1:0] ignored.
s_axil_rvalid    out 1     Read data valid.
s_axil_rready    in  1     Read data ready.
s_axil_rdata     out 32    Read data.
s_axil_rresp     out 2     Always OKAY (0).
================ === ===== ======================================================

Every ready and valid output is a register, gated only by registers of the
AXI reset, so no path runs from an input to an output within a cycle. The
gate closes the port as soon as rst_axil_n falls and opens it again only
after the registers' clear has acted, while the registers behind it take
handshakes, and lose none, until the clear acts at a clk_axil edge.

The write address and write data channels are taken independently.
awready and wready are high while the slave is idle. Each falls after its
own transfer and rises again after the write response transfer, so one write
is under way at a time. The register is written at the edge of the later of
the two transfers, with the bytes that wstrb enables, and bvalid rises at
that edge and stays high until bready.

arready is high while no read is under way. At the read address transfer
rdata takes the register's value from before that edge, arready falls, and
rvalid rises and stays high until rready. arready rises again after the read
data transfer.

Test and MBIST ports
--------------------

=========== === =============== ==================================================
Port        Dir Width           Description
=========== === =============== ==================================================
clk_test    in  1               Test clock, 10 ns.
test_mode   in  1               Test mode, static within a mode.
scan_en     in  1               Scan shift enable, static within a mode.
scan_in     in  4*LANE_CHAINS   Chain inputs (32).
scan_out    out 4*LANE_CHAINS   Chain outputs (32), tied to 0 in the RTL and
                                connected by the scan insertion.
mbist_en    in  1               MBIST mode, static within a mode.
mbist_start in  1               Starts MBIST, asynchronous, synchronized into
                                clk_core.
mbist_done  out 1               All five engines done, a clk_core register.
mbist_fail  out 1               Any engine failed, a clk_core register.
=========== === =============== ==================================================


Registers
=========

The registers are 32 bits wide at word-aligned offsets. Every access gets an
OKAY response. Unmapped offsets read 0 and ignore writes. Reserved bits read 0.

====== =========== ====== ============ =================================================
Offset Name        Access Reset        Fields
====== =========== ====== ============ =================================================
0x000  ID          RO     0x4F50_0101  [31:16] block (0x4F50), [15:8] design
                                       version (0x01), [7:0] revision (0x01).
0x004  CONTROL     RW     0x0000_0000  No field in this revision. Reads 0, and
                                       writes are ignored.
0x008  BUDGET      RW     0x0000_0038  [7:0] subsamples per pixel in 1/8 units. Below 8
                                       acts as 8, above 128 as 128.
0x00C  RUN         RW     0x0000_0008  [4:0] pixels per dealer run. 0 acts as 1.
0x010  FRAME_BASE  RW     0x0000_0000  [31:8] byte address of tile 0. [7:0] read 0.
0x014  FRAME_SIZE  RW     0x0000_87F0  [7:0] width in tiles (240), [15:8] height in
                                       tiles (135). Takes effect at the next frame
                                       start.
0x018  STATUS      RO     0x0000_0000  [0] core busy (a pixel accepted and not yet
                                       committed, or a fill in flight), registered,
                                       one clk_core cycle behind that condition.
                                       [1] mbist mode active.
0x01C  ERROR       RW1C   0x0000_0000  [0] SEQ, sticky sequence mismatch.
0x020  UNDERRUN    RW1C   0x0000_0000  [15:0] video underrun count, saturating at
                                       0xFFFF. A write of 1 to bit 0 clears
                                       the count.
0x024  MBIST       RO     0x0000_0000  [0] done, [1] fail, [2] top fail, [6:3] fail of
                                       lanes 0 to 3.
====== =========== ====== ============ =================================================

Register values are stored as written, within their fields. The acts-as
rules apply where the core uses the value. BUDGET and RUN are read by the
core directly, with the timing given under requests that meet. FRAME_BASE
and FRAME_SIZE are copied into clk_core shadow registers at each frame start
and after the release of the core reset. A width or height of 0 tiles is not
supported, and its outcome is not defined.

STATUS, ERROR.SEQ and MBIST are held in clk_core, which is synchronous to
clk_axil. They reach the register block through a clk_core status register
that loads at each clk_core edge at which clk_axil falls, so a read returns
the values that the core held in the clk_core cycle before the one that ends
with the read address transfer. A read whose address transfer ends at the
last clk_axil edge before clk_axil stops for a core reset returns each of
their bits from before or after the reset. ERROR.SEQ is cleared by a write of
1, by an AXI reset and by a core reset. UNDERRUN is carried from clk_vid in
Gray code through a synchronizer, so a read shows a count that is up to three
clk_axil cycles old. In the clk_axil cycle after a reset or a clear sets the
count to 0, a read can return a mixture of the old count and 0. The count is
cleared by a core reset, by a video reset and by software.

The revision field of ID is 0x00 in releases 1.0 to 1.3 and 0x01 from
release 1.4, which adds the UNDERRUN clear.

Underrun clear
--------------

A write to UNDERRUN with wstrb[0] and wdata[0] high requests a clear. Other
bits of the write are ignored, and a write with wdata[0] low has no effect.
The request is taken at the clk_axil edge that completes the write response
transfer (bvalid and bready high) and is carried to clk_vid as a four-phase
handshake: a request level through a two-stage synchronizer in clk_vid and an
acknowledge level back through a two-stage synchronizer in clk_axil. The
count becomes 0 at the third clk_vid edge after the request is raised, once
for each request.

With clk_vid at 13.468 ns, a read whose address transfer completes nine or
more clk_axil cycles after the write response transfer returns a count that
the clear has reached, that is 0 plus any underrun counted since. This holds
for a clear that does not wait behind another. A read in between can return
any value, because the clear changes several bits of the Gray-coded count at
once, as a core or video reset does. The handshake returns to idle about 13
clk_axil cycles after the write response.

A clear written while an earlier one is still in its handshake waits and is
carried out after it, so no clear is lost. Further clears written while one
waits are joined with it, since none of them has acted yet.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI read and write of one register at one edge
     - Both transfers take place. The register takes the written value and
       the read returns the value from before the edge.
   * - ERROR.SEQ written with 1 as a mismatch arrives
     - The clear acts in the first clk_core cycle of the clk_axil cycle
       that follows the write. A mismatch accepted at the edge that ends
       that clk_core cycle, or in the next one, leaves the bit set, so no
       mismatch is lost to a clear. A mismatch accepted at the write's edge
       or earlier is cleared.
   * - UNDERRUN cleared in the clk_vid cycle of an underrun
     - The clear wins. The count becomes 0 and that underrun is not counted.
       An underrun in the next cycle counts as the first after the clear.
   * - UNDERRUN cleared while an earlier clear is in its handshake
     - The second clear waits until the first has been acknowledged and the
       request and acknowledge have fallen, and then acts as a clear of its
       own. A third clear written in that time is joined with the waiting
       one.
   * - BUDGET or RUN written while pixels are dealt
     - The core reads both registers directly, as synchronous paths. A
       pixel budgeted and dealt at the edge that writes the register uses
       the old value, and every pixel budgeted and dealt at a later
       clk_core edge uses the new one.
   * - FRAME_SIZE or FRAME_BASE written in mid-frame
     - No effect on the current frame. The values are taken at the next
       frame start.
   * - Fill beat and quad read on one slot
     - Allowed on different row pairs of the slot. A pending row pair is
       never read, so a fill write and a quad read never meet on one word. A
       slot with a pending row pair is not replaced.
   * - Two results for one reorder bank in one cycle
     - A round-robin arbiter per bank, starting after the lane it chose
       last, writes one. The other stays at the head of its lane's receiver
       buffer and competes again in the next cycle. The video order is
       unchanged.
   * - A desc_credit pulse and a deal to one lane in one cycle
     - Both apply. The lane's credit count is incremented and decremented
       at one edge and stays as it was.
   * - Descriptor while the dealer holds a pixel back
     - A descriptor is accepted whenever the port register is empty or its
       pixel moves on in that cycle, as at any other time. Behind the held
       pixel the block takes at most two more descriptors, one that moves
       on into the skid entry and one that stays in the port register.
       desc_ready is then low until the cycle after the held pixel is
       dealt, and no descriptor is lost or taken twice.
   * - Descriptor as the window closes
     - The descriptor is accepted into the port register when it is empty.
       It leaves the port register only while fewer than 512 pixels
       accepted before it are unread by the video side, and desc_ready is
       low while it waits. With the video port stalled, 513 descriptors are
       accepted: 512 pass the port register and one waits in it. Reading
       one pixel at the video port opens the window again after the read
       pointer has crossed back to clk_core.
   * - Descriptor with desc_sof while the block is not drained
     - desc_ready is low for it, and it is not taken, until every accepted
       pixel has been committed in the reorder buffer and no fill request is
       waiting or outstanding. At the first edge at which that holds with
       desc_valid and desc_sof high, the frame shadows load FRAME_BASE and
       FRAME_SIZE. desc_ready is high in the next cycle, and the descriptor
       is taken at the edge that ends it. cfg_invalidate reaches the lanes
       before the descriptor does.
   * - Descriptor with desc_sof on a drained block
     - The same sequence, so the descriptor is taken one edge later than a
       descriptor without sof would be.
   * - Descriptor with or without desc_sof waiting as the core reset ends
     - The block counts as drained after a core reset. The descriptor is
       taken at the fifth clk_core edge after rst_core_n rises, with or
       without sof. A descriptor with sof also starts a frame, whose
       shadows load at the fourth edge.
   * - Transfer when a reset asserts
     - At rst_core_n and rst_axil_n not accepted. The port's ready and valid
       outputs fall with the reset's assertion, within the 7.5 ns that the
       constraints allow a reset pin, so no transfer takes place at an edge
       while the reset is asserted. At rst_vid_n vid_valid is a
       register that falls just after the second or third clk_vid edge after
       the assertion, and every edge before with vid_valid and vid_ready high
       transfers a pixel. vid_ready and the AXI4-Lite master's outputs must
       meet their input timing at these edges too. Work in flight behind the
       port is lost, except as the reset table of the specification states.
   * - MBIST requested with pixels in flight
     - Not supported. mbist_en may be raised only when the block is idle
       (STATUS.busy low) and every pixel has left the video port.

First cycle after a reset
-------------------------

A reset's release passes a two-stage synchronizer, that of rst_axil_n on
clk_core. Until then the domain's ports stay as in reset. A master may hold a
transfer at the port from the first cycle after the release, and it is
accepted as soon as the port's ready rises.

=========== =====================================================================
Reset       Ports after the release
=========== =====================================================================
rst_core_n  clk_axil rises again at the third clk_core edge after rst_core_n
            rises, and the top's core logic leaves reset at that same edge,
            so the frame shadows, which load at the fourth edge, take
            register values that have seen a clk_axil edge. desc_ready and
            fs_rsp_ready rise after the fourth edge, and a descriptor is
            accepted at the fifth. fs_req_valid stays low until a descriptor
            needs a fill. The sequence counter is 0, the budget balance 128,
            the credits DESC_DEPTH per lane and every tag invalid. vid_valid
            stays low until the first new pixel is committed.
rst_vid_n   vid_valid stays low until the release has passed the synchronizer,
            three more clk_vid edges have passed and the read-ahead buffer has
            been refilled. The egress then delivers the first committed pixel
            that was not transferred before the reset. rst_vid_n must be held
            low for at least two clk_vid cycles.
rst_axil_n  awready, wready and arready rise just after the second or third
            clk_axil edge after rst_axil_n rises. BUDGET, RUN, FRAME_BASE and
            FRAME_SIZE hold their reset values from the second or third
            clk_axil edge after the assertion, and ERROR.SEQ is cleared.
            STATUS, UNDERRUN and MBIST keep showing the state of the core and
            the video side. rst_axil_n must be held low for at least four
            clk_axil cycles. An UNDERRUN clear written in the first cycle that
            the port accepts it is then carried out.
=========== =====================================================================


Lane ports
==========

The module ``ornel_lane`` has no parameters and reads ``ornel_pkg``. Every
functional port is registered inside the lane and again at the top. The test
ports and the clock are not registered. All ports are on clk_lane.

=================================== === =========== ===========================================
Port                                Dir Width       Description
=================================== === =========== ===========================================
clk_lane                            in  1           Lane clock from the spine multiplexer.
rst_lane_n                          in  1           Lane reset, rst_core_n through a reset
                                                    synchronizer on the lane's clock in the
                                                    spine.
desc_valid                          in  1           One descriptor.
desc_u, desc_v                      in  16          As the top port.
desc_dudx, desc_dvdx,               in  12          As the top port.
desc_dudy, desc_dvdy
desc_nx, desc_ny                    in  2           Grid size minus one, after the budget.
desc_seq                            in  12          Sequence number from the internal counter.
desc_sof, desc_eol                  in  1           Carried to the result.
desc_credit                         out 1           One pulse for each queue entry freed.
fill_req_valid                      out 1           One row-pair request.
fill_req_tile_x, fill_req_tile_y    out 8           Tile coordinates.
fill_req_pair                       out 2           Row pair k, rows 2k and 2k+1 of the tile.
fill_req_credit                     in  1           One pulse for each request that the top
                                                    has taken from its buffer.
fill_valid                          in  1           One 128-bit beat for this lane.
fill_data                           in  128         Beat data.
res_valid                           out 1           One result.
res_seq                             out 12          Sequence number of the result.
res_data                            out 32          {eol, sof, cr, cb, y}.
res_credit                          in  1           One pulse for each entry the top frees in
                                                    its result buffer.
cfg_width_tiles, cfg_height_tiles   in  8           Frame size in tiles, stable while the lane
                                                    holds work.
cfg_invalidate                      in  1           One-cycle pulse that clears every valid
                                                    bit.
mbist_en                            in  1           Lane in MBIST mode, the top sequencer's
                                                    mode bit.
mbist_start                         in  1           Pulse, starts March C- on the four banks.
mbist_done, mbist_fail              out 1           MBIST result of the lane.
test_mode, scan_en                  in  1           Not registered.
scan_in                             in  LANE_CHAINS Not registered.
scan_out                            out LANE_CHAINS Not registered, tied to 0 in the RTL.
=================================== === =========== ===========================================

Credits
-------

=============== ================ =================== =============================
Path            Sender's credits Receiver            Credit return
=============== ================ =================== =============================
descriptors     DESC_DEPTH (8)   lane queue          desc_credit one cycle after
                                                     the release of the pixel
fill requests   4                top buffer, 4 deep  fill_req_credit when the
                                                     arbiter takes the request
results         4                top buffer, 4 deep  res_credit when the result is
                                                     written to the reorder buffer
=============== ================ =================== =============================

A credit pulse is registered at the sender of the pulse and again at its
receiver, so a credit returns four cycles after the entry it frees was sent,
and four entries cover one transfer per cycle. A sender never sends without a
credit. Fill beats and cfg_invalidate are sent without credits, and the lane
takes a beat in every cycle.

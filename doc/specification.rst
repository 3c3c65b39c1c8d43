=======================
Ornel-PF specification
=======================

Ornel-PF is the prefilter of the digital video effects processor. For each
output pixel the address generator sends a descriptor that gives the pixel's
centre in the source picture and the Jacobian of the mapping. The block
averages a grid of 1x1 to 4x4 bilinear subsamples over the pixel's footprint
and returns the filtered 10-bit Y/Cb/Cr pixel in raster order on the video
clock. The key channel is filtered by a second instance of the same block.

The design is built in IHP SG13G2 for a 133 MHz core clock. The top level
(``ornel_pf``) holds four copies of one hardened lane partition
(``ornel_lane``) and two reorder SRAMs. Each lane holds four tile cache SRAMs,
so the block contains 18 two-port SRAMs of type
RM_IHPSG13_2P_256x32_c2_bm_bist.

Ports and registers are specified in the interface specification
(doc/interface.rst).


Data flow
=========

A descriptor is accepted at the descriptor port, sized and budgeted by the
scheduler, and dealt to a lane that has a credit. The lane queues it,
prefetches the source row pairs that its footprint touches, steps through its
subsamples at one per cycle, reads each bilinear quad from the tile cache, and
weights, accumulates and normalizes the results. The result returns to the
top, where the reorder buffer puts it back in sequence order and crosses it to
the video clock.

============== ======= ==========================================================
Unit           Level   Function
============== ======= ==========================================================
ingress        top     Port register, sequence check, frame start, reorder
                       window and descriptor credit pool.
scheduler      top     Grid size per axis from the Jacobian, sized stage and
                       skid entry, budget clamp.
dealer         top     Runs of consecutive pixels to one lane, on credits.
fill arbiter   top     Round robin over the lanes' row-pair requests, one
                       frame store read port, responses broadcast to the lanes.
reorder buffer top     Two SRAMs written on clk_core and read on clk_vid.
video egress   top     Reads committed pixels and drives the video port.
registers      top     AXI4-Lite slave on clk_axil.
MBIST          both    One March C- engine per lane and one at the top.
queue          lane    DESC_DEPTH descriptors, one credit returned per entry.
prefetcher     lane    Walks the queue, allocates tile slots, requests row
                       pairs that are missing.
stepper        lane    One subsample position per cycle, no idle cycle
                       between pixels.
tag stage      lane    Four tag lookups per cycle, stalls the stepper on a
                       miss or a pending row pair.
tile cache     lane    Four SRAM banks by row and column parity.
bilinear       lane    Quad rotation and interpolation per channel.
accumulator    lane    Tent-weighted sum of the subsamples.
normalizer     lane    Division by the weight sum and rounding to 10 bits, one
                       channel a stage through one shared product.
output FIFO    lane    OUTFIFO_DEPTH (4) results awaiting a result credit.
============== ======= ==========================================================

Only the queue, the prefetcher, the stepper and the tag stage stall. Every
stage after the tag stage carries a valid bit and never stalls. The descriptor,
fill request and result paths between the top and a lane run on credits, with
a buffer at each receiver deep enough for the registered round trip.


Formats
=======

Descriptor
----------

=========================================== ====== ==========================================
Field                                       Bits   Meaning
=========================================== ====== ==========================================
desc_u, desc_v                              16     Source position of the pixel centre,
                                                   unsigned 12.4.
desc_dudx, desc_dvdx, desc_dudy, desc_dvdy  12     Jacobian terms, signed 3.8, so every term
                                                   lies below 8 in magnitude.
desc_seq                                    12     Sequence number, compared with the
                                                   internal counter.
desc_sof                                    1      First pixel of a frame.
desc_eol                                    1      Last pixel of a line.
=========================================== ====== ==========================================

The frame is ``W = 8 * width_tiles`` pixels wide and ``H = 8 * height_tiles``
pixels high, from the frame shadow registers. Pixel (x, y) sits at the integer
position (x, y). A frame size of zero tiles on either axis is not supported.

Frame store
-----------

The source frame is stored as 8x8 tiles in raster order of tiles, 256 bytes a
tile. Every pixel is one 32-bit word ``{2'b00, cr[9:0], cb[9:0], y[9:0]}``.
The pixel (x, y) lies in tile ``(tx, ty) = (x >> 3, y >> 3)`` with tile index
``ty * width_tiles + tx``.

The fill unit is a row pair, rows 2k and 2k+1 of a tile with
``k = (y & 7) >> 1``. Its byte address is::

   FRAME_BASE + tile_index * 256 + k * 64

The response is four beats of 128 bits. Beat b (0 to 3) carries the 2x2 quad
at x = 2b, 2b+1 and y = 2k, 2k+1 of the tile:

============== ====================
Beat bits      Pixel in the tile
============== ====================
[31:0]         (2b, 2k)
[63:32]        (2b+1, 2k)
[95:64]        (2b, 2k+1)
[127:96]       (2b+1, 2k+1)
============== ====================

Tile cache
----------

Each lane holds 16 tile slots in four banks of 256 words. A pixel is stored in
bank ``2 * (y & 1) + (x & 1)`` at word address
``{slot[3:0], (y & 7) >> 1, (x & 7) >> 1}``. A fill beat b of row pair k
writes word ``{slot, k, b}`` in all four banks, bank j taking beat bits
``[32*j +: 32]``. A bilinear quad therefore reads one word from each bank in
one cycle, from up to four different slots where the quad spans 2x2 tiles.

Result and reorder word
-----------------------

A lane result and a reorder buffer word are ``{eol, sof, cr[9:0], cb[9:0],
y[9:0]}``. The reorder buffer entry of sequence number s is bank ``s[0]``,
address ``s[8:1]``.


Arithmetic
==========

Every step below is exact. The reference model and the RTL compute the same
bits. The operator ``>>>`` is an arithmetic shift (floor) and ``>>`` a logical
shift of a non-negative value.

Grid size
---------

For the x axis take ``a = |dudx|`` and ``b = |dvdx|`` as magnitudes in 1/256
units (0 to 2048)::

   len = max(a, b) + (min(a, b) >> 1)
   nx  = min(4, max(1, (len + 255) >> 8))

ny follows in the same way from dudy and dvdy.

Budget
------

The budget is a leaky bucket in 1/8 subsample units. The balance ``bal`` lies
in 0 to 128, is set to 128 by the core reset and changes only by the rule
below. The register value BUDGET acts as 8 when below 8 and as
128 when above 128. For every dealt pixel::

   avail = bal + BUDGET
   cost  = 8 * nx * ny
   while cost > avail and (nx, ny) != (1, 1):
       if nx >= ny: nx = nx - 1
       else:        ny = ny - 1
       cost = 8 * nx * ny
   bal = min(avail - cost, 128)

A 1x1 grid always fits, because BUDGET acts as at least 8.

Subsample positions
-------------------

Positions carry 9 fraction bits in signed 23-bit intermediates, and the
step vectors are signed 13-bit values. With
``Q(1) = 1024``, ``Q(2) = 512``, ``Q(3) = 341`` and ``Q(4) = 256``, the step
vectors are::

   sx_u = (dudx * Q(nx) + 256) >>> 9
   sx_v = (dvdx * Q(nx) + 256) >>> 9
   sy_u = (dudy * Q(ny) + 256) >>> 9
   sy_v = (dvdy * Q(ny) + 256) >>> 9

The first subsample is::

   u0 = (desc_u << 5) - (((nx - 1) * sx_u + (ny - 1) * sy_u) >>> 1)
   v0 = (desc_v << 5) - (((nx - 1) * sx_v + (ny - 1) * sy_v) >>> 1)

Subsample (i, j), with i = 0 to nx-1 running fastest and j = 0 to ny-1, is
clamped to the frame::

   pu = min(max(u0 + i * sx_u + j * sy_u, 0), (W - 1) << 9)
   pv = min(max(v0 + i * sx_v + j * sy_v, 0), (H - 1) << 9)

   x0 = pu >> 9    fx = pu[8:5]    x1 = min(x0 + 1, W - 1)
   y0 = pv >> 9    fy = pv[8:5]    y1 = min(y0 + 1, H - 1)

Because the far column and row are clamped too, no read leaves the frame and
no fill request names a tile outside it.

Bilinear interpolation
----------------------

For each channel, with the 10-bit samples p00 at (x0, y0), p10 at (x1, y0),
p01 at (x0, y1) and p11 at (x1, y1)::

   h0 = p00 * (16 - fx) + p10 * fx
   h1 = p01 * (16 - fx) + p11 * fx
   v  = h0 * (16 - fy) + h1 * fy
   b  = (v + 32) >> 6

b has 12 bits, 10 integer and 2 fraction bits.

Tent weights and normalizer
---------------------------

The weight of subsample (i, j) is ``wx(i) * wy(j)`` with
``w(i) = min(i + 1, n - i)`` on each axis, so it is 1, 2 or 4. The accumulator
sums ``b * weight`` over the pixel in 18 bits. The weight sum is
``S = Sx * Sy`` with S1 = 1, S2 = 2, S3 = 4 and S4 = 6 per axis. The result of
each channel is::

   out = min(1023, (acc * R[S] + 2**17) >> 18)

====== ======= ====== =======
S      R[S]    S      R[S]
====== ======= ====== =======
1      65536   12     5461
2      32768   16     4096
4      16384   24     2731
6      10923   36     1820
8      8192
====== ======= ====== =======

R[S] is ``round(2**18 / (4 * S))``. The weight sums 1, 2, 4, 6, 8, 12, 16, 24
and 36 are the only ones that a grid can give.


Scheduling
==========

Ingress and sequence numbers
----------------------------

The ingress keeps a 12-bit sequence counter that is 0 after the core reset and
counts accepted descriptors. When desc_seq differs from the counter, the
ERROR.SEQ bit is set and the counter value is used. The counter value is the
pixel's sequence number everywhere behind the ingress, so pixels leave the
video port in the order in which they were accepted, whatever desc_seq held.

Dealer and credits
------------------

The dealer hands runs of consecutive pixels to one lane. It holds one credit
counter per lane, set to DESC_DEPTH by the core reset, decremented for each
pixel dealt to the lane and incremented for each desc_credit pulse. The block
is built with DESC_DEPTH 8 (ornel_pkg), the depth that the requirement plans.
In every cycle in which a pixel is in the sized stage, the dealer decides on
it as follows:

* While the current run has fewer than RUN pixels and its lane has a credit,
  the pixel is dealt to that lane.
* When the run has RUN pixels, the pixel is dealt to the next lane in
  round-robin order after the current one that has a credit, and a new run
  starts there. When no other lane has a credit, the current lane starts the
  new run.
* When the run has fewer than RUN pixels and its lane has no credit, the
  pixel is dealt to the next lane in round-robin order that holds at least
  DESC_DEPTH - 2 credits, and a new run starts there. When no lane holds that
  many, the pixel waits in the sized stage until its own lane has a credit
  or another lane reaches DESC_DEPTH - 2.

The RUN register acts as 1 when 0. The lane, the run count, the credits and
the budget balance change only at an edge at which a pixel is dealt, so a
waiting pixel is charged against the budget once, at its deal. The third
rule keeps the runs of a raster frame whole while the lanes wait for fills
(review case R20), and it needs the registered stall below.

The ingress also holds a pool of LANES * DESC_DEPTH credits, and a pixel
leaves the port register only while the pool is not empty, so a pixel that
reaches the dealer always finds a lane with a credit. At the edge R that
launches a pixel's last subsample the tag stage registers the pixel's release,
which frees its queue entry. The credit then passes the queue's credit
register, the lane's output register, the top's input register and the
dealer's counter, so it can be spent in a deal at edge R + 5, and the pool
is refilled in time for a pixel to leave the port register at the same
edge. A desc_credit pulse and a deal to the same lane at one edge both
apply, and the lane's count is unchanged.

Sized stage and skid entry
--------------------------

Between the port register and the dealer the scheduler holds two entries: the
sized stage, whose pixel the dealer decides on, and a one-entry skid register.
The sized stage loads when it is empty or its pixel is dealt, from the skid
entry when that is full and otherwise from the port register. A pixel that
leaves the port register while the sized stage holds a waiting pixel goes
into the skid entry, and the skid entry empties at the next deal.

The port register sends a pixel only while the skid entry is empty. The skid
entry's full flag is a register, so desc_ready depends on registers and on
desc_sof alone, and the dealer's wait, which is formed from the credit
counters, the run count and the RUN register, never reaches the descriptor
port. While the dealer holds a pixel back, the block therefore takes at most
two more descriptors, one into the skid entry and one into the port register,
and desc_ready stays low from then until the cycle after the held pixel is
dealt.
When the sized stage is empty, a pixel goes straight into it, so the skid
entry adds nothing to the hit latency.

Lane queue and stepper
----------------------

A dealt pixel passes the top's output register and the lane's input
register. Its step vectors are formed from the input register and written
into the queue with the descriptor. The stepper reads the entry for its
set-up while the entry stays in the queue, because the prefetcher and the
slot rule still refer to it. The entry is freed by the release of the pixel
(above), and desc_credit pulses one cycle after the release. When the queue
holds a further pixel, its first subsample follows the previous pixel's last
subsample with no idle cycle, so 1x1 pixels on resident rows can be launched
one per cycle.

A subsample is launched when the tag stage passes it into the SRAM address
register. The tag stage launches a pixel's first subsample only when the
number of free output FIFO entries (OUTFIFO_DEPTH = 4) exceeds the number of
pixels in flight. Later subsamples of the pixel are not held by this rule. A
pixel is counted in flight from the edge that launches its first subsample to
the edge after its result enters the output FIFO, which is ten cycles for a
single subsample. The FIFO entry is taken one cycle before the pixel leaves
the count, so in that cycle the pixel is counted twice, which can only delay a
start.

The rule limits pixels of few subsamples. A lane fed with nothing but 1x1 or
2x1 pixels starts four pixels in every 12 cycles (0.333 a cycle, 44.4
Mpixel/s per lane at 133.3 MHz), with nothing but 3x1 pixels four in every
13 cycles (0.308 a cycle) instead of the stepper's 0.333, and with nothing
but 2x2 or 4x1 pixels 0.25 a cycle, as fast as the stepper. Grids of five or
more subsamples are not slowed. This is a known limit for sustained traffic
of one to three subsamples a pixel. The budgeted workload at 7.0 subsamples
is not affected.

At the top the limit does not show while the traffic is spread over the
lanes. Four lanes start 1.333 pixels a cycle of 1x1 or 2x1 grids and 1.231
of 3x1 grids, and the descriptor port takes one descriptor a cycle, so the
block takes such pixels at one a cycle (133.3 Mpixel/s). The testbench's
start_rates run measures the rates of one lane and of the four lanes at the
ports (Measurements).

The stepper also stops, in the same cycle, when the tag stage finds a missing
tile or a pending row pair, or when the output FIFO rule holds a first
subsample. It then repeats the stalled subsample.

Tile slots
----------

Each of the 16 slots holds a tile tag, a valid and a pending bit per row pair,
the lane-local index of the last queued pixel that uses it, and a released
bit. The index counts pixels into the queue and wraps, and its width keeps
every pixel in the queue and the stepper distinct.

The prefetcher walks the queue in order. For every tile that a pixel's
footprint touches (at most 3x3 tiles, because every Jacobian term is below 8)
it finds or allocates a slot, sets the slot's last-user index to the pixel and
clears its released bit. It requests every row pair of the footprint whose
valid and pending bits are both clear and sets the pending bit.

The footprint is the box of the pixel's subsample positions after the clamps,
widened by the bilinear neighbour (x1, y1) on its far sides, and nothing more.
The box is found from the centre and the magnitudes of the step vectors, which
gives exactly the box of the positions that the stepper visits. So a lane
requests only row pairs inside the footprints of its queued pixels, which for
a rotated grid include row pairs that no subsample reads, and never requests a
row pair twice while it is valid or pending.

When the stepper finishes a pixel, every slot whose last-user index equals the
pixel's index gets its released bit set. The test is an equality, so the index
may wrap. When the prefetcher reaches a pixel that the stepper has already
finished, or finishes in that cycle, it makes no claim and the released bits
stay set.

A slot may be replaced only when it is released and has no pending row pair.
The prefetcher waits when no slot can be replaced. When the tag stage misses
because the prefetcher has not reached the pixel, it allocates a slot and
requests the row pair through the same path (a demand miss). A pixel needs at
most nine slots, so the pixel in the stepper can always obtain its tiles and
the cache cannot deadlock.

The four beats of a row pair are written through port A of the four banks in
the order of the response. The row pair's valid bit is set in the cycle after
its fourth beat is written, so no quad read can see an old word. A quad read
and a fill write never meet on one word, because a pending row pair is never
read.

The cfg_invalidate pulse clears every valid bit at the edge after it reaches
the lane's input register. A descriptor that the top accepts with or after
the pulse reaches the queue only later. Tags, last-user indexes,
released bits and pending bits stay as they are, so the claims of queued
pixels survive. A fill that is in flight at the pulse still writes its
beats, so that later responses stay in order, but it is marked stale. Its
pending bit clears when its fourth beat is written and its valid bit stays
clear, so the next lookup of that row pair misses and requests it again.

Fill arbiter
------------

Each lane sends row-pair requests (tile x, tile y, pair) on credits into a
four-entry buffer at the top. A lane also keeps each of its requests in an
eight-entry routing FIFO until the request's fourth beat arrives, so it has
at most eight row pairs outstanding.

The arbiter takes the head of a lane's buffer in round-robin order over the
lanes and issues it as a read. The read enters an eight-entry order queue
with its row pair and a mask of the lanes that take its beats, and passes
two register stages, which form the tile index and the byte address, into a
two-entry queue that drives the frame store request port. The arbiter issues
a read only while fewer than two reads are between the buffers and the port,
and while fewer than eight issued reads are not yet answered in full. With
fs_req_ready high it therefore sends two requests in every four cycles,
which is twice the rate at which the port returns beats, and at most eight
reads of the block are outstanding.

In raster frames neighbouring lanes ask for the same row pairs, because the
quads at a tile's edge reach into the next tile. A lane whose buffer head
names the row pair of an entry in the order queue joins that read instead
of issuing another: its bit is set in the entry's mask and its request
credit returns, but no read is issued and the outstanding count is
unchanged. A lane can join an entry only while

* no beat of the entry has left (a lane that joins the head entry in the
  cycle of its first beat takes that beat too), and
* the entry is younger than every entry whose mask holds the lane, so that
  the lane still receives its fills in its own request order (review case
  R24).

A lane that joins in a cycle takes no part in that cycle's round robin. A
join counts as a take of the lane's request and never as a read (review
case R25). Responses return in request order. Each beat is registered and
broadcast on the 128-bit fill bus with a valid for every lane in the mask of
the head entry. Each lane routes beats to slots and row pairs in its own
request order.

Reorder buffer and video egress
-------------------------------

The top's result collector takes at most one result per reorder bank per
cycle from the heads of the lanes' receiver buffers. Each bank has its own
round-robin arbiter, which starts after the lane that it chose last. A
result that loses stays at the head of its buffer and competes again in the
next cycle.

Each entry has a written flag that holds the lap (seq[9]) of its last write,
so a commit needs no clear. The commit pointer advances in sequence order
over written entries, up to two a cycle.

The commit pointer is published to clk_vid as a Gray-coded pointer that moves
at most one entry per clk_core cycle. A jump of two entries would change two
bits of the Gray code at once, and the video side could then sample a pointer
beyond the committed pixels. The read pointer returns to clk_core in Gray code
in the same way.

The reorder window is applied as a pixel leaves the ingress port register.
A pixel leaves only while fewer than 512 pixels ahead of it (accepted before
it) are unread by the video side, as seen through the synchronized read
pointer, and 512 is the size of the buffer. With the video port stalled, 512
pixels pass, the next one waits in the port register, and desc_ready stays
low, so 513 descriptors are accepted.

The egress reads committed entries ahead of the video port into a
four-entry buffer and delivers one pixel per clk_vid cycle while vid_ready is
high. The read pointer advances only when a pixel is transferred, and after a
video reset the reads start again from it, so a video reset loses no
committed pixel. The egress counts underruns (clk_vid cycles with vid_ready
high and vid_valid low) from the first transferred pixel with sof until the
next reset of the read side or the video side. The count saturates at
0xFFFF, and a video reset, a core reset or a clear from the register block
clears it.

Underrun clear
--------------

A clear written to UNDERRUN raises a request level (clear_req_q) in clk_axil
at the edge that completes the write response. The egress passes it through
a two-stage synchronizer (u_clear_sync) and acts on the cycle in which the
synchronized request is high and its acknowledge register (clear_ack_q) is
still low. In that cycle the count and its Gray copy load 0, and an underrun in
the same cycle is not counted. Every other bit of the count, and so the egress's
view of an underrun, is taken as it was in release 1.3, which keeps the change
to gates at the count registers' inputs. clear_ack_q follows the synchronized request, and the
register block takes it back through a synchronizer of its own
(u_clear_ack_sync). The request falls once the acknowledge is seen, and a new
request starts only when both levels are low. A clear written while the
handshake is busy sets clear_pend_q and is raised once the handshake is idle.

============== ================================= ========================
Step           Edge                              Domain
============== ================================= ========================
request high   write response transfer           clk_axil
first stage    next clk_vid edge                 clk_vid
request seen   second clk_vid edge               clk_vid
count 0        third clk_vid edge                clk_vid
count in sync  second clk_axil edge after it     clk_axil
read shows 0   read address transfer after that  clk_axil
============== ================================= ========================

At 15 ns and 13.468 ns, allowing one more cycle in each synchronizer for a
sample taken as the level changes and the 7.5 ns that the constraints allow on
each crossing, this is at most 4 x 13.468 + 4 x 15 + 2 x 7.5 = 128.9 ns. A read
address transfer at the ninth clk_axil edge after the write response or later
therefore sees the cleared count. Without wire delay, as in the RTL, the bound
is the eighth edge. The bench run ``underrun_clear`` measures it.

The crossing from clk_axil to clk_vid carries only the request level, and the
one from clk_vid to clk_axil carries the acknowledge beside the Gray count. Both
are constrained as the other crossings, with a maximum delay of 7.5 ns and no
hold check, in the func and mbist modes. In capture and shift both registers and
their synchronizers run on the test clocks, and the paths are timed as any
other.

A reset of one domain alone changes a clear in flight as follows.

========== ===================================================================
Reset      Clear in flight
========== ===================================================================
rst_axil_n Clears clear_req_q and clear_pend_q at the clk_axil edge at which
           the registers' clear acts, the second or third after the assertion.
           A request that a clk_vid edge has sampled before that edge is
           carried out. One that no clk_vid edge has sampled is dropped, and
           one sampled only within the synchronizer's resolution window of
           that edge may go either way. A clear waiting behind another is
           dropped. No clear is raised by the reset, because the egress acts
           only on a rising request. The acknowledge of a clear that was
           carried out can still rise for up to 3 clk_vid and 3 clk_axil
           periods (85 ns) after that edge, and a new request raised in that
           time could be taken as acknowledged and dropped. The reset's
           minimum of four clk_axil cycles low, the two-edge release and the
           write itself put the first new request at least six clk_axil cycles
           (90 ns) after that edge.
rst_vid_n  Clears the count, u_clear_sync and clear_ack_q. The count stays 0
           until the first transferred pixel with sof, so the clear has had its
           effect. A request still high after the release is acted on again
           within three clk_vid edges, on a count that is 0 and not yet
           counting, and the handshake then completes. No clear is lost. A
           clear waiting behind another is raised once the handshake has
           completed after the release and then clears the count, including
           underruns counted since the release.
rst_core_n The same as rst_vid_n through the read side's reset copy in clk_vid.
           clk_axil stops during the reset, so the register block holds its
           request and its waiting clear and goes on after the release.
========== ===================================================================

Frame start
-----------

A descriptor with desc_sof high waits at the port. desc_ready is formed
from desc_sof without a register, and it is low for such a descriptor until
the block is drained, that is, until every accepted pixel has been committed
in the reorder buffer and no fill request is waiting, in flight or on its
way from a lane. At the first edge at which desc_valid and desc_sof are high
and the block is drained, the frame shadows load FRAME_BASE and FRAME_SIZE
from the register block, and frame_start is high for the cycle after that
edge. desc_ready is high in that cycle, so the descriptor is taken at the
next edge, one cycle after a descriptor without sof would have been taken
on a drained block. frame_start passes a register and reaches every lane as
the cfg_invalidate pulse, which clears the valid bits before the
descriptor reaches a queue.

After a core reset the block counts as drained. The frame shadows load the
register values at the first edge out of reset, and the tags are clear, so
the first descriptor is taken at the second edge with or without sof. A
desc_sof descriptor that waits as the reset ends also starts its frame at
the first edge. The budget balance, the sequence counter and the dealer's
run are not changed by a frame start.


Latency
=======

The hit latency of a pixel is the number of clk_core cycles up to the edge
that writes its result into the reorder buffer, counting the cycle that ends
with the edge accepting its descriptor as cycle 1, on an idle block with the
pixel's row pairs resident. The write edge therefore follows the accepting
edge by the latency less one. The requirement is at most 21 cycles for one
subsample plus one cycle for each further subsample. The design takes 20
cycles for one subsample, which leaves 1 spare cycle.

===== ===================================================== ==========
Cycle Stage                                                 Level
===== ===================================================== ==========
1     descriptor into the ingress register                  top
2     grid size                                             top
3     budget, deal, top output register to the lane         top
4     lane input register                                   lane
5     step vectors, queue write                             lane
6-7   stepper set-up (start point) and quad register        lane
8     tag stage, SRAM address register in the cache channel lane
9     SRAM samples the address                              lane
10    read data into the capture register at the pins       lane
11    quad rotation, horizontal differences and             lane
      interpolation
12    vertical interpolation, rounding to 10.2              lane
13    weight and accumulate                                 lane
14    normalizer, channel 0                                 lane
15    normalizer, channel 1                                 lane
16    normalizer, channel 2                                 lane
17    result into the output FIFO                           lane
18    lane output register                                  lane
19    top receiver register                                 top
20    reorder write                                         top
===== ===================================================== ==========

Each normalizer stage forms one channel's result, rounded and clamped, with
the shared product when the weight sum is not a power of two and with a
shift when it is (Area recovery).

The SRAM's clock to output is 5.4 ns at the slow corner, so the read data is
registered at the macro pins in its own cycle.

The egress adds a fixed delay behind the reorder write. With the write at
clk_core edge W and an idle egress, the events below follow. The clk_vid edges
are counted from the first one after W + 3.

=============== ===================================================
Edge            Event
=============== ===================================================
W               result and written flag stored
W + 1           commit pointer advances
W + 2           published pointer steps by one
W + 3           Gray pointer register
clk_vid 1       first synchronizer flop
clk_vid 2       second synchronizer flop
clk_vid 3       binary commit pointer on clk_vid, read requested in
                the following cycle
clk_vid 4       SRAM port B samples the address
clk_vid 5       capture register
clk_vid 6       vid_valid rises with the pixel
clk_vid 7       first edge at which the pixel can be transferred
=============== ===================================================


Throughput
==========

Each lane makes one bilinear fetch per cycle, so the four lanes make 4 fetches
per cycle. At 133 MHz and a mean of 7.0 subsamples a pixel, the lanes' capacity
is 4 * 133 / 7 = 76.0 Mpixel/s. The required output rate of 74.25 Mpixel/s
therefore needs the lanes busy 97.7% of the cycles. With the 7.5 ns clock of
the constraints (133.3 MHz) the figure is 97.4%.

The throughput target is the lanes' capacity, reached while the footprints
hit in the tile caches. The frame store port delivers at most one 128-bit beat
(four pixels) per cycle, and it limits a full raster frame instead:

============================== ==================== ========================
Case                           Beats per pixel      Port limit, Mpixel/s
============================== ==================== ========================
1:1, RUN 8, row-pair fills     1.5                  88.9
1:1, RUN 8, joined reads       0.75                 177.8
2.6:1, perfect reuse           1.69 (lower bound)   78.9 (upper bound)
============================== ==================== ========================

At 1:1 a run of 8 pixels needs one row pair, or two where the quad rows cross
a pair, in its own tile and in the next, which gives 2,880 beats for a line of
1,920 pixels. No row pair is reused between lines, because a lane holds 16
tiles and a line spans 240. At 2.6:1 each output pixel covers 6.76 new source
pixels even with perfect reuse. The raster runs of the testbench report the
measured fill beats per pixel and the port-limited rate at both ratios. The
figures assume runs of RUN pixels. Runs cut short spread a tile over several
lanes, which then fetch the same row pairs (review case R20). With the dealer
above at DESC_DEPTH 8, the testbench on commit 8dec4c1 measures 1.500 beats
per pixel at 1:1 (a port limit of 88.9 Mpixel/s) and 3.699 at 2.6:1
(36.0 Mpixel/s) in the raster run, and 76.19 Mpixel/s at a mean of 7.001
subsamples in the workload run.

A 1:1 raster frame does not reach the port limit at DESC_DEPTH 8. A lane's
queue holds one run, so the lane fetches the row pairs of its next run only
as the current run drains, and the rate depends on the frame store's read
latency. Lines whose quads cross a row pair need two beats a pixel and are
held to 66.7 Mpixel/s by the port, and at a latency of 16 cycles the other
lines do not make up the difference. The fill arbiter therefore joins a
lane's request to a read of the same row pair that another lane has issued
(Fill arbiter), which halves the beats. The cycle model below gives the rate
against the latency, with and without joined reads.

Cycle model
-----------

The cycle model (model/cycle/) steps the port register, the sized stage and
skid entry, the dealer and the budget, the credits, the four lanes with their
prefetchers and tag lookups, the fill path to the frame store and the result
collector cycle by cycle, with the offsets of the RTL. The descriptor port is
always offered a descriptor. The model runs two loads. The cached load is
20,000 pixels whose requested grids are 3 or 4 on each axis, clamped by the
budget to a mean of 7.0 subsamples, and every subsample hits in the tile
cache. The raster load is eight lines of 1,920 pixels at 1:1 with one
subsample each. Its row pairs come from a frame store that returns one beat
a cycle in request order, with a read latency L counted as the interface
specification counts it (frame store read port). Occupancy and rate are
measured between the 2,000th reorder write and the 2,000th before the last.
model/cycle/README.rst lists the offsets and compares the raster rates with
the testbench's, which they match within 0.6 Mpixel/s at DESC_DEPTH 4, 8 and
16 and L from 8 to 32.

``make cycle-model`` gives, with the dealer of the RTL, the rates in
Mpixel/s and the fill beats per pixel of the raster load:

============ ============= ============== ================= =================
DESC_DEPTH   Cached, RUN 8 Cached, RUN 31 Raster, RUN 8,    Raster, RUN 8,
                                          L = 8             L = 16
============ ============= ============== ================= =================
4            76.19         76.19          48.50 (2.250)     41.03 (2.250)
6            76.08         76.19          63.86 (1.800)     57.88 (1.800)
8            76.19         76.19          77.94 (1.500)     74.61 (1.502)
16           76.19         76.19          89.05 (1.497)     89.02 (1.497)
============ ============= ============== ================= =================

In the cached load all four lanes launch a subsample in every cycle at every
depth and run length, except at depth 6 and RUN 8 (99.85%). The dealer's
waits and the credit loop therefore cost nothing, and the rate is the lanes'
full capacity at 133.3 MHz (mean grid 7.001). The smallest depth still has
slack, because a freed entry is refilled and ready ten cycles after its
pixel's last subsample, while the three entries behind it hold at least 18
cycles of work. With a dealer that ends a run only after RUN pixels, as
review case R2 found it, depth 4 and RUN 8 leave each lane 36.84% busy and
give 28.07 Mpixel/s.

The raster load at DESC_DEPTH 8 runs at 77.94 Mpixel/s with the testbench's
latency of 8 cycles. The dealer of release 1.0, which ends a run whenever its
lane has no credit, fetches 2.916 beats per pixel there and gives
45.81 Mpixel/s (review case R20). The rate falls as the latency grows:

============ ====== ====== ====== ====== ====== ====== ======
L, cycles    8      12     16     20     24     28     32
============ ====== ====== ====== ====== ====== ====== ======
Mpixel/s     77.94  76.70  74.61  73.11  69.09  64.29  59.26
============ ====== ====== ====== ====== ====== ====== ======

Without joined reads the raster load at 16 cycles runs 0.36 Mpixel/s above
the video rate of 74.25 Mpixel/s in the model, and the testbench's 16-line
band measures 73.98 on commit 0c4edb2. With joined reads (``make
cycle-model-join``) half of the requests join a read, the fills need 0.75
beats a pixel, and the rate no longer depends on the port:

================= ====== ====== ====== ====== ======
L, cycles         8      12     16     20     24
================= ====== ====== ====== ====== ======
without joins     77.94  76.70  74.61  73.11  69.09
with joins        88.95  86.04  80.83  83.35  78.44
================= ====== ====== ====== ====== ======

The testbench measures 88.94 Mpixel/s at 8 cycles and 77.37 at 16
(raster run, release run 44 on commit cd20bc3). The longest read latency at which the
interface specification promises the video rate for 1:1 raster frames is
16 cycles.

The model checks that no queue, output FIFO, result buffer or fill request
buffer overflows, that every credit, slot claim and pending row pair
returns, that every pixel is dealt and committed exactly once with the grid
that the budget gives in pixel order, and that the first cached pixel is
written at cycle 18 plus its subsample count. All checks passed for seeds 1
and 7. With joined reads it also checks that every lane receives each of
its row pairs exactly once and in its own request order, and that a join
never counts as a read. ``make cycle-model-faults`` plants seven faults,
among them the port register sending into a full skid entry, a budget
charged in every cycle of a wait, a join behind an older read of the same
lane (review case R24) and a join counted as a read (R25), and each stops
the model with its error. The model leaves out tag stalls of the cached load,
frame starts, the video port and the 2.6:1 raster.

Clocks, resets and modes
========================

=================== ================================ ========== ==================
Clock               Source                           Period     Used by
=================== ================================ ========== ==================
clk_core            input port                       7.5 ns     scheduler, fill
                                                                arbiter, reorder
                                                                write, lanes
clk_axil            divide-by-2 of clk_core,         15.0 ns    AXI4-Lite slave
                    forwarded on the clk_axil port              and registers
clk_vid             input port, asynchronous         13.468 ns  reorder read,
                                                                video egress
clk_test            input port                       10.0 ns    capture, phase
                                                                generator
clk_shift_top       clk_test gated by a five-state   50 ns      shift
                    ring counter, edges at 0, 10,
                    20, 30 and 40 ns in that order
clk_shift_lane0-3   as clk_shift_top                 50 ns      shift
clk_lane            clock multiplexer per lane in    as source  every lane flop
                    the spine: clk_core, clk_test
                    or the lane's phase
=================== ================================ ========== ==================

clk_axil is made by a toggle register on clk_core (u_clk_div) and a buffer
(u_clk_axil_buf). BUDGET and RUN cross from clk_axil to clk_core as
synchronous paths. FRAME_BASE and FRAME_SIZE reach clk_core only through the
frame-start shadow registers.

In the other direction, STATUS, ERROR.SEQ and MBIST pass a clk_core status
register that loads only at the clk_core edges at which clk_axil falls. A
value launched at an edge at which clk_axil rises would otherwise race the
AXI registers that capture at that same edge. ERROR.SEQ itself is held in
the ingress. A write of 1 to ERROR raises a clear request for one clk_axil
period, and only its first clk_core cycle clears the bit, so a mismatch in
the second cycle is kept. A mismatch at the edge at which the clear acts
also wins.

rst_core_n is asserted asynchronously and released through a two-stage reset
synchronizer in each domain that it clears. rst_vid_n and rst_axil_n pass a
two-flop synchronizer in both directions, so their clears act only at clock
edges, because the egress keeps its read pointer through a video reset and
the core reads the AXI registers. An untimed assertion would race those
registers. rst_axil_n is synchronized on clk_core, which runs while clk_axil
is stopped, and changes the registers' clear only at the clk_core edges at
which clk_axil falls. While clk_axil is stopped the clear can only assert,
so the first clk_axil edge after an AXI reset during a core reset clears the
registers. In test mode every synchronizer passes
rst_core_n directly.

================= =====================================================================
Reset alone       Effect
================= =====================================================================
rst_core_n        Clears the scheduler, fill arbiter, reorder write side and every lane,
                  including their queues, tags and budget balance. Stops clk_axil low
                  through a request synchronized to clk_core that acts only while
                  clk_axil is low, so every high pulse is complete. The AXI logic keeps
                  its state. After the release clk_axil rises again at the third
                  clk_core edge, and the top's core logic leaves reset at that same
                  edge, so the frame shadows, which load at the next edge, take
                  register values that have seen a clk_axil edge. Each lane has its
                  own two-stage synchronizer on its clock and leaves reset one edge
                  earlier. A synchronized copy in clk_vid resets the reorder read side
                  and the underrun count, so both pointers restart at 0 together. The
                  frame store partner must be reset with rst_core_n, so no response
                  from before the reset arrives after it.
rst_vid_n         Clears vid_valid, the egress read-ahead buffer and the underrun count,
                  and stops reading, just after the second or third clk_vid edge after
                  the assertion. A pixel with vid_valid and vid_ready high at an earlier
                  edge is transferred. The read pointer and the committed pixels are
                  kept. After the release the egress reads again from the first pixel
                  not yet transferred.
rst_axil_n        Returns BUDGET, RUN, FRAME_BASE and FRAME_SIZE to their reset values at
                  the second or third clk_axil edge after the assertion. The clear is
                  synchronous and its level changes only at clk_core edges at which
                  clk_axil falls, so each value that clk_core sees goes from its old
                  value to its reset value at one clk_axil edge. The AXI4-Lite port
                  closes at the assertion, and a write whose handshakes the registers
                  take before the clear lands whole.
                  ERROR.SEQ, which is held in the ingress, is cleared once by the
                  clear request that the reset raises. STATUS, UNDERRUN and MBIST
                  keep showing the state of the core and the video side. Traffic goes
                  on, and pixels budgeted after the clear use the default BUDGET and
                  RUN. New FRAME_BASE and FRAME_SIZE values take effect at the next
                  frame start, as after a write.
================= =====================================================================

No port accepts a transfer while the logic behind it is in reset. The ready
and valid outputs of a port are low from the assertion of its domain's reset
until the release has passed the synchronizer. vid_valid is the exception at
a video reset. It falls with the egress's clear, so the egress and the sink
agree on every pixel transferred.

======= ========= ======= ======== ================================================
Mode    test_mode scan_en mbist_en Clocks
======= ========= ======= ======== ================================================
func    0         0       0        clk_core, clk_axil, clk_vid
mbist   0         0       1        clk_core, clk_axil, clk_vid, reorder port B on
                                   clk_core
capture 1         0       0        clk_test at every register
shift   1         1       0        clk_shift_top and clk_shift_lane0 to 3
======= ========= ======= ======== ================================================


Test
====

Scan
----

Every flop is a scan flop except the five flops of the phase generator's ring
counter. Every functional clock gate (sg13g2_slgcp_1) is enabled by scan_en.
A lane contains 67 of them at DESC_DEPTH 8: 15 in its input registers,
datapath and output FIFO, one for each queue entry, four in the stepper, two
for each tag slot and one for each fill routing entry.
The five phase gates are the exception: their test enable is tied low, so the
ring counter alone opens them. The ring counter runs on clk_test, is loaded
with the top phase at each clk_test edge with scan_en low and steps only
while scan_en is high, so a shift sequence that follows a capture pulse
starts with the top phase.

The top has 4 * LANE_CHAINS (32) chains. Each is one lane chain followed by a
segment of top flops, so each crosses from a lane phase into the top phase.
The top phase fires first in each 50 ns step, and a top flop therefore
captures the lane's last bit 10 to 40 ns before the lane shifts again. These
links, and every other path between phases, are hold checks at the fast
corner with about 10 ns of margin. A chain holds at most 600 flops, and the
shortest is at least 95% of the longest. Both segments are ordered by
placement after global placement. scan_en, test_mode, the chain links and
clk_lane cross the lane boundary unregistered.

Every flop's shift clock must stay at least 7 ns from the other phases'
edges. The phases are 10 ns apart, which leaves 3 ns for the spread of the
five phase trees. The top phase's tree spans the whole spine and is the
deepest, so a delay cell ahead of lane 0's phase input moves lane 0, whose
edge follows the top's, about 0.7 ns later (Clock tree).

Each SRAM wrapper registers the read data at the macro pins. In test mode the
capture register takes the XOR of the SRAM's inputs folded to 32 bits, so the
logic on both sides of the SRAM is controllable and observable (see "Design
for Testability and Power Optimization in SOC", section on memory bypass).

MBIST
-----

MBIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) through the BIST port of every SRAM, first on port A and then on port
B, at clk_core speed. The ten operations on 256 words for each of two ports
take 5,120 cycles, and a whole run from mbist_start to mbist_done takes
between 5,120 and 5,152 clk_core cycles with the synchronizers and the
idle cycles around each BIST_EN change. Each lane has one engine for its four banks, and the top
has one for the two reorder SRAMs. The top's MBIST sequencer also starts the
lanes and collects their results.

The read data is compared beside each SRAM, in its wrapper. Each wrapper port
has a sticky fail flop, which has no reset and is cleared by bist_clear at
the start of a run. The lane's mbist_fail is registered as the engine's done
flag ANDed with the OR of the bank fail flags, so it reads 0 until the lane
has finished a run. An engine raises a port's BIST_EN one cycle before the
first operation on that port and lowers it one cycle after the last, and
both BIST_EN are low for one cycle between port A and port B. MEN is low in
each of these cycles, so a BIST_EN changes only with the port idle in the
cycle before and after the change.

The Liberty model times DOUT only from the functional clock pin, so each
port's functional and BIST clock pins and its capture register share one
clock in every mode. The sequencer enters mbist mode only after a
synchronized acknowledge that the video egress is idle. Its mode bit then
switches the reorder buffer's port B clock multiplexer (u_rob_b_clock_mux),
so port B and its capture register run on clk_core, drives the lanes'
mbist_en, and reads as STATUS bit 1. When a run ends the top pulses
cfg_invalidate, so no test pattern is used as pixel data.


Floorplan
=========

Lane
----

The lane is one hardened layout, placed twice in R0 west of the spine and
twice mirrored (MY) east of it. Every port is on the long edge that faces the
spine. The SRAMs are turned so that their 702.83 um pin edge is vertical, and
form two strips of two. The outer strip lies against the outer edge with its
pins facing the spine (R90), and the inner strip, mirrored (MXR90), faces it
across a cache channel of about 40 um. Mirrored, each pin of an inner bank lies
at the same height as its twin on the outer bank, so the nets that the two
banks share cross the channel rather than run along it. The channel holds the SRAM address registers, the fill input
register that writes the banks, the read capture registers and the MBIST
comparators. The main logic fills the region
between the inner strip and the spine edge.

Over the inner strip only Metal5 is free, so the 128-bit fill path, the quad
read path and the bank addresses (about 300 nets) cross it on Metal5, and the
Metal5 straps over that strip are narrow and sparse. The lane routes on
Metal1 to Metal5. Its grid is Metal5 (horizontal) and TopMetal1 (vertical),
with its supply pins on TopMetal1. One TopMetal1 pair runs down the cache
channel, and each rail joins a TopMetal1 strap through a via stack two cuts
wide, so that the Metal2 and Metal4 tracks under the straps stay open for the
nets along the channel.

Top
---

The top is a rectangle of 1,998.08 x 3,390 um. Lanes 0 and 1 are stacked
on the west, lanes 2 and 3 on the east, with a channel of at most 40 um
between stacked lanes and a spine of about 360 um between the stacks. The
spine holds the top's logic and carries the lane buses. A band along the
south edge holds the two reorder SRAMs under the west and east stacks, turned
with their pin edges horizontal and facing a register strip, so that no SRAM
blocks the spine's cross-section. The spine's south end holds the ingress,
fill arbiter, result collector and egress. Its north end holds the registers,
the clock divider, the phase generator and the MBIST sequencer.

South edge pins, west to east: frame store, clk_core and rst_core_n,
descriptor, clk_vid and rst_vid_n, video. The north edge holds AXI4-Lite with
clk_axil and rst_axil_n, then the test pins. The top routes on Metal1 to
TopMetal1.

Power
-----

The top's grid is a ring that joins the six taps per rail (two on each of the
north, east and west edges, at their third points), TopMetal2 straps across
the whole die, and TopMetal1 straps in the spine, the south band and the edge
margins. No current between levels relies on the lanes' own TopMetal1. The
TopMetal2 straps join the lanes' TopMetal1 pins.

=========================  ==========  ==========  ==============
Grid element               Layer       Width (um)  Pitch (um)
=========================  ==========  ==========  ==============
ring, each rail            TopMetal1,  15          5 apart
                           TopMetal2
straps across the die      TopMetal2   12          40
straps in the spine        TopMetal1   8           60
=========================  ==========  ==========  ==============

Each rail crossing under a TopMetal1 strap takes a via stack of at most four
cuts across, so that the stacks leave most of the vertical tracks under the
straps free for signals.

The ring fills the 40 um between the die edge and the lanes, because the
lanes' lower halves draw their current along its east and west sides from
taps 1,100 um above the south band. Its rails stand 5 um apart, the kit's
TopMetal2 space beside a line wider than 5 um over a run longer than 50 um
(TM2.bR). The kit's deck does not report two wide lines closer than that, so
the top's sign-off also runs the project's own deck for this rule
(``signoff/decks/topmetal2_wide_space.drc``). The TopMetal2 straps cover about 60% of
the die, below the kit's density limit, and join every lane supply strap they
cross with six vias. The lanes take 139.4 mA of the 157.6 mA per rail at the
workload power.

Clock tree
----------

clk_core enters at the south and runs up the spine. Each lane's clock pin
sits at the middle of its spine edge, with its clock multiplexer beside it in
the spine. The top's tree allows for the lane insertion delay that the lane's
timing views give. The five phase trees start at the north end and are
balanced against each other.

In shift the top phase enters the core, AXI4-Lite and video trees of the top
through their test multiplexers. In func the divider's delay keeps the
AXI4-Lite tree level with the core tree, but in shift the divider is passed
by, so the shallower trees would clock their registers early, and every
shift path from them into the core tree is a hold check. After the tree is
built, delay cells ahead of the phase inputs of the shallower trees' test
multiplexers bring the mean register arrival of each tree to 0.3 ns beyond
that of the core tree, within 0.15 ns at the slow corner, because their
registers drive the s_axil_* and vid_* outputs, whose shift hold counts from
the mean arrival of the top's registers. A delay cell ahead of lane 0's
phase input keeps lane 0's registers 7 ns after the top phase's latest
(Scan).


Sizes and margins
=================

Descriptor queue depth
----------------------

The requirement plans a queue depth of 8 and accepts 4 to 16, and the depth
drives the lane's size. Release 1.0 was built at DESC_DEPTH 4, the accepted
depth nearest to the cell estimates, because the cached load keeps every lane
busy at every depth. The raster load needs the deeper queue: with the dealer's
wait rule a lane's queue holds a whole run of 8 pixels and the fills of the
next tile are requested while it is worked off, and at DESC_DEPTH 4 a 1:1
raster frame reaches only 48.5 Mpixel/s (cycle model, Throughput). Release
1.1 is built at DESC_DEPTH 8. Synthesis then gives 22,155 cells per lane
against 21,085 at DESC_DEPTH 4 (runs 27 and 43).

Planned size
------------

The requirement estimated 16,000 cells per lane, 12,500 for the top's own
logic and about 76,500 placed cells in all before the RTL was written. The
planned size of each level is its synthesis count at DESC_DEPTH 8, and its
placed size is the cell count of its final database. Both are taken from the
release run of release 1.2 (runs/README.rst), beside those of release 1.1
(runs 43 and 44 at commit cd20bc3). The synthesis counts are those that
sign-off records in runs/signoff.csv.

=========================  ==========  ==================  ==================
Level                      Estimate    Synthesis, 1.1/1.2  Final, 1.1/1.2
=========================  ==========  ==================  ==================
ornel_lane, each           16,000      22,155 / 18,159     26,812 / 22,272
ornel_pf, own logic        12,500      13,583 / 13,473     20,699 / 18,894
block, 4 lanes and top     76,500      102,203 / 86,109    127,947 / 107,982
=========================  ==========  ==================  ==================

The final databases add the clock trees, timing repair, hold cells, tie cells
and antenna diodes to the synthesized netlists, 23% more cells in the lane
and 40% more at the top (Growth to the final database). The lane is 13% over
its estimate in synthesis and the top's own logic 8% over it.

No estimate was made per unit, so each unit that a level instantiates was
synthesized alone with the level's libraries, LEFs and synthesis settings
(``make unit-cells`` on commit 34f4089, whose RTL is that of the release).
The whole lane comes to 22,159 cells there.

=====================  =========  ======  =========  =======================================
Lane unit              Instances  Cells   Registers  Function that sets its size
=====================  =========  ======  =========  =======================================
normalizer             1          3,939   69         the product ``acc * R[S]`` (18 x 17
                                                     bits) of each of the three channels,
                                                     with rounding and the clamp to 1023
tag stage              1          3,391   581        the 16 tile slots (tag, valid and
                                                     pending bits, last-user index, released
                                                     bit) and four lookups against all 16
                                                     tags in every cycle
bilinear               1          3,302   336        quad rotation, then the horizontal and
                                                     vertical interpolation of each of the
                                                     three channels
prefetcher             1          2,458   272        the footprint box of up to 3x3 tiles
                                                     from the centre and the step vectors,
                                                     slot search and allocation, row-pair
                                                     requests and demand misses
descriptor queue       1          2,051   821        DESC_DEPTH (8) entries with the step
                                                     vectors, read by the stepper and the
                                                     prefetcher at once
stepper                1          1,928   259        the first subsample, one clamped
                                                     position a cycle and its tiles, row
                                                     pairs and weights
tile cache             1          1,479   612        four SRAMs with their wrappers (1,504
                                                     cells alone), sample fields along the
                                                     read
step vectors           4          1,136   0          ``term * Q(n)`` for each Jacobian term,
                                                     in one cycle after the input register
accumulator            1          497     75         the tent-weighted 18-bit sums
fill routing           1          412     213        the eight-entry routing FIFO of
                                                     outstanding row pairs
output FIFO            1          390     187        OUTFIFO_DEPTH (4) results
MBIST                  1          218     36         the lane's March C- engine
clock gates            2          2       0          the input registers of descriptor and
                                                     fill data
sum of units                      21,203  3,461
whole lane                        22,159  3,790
=====================  =========  ======  =========  =======================================

The lane control (queue, step vectors, stepper, tag stage, prefetcher and
fill routing) takes 11,488 cells, over half of the lane, and the datapath
after the tag stage (cache, bilinear, accumulator, normalizer) 9,217. The
descriptor queue doubled with DESC_DEPTH and holds 934 cells more than at
DESC_DEPTH 4, and the tag stage's pixel indices grew by one bit. The
normalizer, the tag stage and the bilinear stage are the three largest
units, and the tag stage and the prefetcher together hold 5,849 cells. The
tag stage and the prefetcher are sized by the slot rule (Tile slots): the
lookups of a quad's four tiles and the stall decision complete in the cycle
of the lookup, on which the launch of one subsample a cycle rests, and the
prefetcher must cover a footprint of up to nine tiles ahead of the stepper.
The three arithmetic stages compute the exact formulas of Arithmetic for
three channels at one subsample a cycle. The whole lane holds 956 cells
more than the sum of its units. Of these, 329 are registers, the lane's port
and frame-limit registers that no unit holds, and the rest is the difference
between timing each unit alone and timing the lane as one under its port
budgets.

=====================  =========  ======  =========
Top unit               Instances  Cells   Registers
=====================  =========  ======  =========
reorder buffer         1          4,235   898
fill arbiter           1          3,704   749
result collector       1          1,793   708
scheduler              1          1,706   495
registers              1          689     171
video egress           1          628     199
MBIST sequencer        1          299     65
clock and reset cells  26         71      25
sum of units                      13,125  3,310
whole top, lanes out              13,613  3,322
=====================  =========  ======  =========

The scheduler grew by 408 cells with the skid entry, the dealer's wait rule
and the wider credit pool, and the fill arbiter by 2,104 cells with the row
pairs and lane masks of its order queue and the 32 comparisons of each
lane's buffer head with every queued read. The reorder buffer holds its two SRAMs with their
wrappers (752 cells) and a written flag with the lap for each of the 512
entries, so a commit needs no clear. The clock and reset cells are the phase
generator, the clock divider and buffer, 15 clock multiplexers and 8 reset
synchronizers.

Growth to the final database
----------------------------

``make cell-growth`` counts each level's cells from its synthesized netlist
to its final database by cause (scripts/cell_growth.tcl). Fill cells, SRAMs
and lane boxes are left out, as in the sign-off record. On a rebuild of
release 1.1 (commit cd20bc3) it gives:

==============================  ===========  ==========  ==========
Added cells                     Lane cells   Lane um2    Top cells
==============================  ===========  ==========  ==========
timing repair buffers           3,384        24,075      4,132
clock tree                      665          13,289      834
tie cells                       656          4,761       328
hold buffers                    406          4,529       482
port buffers                    334          2,691       375
logic rebuilt by repair         333          3,353       86
memory pin buffers              233          1,691       116
antenna diodes                  0            0           1,413
shift phase delay cells         0            0           5
synthesized cells removed       -1,354       -11,229     -655
growth                          +4,657                   +7,116
==============================  ===========  ==========  ==========

Most repair buffers come in at timing-driven global placement (3,215 of the
lane's 3,384), and they follow fanout more than wire length. Across the
block 40% of them sit on scan_en (693 a lane, 656 at the top), the resets and
the tie-high nets of the RESET_B pins of registers without a reset, whose
loads number in the thousands. The lane's tie cells are one for each
constant SRAM pin (byte masks, port B's write data, delay and enable pins).
At the top, 1,394 of the diodes stand at lane pins, one beside every lane
input and every gate that a lane drives, because the lane's abstract has no
antenna values. The top's nets at the lane pins drew 1,215 buffers: the fill
data 558 (median half-perimeter 2,481 um), the descriptors 341, the results
154 and the scan links 98. The scheduler, the fill arbiter and the result
collector each sit beside the south lanes, 1.5 to 2.5 mm from the north
lanes' pins, so about half of these nets cross the spine's length whatever
their place.

Area recovery
-------------

Release 1.2 takes area out of the lane, which is placed four times, with
the function, DESC_DEPTH 8, the 16 tile slots, one bilinear fetch a lane a
cycle, MBIST, scan and clock gating unchanged. The target is at most 19,000
cells a lane in synthesis and no more than 13,583 for the top's own logic,
then a lane of at most 1.20 mm2 at 52.0 to 53.0% utilization and a top of at
most 6.80 mm2. Each measure was tried on the unit synthesized alone (``make
unit-cells``) and on the whole lane before it was kept.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Measure
     - Cells alone
     - Figure at risk
     - Shown to hold by
   * - normalizer: one product shared by the three channels, one channel a
       stage, shifts for powers of two
     - 3,939 to 1,587
     - hit latency (2 cycles more), the rate of 1x1 pixels, the product's path
     - cycle model, the bench's hit latency and raster runs, ornel_norm_tb,
       unit-equivalence, lane setup slack
   * - bilinear: rotation register removed
     - 3,302 to 3,229 (160 registers less)
     - path from the capture register to the horizontal sums
     - ornel_lane_datapath_tb, unit-equivalence, lane setup slack
   * - tag stage: a clock gate for each slot's tile and last user
     - 3,391 to 2,705
     - gate enables, scan test enable, clock tree
     - ornel_lane_control_tb, lane slack, scan and clock checks
   * - stepper: clock gates for set-up fields, row start and position
     - 1,928 to 1,553
     - the stall path, which the gates share
     - ornel_lane_control_tb, lane setup slack
   * - fill routing: entry gates and no bank write register
     - 412 to 323
     - bank write timing and hold, valid only after the write
     - ornel_lane_control_tb (every bank write), hold into the memories
   * - memory wrappers: one-bit expected value
     - 376 to 302 each
     - the memory test's compare of each port
     - ornel_common_tb (a stuck bit at each position for each port), the MBIST
       stuck-bit runs

The normalizer takes the larger share. Five of the nine reciprocals are
powers of two, for which the result is a rounded shift, and the others
follow from 455 times the sum (1820 = 4 x 455, 5461 = 12 x 455 + 1,
10923 = 24 x 455 + 3, and 2731 is half of 12 x 455 + 2). A pixel whose
weight sum is not a power of two has 4 or more subsamples, so such pixels
reach the normalizer at least four cycles apart, and one product serves the
three channels in three stages while shifts serve 1x1 pixels in every
cycle. The two cycles that this adds are partly won back in the bilinear
stage, and the pipeline from a subsample to the output FIFO grows from 8 to
9 cycles. The hit latency grows from 19 to 20 cycles.

The cycle model was run with that offset at 8, 9 and 10 before the RTL was
written, without joined reads. The cached load gives 76.19 Mpixel/s at each,
and the 1:1 raster load (DESC_DEPTH 8, RUN 8) 77.94, 78.86 and 79.08 Mpixel/s
at a latency of 8 cycles and 74.61, 74.60 and 74.60 at 16. With joined reads,
as the RTL has them (``make cycle-model-join``), the offset of 9 costs the
raster load a little: 87.13 Mpixel/s at 8 cycles (88.95 at the offset of 8),
79.62 at 16 (80.83) and 77.30 at 24 (78.44). The testbench's raster run gives
88.58 Mpixel/s at 8 cycles and 76.30 at 16, against 88.94 and 77.37 in
release 1.1, which leaves 2.05 Mpixel/s above the video rate at 16 cycles
(review case R26).

The clock gates replace the hold multiplexers of registers that load
together: a register with an enable costs a multiplexer of about two cells a
bit in this library, and a gate serves the whole group. The memory test
writes and expects the same value in every bit, so one bit follows the read
to the compare. The bank write register held a copy of the fill input
register. The banks now write each beat at the edge that takes it from the
input register, and the done pulse is still registered at that edge, so a
row pair turns valid one cycle after its last write as before.

Measures examined and not taken:

* Per-channel sums of multiples of the sum in the normalizer's old timing:
  2,660 cells alone, 21,142 for the lane, 1,017 less than 1.1 only.
* One carry-save sum of selected multiples for all nine weight sums: 2,689
  cells alone, and slower.
* Synthesis for area: 22,204 cells for the 1.1 lane, 45 more.
* One reach for both corners of an axis in the prefetcher: 4 cells less,
  because synthesis already shares the terms.
* The descriptor queue: each entry's 102 bits (position 32, step vectors 52,
  grid size 4, sequence number 12, frame flags 2) are all read. Storing the
  Jacobian in place of the step vectors takes the same width and moves the
  four step vector units behind two read ports.
* The lane's fill input register: writing the banks from the port would
  move the fill beats one cycle against cfg_invalidate, which stays
  registered, and change which in-flight fills an invalidate marks stale.

The layout takes its share as follows. The lane's global placement no
longer keeps its own repair passes, which the repair after placement
repeats, for 0.4% less cell area. At the top, the placer had put the two
gates between desc_sof and desc_ready 1.2 mm north of the pins beside the
scheduler's registers, and they are moved to the south edge between the
pins (flow/ornel_pf/place.tcl). The top's 1,525 diodes beside the lane pins
are gone, because the lane's routed abstract carries the gate and diffusion
areas behind its pins and the top's antenna repair sees them, and setup on
the top's global routes was repaired with 200 ps in hand, which kept the fill
arbiter's join compare at +0.466 ns. Release 1.3 legalizes the placement
before its repair, estimates the global routes with wire capacitances fitted
to extraction, and keeps 400 ps of setup there at the top
(``runs/r21_placed_timing.rst``).

Release 1.2's final databases grow from synthesis by 4,113 cells in the lane
(22.6%) and 5,421 at the top (40.2%), against 21.0% and 52.4% in release 1.1
(``make cell-growth`` on the release run).

Lane outline
------------

The plan started from an estimate of 16,000 cells and about 317,000 um2 per
lane, which gave a first cut of 680 x 1,540 um. The first synthesis, at
DESC_DEPTH 8, gave 375,914 um2 of standard cells. The scan flops add 60,034
um2 and placement repair about 5%, for 457,700 um2. At 53% utilization these
need 863,600 um2 of core area outside the SRAMs and their keep-outs. Each
turned SRAM with its keep-out (4.8 um across the strip, 3.78 um along it)
takes 146.57 x 710.39 um, so the four take 416,490 um2 and the core is
1,280,100 um2. The two SRAMs of a strip and the 18.9 um gap between them take
1,424.56 um of height, so the first cut's height of 1,540 um stays, which
leaves a core height of 1,530.4 um inside 4.8 um margins. The core is then
836.5 um wide, and the lane is 846.72 x 1,540 um on the site grid.

The outline was then recomputed for DESC_DEPTH 4. Synthesis gives 333,205
um2 of standard cells, and at 53% of the final database's cell area the lane
was first cut to 791.04 um. Its final database then held 421,877 um2 of
cells (scan twins, repair, the clock tree, hold cells and antenna diodes
included), 54.3% of the 776,865 um2 of free core. The lane was widened by
14.88 um, which over the core height of 1,527.12 um adds 22,700 um2, and the
final database of the 805.92 um lane reads 52.7% (421,570 um2 over 799,589
um2). Release 1.0's lane was 805.92 x 1,540 um (1.241 mm2).

Release 1.1 builds the lane at DESC_DEPTH 8, which adds about 13% of
standard-cell area, so the lane was cut again from its final database
(runs/r15_release_1_1_outline.rst). A first cut 876 um wide held 460,819
um2 of cells, 50.6% of its free core. Narrowing it by 21.6 um for 52.5%
gave 52.9% at 854.4 um, too close to the limit, and the lane is 858.72 um
wide, where the floorplan check reads 52.4% (461,135 um2 over 880,221 um2).
Release 1.1's lane was 858.72 x 1,540 um (1.322 mm2).

Release 1.2 takes about 13% of the lane's standard-cell area out (Area
recovery). At 779.04 um, the widest outline on the site grid within the
target of 1.20 mm2 at a height of 1,540 um, the final database holds 400,251
um2 of cells, and the floorplan check reads 52.8% (over the core less the
SRAMs and their keep-outs). The lane is 779.04 x 1,540 um (1.1997 mm2).

Across the width, the two strips take 274 um and the cache channel 40 um,
which leaves about 455 um between the inner strip's keep-out and the spine
edge for the main logic.

Top outline
-----------

================================== ==========
Width item                         um
================================== ==========
two lanes                          1,558.08
spine                              360
edge margins, 2 x 10               20
ring margins, 2 x 30               60
total                              1,998.08
================================== ==========

================================== ==========
Height item                        um
================================== ==========
two lanes                          3,080
channel between the lanes          40
south band with the reorder SRAMs  200
edge margin                        10
ring margins, 2 x 30               60
total                              3,390
================================== ==========

The die is 1,998.08 x 3,390 um (6.773 mm2). The channels between stacked
lanes carry only the top's power straps, because every lane port faces the
spine. They are kept at 40 um or less.

Budgets
-------

=============================== ==============================================
Item                            Budget
=============================== ==============================================
cells                           18,159 per lane and 13,473 for the top's own
                                logic in synthesis at DESC_DEPTH 8,
                                107,982 placed in all (Planned size)
lane utilization                53% of the standard-cell area over the core
                                area less SRAMs and their keep-outs
hit latency                     20 cycles of the required 21
lanes busy                      97.7% at 133 MHz and 7.0 subsamples
static IR drop per rail         2% in all, shared as 0.8% in the lane and 0.8%
                                at the top, 0.4% unallocated
hold buffers                    under 10% of the cell area, about 40,000 um2
                                per lane
shift clock separation          7 ns of the 10 ns between phases
=============================== ==============================================

The drops of the two levels add, so each level is signed off against its own
share. Both loads are checked: 1.25 times the functional peak, with every
pixel at its full grid, and the shift load, one phase's edge averaged over
10 ns.


Verification
============

Models
------

============================ ================ =====================================
Model                        Language         Use
============================ ================ =====================================
bit-accurate reference model SystemVerilog    the testbench's scoreboard (tb/)
                             package
cycle model                  SystemVerilog    ingress stall, dealer, credits, fills
                                              and lane occupancy (model/cycle/)
protocol models              Murphi           tile slots and fill routing
                                              (model/murphi/)
============================ ================ =====================================

Measurements
------------

The testbench observes the ports only. Its figures are defined as follows.

**Hit latency** (hit_latency_cycles). In the latency run clk_vid has the
period of clk_core and lags it by half a period, vid_ready is high and
BUDGET is 128, so no grid is clamped. The run sends 32 descriptors with grids
of every size from 1x1 to 4x4 on a frame of 4x4 tiles. Each is sent twice on
an idle block: the first copy makes its row pairs resident, and the second,
without sof, is measured. For each measured pixel, t_a is the clk_core edge
at which its descriptor is accepted and t_v the clk_vid edge at which it is
transferred at the video port. By the egress table above, t_v lies a fixed
9.5 clk_core periods after the reorder write in this run, and the write lies
``latency - 1`` periods after t_a, so::

   latency = (t_v - t_a) / 7.5 ns - 8.5

The figure is the largest value of ``latency - (nx * ny - 1)`` over the
measured pixels. The latency table gives 20, and the run reports 20. The run
fails when the figure exceeds 21, when a fill request is made during a
measured pixel, which would show a miss, or when ``t_v - t_a`` is not an odd
number of half clk_core periods, which would show an egress delay other
than 9.5 periods.

**Throughput** (output_mpix_s). In the workload run clk_core has its 7.5 ns
period, clk_vid runs at 5.0 ns so that the video port does not limit, and
vid_ready stays high. BUDGET and RUN keep their reset values (56 and 8). The
run offers 16,384 descriptors back to back, the first with sof. Every
requested grid is 4x4, so it exceeds the budget, and every quad lies in the
same four tiles, which every lane holds after its first pixels. With t_k the
clk_vid edge at which pixel k is transferred::

   output_mpix_s = (16383 - 1024) / (t_16383 - t_1024), in pixels per us

The first 1,024 pixels are left out because the caches fill during them.
The last pixels are kept, so the uneven drain of the lanes at the end counts
against the figure.

The power check runs the same workload with ``+vid_period_ns=13.468``, the
signed-off video period, at which the port itself passes no more than 74.25
Mpixel/s. The run then checks instead that after the first 1,024 pixels no
clk_vid cycle has vid_ready high without a pixel.

**Mean subsamples** (mean_subsamples). The mean of nx * ny after the budget
over every pixel of the workload run, from the reference model. The bucket
starts full, so over N pixels the mean is ``7.0 + (128 - bal) / (8 * N)``,
which is at least 7.0 when every request exceeds the budget.

**Fill beats per pixel**. In the raster runs, the number of fs_rsp beats
divided by the number of pixels of a full-width frame band, at 1:1 and 2.6:1.
The port-limited rate is 133.3 divided by that figure.

**Start rates**. In the start_rates run BUDGET is 128 and RUN 8, so no grid
is clamped, and every pixel of a stretch has one grid (1x1, 2x1, 3x1 or 2x2)
and lies in one tile that the lanes hold. To reach one lane alone, a core
reset puts the dealer on lane 0, a run of 8 pixels makes the tile resident
in lane 0, and one run of 8 pixels on each other lane waits on a fill that
the frame store holds back. Those lanes then have no credit, and the dealer
gives every further pixel to lane 0. Of 160 pixels offered back to back, the
rate is taken at the descriptor port from the 32nd to the 152nd acceptance,
in pixels per clk_core cycle. With lane 0's queue full, each acceptance
waits for one of its credits, so this is lane 0's start rate. For the four
lanes, 400 pixels of each grid from 1x1 to 3x1 are offered after a run of 8
warm-up pixels on each lane, with clk_vid at 5.0 ns so that the reorder
window stays open, and the rate is taken from the 64th to the 384th
acceptance. The figures are those of Lane queue and stepper:

============ =========== ===========
Grid         One lane    Four lanes
============ =========== ===========
1x1          0.333       1.000
2x1          0.333       1.000
3x1          0.308       1.000
2x2          0.250       not run
============ =========== ===========

The run fails when a rate lies more than 1% below or above its figure. A
rate above it would mean that the output FIFO rule lets a pixel start
without a free entry. The held fill is then released, and every pixel is
checked at the video port as in every run. On commit 1fd18f8 the run
measures each figure exactly (0.3333, 0.3333, 0.3077 and 0.2500 in one lane,
and 1.0000 for each grid in four lanes).

Output FIFO at the top
----------------------

A result waits in a lane's output FIFO only while the lane has no result
credit, and a credit stays away only while the result collector passes over
the lane's buffered results for results of other lanes on the same reorder
bank. Sequence numbers alternate between the banks and the descriptor port
takes one pixel a cycle, so results of one bank gather only behind held
fills. The bank_bursts run builds the largest such bursts that the ports
allow. With RUN at 1, after a core reset, pixels of one sequence parity wait
on a held fill and the others hit, until three lanes each queue DESC_DEPTH
pixels of that parity. The fill then reaches the three lanes as one joined
read, and they return 24 results together to one bank. Four rounds load
each bank twice, with 1x1 and with 2x1 pixels. The run checks at the ports
that all 48 descriptors of a round are accepted while the fill is held, that
no pixel leaves the video port ahead of the first held one, and that every
pixel then leaves once, in order and with the reference model's value.

The four lanes cannot all queue one parity, because the pixels of the other
parity must go to some lane. ``make bench-result-path`` runs bank_bursts with
a probe bound into the collector and every output FIFO, which counts and
judges nothing. On commit 1fd18f8, 168 results lose a bank's arbitration in
the run and the deepest receiver buffer at the top holds three results. No
result waits in an output FIFO for a credit, and no FIFO holds more than the
one result that passes through it. The probe gives the same levels in the
hazards, limits and random runs, with up to 833 lost arbitrations. The full
case, with the credits held until the FIFO is full and the stepper stops,
is therefore covered by the lane's datapath bench only
(tests/unit/ornel_lane_datapath_tb.sv).

Protocol model results
----------------------

The protocol models check the tile-slot protocol (prefetch, demand miss,
row-pair fill, replacement with index wrap, stall) and the fill arbiter's
response routing with joined reads at the smallest size at which requests
collide. The fill messages model has two lanes of three slots, three row-pair
keys, two-beat fills and an order queue of three reads, and the tag model
one lane with four slots and a 3-bit pixel index. ``make model`` runs both,
compiled with -O2 and four threads, after the cycle model, and fails a model
that runs past five minutes.

=================  ===========  ==============  ============  ========
Model              States       Rules fired     Time          Result
=================  ===========  ==============  ============  ========
fill messages      1,023,941    5,395,590       37 to 73 s    no error
tag pipeline       1,591,508    9,397,540       149 to 164 s  no error
=================  ===========  ==============  ============  ========

The times are the shortest and longest of three runs of ``make model`` on
commit 9f454e9, beside other jobs.

They check ownership (no slot is replaced while a queued pixel needs it or a
fill is in flight, no tile sits in two slots), data (a quad read returns the
tile and frame it tagged), order (every beat reaches the lane and slot that
asked for it, joined reads included) and deadlock (every pixel finishes,
every fill completes once resets stop). ``make model-faults`` plants nine
faults (the released bit dropped, a claim for the pixel that finishes in that
cycle, no invalidate at frame start, a frame store not reset with the core,
responses routed by the round-robin pointer, a credit returned on arrival, a
join behind an older read of the same lane as in review case R24, a join
after the read's first beat has left, and a join counted as a read as in
R25) and fails unless each gives the error named for it. It runs the cycle
model's planted faults as well.

The rules of the tile slots above were fixed while the models were written:
a descriptor stays queued until its last subsample is read, a claim wins over
a release on one slot in one cycle, a lane sends at most one row-pair request
a cycle with demand first, a hit reads without claiming, the last-user index
counts at least DESC_DEPTH pixels, and each lane holds its outstanding
requests to the depth of its routing FIFO.

The tag model has one row pair per tile, because two ran past 15 minutes, so
mixed valid and pending row pairs and quads across tiles are left out. A fill
is never inside the lane when the invalidate arrives in the model, so the
stale marking is not exercised there. The 4-beat count, fs_rsp_last and skew
between the block's and the frame store's reset releases are not modelled.
model/murphi/README.rst lists each trace and the testbench case made from it.

Mutant survivors
----------------

The sign-off command's mutant check runs every testbench run against each
mutant it draws, and at the lane level all four lanes of the top carry the
mutant. Release 1.2 left the reachable survivors of both levels to planted
faults of the unit benches. Two sequences of the testbench now reach them at
the ports, and a proof covers a claim term that no input reaches.

**Shared tiles** (hazards run). With RUN at 1 and BUDGET at 128, each of
four frame regions goes to its own lane, one stage of pixels for each region
in turn. In each region pixel a reads tiles (0..1, 0..1) and pixel b, whose
Jacobian terms are negative, tiles (1..2, 0..1), so b reads the shared tile
(1, 0) only in its last subsamples. Three more pixels hold the other ten
tiles of the region, and a sixth needs a new tile. Warm-up copies load every
tile first, b's copy before the others, so the shared tile is at the
replacement pointer when the new tile is allocated. The prefetcher claims the
shared tile for b while a still holds it, so the slot must stay unreleased
until b has finished, and the new tile takes one of a's own slots. No row pair
may be requested twice. One-subsample pixels on tiles of their own first move
the pointer, and the sequence is repeated with the shared tile in each of the
16 slots.

**Core reset pulses in capture mode** (resets run). In test mode every reset
synchronizer passes rst_core_n, so a pulse between two clk_test edges clears
the core with no clock edge. The run sends traffic in capture mode and applies
eight 1 ns pulses, each zero to three clk_test cycles after a frame-store
request. After each pulse fs_req_valid must stay low for 40 cycles while no
descriptor is sent, as after any core reset.

**STATUS timing** (smoke run, after underrun_clear). A STATUS read returns
the values that the core held in the clk_core cycle before the one that ends
with the read address transfer, and busy follows its condition by one
clk_core cycle (``doc/interface.rst``). One pixel on a tile not read before
is held on its fill, so it stays accepted and not committed until after the
read. The read's address transfer ends at a fixed clk_axil edge, and the
descriptor's gap moves the accept edge from one clk_core edge after the read
to seven before it, over both clk_axil phases. Each read must return busy
from three edges after the accept on and 0 before. A missed offset, or a
pixel that is not held on its fill, fails the run. The sequence catches a
status register that loads at the clk_core edges at which clk_axil rises, the
condition of its load in ``rtl/top/ornel_pf.sv`` inverted, which every other
run passes. ``make bench-faults`` plants that change as status_phase.

**Demand claim and release** (``make formal``). A demand claim also takes a
slot that is released in the same cycle. A PDR proof on the tag stage and the
prefetcher, connected as in the lane control and driven by a stepper model
that presents one pixel's quads at a time in queue order and holds a stalled
quad, shows that no demand claim is made in a cycle with a release, so that
term is never reached. The demand register always holds a miss of the pixel in
the stepper, and the prefetcher drops it in the cycle of that pixel's release.
A cover run shows that demand claims of held slots, demands and releases each
occur. ``make formal-faults`` charges a demand to the pixel released last, and
the proof fails.

The new sequences catch these mutants of release 1.2's draws (runs 64 and
65):

====== ====== ================================================== ===================
Level  Mutant Change                                             Caught by
====== ====== ================================================== ===================
lane   107    a walk claims only released slots, and a demand    shared tiles
              claim takes any slot (one slot's term)
lane   111    slot 0 is never claimed                            shared tiles
top    92     lane 1's slot 0 as in lane mutant 107              shared tiles
top    96     the fill arbiter's index_valid is not reset        reset pulses
====== ====== ================================================== ===================

The other survivors change nothing that the specification defines at the
ports, and planted faults of the unit benches stand in for them:

====== ====== ================================================== ===================================================
Level  Mutant Change                                             Why no port test sees it
====== ====== ================================================== ===================================================
lane   8      routing entry 1 never read as stale                cfg_invalidate reaches the lanes only at a frame
                                                                 start on a drained block, two edges after the last
                                                                 beat of the last fill is written, or after MBIST,
                                                                 which is entered idle, so no entry is stale when
                                                                 it is read
lane   24     bit 12 of the prefetcher's doubled y reach at 0    the reach of three or four rows stays below that
                                                                 bit, because every Jacobian term is below 8
lane   28     the walk reads entry 0 of the other wrap ahead     each walk starts about three cycles later, with
                                                                 the same requests and pixels; the raster rates
                                                                 fall slightly and stay above their bars
lane   29     the sample register's valid bit is not reset       the lane's reset synchronizer holds the lane in
                                                                 reset for two clock edges, which clear it. In test
                                                                 mode a pulse between edges can leave it set, but
                                                                 the sample carries first and last at 0 and only
                                                                 adds to an accumulator sum that the next pixel's
                                                                 first subsample overwrites
lane   100    bit 3 of the march address cleared while idle or   every run and port reloads the address, and no
              between the ports                                  memory operation uses it meanwhile. Only the
                                                                 memory bypass in capture mode carries it, into
                                                                 pixels whose values are not defined
lane   105    the lane's mbist_en register stuck at 1            the top raises the lanes' mbist_start only in
                                                                 mbist mode
lane   110    the march engine's done lasts one cycle            the top starts all five engines at one edge and
                                                                 they finish together, so the sequencer sees every
                                                                 done in the same cycle
top    23     a carry bit of a step vector's carry-save sum      it never moves a rounded step
              inverted
top    25     lane 2's shift phase inverted                      the RTL has no scan chains (scan_out is 0); the
                                                                 gate-level scan bench checks the phases
top    97     output FIFO entry 2 loads every result             it shows only while results wait in the output
                                                                 FIFO, which no top-level run holds (tb/pending)
====== ====== ================================================== ===================================================

The lane's mutant 10, a step vector's first carry-save sum bit at 0, changes
no output, and the sign-off command proves it under a CPU-time limit. The
lane's bar over all modules (26 of 30) therefore still has no margin.


RTL freeze
==========

The RTL of both levels was frozen at commit ef7a711 for release 1.0. A later
change to rtl/ needs a reason from a run report, a review case or a failing
test, named in its commit. Release 1.1 changes it twice for review case R20:
the dealer rule, the sized stage with its skid entry and DESC_DEPTH 8 at
commit 8dec4c1 (review cases R21 to R23), and the fill arbiter's joined reads
at commit 79a6689 (R24 and R25), after the raster run fell short at a
frame-store latency of 16 cycles. The RTL is frozen again at commit 79a6689,
where the placed timing of both levels at the slow corner is within 5% of
the period (lane +0.910 ns, top +0.568 ns at placement in the release run).
The lane's size in synthesis, above the early estimate of 16,000 cells, is
the planned size (Sizes and margins).

Release 1.2 lifts the freeze for the area recovery of the lane (Area
recovery): the normalizer, the bilinear stage, the clock gates of the tag
stage, stepper and fill routing, the memory wrappers' expected value and
the bank write register, at commits 2db44c1 to 65d3617. The RTL is frozen
again at commit 65d3617.

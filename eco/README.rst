ECO 1: underrun clear and ID revision
=====================================

Release 1.4 changes the top only, as an ECO on the routed top of release 1.3,
so that the signed-off layout is kept. Software can clear the video underrun
count by a write of 1 to bit 0 of UNDERRUN (0x020), and ID reads 0x4F50_0101.
The lane is the lane of release 1.3. The interface and the specification
describe the behaviour (doc/interface.rst, registers and underrun clear;
doc/specification.rst, underrun clear and the reset table).

This folder, flow/eco/, flow/steps/eco.tcl, scripts/eco.mk,
scripts/eco_checks.mk, scripts/eco_picture.py, scripts/eco_skew.tcl,
signoff/ornel_pf_eco.toml and designs/ornel_pf_eco.json build and sign off
release 1.4 at commit c966f8d, where the Makefile includes the two make files.
From release 1.5 the sources hold the patched RTL, constraints and testbench,
the top is laid out again from them, and neither make nor the landing script
reads these files.

At release 1.4 the sources of release 1.3 stayed as they were, so that make
still built the 1.3 databases. The change is kept as patches, which make applies to a copy of
the sources under ``build/eco/src``.

================== ===========================================================
File               Contents
================== ===========================================================
rtl.patch          Register block, egress and the wiring between them.
constraints.patch  The new crossing in the functional modes, and its reason in
                   the test modes.
tb.patch           Testbench runs of the clear and the ID.
================== ===========================================================

Logic change
------------

The new logic is built by hand from library cells and joins the 1.3 netlist
at register outputs, buffered ports and register D pins, because synthesis
keeps no names for the combinational nets of 1.3. Equivalence of the ECO
netlist with a synthesis of the patched RTL proves the hand-built cells.

================== ===== ======================================================
Group              Cells Function
================== ===== ======================================================
AXI registers      4     clear_req_q, clear_pend_q and the two stages of
                         u_clear_ack_sync, scan flops on clk_axil
AXI tie            1     tie-high for the reset pins of those four, whose reset
                         is synchronous
write decode       5     response accepted, held index 0x008, wstrb[0] and
                         wdata[0] held
handshake          6     next request and next waiting clear
ID                 6     sets bit 0 of the read data register on a read of
                         index 0, with a delay cell for the hold of the new
                         path from s_axil_araddr
video registers    3     the two stages of u_clear_sync and clear_ack_q, scan
                         flops on clk_vid with the egress reset
clear              4     four copies of the clear pulse, eight loads each,
                         within the library's fanout limit of 8
count              32    count and Gray bits load 0 on a clear
clock leaves       2     one leaf buffer for each domain's new registers
================== ===== ======================================================

That is 63 cells. The underrun of the clear's own cycle is not counted, so the
count registers, which sit beside the AXI synchronizer at the north edge, need
no signal from the egress at the south edge. Delay cells may be added on the new scan links where hold
needs them (at most four), so the plan allows 70 cells added. No cell is
removed, resized or moved. Filler cells are the exception: those in the free
sites that the new cells take are removed, and the gaps are filled again at
the end, as the flow fills a layout.

Each new net and each net that gains or loses a pin is routed again, from its
global route: 63 new nets and about 70 changed ones (the 33 D-pin nets, the
inputs of the new logic, two clock branches, the scan links and enables). The
plan allows 150.

Placement, clocks and scan
--------------------------

Every cell is placed in free sites of the routed top, found by a search of
the rows nearest to the cells that it connects to. A free site is one that
holds no cell but filler.

Every clk_vid leaf near the count registers drives eight sinks, the
library's fanout limit, and the clk_axil leaves near the register block have
room for three sinks, not four. Each domain's new registers therefore get a
leaf buffer of their own, of the same cell as the leaf beside it and on the
same branch, so that they are clocked at that leaf's level of the tree and
no existing leaf changes its load. The ECO builds no other clock buffer.

Every new register is a scan flop. The four AXI registers are stitched into
one top chain, and the three video registers into another, each between two
registers of its own clock domain that lie nearest to it. The shift phase of
the chain stays that of the top. The chains stay within 600 flops and within
5% of each other, and the chain description is written again. No chain ends
on a synchronizer's first stage.

Checks
------

The ECO has its own sign-off configuration (``signoff/ornel_pf_eco.toml``),
which includes the locked limits of the top. Its ``frozen`` check starts from
the 1.3 routed top as make builds it, and keeps the ports, pin shapes, pin
order, outline and placement. The clock tree is not kept, because new
registers join its leaves. Its goals bound the cells added (70), removed (0,
filler aside), resized (0) and moved (0), and the nets routed again (150).

The project's own checks run on the ECO database as on the 1.3 top: shift
edge separation at each corner, scan shift through every chain, hold buffers,
flat timing with the lane, static drop under both loads, global-route
overflow, MBIST on the netlist and the four-state check after reset.

They read the ECO'd top from ``build/eco/ornel_pf``, the patched constraints
and, for the benches, the patched RTL and testbench from ``build/eco/src``. The
four-state bench expects the ID 0x4F50_0101. The global-route overflow is read
from the ECO's log (``logs/eco.log``). The floorplan check judges the chains
and ports of the final database, with the crossings of the ECO's sign-off
configuration.

=================== ============================================ =====================
Goal                Checks                                       Results
=================== ============================================ =====================
eco-targets         shift edges, hold buffers and flat timing    build/eco/checks
                    of the top, static drop of both levels under
                    both loads, global-route overflow
eco-gate-tests      scan shift through the top's chains, MBIST   build/eco/gate
                    on the netlists, four states after reset
eco-check-floorplan floorplan and chain check of the final       build/eco/ornel_pf/logs
                    database, and its planted chain faults
eco-handoff         hand-off views of the lane and the ECO'd     build/eco/handoff
                    top, their read-back and the parent timing
=================== ============================================ =====================

``eco-targets-faults``, ``eco-gate-faults`` and ``eco-handoff-faults`` run the
planted faults of those checks that read the top. The files of the ECO'd top are
taken as they are: these goals never build them, and ``make eco-final`` must
have written them first.

Flow and sign-off on one library set
====================================

Until commit c35ce8d the flow timed, repaired and wrote its views with the kit's cell Liberty of
revision 0.1.4 and the layout tool's own extraction, while sign-off reads the flow platform's copy of
revision 0.1.3 and extracts in OpenROAD. The flow now reads the platform's cell Liberty and LEF, extracts
the final databases in OpenROAD from their DEF with the same rules (``flow/steps/extract.tcl``), and
writes each corner's SPEF by scaling the capacitance as sign-off does (1.12 at the slow corner, 0.88 at
the fast one). The final report times every mode and corner in a session of its own
(``flow/steps/final_report.tcl``), as sign-off does.

Same databases, before and after
--------------------------------

The final databases of runs 18 and 19 (commit 29fa085) were timed again with the new final report. The
OpenROAD extraction of each level equals sign-off's ``parasitics/`` files of those runs line for line,
but for the date line. The layout tool's own extraction had given the lane 211.7 pF of wire capacitance
against 206.5 pF in sign-off's nominal file.

Worst slack in ns, setup and hold, flow before (kit Liberty 0.1.4, own extraction, one session), flow
after and sign-off (runs 18 and 19):

============ ========== =============== =============== ===============
Level        Scene      Flow before     Flow after      Sign-off
============ ========== =============== =============== ===============
ornel_lane   func slow  +0.857 / +0.189 +0.876 / +0.236 +0.877 / +0.236
ornel_lane   func fast  +2.181 / +0.078 +2.228 / +0.084 +2.236 / +0.084
ornel_lane   capture    +2.350 / +0.189 +2.183 / +0.236 +2.183 / +0.236
ornel_lane   shift      +4.350 / +0.189 +4.282 / +0.236 +4.302 / +0.236
ornel_pf     func slow  -0.076 / +0.287 -0.040 / +0.316 +0.275 / +0.317
ornel_pf     func fast  +0.688 / +0.092 +0.728 / +0.104 +0.860 / +0.104
ornel_pf     capture    not timed       +0.426 / -0.047 +0.775 / +0.075
ornel_pf     shift      not timed       +4.546 / -0.042 +4.571 / +0.066
============ ========== =============== =============== ===============

(Capture and shift rows give the slow setup and the fast hold.) At the lane the flow now reads sign-off's
figures within 20 ps in every mode. At the top two differences remain, both in how the layout tool
times port paths:

- The worst top path in the flow is the feed-through from desc_sof to desc_ready. Both its input and
  output budgets count from the same reference register (u_fill_arbiter...request_q[14]), whose clock
  arrives at 3.303 ns late and 2.988 ns early. The layout tool's timer gives that pair no clock
  reconvergence credit (0.000 in its report), while sign-off's removes the 0.315 ns and reads +0.275 ns
  on the same path.
- In capture and shift the layout tool picks a different reference register for some port budgets
  than sign-off does (s_axil_rdata[18] counts from u_mbist_seq.u_march.bist_addr[2] in the flow and
  from u_mbist_seq.u_march.address[2] at sign-off), which moves those outputs' hold by up to 0.12 ns.

Sign-off's figures are the ones quoted.

Shift-mode port hold at global routing
--------------------------------------

The flow's global-route report of run 19 showed shift hold at -1.958 ns (slow) on input ports, for
example:

.. code-block:: text

   Startpoint: desc_v[0] (input port clocked by clk_shift_top)
   Endpoint: u_scheduler.u_ingress.hold_v[0]$_DFF_P_
      0.596    0.596   clock network delay (propagated)
      0.000    0.596 ^ input external delay
      ...      1.262   data arrival time
      3.528    3.528   clock network delay (propagated)
     -1.958   slack (VIOLATED)

Sign-off reads +0.661 ns (slow) and +0.208 ns (fast) on the same path, with the budget counted from
u_reorder.written[0][128], whose clock arrives with the shift tree near 3.5 ns. The repair session
reads every test mode's SDC into one session with the functional mode, and the budget procedure
measures each mode's mean clock arrival on the scenes that exist while its SDC is read. The shift and
test clocks exist in no other mode, so no reference register was found and the budgets counted from the
clock source, about 2.9 ns ahead of the tree. The same mechanism, the other way round, made mbist's
clk_vid budgets count from a reorder port B register that mbist clocks from clk_core, and hold repair
added delay cells to vid_ready for a 0.48 ns miss that sign-off does not have.

The flow now makes the scenes of capture and shift before reading their SDC (commit aeb315f), which
gives those modes their own trees, repairs only register-to-register hold links in the top's test
modes, and repairs mbist and capture setup after hold (commit e8e1f6b). The final report, one session
a mode and corner, reads the same budgets as sign-off.

New databases
-------------

Runs 22 and 23 (commit aeb315f, ``make final-lane final-top`` and ``signoff run --only slack,electrical,clocks``
at both levels) built both levels with the new library set. Flow (slow and fast corners) and sign-off
(slow, typical and fast), worst setup and hold over the corners of each mode, ns:

============ ========== =============== ===============
Level        Mode       Flow            Sign-off
============ ========== =============== ===============
ornel_lane   func       +0.979 / +0.053 +0.985 / +0.053
ornel_lane   mbist      +0.979 / +0.053 +0.985 / +0.053
ornel_lane   capture    +1.710 / +0.053 +1.698 / +0.053
ornel_lane   shift      +4.343 / +0.053 +4.343 / +0.053
ornel_pf     func       +0.143 / +0.097 +0.387 / +0.097
ornel_pf     mbist      +0.143 / +0.097 +0.387 / +0.097
ornel_pf     capture    +0.611 / +0.065 +0.918 / +0.089
ornel_pf     shift      +4.837 / +0.069 +4.851 / +0.097
============ ========== =============== ===============

The top's functional difference is the desc_sof to desc_ready feed-through again (0.24 ns). Sign-off
passed slack, electrical and clocks at both levels. Its power and IR checks at the top did not run,
because the lane's report lay in another output folder; the closing run covers them.

Not checked here: the flow's own figures at the clock-tree and global-route stages still come from one
session of several modes and corners, so their test-mode port paths are not sign-off's; they steer
repair only in the modes named in each level's route.tcl.

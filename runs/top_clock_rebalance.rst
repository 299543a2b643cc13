Top with the pipelined reset and the tree balanced on global routes
===================================================================

This run builds the top from synthesis on the signed-off tile (ECO variant)
with the RTL of commit 37fc4dc, whose core reset reaches each unit through a
register of its own, and the flow of commit 7a2972a. It ran in the build
folder of the main checkout (not a clean clone), on cores 5 to 14 with 10
threads, which are now the Makefile's defaults. It answers the last routed
top of commit fdad01d's flow (``runs/top_route.rst``), which missed setup by
224.5 ps on the core reset, hold by 35.7 ps at FF on the operand inputs, and
port-register skew by 19 ps, with 162 ps of clock slew on 25 pins.

Changes
-------

=============================== ==============================================
Change                          Cause in the run of commit fdad01d's flow
=============================== ==============================================
A reset register per unit       The synchronized core reset crossed the die in
(``rtl/dpa_top.sv``)            one cycle through 1,020 ps of buffered wire.
W0's and both operand entries'  One tree below each gate spread W0's 648
gates copied per tile row       registers over 54 ps once routed.
Channel registers grouped by    One tree over every channel left a 110 um leaf
their nearest row node          wire (clock slew 162 ps).
Tile pins and groups balanced   Tile pins spread 16 ps on the placement's
again on a first global route   estimate and 56 ps extracted; W0's group came
(``clock_route_balance.tcl``)   out 42 ps late and the east groups up to 31 ps
                                early.
Scan chains taken gate by gate  Hops between gated trees became hold repairs.
=============================== ==============================================

Tree step
---------

The gate copies gave the tree step these lines (``4_1_cts.log``)::

   Clock gates: u_operand_capture.u_w0_gate.u_icg_row_1 takes 167 registers of tile row 1
   Clock gates: u_operand_capture.u_w0_gate.u_icg_row_2 takes 163 registers of tile row 2
   Clock gates: u_operand_capture.u_w0_gate.u_icg_row_3 takes 161 registers of tile row 3

After the balance on the placement's estimates, every group's mean lay within
657 to 678 ps against the tiles' 665.2 ps at SS, and no W0 or entry group
spread over more than 9 ps (658.1 to 665.5 ps for the largest), against 43 ps
for W0's single tree before. Hold repair after the tree inserted 791 buffers
(3,790 before), and the step ended at -22.5 ps setup and -8.9 ps hold on the
estimates.

Balance on the global routes
----------------------------

The first global route (``4_2_balance.log``) read the tile pins at 395.6 to
443.5 ps. The step added one or two BUFx12 at the leaf of each early pin and
moved six groups by one or two stages toward the tiles' new mean (25 buffers
in all). The global-route step, which routes the balanced database again,
read the pins at 432.5 to 460.4 ps and the groups' means at 685 to 729 ps
against the tiles' 707.2 ps. The result FIFO's gates (729.1 ps) and one gate
copy of an operand entry (724.7 ps) came out beyond half a stage. Repair after
the global route inserted 141 hold buffers and ended at -30.1 ps setup and
-7.9 ps hold on the global routes. Overflow was 8,990, still the M6 count over
the tiles (``runs/top_m6_capacity.rst``).

A first version balanced the pins and groups by incremental global routes in
the same session, and the repair after them stopped::

   repair_design -verbose -cap_margin 20 -slew_margin 40
   [ERROR EST-0104] inconsistent parasitics state

A second version routed the whole die again in the same session, which left
nets without routes (``[WARNING EST-0026] Missing route to pin``) and stopped
in the same way. The balance is therefore a step of its own that writes its
database for the global-route step.

Detailed route took 54 minutes on 10 threads, from 13,973 violations after the
first pass to 0, with 525,874 vias. M6 over the busiest tile carried 372 of
1,316 tracks (28.3%).

Sign-off of the routed database
-------------------------------

``signoff run signoff/dpa_top.toml`` (variant base) on that layout ended in
SIGNOFF FAIL with 24 checks passed:

================================== ================================ ==============================
Figure                             Commit fdad01d's flow            This run
================================== ================================ ==============================
Setup at SS                        -224.5 ps (core reset, 27 ends)  -12.0 ps (2 ends)
Hold at SS / TT / FF               met / -23.3 / -35.7 ps           -10.8 / -18.2 / -25.6 ps
Hold endpoints missing at FF       559                              508, all op_data into W0
Port-register skew, SS             69.3 ps (135 of 765 over)        within 50 ps at every corner
Clock slew at TT                   161.7 ps on 25 pins              61.6 ps on 5 pins
Slew over 320 ps at SS             none                             3 pins, worst 323.2 ps
rtl, gatesim                       fail (layout before the fix)     pass
IR drop                            1.64%                            1.64% (11.5 mV)
DRC                                0 (320 of 1,599 windows)         0 (320 of 1,599 windows)
================================== ================================ ==============================

Its verdict lines::

   FAIL  electrical   11 of 13 items passed
   OPEN  slack        23 of 30 items passed
   OPEN  clocks       14 of 16 items passed
   FAIL  rtl          6 of 7 items passed      (only: nothing fails under the pending row)
   FAIL  gatesim      24 of 25 items passed    (only: nothing fails under the pending row)
   FAIL  record       15 of 17 items passed    (figures of the earlier run)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL dpa_top (not signed off): 24 passed; failed: gatesim, rtl, electrical, record; open: slack, clocks

The worst paths::

   setup/func/SS: -0.012008 ns, u_operand_capture.read_pointer_q$_SDFFE_PN0P_/QN to
      gen_row[0].u_distribution.b_data_q[535]$_DFFE_PP_/D; 2 of 21038 endpoints miss
   hold/func/FF: -0.025584 ns, op_data[488] to u_operand_capture.w0_data_q[488]$_DFF_P_/D;
      508 of 21031 endpoints miss
   slew/func/TT: 61.629 ps (at most 60), gen_row[3].u_distribution.tile_drain_index[0]$_DFF_P_/CLK;
      5 of 7127 pins over
   slew/func/SS: _31566_/Y 0.3232 ns (at most 0.32), _31229_/Y 0.3212 ns; 3 pins over

The setup misses lie on ``u_operand_capture.read_pointer_q`` into W2 row 0's
B registers. Every hold miss is an op_data input into W0: the W0 register
captures about 24 ps after the port budget's reference register at FF, plus
OCV, while the input path has only the port's driving cell, one hold buffer
and one input buffer (53 ps at FF). The same inputs have 46 to 105 ps of setup
to spare at SS, so they can take more delay.

The clock slew lies on a leaf net of the ``channels_4`` group,
``clknet_2_3_0_clock_root_channels_4_clk``, whose buffer at (134.3, 196.6) drives
registers up to 61 um away in two channels. A tree step with
``-sink_clustering_max_diameter 30`` gave the same leaf nets, so that setting
is not the cause and was not kept.

The project's own checks on this layout: top targets, Vt mix and the supply
sites pass. Flat timing fails in func mode (setup -12.0 ps and hold -8.7 ps at
SS, hold -26.9 ps at FF, the same paths) and by 2.1 ps in shift mode at FF on
one scan hop into W2 row 2 that the top's own sign-off passes. Hold inside the
tiles is 13.0 ps at FF and 28.2 ps at SS. The clock offset across the tile
boundary is 63.1 ps at SS and 45.7 ps at FF (121.6 and 86.0 ps before),
against 30 ps.

Top timing ECO
--------------

``make top-eco`` runs ``flow/top/eco.tcl`` on this routed database with the
sign-off's parasitics. Its repairs, before routing, on the estimates of the
changed nets:

======================= ============= ============= ============= =============
Stage                   Setup SS      Hold SS       Hold TT       Hold FF
======================= ============= ============= ============= =============
Routed                  -12.0 ps      -11.0 ps      -18.2 ps      -23.7 ps
Vt swap, sizing, hold   +0.1 ps       -9.3 ps       -17.2 ps      -23.0 ps
repair
Hold pads               +0.1 ps       +15.8 ps      +7.0 ps       0.0 ps
======================= ============= ============= ============= =============

``repair_timing -hold`` found 709 endpoints and stopped after 63 buffers, one
of them in 300 passes on the operand inputs::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 63 hold buffers.

A trial on one W0 input each, in a session of the slow and fast corners,
measured what a delay cell adds:

============ ============== ==============
Cell         Hold at FF     Setup at SS
============ ============== ==============
HB1xp67 RVT  +12 ps         -31 ps
HB2xp67 RVT  +21 ps         -54 ps
HB4xp67 RVT  +37 ps         -105 ps
============ ============== ==============

The pad step therefore puts chains of HB1xp67 on each port input that misses
hold, as many as the miss needs and the setup at the slow corner allows: 686
cells on 440 inputs, none held short. With the repair's own cells, the ECO
added 757 cells, swapped 18 to another Vt and resized one, and 1,270 nets were
routed again.

Its detailed route did not finish in this session. The first full run stopped
after the first passes (727, then 338 violations)::

   [ERROR DRT-1231] Pin u_result_fifo.gen_entry\[7\].data_q\[9\]$_DFF_P_/SE does not have access point

The script's retry, which takes the wires off the named pin's net, found no
routed net by that name (``no net found in: DRT-1231``), so the run stopped. Why
the lookup failed was not traced. The new
cells now keep one site free on either side when they are legalized. A second
run set that padding on the cells' masters, which also bound the older cells
of the same masters, and legalization stopped::

   [WARNING DPL-0011] Padding check failed (1162).
   [ERROR DPL-0033] detailed placement checks failed.

A third run, with the padding on the new instances only, legalized cleanly,
went from 692 violations after the first pass to 334 at 90% of the second,
and stopped on the same pin with the same message. The cause therefore does
not lie in a new cell beside that register. What the router finds at that pin
(its net, whose wires the ECO may have taken off as a touched net, or the
shapes around it) is to be read on the database of that run. Until the ECO routes clean,
``make signoff`` signs off the top as routed (variant base).

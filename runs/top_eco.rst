Top timing ECO routed from its guides
=====================================

``make top-eco`` runs ``flow/top/eco.tcl`` on the routed top of commit
7a2972a's flow (``runs/top_clock_rebalance.rst``) with the parasitics of its
sign-off run, and writes the ``eco`` flow variant, which ``signoff/dpa_top.toml``
now signs off. Both runs below ran in the build folder of the main checkout
(not a clean clone), on cores 5 to 14 with 10 threads. The routed top they
start from missed setup by 12.0 ps at SS, hold by 25.6 ps at FF on the
op_data inputs into W0, the slew limit on 3 pins and the clock slew limit on
5 clock pins.

Detailed route
--------------

The three earlier runs of the stage routed only the changed nets and kept the
other wires. Each stopped in the second pass of the router::

   [ERROR DRT-1231] Pin u_result_fifo.gen_entry\[7\].data_q\[9\]$_DFF_P_/SE does not have access point

The pin access step before it had found access for every pin
(``#stdCellPinNoAp = 0``), so the pin lost its access inside the search and
repair. In the routed top the pin is on net25420, a scan enable branch of 27
pins; whether the ECO had changed that net was not read. The router's source is not on
this machine, and the cause was not traced further. The error's message
carries only its code, so the earlier retry, which read the pin from the
message, found nothing to take off.

The stage now takes the wires off every net after the incremental global
route and routes them all again from their guides, as the flow's own detailed
route does. Both runs below routed clean:

====================== ====================== ======================
Run                    A                      B
====================== ====================== ======================
Nets routed            40,606                 40,615
Violations by pass     14,163 / 1,057 / 558   14,000 / 1,077 / 645
                       / 2 / 0                / 4 / 0
Detailed route         2,850 s                4,082 s (cores shared
                                              with a sign-off run)
Wire length            1,245,440 um           1,245,401 um
Antenna (OpenROAD)     0 nets, 0 pins         0 nets, 0 pins
Clock wire             336.7 -> 338.7 um      336.7 -> 338.6 um
====================== ====================== ======================

Clock slew
----------

A new step upsizes a clock driver whose register and clock-gate pins read over
57 ps at TT (3 ps under the limit, for the new route): BUFx12 goes to BUFx12f,
BUFx16f or BUFx24 of its Vt until the pins read under 57 ps. The tiles' clock
pins and the tree's own buffers and dummy loads are not read, as sign-off
does not read them. Both runs::

   Clock net clknet_1_1__leaf_clock_root_channels_5_clk: 60.9 ps at TT with BUFx12_ASAP7_75t_L, 56.6 ps with BUFx16f_ASAP7_75t_L
   Clock net clknet_2_3_0_clock_root_channels_4_clk: 61.6 ps at TT with BUFx12_ASAP7_75t_L, 57.7 ps with BUFx24_ASAP7_75t_L
   Clock net clknet_1_0__leaf_clock_root_gates_east_clk: 87.1 ps at TT with BUFx12_ASAP7_75t_L, 81.3 ps with BUFx24_ASAP7_75t_L
   Clock net clknet_1_0__leaf_clock_root_gates_east_clk stays over the 60.0 ps limit

The gates_east leaf reads 87.1 ps on the clock gates' pins in the ECO session,
while sign-off's clock check of the same routed top listed only the 5 pins of
the channels_4 leaf over 60 ps; the difference was not traced. After the
ECO, sign-off reads 58.1 ps at worst (run A), on the pin that read 61.6 ps.

Run A
-----

Repairs, in order: the clock drivers; design repair (26 slew violations, 3
buffers); Vt swap and sizing for setup with a 10 ps margin (16 cells, 14 of
them Vt swaps; the two read_pointer paths rose from -12.0 to +0.1 ps, and no
further); hold repair with no setup margin (64 HB4xp67); pads of HB1xp67 on
583 port inputs within 5 ps of hold (905 cells, 1 input held short by setup
within a 5 ps margin). In all 977 cells were added, 14 swapped and 5 resized;
legalization moved none more than 3.0 um.

====================== ========== ========== ========== ==========
Stage (run A)          Setup SS   Hold SS    Hold TT    Hold FF
====================== ========== ========== ========== ==========
Routed top             -12.0 ps   -11.0 ps   -18.2 ps   -23.7 ps
Repaired (estimates)   +0.1 ps    -9.3 ps    -17.2 ps   -23.0 ps
Padded (estimates)     +0.1 ps    +15.8 ps   +11.8 ps   +3.7 ps
Extracted (OpenROAD)   -3.7 ps    +18.6 ps   +11.8 ps   +4.6 ps
Sign-off               -3.3 ps    +18.3 ps   +11.6 ps   +4.6 ps
====================== ========== ========== ========== ==========

Its sign-off run (``signoff run signoff/dpa_top.toml -j 6 --record`` on the
eco variant)::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _31566_/Y 0.3229 ns (at most 0.32), _31569_/Y 0.321 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.003338 ns (at least 0), op_data[486] to u_operand_capture.w0_data_q[486]$_DFF_P_/D; 6 of 21038 endpoints miss, by 0.01093 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row dpa_top:clocks: remove the row
   SIGNOFF FAIL dpa_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

Hold passed at every corner in both modes (worst +4.6 ps at FF), clock slew
58.1 ps, port-register skew 23.1 ps, DRC 0, LVS, IR drop 1.65%, equivalence,
rtl, gatesim and mutants passed. The pending row for the clocks was then
removed.

Causes of what remained:

- Setup: the six op_data inputs that miss carry two HB4xp67 each, the flow's
  and the ECO's hold repair's, and no pad. The ECO's hold repair ran with no
  setup margin, on estimates that give its new nets no wire; routed, the path
  came out 3.4 ps slower in sign-off and 9.7 ps slower in the flat timing
  (``make flat-timing``, func at SS: -9.6 ps on the same input).
- Slew: the two inverters drive W2 outputs into the tiles. Design repair ran
  after the hold guard had marked the cells of every path within 10 ps of a
  hold miss as untouchable, which likely kept it off them.

Run B
-----

Design repair now runs ahead of the hold guard, and hold repair and the pads
keep 12 ps of setup at SS. Design repair resized 3 cells and added 2 buffers
(``RSZ-0039 Resized 3 instances``); setup repair reached +4.8 ps on the
estimates; hold repair added 63 HB4xp67; the pads put 855 HB1xp67 on 589
inputs, 69 of them held short by the setup margin. In all 920 cells were
added, 14 swapped and 8 resized.

====================== ========== ========== ========== ==========
Stage (run B)          Setup SS   Hold SS    Hold TT    Hold FF
====================== ========== ========== ========== ==========
Routed top             -12.0 ps   -11.0 ps   -18.2 ps   -23.7 ps
Padded (estimates)     +4.8 ps    +15.8 ps   +11.8 ps   -0.4 ps
Extracted (OpenROAD)   +7.3 ps    +16.1 ps   +11.4 ps   0.0 ps
====================== ========== ========== ========== ==========

Its sign-off run (``signoff run signoff/dpa_top.toml -j 6 --record``, whose
figures are the top's rows of runs/signoff.csv)::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _31566_/Y 0.323 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed
         fail hold/func/FF: -0.001839 ns (at least 0), op_data[490] to u_operand_capture.w0_data_q[490]$_DFF_P_/D; 6 of 21031 endpoints miss, by 0.003604 ns in all
         fail hold/shift/FF: -0.001839 ns (at least 0), op_data[490] to u_operand_capture.w0_data_q[490]$_DFF_P_/D; 6 of 21031 endpoints miss, by 0.003604 ns in all

It ended in SIGNOFF OPEN with 27 checks passed, open: slack, electrical.
Setup passes at every corner (worst +5.7 ps at SS), and so do hold at SS
(+14.3 ps) and TT (+10.1 ps), port-register skew (22.5 ps), clock slew
(59.0 ps), DRC, LVS, IR drop (1.65%), equivalence, rtl, gatesim and mutants.
The workload on the routed netlists (``make workload-netlist``) took 2,331
cycles with 512 results bit-exact. Design repair mended _31569_ and _31229_
but not _31566_, although that pin read 323.2 ps in the ECO session against a
repair threshold of 288 ps (10% margin); why it was passed over was not
traced. The pads of the six inputs that miss hold were held short by the
12 ps setup margin: the step adds whole HB1xp67 RVT cells (12 ps at FF,
31 ps at SS each).

The project's own checks on this layout:

========================== ==============================================
Check                      Result
========================== ==============================================
``make vt-mix``            pass
``make scan-shift-top``    pass
``make flat-timing``       FAIL: func at SS setup -9.5 ps (op_valid into
                           u_operand_capture.ahead_q[1]), func at FF hold
                           -2.5 ps (op_data[490] into W0); shift passes at
                           SS (+16.9 ps) and FF (+8.8 ps); hold inside the
                           tiles 13.0 ps at FF
``make clock-skew``        FAIL: 62.3 ps at SS, 45.2 ps at FF against 30 ps
========================== ==============================================

The flat setup miss is on a path that sign-off passes with +5.7 ps. The port
budgets count from the register whose clock arrives nearest the mean arrival
(``at_mean_arrival`` of the sign-off's SDC helper). Flat, that mean takes in
the tiles' registers as well: 650.4 ps at SS over 57,082 registers, against
644.5 ps in sign-off over the top's own, and the reference moves to
u_operand_capture.entry1_q[538]. That accounts for about 5.9 ps of the 15.2 ps
between the two figures; the rest was not traced.

Run C
-----

Two changes answer run B's misses:

- After design repair, each inverter or buffer whose output still reads over
  97% of the 320 ps limit takes the next larger size of its Vt until it reads
  under that. Seven INVx3 on W2 outputs into the tiles went to INVx4::

     Driver _31566_: 323.2 ps with INVx3_ASAP7_75t_R, 247.0 ps with INVx4_ASAP7_75t_R

- A pad goes in as the SLVT HB1xp67 and grows to LVT, then RVT, while hold is
  short of the 5 ps margin; each step is timed, and a step that leaves less
  than 12 ps of setup at SS is taken back. A new pad goes in only while setup
  could afford an RVT one.

The first start stopped in the pad step (``STA-0125 instance '' not found``):
``insert_buffer`` had not kept the name that it was given, so the step now
takes the new pad as the driver of the register input's net. The second start
ran through. The pads put 902 cells on 589 inputs (439 SLVT, 41 LVT, 422
RVT), 42 inputs held short by the setup margin; with the repairs' cells 967
were added, 14 swapped and 15 resized, and 40,601 nets were routed again
(14,105 / 1,061 / 544 / 6 / 0 violations, 4,221 s with the cores shared,
wire 1,245,433 um, 0 antenna violations, clock wire 336.7 -> 339.2 um).

====================== ========== ========== ========== ==========
Stage (run C)          Setup SS   Hold SS    Hold TT    Hold FF
====================== ========== ========== ========== ==========
Routed top             -12.0 ps   -11.0 ps   -18.2 ps   -23.7 ps
Padded (estimates)     +4.8 ps    +15.8 ps   +11.8 ps   +2.0 ps
Extracted (OpenROAD)   +6.5 ps    +15.6 ps   +12.0 ps   +3.4 ps
====================== ========== ========== ========== ==========

Run C ran from a copy of this stage's script in a flow variant of its own
(``eco_c``), with the Makefile's settings, while run B's sign-off was going
on; the script is the committed ``flow/top/eco.tcl``.

Its sign-off run (``signoff run signoff/dpa_top.toml -D variant=eco_c -j 8
--record --out build/signoff_eco_c``, on cores 5 to 14, with the pending rows
of slack and electrical removed; its figures are the top's rows of
runs/signoff.csv)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       17 of 17 items passed
   PASS  drc          3 of 3 items passed, 3234 s
   SIGNOFF PASS dpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================== ====================================================
Figure                 Run C sign-off
====================== ====================================================
Setup                  +7.7 ps at SS (op_valid into ahead_q[1]), +71.7 ps
                       at TT, +104.2 ps at FF
Hold                   +15.1 ps at SS, +11.4 ps at TT, +1.1 ps at FF
                       (op_data[498] into W0), the same in shift
Slew                   309 ps at worst against 320 ps at SS
Clock slew             58.3 ps against 60 ps at TT
Port-register skew     22.6 ps against 50 ps
DRC / LVS              0 / pass
IR drop                1.65% (11.5 mV)
Power                  274.4 mW at full rate, 16 tiles included
Cells                  41,078 placed, 6,107.3 um2
Wire                   1,245,433 um, 530,359 vias
====================== ====================================================

This is the first SIGNOFF PASS of the top. It comes from the build folder of
the main checkout, not from a clean clone: the top's base layout was built by
commit 7a2972a's flow and the ECO ran as run C above.

The project's own checks on this layout:

========================== ==============================================
Check                      Result
========================== ==============================================
``make vt-mix``            pass
``make scan-shift-top``    pass
``make flat-timing``       FAIL: func at SS setup -7.8 ps (op_valid into
                           u_operand_capture.ahead_q[1], +7.7 ps in
                           sign-off); func at FF hold +0.5 ps, shift at SS
                           +15.4 ps and at FF +8.8 ps pass
``make clock-skew``        FAIL: 63.1 ps at SS, 46.0 ps at FF against 30 ps
``make workload-netlist``  pass: 2,331 cycles, 512 results bit-exact
========================== ==============================================

Flat timing against the top's own reference registers
-----------------------------------------------------

The op_valid path of run C, reported flat (``report_checks -from op_valid -to
u_operand_capture.ahead_q[1]``, func at SS, flow parasitics) and in the top's
sign-off report (``timing/func/SS/setup.rpt``), has the same data path (193.7
ps from the port to the D pin after the 650 ps outside) and the same capture
clock (584.7 ps). The whole gap of 15.5 ps lies in the clock arrival
at the budgets' reference register, late-derated: 699.7 ps flat against
684.2 ps in sign-off, where the reference is
gen_row[1].u_distribution.b_data_q[382]. Flat, the helper takes the mean over
the tiles' 49,955 flip-flops as well, and the register nearest that mean sits
on a later branch of the tree. The 5.9 ps between the two means, quoted above
for run B, is the difference of the means without derating; the rest is the
reference register's own place in the tree.

The integration notes define the budgets against the block's own registers,
without the tiles' flip-flops, as the top's sign-off counts them. ``make
flat-timing`` therefore resolves the reference pins first, in a session of its
own that reads the top with the tile's timing view of the same corner
(``scripts/flat_reference.tcl``), writes the resolved SDC, and times the flat
design against it. Its run on run C's layout (commit 5d9b70d, build folder of
the main checkout):

============ =========================================== =========== ==========
Session      Reference pin of clk                        Setup       Hold
============ =========================================== =========== ==========
func, SS     u_result_fifo.gen_entry[12].data_q[55]      +4.7 ps     +11.0 ps
func, FF     u_result_fifo.gen_entry[7].data_q[36]       +104.6 ps   +0.8 ps
shift, SS    u_multiply_high.quarter2_q[3][20]           +755.9 ps   +13.2 ps
shift, FF    gen_row[0].u_distribution.b_data_q[259]     +881.1 ps   +8.8 ps
============ =========================================== =========== ==========

All four sessions pass. The mean arrival of clk over the top's own registers is
643.8 ps at SS and 399.7 ps at FF. The setup at SS is 3.0 ps below sign-off's
+7.7 ps: the flat run reads the flow's parasitics, not the sign-off's own
extraction, and picks another register nearest the mean. ``make flat-timing-fault``
now also runs the reference session on a missing tile view and sees it fail.
The pending row for flat timing is removed.

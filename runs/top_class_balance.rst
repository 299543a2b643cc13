Top with W2 balanced by input class and the tiles covered on M5
===============================================================

This run builds the top from synthesis with the flow of commit 382cb98 on the
signed-off tile of release 1.0 (its layout and timing views unchanged), in the
build folder of the main checkout (not a clean clone), on cores 0 to 9 with
10 threads. It acts on the two items that release 1.0 left open: the clock
offset at the tile boundary (63.1 ps at SS and 46.0 ps at FF against 30 ps,
design review C1) and the global route's overflow over the tiles
(``runs/top_m6_capacity.rst``).

.. image:: top_class_balance.png

The picture shows M2 to M5 of the routed top after its ECO
(``flow/tile/picture.py`` on the ECO's GDS).

Cause of the offset
-------------------

A flat session on the release 1.0 layouts paired every tile register behind a
tile input with the top register that launches into it, and split the offset
by tile pin. The tile clocks its input registers at three distinct delays
after its clk pin, and every W2 register had been balanced to the tile's mean
of 261 ps:

============ ================ ================ ==============================
Tile pins    Tile registers   W2 registers     Offset, tile minus W2, SS
             after the pin    in groups        (rows 0 to 3)
============ ================ ================ ==============================
b_data       207 to 217 ps    six by place     -29 to 6, -60 to 0, -56 to -6,
                                               -56 to -27 ps
a_data       226 to 228 ps    one gate a row   -6 to 2, -30 to -12, -45 to
                                               -20, -31 to -20 ps
rst_n,       250 to 265 ps    by place         up to 58 ps
a_valid,
drain_*
============ ================ ================ ==============================

Two further causes added to the class mismatch. Each row's 576 W2 B registers
were spread over six groups by where the placer had put them (west strips of
two rows, the channels, the south strip), so they launched over 20 to 46 ps in
one row. The tile pins of a row spread over up to 24 ps at SS.

Changes
-------

=================================== ==========================================
Change                              Cause
=================================== ==========================================
W2 registers grouped by tile row    Each class of tile register has its own
and input class (shadow, operand,   delay after the pin, 50 ps apart from the
control), each group balanced to    first class to the last.
its class plus 10 ps, counted from
its own row's pins
W2 registers outside the west       One tree over a whole row's B registers
strip form groups by place          spread them over 95 ps in the first tree
                                    step of this flow.
Every tile pin gains stages when a  A class group that arrives after its aim
group lies after its aim            cannot be mended by delay. The step did
                                    not act in this run.
The top reads the tile's view       The global router takes about half of the
without its M5 obstruction and      layer above a macro's obstruction.
covers the tiles on M5 in its own
block, with windows around the
tile's five M5 signal pins
No route allows congestion          The overflow is gone.
=================================== ==========================================

Tree step and balance
---------------------

The tree step (``4_1_cts.log``) put every W2 group within half a stage of its
aim on the placement's estimates. The tile pins needed no shift: the latest
group, ``w2_0_shadow_south``, lay 8.7 ps after its aim. Repair after the tree
inserted 838 hold buffers (791 in release 1.0) and ended at +19.2 ps setup
and -11.0 ps hold on the estimates.

On the first global route (``4_2_balance.log``) the tile pins read 395.4 to
422.3 ps. The east half of the array came out one stage early, and each of
its eight pins gained one BUFx12. The groups were then moved to the pins' new
mean, and after the global-route step's route the tile pins lay within 3.7 ps
of each other (679.6 to 683.3 ps with 261 ps added) and every W2 group within
-11 to +11 ps of its aim::

   Clock group tiles                  mean arrival  681.6 ps,  679.6 to  683.3 ps
   Clock group w2_0_shadow            mean arrival  676.1 ps,  671.5 to  684.5 ps
   Clock group w2_1_shadow            mean arrival  688.4 ps,  682.8 to  693.7 ps
   Clock group w2_2_shadow            mean arrival  684.6 ps,  680.0 to  695.1 ps
   Clock group w2_3_shadow            mean arrival  683.2 ps,  680.0 to  689.2 ps

Global route
------------

================================== ======================= =======================
Figure                             Release 1.0             This run
================================== ======================= =======================
M6 resources (derated)             1,967,207               3,674,847
Total overflow, global-route step  8,990 (M6 8,075)        0
Extra iterations                   3, allowed to end       2, to 0
                                   with overflow
Routing time of the step's route   4 min 15 s              19 s
Incremental route after repair     allowed congestion      passes with none
Setup / hold after repair (GRT)    -30.1 / -7.9 ps         +0.4 / +3.6 ps
M6 use over the busiest tile       372 of 1,316 (28.3%),   652 of 1,316 (49.5%),
                                   row 2, column 0         row 0, column 1
Detailed route                     46 min 36 s, 13,973     46 min 9 s, 11,057
                                   first-pass violations   first-pass violations
                                   to 0                    to 0
Wire length, routed base           1,244,987 um            1,128,181 um
================================== ======================= =======================

The detailed router found access to every pin of the tiles (``#macroNoAp =
0``) and ended with no violation. M6 over the busiest tile now carries 652
nets, close to the plan's 663 wires, where the earlier routes took detours
through the channels, which is why the wire length fell by 9.4%.

Clock offset on the routed top
------------------------------

``make clock-skew`` (``scripts/clock_skew.tcl``) on the routed base layout,
before the ECO, read 54.9 ps at SS and 45.1 ps at FF. The tile pins, which
the balance on the global routes had left within 3.7 ps, came apart once
extracted: the east half's pins arrived 23 to 35 ps before the west half's
(381 to 392 ps against 416 ps at SS, late arrivals). The W2 registers of one
group also launched over 20 to 36 ps in each row.

The top's timing ECO therefore balances the clock on the sign-off parasitics
before any repair (``flow/top/eco_clock.tcl``). Its lines in the ECO's log::

   Clock balance: 8 delay buffers at the tile pins
   Clock balance: tile pins 403.8 to 416.5 ps
   Clock balance: 2628 launching registers on 219 leaf nets, -25.1 to 34.2 ps before their aims
   Clock balance: 1 stages ahead of every tile pin and every other group, 38 delay buffers
   Clock balance: launching registers -2.0 to 57.3 ps before their aims
   Clock balance: 249 delay buffers ahead of leaf buffers, 0 ahead of single registers
   Clock balance: 68 delay buffers ahead of single registers a stage early
   Clock balance: launching registers -9.0 to 27.2 ps before their aims, new wires not extracted

A first version delayed every register still half a stage early by its own
buffer (631 buffers). The latest register then moved from 9 to 19 ps after
its aim, because a buffer that drives one register adds more than a stage,
so the trim now acts at a whole stage only. That version was read in a
session of its own on the base layout and was not routed.

============================== ================= ================= =================
Clock offset, worst pair       Release 1.0       Routed base       After the ECO
============================== ================= ================= =================
SS                             63.1 ps           54.9 ps           35.8 ps
FF                             46.0 ps           45.1 ps           27.6 ps
tiles over 30 ps at SS         16 of 16          16 of 16          4 of 16
pairs, SS                      -59.6 to 63.1     -54.9 to 41.8     -35.8 to 20.4
pairs, FF                      -46.0 to 43.5     -45.1 to 22.6     -27.6 to 15.0
output side, SS                -41.7 to 19.4     -41.7 to 29.9     -45.8 to 11.1
output side, FF                not read          -21.4 to 21.5     -17.9 to 9.6
============================== ================= ================= =================

The check passes at FF and fails at SS on tiles 0, 1, 14 and 15, every miss
on the side where a W2 register launches after the tile register that it
feeds, by up to 5.8 ps. The ECO's estimate had put the latest register 9 ps
after its aim on the wires before the ECO; the routed and extracted result
puts the worst pair 25.8 ps beyond the lag of 10 ps. Every pair lies between
-35.8 and 20.4 ps at SS and between -27.6 and 15.0 ps at FF, so a lag of 4 ps
in place of 10 would centre both corners inside the bound with about 4 ps to
spare. That run is below.

Timing ECO
----------

``make top-eco`` ran with the clock balance above, on cores 0 to 9 with 10
threads, in 58 minutes. Its lines::

   eco routed slow: setup WNS -19.1 ps TNS -84.6 ps, hold WNS -28.4 ps TNS -8370.2 ps
   eco routed fast: setup WNS 134.8 ps TNS 0.0 ps, hold WNS -33.9 ps TNS -13360.0 ps
   eco padded slow: setup WNS 10.3 ps TNS 0.0 ps, hold WNS 10.3 ps TNS 0.0 ps
   eco padded fast: setup WNS 143.0 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps
   Hold pads: 1115 (761 HB1xp67_ASAP7_75t_R, 48 HB1xp67_ASAP7_75t_L, 306 HB1xp67_ASAP7_75t_SL) on 444 inputs, 1 of them held short by setup
   eco edits: 1792 buffers inserted, 26 cells swapped, 6 cells resized, 0 routing violations

Of the 1,792 buffers, 363 are the clock balance's BUFx12. The clock wire grew
from 310.1 um to 349.1 um. The ECO's incremental global route ran with no
allowed congestion and the detailed route of every net ended with no
violation (11,260 first-pass violations to 0). Three leaf nets stayed over
60 ps of clock slew at TT in the ECO's own reading, as one did in release 1.0
(``gates_east`` 71.1 ps, ``w2_1_shadow_channels_1`` 73.8 ps, ``west_1``
62.8 ps).

Sign-off
--------

``signoff run signoff/dpa_top.toml -j 6`` on the ECO's layout, on cores 0 to
8::

   FAIL  slack        28 of 30 items passed, 596 s
           fail setup/func/SS: -0.14004 ns (at least 0), op_valid to u_operand_capture.w0_valid_q$_SDFF_PN0_/D; 8 of 21038 endpoints miss, by 0.1465 ns in all
           fail setup/func/TT: -0.020315 ns (at least 0), op_valid to u_operand_capture.w0_valid_q$_SDFF_PN0_/D; 1 of 21038 endpoints miss, by 0.02031 ns in all
   FAIL  macros       6 of 7 items passed, 887 s
           fail lef/dpa_tile: 1 differences from the LEF that the layout was made with: the obstructions on M5

   FAIL  clocks       13 of 16 items passed, 1279 s
           fail port_skew/func/SS/clk: 0.053269 ns (at most 0.05), gen_row[0].u_distribution.a_valid$_SDFF_PN0_/CLK at 0.6782, mean 0.625; 1 of 764 port registers over
           fail slew/func/TT: 61.43 ps (at most 60), row_reset_n[1]$_DFF_P_/CLK; 1 of 7127 pins over
           fail slew/shift/TT: 61.43 ps (at most 60), row_reset_n[1]$_DFF_P_/CLK; 1 of 7127 pins over

The run's verdict and figures::

   PASS  drc          3 of 3 items passed, 4302 s
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 6240.8, recorded as 6107.3 (within 122)
           fail setup_slack_ns: -0.14004, recorded as 0.007672 (within 0.02)
           fail wire_length_um: 1.1293e+06, recorded as 1.2454e+06 (within 2.49e+04)
   figures: bench_job_cycles=2331 synth_cells=32885 die_area_um2=1.548e+05 core_area_um2=1.5308e+05 cell_area_um2=6240.8 wire_length_um=1.1293e+06 power_mw=276.94 period_ns=1 setup_slack_ns=-0.14004 hold_slack_ns=0.002813 timed_endpoints=42316 exceptions=14 excepted_endpoints=204 max_delays_ns=1 die_ratio=1.0602
   SIGNOFF FAIL dpa_top (not signed off): 26 passed; failed: macros, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS, routing, IR drop, power, equivalence, the bench, gate-level
simulation, coverage and mutants pass. The DRC deck found no marker at the
windows in the M5 cover. The record's misses are the new layout's figures
against release 1.0's, to be recorded again by the next release run.

The setup miss runs from op_valid through the input buffer, a HB4xp67 of
231 ps, an AND3 and one ECO pad into ``w0_valid_q``. The HB4xp67
(``hold26471``) is one of the 314 that the ECO's hold repair inserted; it is
not in the routed base. It drives the input's existing branch of 8.9 fF, and
once routed and extracted its output slew is 218 ps. The ECO judges its
new cells before their nets are routed, so it read +10.3 ps of setup at SS
there. Whether the port budget's reference register explained the gap was
checked and ruled out: a session with the SS corner alone picks
``u_drain.merge_data[34]`` as sign-off does and reads -140.0 ps, and a session
with the three corners picks a W2 register and reads -136.8 ps at SS. Hold
passes at every corner (worst +2.8 ps at FF, op_data into W0).

The port-skew miss is row 0's a_valid register, which is both a W2 control
register and a port register. The ECO's balance aimed it at its tile
registers, 53.3 ps after the port registers' mean. The clock slew miss is one
register pin of a leaf net, 1.4 ps over the limit.

The ``macros`` miss is the top's view of the tile: the layout was made with
``dpa_tile_top.lef``, while the sign-off configuration named the hand-off
view ``dpa_tile.lef``. The configuration now names the view that the layout
was made with, and ``signoff run signoff/dpa_top.toml --only
lock,design,macros`` on the same layout then passes ``macros`` (7 of 7 items).

``make flat-timing`` on the same layouts: func at SS misses setup by 138.5 ps
on the same path and passes hold (+19.7 ps); func at FF passes (setup
+47.6 ps, hold +3.2 ps); shift passes at both corners (hold +12.9 ps at SS and
+4.2 ps at FF).

Not run
-------

This run is a build folder run, not a clean ``make signoff``: the tile was
not rebuilt (its layout and views are release 1.0's), and the four-state,
target, slice, Vt-mix, scan-shift and workload checks were not run on this
top. The flow of the tree step and the global route is that of commit
382cb98; the ECO's clock balance came later and was run from the working
tree of the commit that adds this record.

Second ECO with a lag of 4 ps (stopped)
---------------------------------------

A second ECO on the same routed base, as flow variant ``eco_lag4`` with
``DISTRIBUTION_LAG=4`` on make's command line and the constraints read again
after the clock balance, ran on cores 9 to 14 with 10 threads beside the
sign-off run. Its lines::

   Clock balance: 2628 launching registers on 219 leaf nets, -31.1 to 28.2 ps before their aims
   Clock balance: 1 stages ahead of every tile pin and every other group, 38 delay buffers
   Clock balance: 155 delay buffers ahead of leaf buffers, 0 ahead of single registers
   Clock balance: 9 delay buffers ahead of single registers a stage early
   Clock balance: launching registers -9.5 to 23.8 ps before their aims, new wires not extracted
   eco padded slow: setup WNS 10.3 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps
   eco padded fast: setup WNS 141.7 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps

Its detailed route ended with no violation after 4,418 s, and the run then
stopped before writing its database::

   Error: eco.tcl, 518 can't read "::del_index": no such variable

``flow/top/eco.tcl`` had been edited (a comment shortened) while the run was
reading it, and OpenROAD reads a script as it goes, so the line it read next
began inside ``-ext_model_index``. Its layout was lost, and neither the
clock skew check nor sign-off ran on it. The ECO's own timing with the
constraints read after the balance read +10.3 ps of setup at SS, on the same
unrouted estimate of its new cells.

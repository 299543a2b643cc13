Top synthesis and placement
===========================

The top's own logic was synthesized at the slow corner with the tiles as
black boxes (``make top-synth``) and placed around the 4 by 4 tile grid on the
tile's views (``make top-place``). The first sections below describe the run
of commit 7f8980f. Later sections describe the runs that followed it.

Size and floorplan
------------------

The synthesized top holds 27,728 cells (7,117 flip-flops, 27 clock gates,
1,022 buffers and ties), against the planned 26,700 and the ceiling of 40,050.
The die is 405.12 by 382.12 um (ratio 1.06), with channels of 9.94 um and
8.64 um between the tiles. ``make top-targets`` on the placed database::

   check_targets: pass  outline 405.1 x 382.1 um, ratio 1.060, limit 1.25
   check_targets: pass  widest channel 9.94 um, limit 12
   check_targets: pass  7117 scan flip-flops, 0 plain storage cells
   check_targets: pass  utilization 0.776, range 0.30 to 0.90
   check_targets: 13 checks, 0 failed

The first run of the check failed on the 38 supply pin shapes on M9, which the
check had counted with the signal pins. It now holds only signal pins to M7.

Placed timing
-------------

Placement repair with the flow's constraints ended at a setup WNS of
-50.5 ps on ``u_result_fifo.job_done`` (from the repair log)::

    final |       2 |      66 |        5 |      0 |     5 |    +0.0% |  -50.545 |    -6050.5 |     -166.9 |      4 | u_result_fifo.job_done$_SDFF_PN0_/D

Timing of the placed top with the sign-off constraints, placement parasitics
and ideal clocks (``make top-timing``) is worse, at -468.5 ps in func mode at
the slow corner. The worst path runs from ``scan_in[15]`` at the south edge
to tile 15 in the north-east corner::

   1  104.1   48.0   55.2  565.1 v wire10250/Y (BUFx16f_ASAP7_75t_R)
           2248.4  745.3 1310.4 v gen_tile[15].u_tile/scan_in (dpa_tile)
                            -468.5   slack (VIOLATED)

The net crosses the tiles unbuffered, because no cell can be placed over a
tile, and its slew reaches 2.2 ns. The next misses (-274 to -129 ps) are of
the same kind. The fix is to buffer the long nets from the south and east
strips through the channels, which has not been run. Shift mode meets
(+793 ps). The func-mode goal of -50 ps at placement is therefore not met at
the top.

First placement
---------------

The first placement (commit b7723c0) read 683 ps short in func mode. Its
worst path ended at ``scan_out[18]``, because the third scan chain ended in
the north-east corner, 3.1 pF of wire away from its port at the south-west
corner::

   2  124.3   45.9   60.2  111.5 v wire23783/Y (BUFx24_ASAP7_75t_R)
           3143.2 1041.6 1153.1 v scan_out[18] (out)
                            -683.1   slack (VIOLATED)

Scan ports are timed in func mode too (500 ps), so every chain now starts and
ends at the corner. The next misses (-129 to -84 ps) came from the operand
control (``op_ready``, ``ahead_q``), which the placer had drawn into the
south strip next to the sequencer, 190 um from ``op_valid`` and ``op_ready``.
A soft blockage over the south strip east of tile column 0 keeps the
sequencer at the south-west corner and the operand control in the west strip.
Both passed after it (+16 ps and +21 ps).

Scan enable
-----------

In the next run ``scan_en`` was held at 0 by case analysis in the flow as in
sign-off. Repair then left its net of 7,161 pins without a buffer tree, and
the scan-enable pins read a slew of 144 ns::

   u_result_fifo.gen_entry[0].data_q[43]$_DFF_P_/SE  320.00 144126.33 -143806.33 (VIOLATED)

The flow now leaves ``scan_en`` free with a false path from it, so that
repair buffers it, while sign-off still holds it by case analysis in both
modes. The scan inputs keep their checks in both cases.

New tile views
--------------

The tile's views were written again at 19:05, and the top was synthesized and
placed again on them. The tile inputs now carry 166 ps of the tile's clock
insertion delay, which the ideal-clock timing subtracts from their required
time. Commit 3084e72 also connects the supply pins of the cells that repair
adds. Placed timing at the slow corner with the sign-off constraints,
placement parasitics and ideal clocks:

===== ============ ============ ============ ===========
Mode  Setup WNS    Setup TNS    Endpoints    Hold WNS
===== ============ ============ ============ ===========
func  -140.2 ps    -772.1 ps    8            +7.5 ps
shift met          0            0            +12.1 ps
===== ============ ============ ============ ===========

The eight misses are of two kinds. Four start at ``res_ready``, which arrives
450 ps into the cycle and drives the result FIFO's pop, beat counter and job
flag combinationally. The placer puts the beat counter and ``job_done`` at the
south-west corner, beside the crossing that reads them one cycle later, so
the path crosses the die from the east edge::

   3   3.0   26.4  156.6 1004.6 v place19862/Y (BUFx6f_ASAP7_75t_SL)
                               -140.2   slack (VIOLATED)

The RTL stage that is too long is the result FIFO's read side: its beat count
and ``job_done`` follow ``res_ready`` in the same cycle. Registering the pop
before the count, or counting beats at the output register, moves the long
wire onto a register-to-register path. A fence that held these 38 registers
beside the result pins stopped the global placer at once (GPL-0304, density
target adjusted to 0), at 5.4 um and at 21.6 um of height, so it was removed.

The other four are the tiles' own scan ports. The RTL joins ``scan_in[t]``
and ``scan_out[t]`` straight to tile t, and the ports sit at the south-west
corner, so tile 15's chain runs 620 um each way with the 500 ps func budget.
Repair buffers it in the channels, but no buffer can stand over a tile::

   1   25.9   32.1  156.7  729.5 v place22849/Y (BUFx12f_ASAP7_75t_SL)
              328.8  108.8  931.7 v gen_tile[15].u_tile/scan_in (dpa_tile)
                                -89.8   slack (VIOLATED)

The func-mode goal of -50 ps at placement is not met. Every operand,
distribution, drain and multiplier path meets.

=========================== ============== ==============
Figure                      7f8980f        3084e72
=========================== ============== ==============
func WNS (ps)               -468.5         -140.2
func TNS (ps)               -1,929.5       -772.1
failing endpoints           .              8
own cells placed            .              31,352
SLVT share of own cells     .              17.3%
=========================== ============== ==============

Early check
-----------

``signoff run signoff/dpa_top.toml --early build/dpa_top/placed.odb`` on the
placed database of commit 3084e72 passes every check it runs (lock,
placement taps, sdc, constrained, exceptions), with the verdict SIGNOFF
PARTIAL. The raw resets are timed by their ``set_max_delay`` alone, as
intended.

Global route
------------

``make top-route-check`` routes the placed database globally, before any
clock tree, so ``clk`` is routed as a signal net of 1,428 pins. It finishes
with congestion::

   M4              992780        347981           35.05%             2 /  0 / 585
   M6             1992558        707692           35.52%             3 /  0 / 3324
   Total          8915584       2120027           23.78%             9 /  0 / 4034

The nets that cross the centre line of each tile on M6, against the tile's
1,316 M6 tracks:

========= ========= ========= ========= =========
Tile row  Column 0  Column 1  Column 2  Column 3
========= ========= ========= ========= =========
0         210       217       91        2
1         350       353       105       1
2         365       356       110       1
3         291       288       74        2
========= ========= ========= ========= =========

The busiest row uses 28% of the M6 tracks, well under the 660 wires that the
plan expected, because part of the distribution wiring runs in the horizontal
channels. The overflow still lies over the tiles of columns 0 and 1 in rows 1
and 2 (1,010 and 825 over column 0), where the router gives some M6 cells a
capacity of 3 tracks. Why the capacity falls that low over the tiles has not
been found yet, so the M6 landings of the power grid and the router's
adjustment are the next things to check. Detailed routing has not been run.

Registered pop and lent scan flip-flops
---------------------------------------

Two changes answered the misses above. The result FIFO now counts beats and
raises ``job_done`` from a registered pop, so ``res_ready`` reaches only the
FIFO's read side. Each tile chain now starts and ends at a flip-flop of the
top's own logic near the scan ports (``flow/top/scan_stitch.tcl`` lends the 32
flip-flops nearest the grid's south-west corner), so the long hop to a far tile
is a whole cycle between registers. The drain controller also gives the next
pair's index one cycle ahead, since the tile now registers it.

The first placement with lent flip-flops read -249 ps. Timing-driven global
placement had already buffered the old nets from ``scan_in[t]`` to each tile,
so the new head flip-flop sat at the end of a buffer chain that ran out to the
tile and back::

   Startpoint: scan_in[11] (input port clocked by clk)
       1   23.0   22.0   71.8 1138.6 v wire22491/Y (BUFx16f_ASAP7_75t_SL)
                 116.0   37.9 1176.5 v gen_row[0].u_distribution.b_data_q[298]$_DFF_P_/SI
                                -249.3   slack (VIOLATED)

The stitch script now removes those buffers before it joins the chains. Placed
timing of commit fc62b3c at the slow corner, with the sign-off constraints,
placement parasitics, ideal clocks and the routed tile's views:

===== ============ ============ ===========
Mode  Setup WNS    Setup TNS    Hold WNS
===== ============ ============ ===========
func  -28.3 ps     -41.7 ps     +10.4 ps
shift met          0            +11.6 ps
===== ============ ============ ===========

The func WNS is within the goal of -50 ps. The flow's own placement repair
ended at +0.9 ps.

M6 capacity over the tiles
--------------------------

Global routing of the placed top, without a clock tree, overflowed by 3,733
(2,604 on M6 and 990 on M4). Most overflowing cells lie over tile columns 0
and 1, where the router gives an M6 cell of 0.57 um a capacity of 3 tracks
against the 8.9 that the M6 pitch of 64 nm gives. The same database was routed
globally with parts of it removed, to find where the capacity goes:

================================== ============== ============== =========
Variant                            M6 capacity    M6 overflow    Total
================================== ============== ============== =========
as built                           2,477,901      2,604          3,733
every second via stack removed     2,479,086      2,421          3,669
every via stack removed            2,481,996      2,255          3,738
every supply wire removed          2,537,359      .              .
supply wires and tiles removed     4,233,439      0              0
================================== ============== ============== =========

The power grid's landings cost little (2% of the M6 overflow per half of the
stacks). The tiles themselves halve the router's M6 capacity over them,
although the tile's abstract has no M6 shape. The top flow therefore allows
global-route overflow over the tiles, and detailed routing, which uses the
real tracks, judges whether M6 suffices.

The placed top of commit b46de97 (``runs/top_placed.png``, drawn by
``scripts/layout_picture.py`` from ``build/dpa_top/placed.odb``) shows the
16 tiles and the top's own cells in the west, east and south strips and the
channels.

.. image:: top_placed.png

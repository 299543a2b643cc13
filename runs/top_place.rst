Top synthesis and placement
===========================

The top's own logic was synthesized at the slow corner with the tiles as
black boxes (``make top-synth``) and placed around the 4 by 4 tile grid on the
tile's views (``make top-place``, commit 7f8980f).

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

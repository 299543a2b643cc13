Tile floorplan and placement
============================

Outline
-------

The synthesized area with scan flops is about 3,560 um2, so the core at the
starting utilization of 54% needs about 6,600 um2. The die is 84.24 by
84.24 um, a multiple of 2.16 um so that its edges fall on the site, row and
M4/M5 track grids, with a core of 82.08 by 82.08 um (304 rows) inset by
1.08 um. The plan's 70 by 70 um tile is therefore too small by about 20 um a
side. Placed utilization is 55% with the tap cells.

Power grid
----------

The first floorplan failed in the grid step::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.8810) - (83.1600, 3.2490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Horizontal M4 straps left the rails within about 0.7 um of them without a
stack to the M5 straps, whatever their width, offset or pitch. A grid with an
M4 and M5 ring then ran for 37 minutes and 35 GB before it was stopped, because
the grid script also called ``pdngen``, which the flow calls again after it.
The grid now has M1 and M2 rails and M5 straps of 0.12 um at a 5.4 um pitch,
which are the tile's supply pins. It has no M4 straps, which differs from the
plan.

Placement
---------

The slice script fixed 1,700 registers before global placement: in each column
band T3, the 8 accumulator rows, T4 (two lanes), T5 and T6 from west to east,
bit i of each on line i, 38 lines spread over the band's 76 rows. The planned
sites are in ``build/dpa_tile/slice_plan.csv``. Global placement ended at an
overflow of 0.098. Placement repair at the slow and fast corners brought the
setup slack from -44.4 ps to -0.02 ps (flow SDC, scan_en free) and inserted
364 hold buffers.

The flow check failed on the first placed database::

   FAIL: supply pin place4327/VDD is not on a POWER net
   FLOW CHECK FAIL: 10 findings

The 2,725 buffers and cells that repair had added had no supply connection. A
``global_connect`` after the repair step fixed it, and the check passes. The
check also failed, as it must, on a copy of the SDC with a port that does not
exist.

Timing of the placed tile
-------------------------

Timing with estimated wires and ideal clocks, one corner per session, with 5%
derates, 30 ps setup and 15 ps hold uncertainty:

===== ====== ============ =========== =========== ==========
Mode  Corner Setup WNS    Setup TNS   Hold WNS    Hold TNS
===== ====== ============ =========== =========== ==========
func  slow   -2.2 ps      -5.1 ps     11.8 ps     0
func  fast   196.0 ps     0           2.7 ps      0
shift slow   5,725.7 ps   0           11.8 ps     0
shift fast   5,856.9 ps   0           2.7 ps      0
===== ====== ============ =========== =========== ==========

Three endpoints miss. All of them are the align stage T4::

   Startpoint: gen_column[2].u_column.u_scale.t3_magnitude[0]$_DFF_P_
   Endpoint: gen_column[2].u_column.u_accumulator.t4_v_q[0]$_DFF_P_
   935.4   data arrival time
    -2.2   slack (VIOLATED)

T4 counts the leading zeros of the scaled block sum, compares the exponents,
shifts both operands by up to 46 places and folds the lost bits into the
sticky bit, all in one cycle. It is the stage with the least margin, and it
will take the clock tree's skew next. The drain register's input from
``drain_in`` was the worst path before repair (-44 ps) and now meets.

Sign-off
--------

``signoff run signoff/dpa_tile.toml --early build/dpa_tile/dpa_tile_placed.odb``
gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and
sdc passing. ``--only lock,design`` passed too. Not run yet: clock tree,
routing and every check of the whole run.

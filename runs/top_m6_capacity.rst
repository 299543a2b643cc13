Top M6 capacity over the tiles
==============================

The top's global route overflows on M6 over the tiles, although detailed
routing then routes the same nets with no violation. The flow's global route of
the top run of commit fdad01d's flow (``5_1_grt.log``) ended with::

   M6             1967207        712809           36.23%             3 /  0 / 7782
   Total          8745732       2188784           25.03%            10 /  3 / 8625
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

This record finds where the router's M6 capacity over a tile goes. Every run
below is a global route only, on that run's placed database
(``build/dpa_top/placed.odb``) and its database after the tree (``4_cts.odb``),
with the tile's views in ``build/dpa_tile``. ``scripts/m6_capacity_study.sh``
makes every figure below in ``build/m6_study``. On two threads (``taskset -c 3-4
scripts/m6_capacity_study.sh``) it takes about 12 minutes.

Cause
-----

The global router takes about half of the layer above a macro's obstruction.
The tile's view, written with ``write_abstract_lef -bloat_occupied_layers``,
covers the whole tile on M1 to M5 and has no M6 shape. Its M5 obstruction
alone removes 55% of M6 over the tiles, while the same obstruction placed in the
top's own block removes nothing from M6. The rule follows from views that
cover the whole tile on one layer each (resources from ``GRT-0053``, supply
wiring removed):

============================= =========== ============== ============= ============
Obstruction in the tile view  Layer above Without it     With it       Tiles' share
============================= =========== ============== ============= ============
M3                            M4          5,636,101      3,551,053     50% lost
M4                            M5          5,432,008      3,348,688     50% lost
M5                            M6          4,233,439      2,525,519     55% lost
M6                            M7, the top 4,234,770      1,126,014     100% lost
M5, in the top's own block    M6          4,148,420      4,148,420     none
============================= =========== ============== ============= ============

The last row is run with the supply wiring in place, so its reference is
4,148,420. The router's cells are 0.57 um square and hold 8 or 9 M6 tracks.
The loss fits a halving that rounds down, in which a cell of 9 keeps 4, and
that makes the 55%. The layer
adjustment of 0.05 in ``flow/top/fastroute.tcl`` then takes one whole track
from every cell (11.2% of M6 over the die, not 5%), so a cell over a tile
keeps 3 tracks. The congestion report shows that over tile 8 (row 2, column 0)::

   violation type: Horizontal congestion
       srcs: net:gen_row\[2\].u_distribution.b_data_high\[184\] ...
       comment: capacity:3 usage:4 overflow:1
       bbox = (39.3300, 254.2200) - (39.9000, 254.7900) on Layer -

Of the 8,323 overflowing cells in the as-built route, 8,311 are horizontal,
6,035 have a capacity of 3 and 1,688 a capacity of 2. The rule lies in the
router itself. OpenROAD's source is not installed, so the figures above
describe it from outside only.

The track grid is not the cause. The router reads M6 at the grid's pitch
(``Layer M6 Track-Pitch = 0.0640``), and with the tiles and the supply wiring
removed it counts 4,233,439, which is all 5,971 M6 tracks across all 709 cell
edges.

M6 over one tile
----------------

=================================================================== ==============
Item                                                                M6 tracks
=================================================================== ==============
over a tile in the technology (84.24 um at 64 nm)                   1,316
used by the tile itself (it routes M2 to M5, its view has no M6)    0
top's M6 straps over the tile (``pdn.tcl`` keeps them off)          0
carrying via landings from ``pdn_post.tcl`` (30 on each)            75
via landings as the router counts them                              about 11
blocked by the router under the tile's M5 obstruction               about 720
taken by the M6 adjustment (one track in every cell)                about 150
left to the global router                                           about 435
=================================================================== ==============

The landings count follows from removing the via stacks, which raised M6 from
2,440,500 to 2,466,412. The blocked count is the loss of 1,707,920 between the
view with and without its M5 obstruction, spread over 16 tiles of 148 cell edges.

Resources of each variant on the placed top (M6, ``GRT-0053``):

============================================= ============ ============
Variant                                       Original     Derated
============================================= ============ ============
as built                                      2,440,500    1,967,207
via stacks removed                            2,466,412    1,993,119
tiles removed                                 4,148,420    3,675,127
tiles and supply wiring removed               4,233,439    3,758,409
view without its M5 obstruction               4,148,420    3,675,127
the same, with M5 obstructions in the top     4,148,420    3,675,127
view from the tile's shapes, no bloating      3,487,934    3,014,641
as built, M6 adjustment 0                     2,440,500    2,440,500
============================================= ============ ============

Global route of every net
-------------------------

The post-tree database was routed as the flow's step does, with
``-congestion_iterations 3 -allow_congestion``, and then through the stock
flow's incremental route without allowed congestion:

=============================== ============ ================ ===============
Figure                          As built     M5 in the top    M6 adjustment 0
=============================== ============ ================ ===============
M6 overflow                     7,736        0                918
total overflow                  8,636        0                1,252
wirelength                      1,366,806 um 1,194,546 um     1,300,627 um
vias                            468,697      376,952          414,136
routing time                    4 min 8 s    23 s             2 min 14 s
incremental route               GRT-0116     passes           GRT-0116
busiest tile, nets on M6        373          659              383
=============================== ============ ================ ===============

The "M5 in the top" run swaps the tiles to a copy of their view without the M5
obstruction and covers each tile with an M5 obstruction of the top's block. Its
congestion report::

   M6             3675127       1052460           28.64%             0 /  0 /  0
   Total         10436768       1960043           18.78%             0 /  0 /  0

The incremental route as built stops with::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

GRT-0116 is therefore only the incremental route's stop on this overflow, not a
message about the tiles. The busiest tile is the one in row 2, column 0 as
built and with the adjustment of 0, and the one in row 0, column 1 with the M5
covers. Once the router sees the tracks, the distribution nets cross the
tiles on M6 rather than detouring through the channels. The busiest tile then
carries 659 nets (50% of its tracks), close to the plan's estimate of about
660, so the as-built figure of 373 understated the demand.

Fix
---

The fix lies in the top's view of the tile and its floorplan. The hand-off view
and the sign-off configuration stay as they are.

- ``flow/tile/abstract.tcl``: after ``write_abstract_lef``, write a second
  view ``dpa_tile_top.lef`` for the top, the same text without the M5
  obstruction. The pin shapes on M5 stay, and so do the obstructions on M1
  to M4::

     set file [open $::env(TILE_OUT)/dpa_tile.lef]
     set view [read $file]
     close $file
     regsub {\n    LAYER M5 ;\n     RECT [^\n]*\n} $view "\n" view
     set file [open $::env(TILE_OUT)/dpa_tile_top.lef w]
     puts -nonewline $file $view
     close $file

- ``flow/top/config.mk``: ``export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/dpa_tile_top.lef``.
  ``flow/top.mk`` then checks that file with the other views.
- ``flow/top/pdn.tcl``: in the loop that places the temporary M6 covers, also
  create ``odb::dbObstruction_create $block $m5`` over each tile's box. It
  must exist before pdngen, so that the core grid's M5 straps stay off the
  tiles. ``pdn_post.tcl`` removes only the M6 covers, so the M5 covers keep
  the top's wires off the tiles' M5 in both routers.

With that change the top's global route has no overflow, so
``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS`` is no longer needed. The
incremental route passed on the unchanged routes, so the stock step's
incremental route after repair can be expected to pass as well. The comments
on the halved M6 in ``flow/top/config.mk``, ``flow/top/fastroute.tcl`` and
``flow/top/global_route.tcl`` then no longer apply. Until the change is made,
every incremental route of the top without ``-allow_congestion``, as in an
ECO, stops on GRT-0116.

Two other changes were measured and are not proposed. A view written without
``-bloat_occupied_layers`` still loses 21% of the tiles' M6 share, and it
opens the gaps between the tile's own wires on M2 to M5 to the top's wires
(M5 rises from 1,427,093 to 2,787,013). An M6 adjustment of 0 leaves 1,252 of
overflow, and the incremental route still stops.

Not run
-------

Detailed routing, timing, DRC and sign-off were not run with the change, nor
was the stock step's incremental route after repair. The M5 covers
overlap the pads of the grid's via stacks on the tiles' M5 stripes. The view's
M5 obstruction overlaps them in the same way now, and detailed routing accepted
that. The routes ran without pin access and without timing (``[WARNING
GRT-0300] Timing is not available, setting critical nets percentage to 0.``),
so the as-built total is 8,636 against the flow's 8,625. The flow's steps were
not changed.

The tile has 7 pins on M5 (500 on M4). An obstruction of the top's block over
the whole tile also covers those pins, whereas the view's own obstruction
leaves them reachable, so the detailed router's pin access to them may fail
under the cover. The cover then needs cut-outs around the M5 pins. That is
untested, and it is why the change is not yet in the flow.

In the flow
-----------

The fix above is now in the flow, with windows of 0.2 um on each side and
0.6 um deep around the tile's five M5 signal pins in the top's M5 cover
(``flow/top/pdn.tcl``); the supply stripes need none. The view without the
M5 obstruction is written by ``flow/tile/abstract.tcl`` as
``dpa_tile_top.lef``. On the top of ``runs/top_class_balance.rst`` the
global-route step routed with no overflow in two extra iterations, the
incremental routes of its repair and of the ECO ran with no allowed
congestion, the detailed router found access to every tile pin, and M6 over
the busiest tile carried 652 of 1,316 tracks.

Lovebug-DPA integration
=======================

``dpa_top`` is a hard block that you place in the tensor core, east of the
operand buffer that feeds it. It holds 16 copies of the hardened tile
``dpa_tile`` in a 4 by 4 grid, all in orientation R0, with the top's own logic
in strips around the grid. Operands enter at the west edge, results leave at
the east edge, and the APB, scan, clock and reset pins sit on the south edge.
The ports, the beat layout and the registers are defined in the interface
document, and the design behind them in the specification. This guide gives
what you need to place, power, clock and time the block. Each measured figure
names the run that made it. Both levels are signed off on the present
layout, but no release of it has been made, as described under `Open items`_.

Outline and pins
----------------

``flow/top/config.mk`` sets the die from the tile's abstract, so a new tile
layout changes it. The top's sign-off holds the outline to two goals: a die
area of at most 154,805 um2 and a ratio of width to height from 1 to 1.25.

==================== =========================================================
Item                 Value
==================== =========================================================
die                  405.12 by 382.12 um, 154,804 um2, ratio 1.06
                     (``runs/signoff.csv``, release 1.1 run)
tile                 84.24 by 84.24 um (7,096 um2, ``runs/signoff.csv``)
strips               west 20 um, east 16 um, south 10 um, north 3 um,
                     core edge 1.08 um
signal layers        M2 to M7
supply layers        M1, M2 and M5 to M9, with the chip's grid on M8 and M9
==================== =========================================================

``flow/top/pins.tcl`` places every pin on a routing track of its layer, 0.3 um
deep, and fails if any port is left without a pin.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 42

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``op_data[647:0]``, ``op_valid``, ``op_ready`` (650 pins)
     - M4, M6
     - Spread evenly over the height of the tile grid, about 0.56 um apart,
       alternating between M4 and M6. ``op_data[323:0]`` run upward from
       the south, then ``op_valid`` and ``op_ready`` in the middle, then
       ``op_data[647:324]``.
   * - east
     - ``res_data[63:0]``, ``res_valid``, ``res_ready`` (66 pins)
     - M4
     - 0.96 um apart in that order from the south, centred on the middle of
       the tile grid.
   * - south
     - ``scan_in[19:0]``, ``scan_en``, ``scan_out[19:0]``, ``presetn``,
       ``pclk``, the APB ports, ``rst_n`` (121 pins)
     - M5
     - 0.96 um apart in that order, from x = 3.08 um eastward.
   * - south
     - ``clk``
     - M5
     - At the middle of the tile grid's width, so that the root of the tree
       sits below the centre channel.

Power grid
----------

The block carries the chip's grid over its own area. Its supply pins are on
M9, and the chip's M8 and M9 straps continue through it at the pitches below,
2 um wide, the widest that the kit allows. Place the block so that these
straps line up with the chip's, and connect the chip's grid to the block's M9
pins. The grid is built by ``flow/top/pdn.tcl`` and ``flow/top/pdn_post.tcl``.

================ ============ ================ ==================================
Layer            Width        Pitch per rail   Where
================ ============ ================ ==================================
M1, M2           0.018 um     0.54 um          rails on the top's rows
M5               0.12 um      5.4 um           strips and channels
M6               0.288 um     10.8 um          strips and channels, none over a
                                               tile
M7               0.544 um     10.8 um          strips and channels
M7, over a tile  0.288 um     tile's stripe    one strap above each of the
                              pitch            tile's M5 stripes, joined to it
                                               by V5 and V6 stacks every 1.08 um
M8               2.0 um       10.8 um          whole die
M9               2.0 um       21.6 um          whole die, supply pins
================ ============ ================ ==================================

Bump sites
~~~~~~~~~~

The block's static drop was analysed with the chip feeding it through 16 um
bumps on M9, each centred on an M9 strap of its rail. The sites stand in
``signoff/dpa_top.bumps.toml``, four feed points under each bump, in block
coordinates with the die's lower left corner at the origin. ``make
top-bumps`` writes the file from the routed grid
(``flow/top/bump_sources.tcl``).

===== ======= ========================== ====================================
Rail  Sites   Centres, x                 Centres, y
===== ======= ========================== ====================================
VDD   90      9.48 um + 43.2 um x i,     20 um + 40 um x j, j = 0 to 8
              i = 0 to 9
VSS   81      28.68 um + 43.2 um x i,    40 um + 40 um x j, j = 0 to 8
              i = 0 to 8
===== ======= ========================== ====================================

Your bump map must feed each rail over the block at least this densely. With
bumps 50 um apart the specification's estimate of the top's drop rises from
1.0% to 1.6% at 2 W/mm2, and to first order the drop grows with the square of
the pitch.

Static drop
~~~~~~~~~~~

The specification's static drop of 3% on each rail is divided between the two
levels, because their drops add. Both are analysed at the power of the
full-rate workload runs under `Power`_.

============ ================================ ====== ===========================
Level        Path                             Share  Measured
============ ================================ ====== ===========================
``dpa_tile`` tile pins to the tile's cells    1%     0.28% on VDD, 0.23% on VSS
``dpa_top``  bump sites to the tile pins and  2%     1.65% on VDD, 1.72% on VSS
             the top's cells
============ ================================ ====== ===========================

Both levels' figures come from their sign-off runs in the release 1.1 run
(``runs/release11.rst``).

Clocks and timing
-----------------

======== ============================= ============ ============ ==============
Clock    Period                        Setup        Hold         Domain
                                       uncertainty  uncertainty
======== ============================= ============ ============ ==============
clk      1.0 ns (1.0 GHz) in func,     30 ps        8 ps         core, tiles
         10 ns (100 MHz) in shift
pclk     4.0 ns (250 MHz) in func,     120 ps       8 ps         APB
         10 ns (100 MHz) in shift
======== ============================= ============ ============ ==============

The two clocks are asynchronous to each other. Every signal that crosses
between them ends in a two-flop synchronizer, or in the descriptor copy that
the clk side samples only behind its synchronized request. These paths, and
the paths from ``rst_n`` and ``presetn`` to their synchronizers, carry a
maximum delay of 1.0 ns and no hold check. The constraints apply an on-chip
variation of 5% early and late.

Clock insertion
~~~~~~~~~~~~~~~

The ``clk`` pin feeds one tree, which the tiles and the top's registers share.
A buffered trunk runs from the pin to an H-tree over the tile array, and each
group of the top's registers hangs on a node of that H-tree by a buffered
spoke. Delay stages bring every group's mean arrival at the slow corner to
within about half a stage (12 ps) of the tiles' flip-flops, counted at the
tile pin plus 261 ps (``TILE_CLOCK_INSERTION``). The registers that feed the
tiles (W2) are grouped by tile row and by the class of tile register that
they feed, and each group aims at its own class plus 5 ps, so that each tile
flip-flop lies within 30 ps of the registers that feed it. The top's timing
ECO balances the tile pins and these registers again on the extracted wires.
The specification's clock tree section gives the structure and its figures.
On the routed layout of the release 1.1 run, the clk port registers lie at
581.7 to 649.9 ps at SS (mean 632.7 ps) and 361.6 to 401.5 ps at FF (mean
390.5 ps), and the worst offset at the tile boundary is 26.0 ps at SS and
22.3 ps at FF, read in the flat run by ``make clock-skew``. The Liberty views
are written with the tree built and the clocks propagated from the clock pins
(``flow/top/abstract.tcl``), so their arcs include it.

Port budgets
~~~~~~~~~~~~

The budgets below are the time that the outside of the block may use. Every
budget counts from the mean clock arrival at the block's registers of that
clock, not from the clock pin. The inside budget is the period less the
outside budget and the setup uncertainty. The minimum input and output delay
is 0 on every port. The constraints assume a BUFx4_ASAP7_75t_L driving every
input and a load of 10 fF on every output.

================ ======================================= ===== ======= ======= =======
Interface        Ports                                   Clock Outside Inside  Outside
                                                               func    func    shift
================ ======================================= ===== ======= ======= =======
operands         ``op_valid``, ``op_data``, ``op_ready`` clk   0.65 ns 0.32 ns 4.0 ns
results          ``res_ready``, ``res_valid``,           clk   0.45 ns 0.52 ns 4.0 ns
                 ``res_data``
APB              ``apb_*``                               pclk  2.0 ns  1.88 ns 4.0 ns
scan enable      ``scan_en``                             clk,  not     not     4.0 ns
                                                         pclk  timed   timed
chains 0 to 18   ``scan_in[18:0]``, ``scan_out[18:0]``   clk   0.5 ns  0.47 ns 4.0 ns
chain 19         ``scan_in[19]``, ``scan_out[19]``       pclk  0.5 ns  3.38 ns 4.0 ns
================ ======================================= ===== ======= ======= =======

In func, sign-off holds ``scan_en`` at 0, so it is not timed. In shift mode
the inside budget is 5.97 ns on the clk ports and 5.88 ns on the pclk ports.
No path runs from an input port to an output port, because ``op_ready``,
``res_valid``, ``res_data`` and every APB output come straight from registers.

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/dpa_top_func.sdc`` and ``constraints/dpa_top_shift.sdc`` source
``/opt/signoff/sdc.tcl``, which is installed with the sign-off command, and set
each port delay with the words that ``at_mean_arrival clk`` or
``at_mean_arrival pclk`` returns. After the clock tree is built, these are
``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the register
whose arrival lies nearest the mean arrival over the block's own registers of
that clock, at every corner. The tiles' flip-flops are not part of that mean.
Before the tree is built they are ``-clock CLOCK`` alone, and the budgets then
count from an ideal clock edge at the port.

To read the constraints on the routed block, load the routed database and its
parasitics, set ``::clock_tree_built`` to 1, and then read the SDC, as
``flow/top/abstract.tcl`` does. The hand-off copies carry these reference pins
already resolved (see `Hand-off views`_). Read flat, with the tiles' netlists in place of
their views, the helper would take the mean over the tiles' flip-flops as well
and pick a later reference register (15.5 ps later at SS on the routed
block). For a flat run, resolve the reference pins on the top with the tile's
timing view of the same corner, write the SDC, and read that in the flat
session, as ``scripts/flat_reference.tcl`` and ``make flat-timing`` do. The sign-off command holds every register on a
port path within 50 ps of the mean.

The outside budgets therefore assume that the tensor core clocks the registers
that drive ``op_data`` and ``op_valid``, and those that capture ``op_ready``
and the results, at the same time as the block's own registers. Your tree must
reach the block's ``clk`` pin earlier than those registers by the block's
insertion delay. Any difference between the two comes out of the outside
budget, or adds to it.

Resets
------

``rst_n`` resets the core and the tiles, and ``presetn`` the APB side. Both
are active low and asynchronous at the pin. Each pin reaches only the first
flop of a two-flop synchronizer. The core's internal reset passes one more
register, so it begins three or four clk cycles after ``rst_n`` falls and ends
three cycles after it rises. The APB side's internal reset begins two or three
pclk cycles after ``presetn`` falls and ends two cycles after it rises. Every register resets synchronously, so its clock must run while the
reset is held.

======== ============= =============== =====================================
Reset    Clock         Minimum length  What it clears
======== ============= =============== =====================================
rst_n    clk           8 clk cycles    operand path and skid buffer,
                                       sequencer and its jobs, the tiles'
                                       pipelines, the drain and the result
                                       FIFO
presetn  pclk          8 pclk cycles   K, SCALE, STATUS, JOBS, PENDING and
                                       the APB side of the crossing
======== ============= =============== =====================================

Either reset can be asserted at any time while the other clock runs, and the
other side keeps working.

After ``rst_n`` alone, the core holds no job. A pending START is cancelled,
STATUS.ABORTED is set if a start was pending or a job was in flight, and
STATUS.CORE_RESET stays high in the reset and for 32 clk cycles after it. A
START written while CORE_RESET is set is refused with ``apb_pslverr``.
``op_ready`` and ``res_valid`` are low from the second cycle of the internal
core reset (the fifth or sixth clk cycle after ``rst_n`` falls), and beats
transferred between the fall of ``rst_n`` and the end of the transfer window
are dropped. The operand source must return to beat 0 of a job before software
writes the next START, because beats of the aborted job that the source still
holds would otherwise be taken as the first beats of the new job.

After ``presetn`` alone, the core finishes its running and waiting jobs with
the descriptors it has already taken and returns their results. A START whose
descriptor was being taken during the reset either runs with exactly that
descriptor or is lost. STATUS and JOBS cannot tell which, because a job
counted during the reset is lost from JOBS too. A START that ran returns its
256 result beats on ``res_*``. An APB access may begin in the first pclk cycle
after ``presetn`` rises.

Transfers
---------

A job is 8(N + 1) operand beats of 648 bits, where N is the number of chunks
of 16 elements, and returns 256 result beats. The source must send every beat
of a job in order and begin each job at beat 0, since the block knows a beat's
place only by counting.

``op_ready`` is a register, and the source sees it a cycle late. A beat is
transferred in cycle t when ``op_valid`` is high in cycle t and ``op_ready``
is high in cycle t, t - 1 or t - 2. The source can therefore send up to two
beats after ``op_ready`` falls, and the block keeps them in its skid buffer.
Outside a core reset every transferred beat is kept, also a beat of the next
job.
``op_ready`` is low during reset and while no job runs, and falls at the end
of each job.

The result port is an ordinary valid/ready interface. A beat is transferred
when ``res_valid`` and ``res_ready`` are both high, and ``res_data`` holds
while ``res_valid`` is high and ``res_ready`` is low. ``res_valid`` may fall
between beats of a job, so the sink must count beats. ``res_ready`` can fall in
any cycle without losing or repeating a result. The result order is given in
the interface document under Result order.

Every APB access takes exactly two pclk cycles, and ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` are registered. The block does not read
``apb_penable`` or ``apb_paddr[1:0]``. The register map, the STATUS bits and
the error cases are given in the interface document under APB registers.

The register map changed in one bit from release 1.1. STATUS bit 4,
NONFINITE (R/W1C, reset 0), is set when JOBS counts a job that returned a NaN
or an infinity on ``res_data``, so that software can check a batch of jobs
without reading back their results. Bit 4 read 0 before and ignored writes,
so software written for release 1.1 still works if it masks STATUS or writes
0 to bit 4. No port and no other bit changed. The bit was first added to the routed
top of release 1.1 as a functional ECO (``eco/README.rst``), and the RTL now
carries it.

Scan
----

The block has 20 scan chains and two test modes, func with ``scan_en`` low and
shift with ``scan_en`` high. ``scan_en`` is the shift enable of every chain and
the test enable of every clock gate, so in shift mode every gate passes the
clock. Shift runs both clocks at 100 MHz, with the shift budgets given under
`Port budgets`_. Hold ``scan_en`` low in functional mode.

``scan_en`` settles 4.48 ns after its port at SS: that is the latest arrival
at any scan multiplexer or clock-gate test enable, top and tiles, in the flat
design with both levels' parasitics (``make scan-enable-settle``, run B of
``runs/signoff_repair.rst``). The path to the last endpoint, a result FIFO
register, runs through a chain of 83 buffers across the south and east strips.
With the 4.0 ns outside budget and the APB clock's 0.12 ns of uncertainty,
that leaves 1.4 ns of the 10 ns shift cycle before the edge that samples the
new value. Shift sign-off times hold
from ``scan_en`` with no outside delay, so ``scan_en`` may change at a clock
edge.

``flow/top/scan_stitch.tcl`` stitches the chains after global placement, from
and to the south-west corner where the scan pins sit. Each chain stays in one
clock domain, so it needs no lockup latch. A tile chain starts and ends at a
flip-flop of the top near the corner, so that the long hop to a far tile is a
whole cycle between registers. The chains are stitched from each flip-flop's
inverted output, and the three chains shown in the record invert.

Chain t runs from ``scan_in[t]`` to ``scan_out[t]``.

======== ======= ============================================ ============
Chain t  Clock   Flip-flops                                   Length
======== ======= ============================================ ============
0 to 15  clk     a top flip-flop, tile t's 3,132, a top       3,134
                 flip-flop
16       clk     east strip, then south strip                 2,571
17       clk     outer half of the west strip                 2,185
18       clk     inner half of the west strip                 2,185
19       pclk    APB side                                     157
======== ======= ============================================ ============

The lengths come from the scan shift simulation on the routed netlists of
the relayout run (``runs/signoff_relayout.rst``, ``make scan-shift-top``),
which traced every chain and shifted 3,198 cycles through each. A full load of the
longest chain takes 3,134 shift cycles, or 31.34 us at 100 MHz.

Power
-----

Power comes from the sustained workload, with ``op_valid`` and ``res_ready``
held high for a job of K = 4,096.

============================== =========== ====================================
Level                          Power       Run
============================== =========== ====================================
``dpa_top`` with its 16 tiles  276.3 mW    top bench ``+test=workload``,
                                           release 1.1 run
``dpa_tile``, one copy         15.28 mW    tile bench run workload, ECO
                                           variant, release 1.1 run
============================== =========== ====================================

Both figures are in ``runs/signoff.csv``. In the top's run each tile counts at
the power of the tile's own sign-off run in the same build (16 x 15.28 mW =
244.4 mW), and the top's own cells add 31.9 mW. Over the die, 276.3 mW is
1.79 W/mm2, below the 2 W/mm2 for which the bump pitch was chosen.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``
and lists them with their SHA-256 sums in ``build/handoff/views.txt``.
The top's timing views and abstract are written by ``flow/top/abstract.tcl``,
one corner per session, on the routed top in func mode. The tile's layout and
netlist come from the variant named by ``TILE_VARIANT`` in
``flow/handoff.mk``, and its abstract and timing views from
``build/dpa_tile/abstract``. The parasitics of both levels are the sign-off
command's extraction, as described under `Parasitics`_.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Use
   * - ``dpa_top/dpa_top.gds``
     - Layout of the top with the 16 tiles merged in, for chip assembly,
       DRC and LVS.
   * - ``dpa_top/dpa_top.lef``
     - Abstract for the chip's floorplan and routing. It covers every layer
       that the block uses with an obstruction, so the chip connects to the
       block only at its pins.
   * - ``dpa_top/dpa_top_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing models for chip timing at the SS, FF and TT corners, in func
       mode, with the clock ports undriven.
   * - ``dpa_top/dpa_top.v``, ``dpa_top/dpa_top.spef``
     - Final netlist and parasitics of the top, for flat timing, gate-level
       simulation and LVS. The netlist instantiates ``dpa_tile`` as a block.
       The one SPEF serves every corner.
   * - ``dpa_top/dpa_top_power.v``, ``dpa_tile/dpa_tile_power.v``
     - The same netlists with the supply pins connected, for tools that need
       the supplies, such as LVS.
   * - ``dpa_top/dpa_top_MODE_CORNER.sdc``, ``dpa_tile/dpa_tile_MODE_CORNER.sdc``
     - The constraints of each level for MODE ``func`` or ``shift`` and CORNER
       ``slow``, ``fast`` or ``typical``, for timing the block itself or flat.
       Every port delay names its reference register with ``-reference_pin``
       and every clock is propagated, so the files need neither
       ``/opt/signoff/sdc.tcl`` nor ``SIGNOFF_MODE``. Use each file only at its
       own corner. There is no Liberty view of shift mode.
   * - ``dpa_tile/dpa_tile.gds``, ``.lef``, ``.v``, ``.spef``, ``dpa_tile_*.lib``
     - The tile's layout, abstract, netlist, parasitics and timing views,
       which a flat run of the top needs for each copy.
   * - ``dpa_tile/slice_plan.csv``, ``slice_place.tcl``, ``slice_check.log``
     - The planned sites of the sliced registers, the script that places
       them, and the check of the routed tile against the plan.

The hand-off constraints are not the files in ``constraints/``, which source
the sign-off command's helper and count every budget from the ideal clock edge
until the clock tree is marked as built. ``flow/handoff_sdc.tcl`` reads each
level's constraints on its routed database with the sign-off extraction of the
corner, one session for each mode and corner as sign-off does, and writes them
out. Each file begins with a comment that names its source and its corner. The
register nearest the mean clock arrival is a different one at each corner, and
on the tile the slow corner's register lies 0.28 ps from the mean at FF, so
time each corner in a session of its own with that corner's file. The views are
the top after its timing ECO (variant eco), built on the tile's ECO variant.

Parasitics
~~~~~~~~~~

Each level has one SPEF, ``dpa_tile.spef`` and ``dpa_top.spef``, and you
should use it at every corner. It is the sign-off command's OpenRCX
extraction of the routed layout, ``build/signoff/dpa_tile/parasitics/SS.spef``
for the tile and the same file under ``dpa_top`` for the top.

The kit gives only one RC model. The ASAP7 platform of the flow carries one
OpenRCX rules file, ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``, and
that file holds a single model (``DensityModel 0``) that names no corner. The
technology LEF (``asap7_tech_1x_201209.lef``) gives no resistance or
capacitance, and ``$PDK_ROOT/asap7`` has corner models for its transistors
only (``models/hspice/7nm_SS.pm``, ``7nm_TT.pm`` and ``7nm_FF.pm``). The
sign-off command therefore extracts once with these rules and times SS, TT and
FF on the same parasitics, as ``signoff help timing`` states for ASAP7. In the
release 1.0 and 1.1 runs its three files were the same, and the flow's own extraction
(``6_final.spef``) differed from them only in its ``*DATE`` line, at both
levels. The RC is neither a worst case nor a best case, so the slow and fast
corners of your chip timing differ only in the cells.

Build dates
~~~~~~~~~~~

The hand-off leaves the build's date out of every view, so that two builds of
the same layout give the same files and you can compare two deliveries by the
sums in ``views.txt``. The GDS files are streamed again by KLayout without the
library and structure timestamps (``scripts/handoff_gds.py``). Their header,
cells and shapes are those of the flow's GDS exactly, but KLayout orders the
structures and their shapes differently, so a hand-off GDS does not match the
flow's ``6_final.gds`` byte for byte. The ``*DATE`` line of each SPEF reads
``"not recorded"``, because OpenROAD's ``write_spef`` has no option to leave
the date out. The rest of the SPEF is the extraction as written.

Open items
----------

The top as laid out now, the relayout run's routed top with its timing ECO
and post-route repair (``runs/signoff_repair.rst``, runs B and C), gives
SIGNOFF PASS at the tile and SIGNOFF PASS at the top. Functional timing passes in
sign-off (setup +9.5 ps at SS, hold +2.7 ps at FF) and flat (hold +2.4 ps at
FF), and so does shift timing (hold +2.7 ps at FF in sign-off, +2.4 ps flat).
The margins are thin. The tiles' flip-flops lie within 28.3 ps at SS of the
top registers that feed them (``make clock-skew``). No hand-off views of
this design have been released. Release 1.1's views
(``runs/release11.rst``) describe the block without STATUS.NONFINITE; its
ports, pins and outline are the same.

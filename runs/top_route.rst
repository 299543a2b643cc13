Top clock tree and routing
==========================

The top's clock tree is built by the flow's tree builder from the placed
database, with the tile's routed views, which give the builder each tile's
clock insertion delay. Repair then runs against port budgets taken from the
built tree (``flow/common/cts_repair.tcl``).

First tree
----------

The first tree, on the RTL of commit fc62b3c, stopped in hold repair::

   [INFO RSZ-0032] Inserted 9345 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Its setup repair had started from -247 ps at W0's clock-gate enable, which
``op_valid`` drove straight from its port. The gated branches of the W2 B
registers (626 sinks per row, average sink wire 132 um) reached 825 ps of
insertion against 417 ps at the tile pins::

    825.24 source latency gen_row[0].u_distribution.b_data_q[479]$_DFF_P_/CLK ^
   -416.75 target latency gen_tile[3].u_tile/clk ^

and the scan chain's hops between those branches and the rest gave hold
misses of up to 126 ps that 9,345 buffers did not mend. Three RTL changes
followed (commit b46de97). W0's gate opens for the whole transfer window,
from registers. The result FIFO writes each result to an entry, so its gates
open on registers alone, and ``res_ready`` reaches only the output register's
multiplexer. The 576 W2 B registers of each row hold by a multiplexer on the
ungated clock. The top bench passes on the new RTL, and the placed top then
met setup in both modes with the sign-off constraints (func and shift WNS
0.0 ps, hold +11.1 ps and +13.7 ps at the slow corner).

Second tree
-----------

The second tree finished. The builder splits ``clk`` into a tree for the 16
tile pins and the clock gates (39 sinks) and one for 3,676 registers, and puts
a line of nine BUFx12 (230 ps) at the root of the register tree to match the
tiles' insertion. The register tree spans all three strips with twelve levels,
so the W2 registers of the far rows are clocked 825 ps after the port, and
the tile pins 398 ps after it::

       2   15.6   22.2   23.6   57.2 ^ wire23912/Y (BUFx12f_ASAP7_75t_SL)
       1    2.8   12.4   30.0   87.2 ^ delaybuf_68_clk/Y (BUFx12_ASAP7_75t_L)
       ...
       1    1.0   10.3   21.9  292.4 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
       ...
       6    4.7   19.1   76.9  729.4 ^ clkbuf_leaf_396_clk_regs/Y (BUFx12_ASAP7_75t_L)

Repair after the tree ended at setup -2.2 ps and hold -7.1 ps with 4,958 hold
buffers. Of the pins those buffers drive, 3,046 are scan inputs, where the
chain, stitched by location, hops between registers whose clocks differ by up
to 490 ps, and 816 are data inputs. A tree that reaches the strips with less
spread, or a chain order that follows the tree's branches, would save most of
these buffers. Neither has been tried.

Global route
------------

The stock global-route step ran its 30 extra iterations at up to two minutes
each on an overflow that the router counts against half of M6's tracks over
the tiles (``runs/top_place.rst``). With three iterations it then stopped in
the incremental route after repair, which ran single-threaded for over 25
minutes, and with that repair skipped it stopped in the next incremental route
(GRT-0116). The top now routes once, with the overflow allowed, in a step of its
own (``flow/top/global_route.tcl``), and goes from the tree's repair straight
to detailed routing. Its final congestion table::

   M4              996327        352553           35.39%             2 /  0 / 640
   M6             1992558        707691           35.52%             4 /  0 / 5566
   Total          8921140       2166160           24.28%            11 /  4 / 6420

Timing on the global routes, without repair after them, read setup -127.1 ps
and hold -87.8 ps at the slow corner.

M6 over each tile
~~~~~~~~~~~~~~~~~

The same step counts the nets whose M6 guides cross each tile's vertical
centre line, against the tile's 1,316 M6 tracks (``build/dpa_top/m6_usage.csv``):

========= ========= ========= ========= =========
Tile row  Column 0  Column 1  Column 2  Column 3
========= ========= ========= ========= =========
0         263       281       119       5
1         340       350       119       3
2         377       368       132       3
3         292       296       111       3
========= ========= ========= ========= =========

The busiest tile, in row 2, uses 28.6% of its M6 tracks. The plan expected
about 660 wires over the first tile of a row. Part of the distribution wiring
runs in the horizontal channels instead.

Detailed route, GDS and the first full sign-off
-----------------------------------------------

Detailed routing of commit 9f3c328's flow started from 6,606 violations after
its first pass and ended with none, in 64 minutes on six threads, with 499,411
vias. The flow's final report reads a design area of 120,381 um2 (79%) and,
with the flow's constraints, setup WNS -111.7 ps and TNS -4,485 ps. The merged
GDS with the 16 tiles is 121 MB (``runs/top_routed.png``).

.. image:: top_routed.png

The first full sign-off run of the routed top (``signoff run
signoff/dpa_top.toml --record``) was started at 02:58 UTC. The checks that
had ended when this record was written:

=========== ======= =====================================================
Check       Result  Figure or cause
=========== ======= =====================================================
placement   pass    (its pending row was stale)
macros      pass    16 tiles on the grid
grid        pass    power grid connected to the bump sites
antenna     pass    the kit has no antenna rules
lvs         pass    metal and vias traced to the cells' and tiles' pins
parasitics  pass
corners     pass
power       pass    each tile counts with its own run's 15.23 mW
bench       pass    14 of 14
size        pass
design      pass
slack       open    setup -111.7 ps (112 endpoints, W2 row 3 to tile 15's
                    b_data), hold -49.2 ps at SS and -61.3 ps at TT on scan
                    hops between W2 registers
electrical  open    slew over the limit on 1,543 pins at SS, worst 0.645 ns
                    at W0's clock-gate enable
equiv       open    scan_out[0..15] and the tiles' scan_in pins have the lent
                    flip-flops as drivers; now listed under [[inserted]]
structure   open    apb_paddr[1:0] and apb_penable are unread; now allowed
crossings   open    rst_n and presetn match no crossing entry
=========== ======= =====================================================

The remaining checks (drc, routing, ir, rtl, gatesim, clocks, sdc,
constrained, exceptions) had not reported yet.

Flat timing
~~~~~~~~~~~

``make flat-timing`` reads both final netlists and SPEF files, the tile's once
for each copy. Its first session, func mode at the slow corner::

   flat_timing: FAIL  4146 drivers without parasitics
   flat_timing: FAIL  setup WNS -104.5 ps, TNS -6937.0 ps
   flat_timing: FAIL  hold WNS -69.2 ps, TNS -2379.8 ps
   flat_timing: FAIL  gen_tile[2].u_tile: hold inside 31.4 ps, from its pins -2.7 ps, 3123 registers

Hold inside every tile stays positive (31.4 ps at the worst), but hold into
tile 2 from its pins misses by 2.7 ps, and 4,146 drivers had no parasitics,
which has not been traced yet. The fast corner and the shift mode were still
running.

Later results of the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routing (no open, short or router marker), gate-level simulation (20 of 20),
coverage, sdc, constrained and exceptions passed. Three more were open::

   fail drop/VDD: 6.3593 % (at most 2), 44.5 mV at gen_tile[0].u_tile (61.548, 55.08)
   fail drop/VSS: 13.933 % (at most 2), 97.5 mV at clkbuf_5_11_0_clk_regs (65.88, 291.06)
   fail registers: 104 of 7138 registers' next states differ from the RTL: u_multiply_high.partial1_q[1][0], ...
   fail port_skew/func/SS/clk: 0.10845 ns (at most 0.05), gen_row[0].u_distribution.b_data_q[10]$_DFFE_PP_/CLK at 0.7725, mean 0.6641

The drop on both rails is far over the top's 2% share, with VSS twice VDD.
The register mismatch in the first FP32 multiplier's partial products has not
been traced; the bench passes on the final netlist. The port skew comes from
the register tree described above.

The flat timing's further sessions: func at the fast corner met setup
(+52.2 ps) and missed hold by 118.3 ps (TNS -58.7 ns); shift at the slow
corner met setup and missed hold by 49.2 ps.

Shift at the fast corner met setup (+878 ps) and missed hold by 70.8 ps, so all
four flat sessions fail on hold.

Clock offset across the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-skew`` (flat, slow corner) measures each tile's flip-flops against
the top registers that feed them::

   clock_skew: note  clk port registers: 793 registers, insertion 615.0 to 694.2 ps, mean 665.0, skew 79.2 ps
   clock_skew: FAIL  gen_tile[14].u_tile: tile flops minus the top registers that feed them -357.0 to -55.1 ps, mean -173.3, 449 pairs, limit 30 ps
   clock_skew: FAIL  gen_tile[2].u_tile: tile flops minus the top registers that feed them -219.8 to 33.2 ps, mean -64.9, 449 pairs, limit 30 ps

The tiles' flip-flops are clocked 65 to 173 ps on average before the W2
registers that feed them, against a limit of 30 ps, which matches the hold
misses into the tiles. The tree builder's delay line at the root of the
register tree, and the register tree's depth, are the causes to work on: the
tile pins need about 150 ps more insertion, or the W2 registers less.

The run ended with DRC passing on the 320 of 1,599 windows that the deck
sampled (142,115 markers in the 18 rules that stock blocks break too, not
judged)::

   SIGNOFF FAIL dpa_top (not signed off): 11 passed; failed: placement, macros, grid, routing,
   antenna, power, drc, lvs, corners, parasitics; open: equiv, rtl, structure, crossings, ir,
   slack, clocks, electrical, levels

Every check listed as failed there failed only because its pending row, written
before the top was routed, was stale; those rows are removed. The run wrote the
top's figures to ``runs/signoff.csv``.

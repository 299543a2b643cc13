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

Third tree: groups and balance
------------------------------

The third tree (commit 63b038c) is built in groups
(``flow/top/clock_trunk.tcl``, ``flow/top/clock_balance.tcl``, and the
specification's clock tree section). The tile pins get a symmetric H-tree of
their own, and the registers one tree for each strip, the channels, each clock
gate of the west strip and the result FIFO's gates. After the trees, BUFx2
stages ahead of the early roots brought every group's mean arrival at the slow
corner to within one stage of the latest, a tile counting at its pin plus
270 ps::

   Clock group channels     mean arrival  658.0 ps,  603.7 to  697.6 ps
   Clock group east         mean arrival  666.8 ps,  660.6 to  674.7 ps
   Clock group gate_0       mean arrival  655.6 ps,  635.5 to  677.7 ps
   Clock group north        mean arrival  662.7 ps,  662.3 to  662.8 ps
   Clock group west         mean arrival  660.9 ps,  642.1 to  689.0 ps
   Clock group tiles        mean arrival  655.1 ps,  654.7 to  655.5 ps

The 16 tile pins lie within 1 ps of each other, against 150 ps on the
builder's own macro tree. Repair after the tree then left setup at -13.2 ps
and hold at -15.3 ps on the placement's estimates, with 9,820 hold buffers.
Most of the hold repairs sit on paths without logic at the fast corner:
scan hops (3,532 endpoints), W0 to the two operand entries (1,265) and the
operand inputs (648), where the scan flip-flop's hold time alone is 53 ps.

On the global routes the same database read setup -114.3 ps and hold
-95.4 ps. The routed trunk to some groups is longer than its estimate, and
the groups balanced by BUFx2 stages (north, 15 stages) and those reached over
long wires (channels) part at the fast corner, because wire delay scales less
than cell delay between the corners::

   hold, fast corner: gen_row[3] b_data_q[479] (north, clock 357 ps) to
   b_data_q[425] SI (channels, clock 580 ps), slack -95.4 ps

The tree builder had also cloned the trunk's root and the channels' root, so
that part of a group hung outside the delays added ahead of its root.

The second attempt (commit 14337d6 and the fixes after it, up to fa2ae16)
finds each group from its root and its clones by walking the tree, connects a
clone without an input to its original's net, lets hold repair use the kit's
HB delay cells, and repairs on the global routes. After the tree, hold repair
needed 119 delay cells instead of 9,820 buffers. On the global routes, before
repair, setup read -48.1 ps and hold -35.3 ps, against -114.3 ps and -95.4 ps
in the first attempt::

   Clock group channels       mean arrival  762.7 ps,  698.5 to  822.9 ps
   Clock group tiles          mean arrival  724.5 ps,  716.3 to  738.2 ps
   Clock group north          mean arrival  722.5 ps,  722.3 to  722.8 ps
   Clock group west           mean arrival  766.4 ps,  748.4 to  802.1 ps

A second balance on the global routes, with a full reroute after it, brought
the group means to within 25 ps of each other but read setup -68.3 ps and hold
-46.6 ps on the new routes, and repair after it stopped with EST-0104, so it
was dropped again (commit fa2ae16).

Repair on the global routes then fixed 1,714 slew violations (629 cells
resized, 57 buffers) and brought setup to -24.4 ps. Hold repair stopped at
-35.3 ps with 927 endpoints (TNS -9.2 ns) and inserted only 2 cells. The
worst endpoints are the operand inputs into W0 (``op_data[130]`` to
``w0_data_q[130]``). Read on the placement's estimates at the fast corner, the
W0 register is clocked 177 ps after the register that the input budget counts
from, because one leaf of W0's gated tree takes 87 ps, while setup on the same
path keeps 144 ps at the slow corner. Why repair stopped there has not been
traced. M6 over the busiest tile is 376 of 1,316 tracks (28.6%), as before.

Detailed routing ended with 0 violations (443,453 vias). The sign-off run of
this layout (``signoff run signoff/dpa_top.toml --record``) read::

   fail setup/func/SS: -0.037629 ns, u_sequencer.chunk_q[1] to gen_row[3] b_data_q[472]/D; 20 endpoints
   fail hold/func/FF: -0.057749 ns, op_data[130] to u_operand_capture.w0_data_q[130]/D; 662 endpoints
   fail slew/func/SS: 1044 pins over; worst clone_1_clock_root_channels/A 0.7861 ns
   fail port_skew/func/FF/clk: 0.056717 ns (at most 0.05)
   fail drop/VDD: 6.3376 %, fail drop/VSS: 5.8493 %
   SIGNOFF FAIL dpa_top (not signed off): 20 passed; failed: structure, crossings; open: equiv, rtl, ir, slack, clocks, electrical, levels

Structure and crossings failed only on their now stale pending rows, which are
removed. Flat timing (``make flat-timing``) read setup -37.6 ps and hold
-61.1 ps in func mode at the slow corner, hold -97.0 ps at the fast corner,
and hold about -21 ps in shift mode. The clock offset check (``make
clock-skew``) still fails: each tile's flip-flops are clocked 52 to 78 ps on
average before the W2 registers that feed them at the fast corner, and the
worst pair is 264 ps apart at the slow corner. The scan shift simulation
passed on this layout (20 chains, 17 checks).


Scan shift and flat parasitics
------------------------------

The top's scan shift simulation (``make scan-shift-top``) had bounded its
length by every scan flop in both netlists (10,292 cycles) and did not finish
in Icarus. The wrapper generator now traces each chain from its scan_out back
to its scan_in, the bench checks the traced length and polarity, and the top
runs in Verilator with cell models that Yosys writes from the kit's Liberty.
On the routed top of commit 9f3c328's flow it passed in 784 s on one core
(5.2 GB), 626 s of it in Verilator's conversion::

   scan_shift: 20 chains, 3189 shift cycles (longest chain 3125 flops, margin 64)
   scan_shift: pass  chain 0: 3125 flops, inverting, 64 bits compared, 0 mismatches
   scan_shift: pass  chain 16: 2609 flops, inverting, 580 bits compared, 0 mismatches
   scan_shift: pass  chain 19: 157 flops, inverting, 3032 bits compared, 0 mismatches
   scan_shift: PASS

Chains 0 to 15 are the tiles' 3,123 flip-flops with a lent top flip-flop at
each end. ``make scan-shift-top-fault`` ties the scan enable of one top
flip-flop low, which the trace cannot see, and the simulation then fails
chain 18 (``pattern not seen at any offset up to 3125``).

The flat timing's 4,146 drivers without parasitics were the clock trees'
dummy loads (607 in the top, 221 in each tile), whose outputs drive nothing,
and the three unread inputs. The check now fails only on a driver that has a
load, and on a load missing from its driver's network within one level. On
the same netlists both items pass, and ``make flat-timing-fault`` drops a net
and a load from the top's SPEF and sees both fail. The 7,392 loads behind a
tile pin are left to the delay calculator, which joins the top's and the
tile's networks there.

End-to-end run of commit d30b290
--------------------------------

``make signoff`` ran from a clean clone of commit d30b290 into an empty build
folder, with ``TOP_CPUS=3-14 TOP_THREADS=12`` (the tile on its default six
threads). The tile's ECO of that commit (sizing and pin swaps, then routing
again) was stopped after 25 minutes, since its router did not converge, so
the script took the tile's base variant; the Vt-swap ECO that replaced it
came later (runs/tile_route.rst). The tile's run repeated the earlier one
exactly: 25 checks passed and setup is open at -1.1 ps.

The top carries the changes since the layout of commit fa2ae16: the grid with
strapped tile stripes and wider M8 and M9, sinks grouped by their centres, the
multiplier's packed partial products and the tiles' scan_in pins held in the
register comparison. Its flow: hold repair after the tree stopped at
-43.7 ps with 3,873 buffers (operand inputs into W0); 526,960 vias; the flow's
final report read setup -63.0 ps and hold -65.2 ps. M6 use over the busiest
tile is 373 of 1,316 tracks (28.3%, tile row 2).

Sign-off of the top (``signoff run signoff/dpa_top.toml -j 6 --record``).
Passed: lock, placement, size, design, structure, parasitics, corners, grid,
power, lvs, macros, crossings, bench, coverage, gatesim, mutants, exceptions,
constrained, sdc, routing. The register comparison (rtl), the netlist
comparison (equiv) and static IR drop failed only on their pending rows,
which no longer failed, and are removed. Open::

   fail setup/func/SS: -0.067363 ns, scan_in[9] to gen_row[0].u_distribution.b_data_q[25]$_DFFE_PP_/SI; 29 of 20985 endpoints miss
   fail hold/func/SS: -0.027554 ns, op_data[4] to u_operand_capture.w0_data_q[4]$_DFF_P_/D; 543 of 20978 endpoints miss
   fail hold/func/TT: -0.04548 ns, op_data[64] to u_operand_capture.w0_data_q[64]$_DFF_P_/D; 616 of 20978 endpoints miss
   fail hold/func/FF: -0.059463 ns, op_data[10] to u_operand_capture.w0_data_q[10]$_DFF_P_/D; 675 of 20978 endpoints miss
   fail slew/func/SS: 876 pins over; worst _31397_/Y 0.5065 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst place22352/Y 96.43 fF (at most 92.16)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[17], scan_out[18], scan_out[19]
   fail slew/func/TT (clocks): 131.11 ps (at most 60), gen_row[1].u_distribution.b_load[2]$_SDFF_PN0_/CLK; 25 of 7105 pins over
   fail port_skew/func/FF/clk: 0.052002 ns (at most 0.05), u_operand_capture.entry1_q[4]$_DFF_P_/CLK; 1 of 765 port registers over

The project's own checks in that run: four-state, both target checks, the
slice check, the Vt mix (tile 16.7%, top 16.6% SLVT), the scan shift
simulations of both levels (the top's 17 checks) and the hand-off views
passed. Flat timing failed in all four sessions::

   func slow:  setup WNS -78.1 ps, TNS -670.7 ps;  hold WNS -18.0 ps
   func fast:  setup WNS +92.8 ps;                 hold WNS -58.6 ps
   shift slow: setup WNS +751.0 ps;                hold WNS -2.6 ps
   shift fast: setup WNS +881.1 ps;                hold WNS -9.2 ps

The clock offset check (``make clock-skew``) failed: tile flops lie -198 to
+91 ps from the W2 registers that feed them, worst 198.0 ps at SS and
138.9 ps at FF, against 30 ps. The tree builder's clone of a group root is
still there (now the south root); it is made before the tree builder reads
its nets, and a run without ``-repair_clock_nets`` still made it (and lost
the trunk's buffering, so that option stays).

The run's DRC passed (0 violations) and static IR drop is 1.64% on VDD and
1.61% on VSS against 2%, so the new grid holds both limits. The verdict::

   figures: bench_job_cycles=2331 synth_cells=32959 cell_area_um2=6059.8 power_mw=272.43 setup_slack_ns=-0.067363 hold_slack_ns=-0.059463 ir_drop_pct=1.64 drc_violations=0
   SIGNOFF FAIL dpa_top (not signed off): 22 passed; failed: equiv, rtl, ir; open: slack, clocks, electrical, levels

``make signoff`` itself ended with 14 steps passed and 4 failed: the stopped
tile ECO, flat timing, the clock offset check and the top's sign-off run.
runs/top_routed.png is this run's layout (``flow/tile/picture.py`` on the
top's GDS). The top's rows of runs/signoff.csv come from this run; the tile's
from the ECO variant's run of commit 4845439.

Shared clock tree (commit fdad01d's flow)
-----------------------------------------

The grouped tree of the earlier runs was rebuilt as one tree that the tiles
and the top's registers share (the specification's clock tree section). The
top was built again from synthesis on the signed-off tile's views (the ECO
variant, ``TILE_CLOCK_INSERTION`` 261 ps), with 12 threads on cores 3 to 14,
RTL of the freeze (the crossing change of commit fdad01d came later).

Causes found before the change, on the routed database of commit d30b290
read one corner at a time with the sign-off parasitics:

- The tree builder never built the trunk over the group roots. Its log reads
  ``[WARNING CTS-0105] Net "clock_root_groups_clk" already has clock buffer
  clone_1_clock_root_south. Skipping...``: the builder clones a group's root
  whose registers lie far apart and hangs the clone on the root's input net
  before it reads the nets, and then skips that net as already buffered. The
  groups were therefore fed over one unbuffered net from beside the port. With
  the spokes laid by the project's script and the net of a spoke kept from
  change, the same clone stopped the builder with ``[ERROR ODB-0373] Attempt
  to connect iterm to dont_touch net clock_spoke_south_0_clk``, which shows
  where it comes from. The spokes are now left free, and the tree builder
  made no clone in this run.
- One branch of the H-tree (``clock_tile_0_clk`` to ``clock_tile_0_0``, 94 um)
  took 80 ps at SS and 76 ps at FF, against 26 ps for the same branch of the
  next row pair. Its route had 100 segments on M3 and 71 on M4 in the channel
  between tile rows 0 and 1. The wire's delay did not scale between corners,
  so the two row pairs' tiles parted by 86 ps.
- The groups' means spread from 655 to 737 ps at SS and 426 to 504 ps at FF,
  the tile pins from 398 to 484 ps at SS.

The tree step of this run (``4_1_cts.log``, group means at SS before and
after the balance, read again at FF on the same database)::

   Clock group tiles          mean arrival  666.8 ps,  658.8 to  675.4 ps
   Clock group gate_0         mean arrival  631.0 ps,  610.8 to  654.3 ps   (W0, before)
   Clock group south          mean arrival  560.7 ps,  500.9 to  566.2 ps   (before)
   Clock groups: target arrival 666.8 ps
   Clock group gate_0         mean arrival  678.1 ps,  657.9 to  701.4 ps   (after)
   Clock group south          mean arrival  678.9 ps,  619.4 to  684.4 ps   (after)
   Clock group west_3         mean arrival  655.2 ps,  652.4 to  660.0 ps   (after)

=============================== ================= =================
Figure                          d30b290 (routed)  this run (tree)
=============================== ================= =================
tile pins, SS                   398 to 484 ps     398 to 414 ps
group means, SS                 655 to 737 ps     655 to 679 ps
group means, FF                 426 to 504 ps     401 to 424 ps
tiles' flip-flops, SS / FF      710 / 454 ps      667 / 404 ps
hold buffers after the tree     3,873             3,790
hold WNS after the tree         -43.7 ps          -37.6 ps
=============================== ================= =================

The first attempt of this run routed the trunk, the H-tree and the balance
stages at double width and spacing. The global router then disabled the rule
of one such net in each round of its overflow iterations and started the
iterations again (``[WARNING GRT-0273] Disabled NDR (to reduce congestion)
for net: clock_spoke_gate_1_1_clk``, 25 rounds in 18 minutes), so that run was
stopped and the rule dropped. The short branches bound the wires' delay
without it.

Two earlier versions of the tree step were run on the same placement: with
15 ps assumed for a balance stage, the groups overshot by up to 64 ps (a
BUFx12 stage measured 23.6 ps), and with W0's gate left where the placer put
it, at the south end of its 648 registers, W0 came 130 ps after the tiles.

Routed top and sign-off of this run
-----------------------------------

Global route on the new tree (``5_1_grt.log``) read setup -119.2 ps and hold
-79.2 ps before repair. Repair with the new slew and capacitance margins
resized 1,938 cells and added 442 buffers, and hold repair added 959 cells and
stopped at -40.2 ps on the operand inputs into W0 (``RSZ-0064``). The busiest
tile (row 2, column 0) has 372 of its 1,316 M6 tracks in use (28.3%). Detailed
routing ended with no violations after 48 minutes on 12 threads (535,977 vias).

Sign-off of the routed top (``signoff run signoff/dpa_top.toml -j 8
--record``) against the signed-off tile::

   PASS  electrical   13 of 14 items passed   (the 14th: its pending row, now removed)
   PASS  ir           VDD 1.64 %, VSS 1.62 % (at most 2)
   fail setup/func/SS: -0.2245 ns, u_core_reset_sync.u_sync.data_out$_DFF_P_/QN to u_drain.scale_loaded_q$_SDFF_PN0_/D; 27 of 20985 endpoints miss
   fail hold/func/FF: -0.035723 ns, op_data[481] to u_operand_capture.w0_data_q[481]$_DFF_P_/D; 559 of 20978 endpoints miss
   fail port_skew/func/SS/clk: 0.069293 ns (at most 0.05), u_operand_capture.w0_data_q[481]$_DFF_P_/CLK at 0.7026, mean 0.6333
   fail slew/func/TT: 161.69 ps (at most 60), gen_row[1].u_distribution.b_load[2]$_SDFF_PN0_/CLK; 25 of 7105 pins over
   fail registers: 1 of 7138 registers' next states differ from the RTL: u_crossing.armed_q
   fail final/test=reset_exchange,seed=1: ... op_ready rose at 5.93 ns after rst_n

Hold is met at SS in both modes, and the slew, capacitance and port-buffer
misses of the last run are gone. The register comparison and the gate-level
``reset_exchange`` run fail because this layout predates the crossing change
of commit fdad01d.

The setup miss is the synchronized core reset. It leaves its synchronizer in
the south strip and reaches the east strip's registers in one cycle through
1,020 ps of buffers and wire. The south group, which holds the synchronizer,
was balanced with five stages on the placement's estimates, while the east
group's 119 um spoke came out faster once routed, so the capture lies 123 ps
before the launch. The same path read -253 ps at the last run's tree step and
passed after routing there. A reset register stage near each strip, an RTL
change, removes the path's dependence on the tree.

The hold misses are the operand inputs into W0 at TT and FF. Their input
delay counts from the register nearest the registers' mean arrival, and W0's
gated tree lies about 45 ps after that mean at every corner once routed
(port-register skew 69.3, 65.0 and 62.4 ps at SS, TT and FF), with OCV on
nearly all of both clock paths, since they share only the trunk.

Project checks on this layout:

================================ ========== ===========================================
Check                            Result     Figure
================================ ========== ===========================================
workload on the routed netlists  pass       FIGURE job_cycles 2331, 256 beats bit-exact
scan shift, top                  pass       20 chains, 17 checks
four-state                       pass       11 checks
Vt mix, top                      pass       SLVT 7,057 of 43,338 cells, 16.3%
top targets                      pass       13 checks
slices, tile                     pass       26 checks, worst 0.000 um
flat timing, func SS             fail       setup -224.5 ps, hold -10.1 ps
flat timing, func FF             fail       setup +34.8 ps, hold -54.4 ps (op_data into W0)
flat timing, shift SS and FF     pass       hold +3.6 ps at FF
clock offset at the tile edge    fail       worst 121.6 ps at SS, 86.0 ps at FF
================================ ========== ===========================================

Hold inside every tile in the flat run is 13.0 ps at FF and 28.2 ps at SS,
against +6.0 ps at FF in the tile's own run, whose hold uncertainty is 15 ps
against the flat run's 8 ps. Hold into the tiles from their pins is +56 to
+90 ps at FF. The top-targets check first failed on 15 of 23 clock gates,
because the scan enable's buffer tree now runs more than 32 buffers deep and
the check's walk stopped there; its walk now allows 256.

=============================== ================= ==================
Figure                          run of d30b290    this run
=============================== ================= ==================
setup WNS, SS                   -67.4 ps          -224.5 ps
hold WNS, SS / TT / FF          -27.6 / -45.5 /   met / -23.3 /
                                -59.5 ps          -35.7 ps
hold endpoints missing, FF      675               559
slew pins over, SS              876               0
port-register skew, FF          52.0 ps           62.4 ps
clock offset, SS / FF           198.0 / 138.9 ps  121.6 / 86.0 ps
flat shift hold, SS / FF        -2.6 / -9.2 ps    met / +3.6 ps
IR drop, VDD / VSS              1.64 / 1.61 %     1.64 / 1.62 %
=============================== ================= ==================

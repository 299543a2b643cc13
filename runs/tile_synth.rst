Tile synthesis at 3, 4 and 5 columns
====================================

The tile was synthesized with Yosys through OpenROAD-flow-scripts at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, no adder map, no ABC
pass inside ``synth`` and DFFHQx4 barred, so that every register maps to
DFFHQNx1 and can take a scan twin. The 74 clock gates are the RTL's own
ICGx1 instances. The runs at 3 and 5 columns read a copy of the package under
``build/`` with only ``COLUMNS`` changed (``make tile-columns``).

======= ======= ========== =========== ================ ====== ============
Columns Cells   Flip-flops Clock gates Buffers and ties SLVT   Area (um2)
======= ======= ========== =========== ================ ====== ============
3       20,799  2,079      58          1,512            23.8%  2,543
4       27,645  2,716      74          2,047            25.6%  3,363
5       27,485  2,716      74          2,000            20.7%  3,323
======= ======= ========== =========== ================ ====== ============

The 5-column figure is not a 5-column tile. The drain register selects only
``column_word[0]`` to ``column_word[3]``, so synthesis removes the fifth column
as dead logic, and at 3 columns the fourth word is read out of range. Each
column costs about 6,850 cells (the step from 3 to 4), so a real 5-column tile
would hold about 34,500 cells. COLUMNS stays at 4, which is the only value that
meets the interface and throughput targets.

At 4 columns the tile holds 27,645 cells against the estimate of 27,000, and
2,716 flip-flops against about 2,800. With scan flops (SDFHx1 in place of
DFFHQNx1) the cell area is about 3,560 um2, which sets the outline below.

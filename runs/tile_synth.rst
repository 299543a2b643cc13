Tile synthesis at 3, 4 and 5 columns
====================================

The tile was synthesized with Yosys through OpenROAD-flow-scripts at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, no adder map, no ABC
pass inside ``synth`` and DFFHQx4 barred, so that every register maps to
DFFHQNx1 and can take a scan twin. The 74 clock gates are the RTL's own
ICGx1 instances. The runs at 3 and 5 columns read a copy of the package under
``build/`` with only ``COLUMNS`` changed (``make tile-columns``).

First run, before the drain was generalized (commit 02b9ecb):

======= ======= ========== =========== ================ ====== ============
Columns Cells   Flip-flops Clock gates Buffers and ties SLVT   Area (um2)
======= ======= ========== =========== ================ ====== ============
3       20,799  2,079      58          1,512            23.8%  2,543
4       27,645  2,716      74          2,047            25.6%  3,363
5       27,485  2,716      74          2,000            20.7%  3,323
======= ======= ========== =========== ================ ====== ============

That 5-column figure was not a 5-column tile. The drain register selected only
``column_word[0]`` to ``column_word[3]``, so synthesis removed the fifth column
as dead logic, and at 3 columns the fourth word was read out of range. The
drain now numbers the accumulators by row and column for any COLUMNS, and the
alignment stage moved part of its work into T2 and T3 (commit 9d4a51f). The
study was run again on that RTL (``make tile-columns tile-cells``):

======= ======= ========== =========== ================ ======
Columns Cells   Flip-flops Clock gates Buffers and ties SLVT
======= ======= ========== =========== ================ ======
3       21,669  2,381      61          1,444            22.3%
4       28,607  3,119      78          1,909            20.2%
5       35,675  3,857      95          2,388            24.0%
======= ======= ========== =========== ================ ======

Each column costs about 7,000 cells and 738 flip-flops. COLUMNS stays at 4,
which is the only value that meets the interface and throughput targets
(3 columns need two jobs for an 8 by 64 output, and 5 columns take 320 drain
beats). At 4 columns the 16 tiles hold about 458,000 cells at synthesis, close
to the plan's 450,000.

In the first run the tile held 27,645 cells against the estimate of 27,000, and
2,716 flip-flops against about 2,800. With scan flops (SDFHx1 in place of
DFFHQNx1) the cell area is about 3,560 um2, which sets the outline below.

Lovebug-DPA interface
=====================

This document gives everything that can be seen at the ports and registers of
``dpa_top`` and ``dpa_tile``. The arithmetic and the pipeline behind them are in
the specification. You can verify the block from this document alone.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready port happens at a rising edge of ``clk``. A cycle is named by the
rising edge that ends it, so "cycle t" is the interval that ends at edge t, and
a register written at edge t shows its new value in cycle t+1. Multi-bit fields
are little-endian: bit 0 is the least significant.

Ports of dpa_top
----------------

Clocks and resets
~~~~~~~~~~~~~~~~~

========== ===== ===== ============================================================
Port       Dir   Width Description
========== ===== ===== ============================================================
clk        in    1     Core clock, 1.0 GHz. Runs the operand path, the tiles and the drain.
rst_n      in    1     Core reset, active low, asynchronous at the pin.
pclk       in    1     APB clock, 250 MHz, asynchronous to ``clk``.
presetn    in    1     APB reset, active low, asynchronous at the pin.
========== ===== ===== ============================================================

The figures in clk and pclk cycles hold for clk at 1.0 GHz and pclk at
250 MHz, at any phase between them. Other frequencies are not supported in
functional mode.

Operands (west edge)
~~~~~~~~~~~~~~~~~~~~

========== ===== ===== ============================================================
Port       Dir   Width Description
========== ===== ===== ============================================================
op_valid   in    1     A beat is on ``op_data``.
op_data    in    648   One operand beat (layout below).
op_ready   out   1     Registered. The array can take beats (transfer rule below).
========== ===== ===== ============================================================

Results (east edge)
~~~~~~~~~~~~~~~~~~~

========== ===== ===== ============================================================
Port       Dir   Width Description
========== ===== ===== ============================================================
res_valid  out   1     Registered. A result beat is on ``res_data``.
res_data   out   64    Registered. Two FP32 results, ``[31:0]`` first.
res_ready  in    1     The sink takes the beat. Ordinary valid/ready.
========== ===== ===== ============================================================

APB (south edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ===== ============================================================
Port        Dir   Width Description
=========== ===== ===== ============================================================
apb_psel    in    1     Select.
apb_penable in    1     Access phase.
apb_pwrite  in    1     Write when high.
apb_paddr   in    8     Byte address. Bits ``[1:0]`` are ignored.
apb_pwdata  in    32    Write data.
apb_prdata  out   32    Registered read data.
apb_pready  out   1     Registered. Ends the access phase.
apb_pslverr out   1     Registered. Valid while ``apb_pready`` is high.
=========== ===== ===== ============================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

========== ===== ===== ============================================================
Port       Dir   Width Description
========== ===== ===== ============================================================
scan_en    in    1     Shift enable of every chain and test enable of every clock gate.
scan_in    in    20    Chain inputs.
scan_out   out   20    Chain outputs.
========== ===== ===== ============================================================

Chain i for i = 0 to 15 runs through tile i. Chains 16 to 18 run through the
top's own ``clk`` registers, and chain 19 through its ``pclk`` registers. Each
chain stays in one clock domain. In functional mode ``scan_en`` must be held low.

Ports of dpa_tile
-----------------

Every input of the tile is sampled by a register of the tile on the rising
edge of ``clk``, and every output comes straight from a register.

============= ===== ======================= ==========================================================
Port          Dir   Width                   Description
============= ===== ======================= ==========================================================
clk           in    1                       Core clock.
rst_n         in    1                       Synchronous reset, active low, already synchronized in the top.
a_valid       in    1                       The A field and tags below are valid this cycle.
a_first       in    1                       The beat belongs to chunk 0, so the accumulator starts from +0.
a_row         in    3                       Accumulator row that the beat updates.
a_data        in    72                      A micro-block: elements ``[63:0]``, scale ``[71:64]``.
b_load        in    1                       Load ``b_data`` into the B shadow register.
b_data        in    72 x COLUMNS            B micro-blocks, column c at ``[72c+71:72c]``.
drain_load    in    1                       Load the pair that ``drain_index`` gave one cycle earlier into the drain register.
drain_shift   in    1                       Load ``drain_in`` into the drain register.
drain_index   in    ceil(log2(4 x COLUMNS)) Pair q of the next load. Pair q holds accumulators 2q and 2q + 1, numbered row by row (row x COLUMNS + column).
drain_in      in    64                      Drain register of the tile to the west.
drain_out     out   64                      Drain register. Accumulator 2q in ``[31:0]``.
scan_en       in    1                       Scan shift enable, and test enable of the tile's clock gates.
scan_in       in    1                       Chain input.
scan_out      out   1                       Chain output.
============= ===== ======================= ==========================================================

``drain_load`` and ``drain_shift`` are never high together. When both are low
the drain register holds its value.

The tile registers ``drain_index`` at every edge, and a ``drain_load`` sampled
at edge e loads the pair that ``drain_index`` held at edge e - 1. The top
therefore gives the next load's pair on ``drain_index`` from the cycle after
each load and holds it until that load. Before the first load of a job, and
after a core reset, it gives pair 0.

A valid A beat with ``a_row`` = 0 first copies the B shadow register into the
B active register, and the beat then uses the new active value. Every valid A
beat multiplies its A micro-block with the active B micro-block of each column
and adds the scaled block sum to accumulator ``a_row`` of that column. A beat
sampled at the tile's pins at edge e writes its accumulator at edge e + 7, and
a ``drain_load`` sampled at edge e + 8 or later reads the new value. Two valid
A beats for the same row must be at least 8 cycles apart, which the beat
order gives.

``rst_n`` sampled low at an edge clears the valid bit of every stage, so no
beat in flight writes an accumulator after that edge. The A, B and drain
registers and the accumulators have no reset. A ``b_load`` beat and an A beat
can arrive together, and then the shadow register loads ``b_data`` and the
active register loads the old shadow value at the same edge.

Operand beat
------------

A beat of 648 bits holds one A micro-block and the B micro-blocks of one tile
pair. Tile pair p is tiles 2p and 2p + 1.

================== ========= ==================================================
Bits of op_data    Width     Content
================== ========= ==================================================
[63:0]             64        A elements, element i in ``[4i+3:4i]``
[71:64]            8         A scale, E4M3
[359:72]           288       B of tile 2p, column c in ``[72+72c+71:72+72c]``
[647:360]          288       B of tile 2p + 1, column c in ``[360+72c+71:360+72c]``
================== ========= ==================================================

Each 72-bit B micro-block has the same layout as the A micro-block: element i
of column c in bits ``[4i+3:4i]`` and the E4M3 scale in ``[71:64]``. An element
is E2M1, with the sign in bit 3, the exponent in bits 2:1 and the mantissa in
bit 0.

A job over K elements has N = K / 16 chunks and 8(N + 1) beats, counted from 0:

==================== ============================= ==============================
Beat                 A field                       B field
==================== ============================= ==============================
b, for b < 8         ignored                       chunk 0, tile pair b
8k + 8 + r, k < N-1  chunk k, row r                chunk k + 1, tile pair r
8N + r               chunk N - 1, row r            ignored
==================== ============================= ==============================

For K = 4,096 a job is 2,056 beats. A beat's position in the job is known only
by counting, so the source must send every beat of a job in order and begin
each job at beat 0. An ignored field may hold any value.

Operand transfer rule
~~~~~~~~~~~~~~~~~~~~~

``op_ready`` is a register, and the source sees it one cycle late. The source
can therefore send up to two more beats after ``op_ready`` falls. A beat is
transferred in cycle t when ``op_valid`` is high in cycle t and ``op_ready`` is
high in cycle t, t - 1 or t - 2. In any other cycle ``op_valid`` and
``op_data`` are ignored, and the source keeps its beat for a later cycle.

Outside a core reset, every transferred beat is kept, also a beat of the next job that arrives after
the last beat of the current one. The array holds such beats in its skid
buffer and starts the next job with them. ``op_ready`` is low during reset, low
while no job is running, and falls at the end of each job while the results
drain. During a job it falls only when the skid buffer could otherwise
overflow, which does not happen while results drain freely.

Result order
------------

A job returns C[8][64] as 256 beats of two FP32 values. Tile t computes the
columns 4t to 4t + 3. Tile t sits in tile row y = t / 4 and tile column
x = t mod 4. Results leave in this order, the innermost loop last:

.. code-block:: text

   for y in 0..3:                   tile row, south first
     for q in 0..15:                pair index inside the tile
       for x in 3, 2, 1, 0:         tile column, east first
         t   = 4y + x
         row = q >> 1
         col = 4t + 2(q & 1)
         res_data[31:0]  = C[row][col]
         res_data[63:32] = C[row][col + 1]

Beat j of the result stream therefore holds y = j / 64, q = (j / 4) mod 16
and x = 3 - (j mod 4). Results of one job never mix with those of the next.
``res_valid`` may fall between beats of a job, so the sink must count beats.

APB registers
-------------

Every register is 32 bits wide. Addresses are byte addresses. Every access
takes exactly two ``pclk`` cycles: a setup cycle and one access cycle in which
``apb_pready`` is high. A write takes effect at the end of its setup cycle.
Any cycle in which ``apb_psel`` is high and ``apb_pready`` is low is taken as a
setup cycle, so the block does not look at ``apb_penable``. A master that keeps
``apb_psel`` high after an access starts the next access.

========= ======= ====== ============ ===========================================
Address   Name    Access Reset        Content
========= ======= ====== ============ ===========================================
0x00      CONTROL W      0x0000_0000  Bit 0: START. Writing 1 starts a job. Reads 0.
0x04      STATUS  R/W1C  0x0000_0000  Bits below.
0x08      K       R/W    0x0000_0000  Bits 15:4 hold N. Bits 31:16 and 3:0 read 0 and ignore writes.
0x0C      SCALE   R/W    0x3F80_0000  Per-tensor scale, FP32.
0x10      JOBS    R      0x0000_0000  Bits 15:0 count completed jobs, modulo 65,536.
0x14      ID      R      0x4C42_0401  Constant. Bits 15:8 hold COLUMNS.
========= ======= ====== ============ ===========================================

Bits that the tables do not name read 0 and ignore writes.

STATUS bits:

===== ========== ======= ==============================================================
Bit   Name       Access  Meaning
===== ========== ======= ==============================================================
0     BUSY       R       PENDING is set, or the core holds a job that has not fully drained.
1     PENDING    R       A start was accepted and the core has not taken its descriptor yet.
2     ABORTED    R/W1C   A core reset cancelled a pending start or a job in flight.
3     CORE_RESET R       The core is in reset, or left it less than 32 ``clk`` cycles ago (seen through a synchronizer).
4     NONFINITE  R/W1C   A job counted in JOBS since the bit was last cleared returned a NaN or an infinity.
===== ========== ======= ==============================================================

A job is complete, and JOBS counts it, when its last result beat has been
transferred on ``res_*``.

NONFINITE tells software whether any job returned a NaN or an infinity without
reading back its 512 results. A result is non-finite when its exponent field is
all ones: ``res_data[30:23]`` for the low half of a beat and ``res_data[62:55]``
for the high half. Only beats transferred on ``res_*`` count. NONFINITE is set
in the same ``pclk`` cycle in which JOBS counts a job with at least one
non-finite result in either half of any of its 256 beats. A read of JOBS
followed by a read of STATUS therefore never shows a job in the count without
its flag. A job without non-finite results leaves the bit as it was.

Writing STATUS with bit 4 high clears NONFINITE at the end of the write's setup
cycle, and bit 4 low leaves it unchanged. ABORTED (bit 2) is cleared the same
way, and a write may clear both. A write to STATUS is never an error, and the
other bits ignore writes.

JOBS and NONFINITE change at the end of the counting cycle, the ``pclk`` cycle
in which the count takes effect. A clear and a count meet as follows:

======================================= ==================================
Setup cycle of the clearing write       NONFINITE afterwards
======================================= ==================================
before the counting cycle               set (the count sets it again)
the counting cycle itself               set, so that no report is lost
after the counting cycle                clear
======================================= ==================================

A set and a clear of ABORTED in the same ``pclk`` cycle leave it set.

A read whose setup cycle is the counting cycle returns JOBS and STATUS as they
were before the count. NONFINITE reports every job counted since it was last
cleared, so a clear also drops the report of a job counted between your read
of STATUS and your write. To check a batch of jobs, write 0x10 to STATUS
before you start the batch, or while BUSY is low, and read STATUS once JOBS
has reached the batch's count.

Errors
~~~~~~

``apb_pslverr`` is high in the access cycle of these transfers, which then
change nothing:

- a read or write of an address not in the table, or a write to JOBS or ID
  (a read of an unmapped address returns 0);
- a write to K or SCALE while PENDING is set;
- a START while PENDING or CORE_RESET is set, or while K holds 0.

Writing CONTROL with bit 0 low does nothing and is no error.

Where requests meet
-------------------

A START sets PENDING at the end of its setup cycle, so a STATUS read that begins
in the cycle after the START's access cycle returns BUSY and PENDING. The core
takes the descriptor (K and SCALE as they were at START) as soon as it holds no
other waiting job, and PENDING then clears. The core keeps one waiting and one
running job, so a START while a job runs is accepted, and its descriptor stays
in the core until that job's results have drained.

K and SCALE can be written while a job runs, as long as PENDING is clear. The
running job, and its results, keep the values of their own START.

Reads during a job return the current register values. BUSY is the OR of
PENDING and the core's busy flag, which reaches ``pclk`` through a
synchronizer. BUSY falls at the second or third ``pclk`` edge after the last
result beat, and JOBS counts the job one or two edges after BUSY falls.

``res_ready`` can fall in any cycle, also during the drain. A beat on
``res_data`` stays unchanged while ``res_valid`` is high and ``res_ready`` is
low. The drain stops inside the array, and no result is lost or repeated.

Beats that are sent while ``op_ready`` is low, and more than two cycles after
it fell, are not transferred (see the transfer rule).

Resets
------

Either reset can be asserted at any time, with the other clock running.

==================== ============= ==========================================================
Reset                Minimum       What it clears
==================== ============= ==========================================================
rst_n                8 clk cycles  The operand path and skid buffer, the sequencer and its
                                   waiting and running jobs, the tiles' pipelines, the drain
                                   and the result FIFO. Accumulator values and B registers
                                   are not cleared and are never read before a new job
                                   writes them.
presetn              8 pclk cycles K, SCALE, STATUS, JOBS, PENDING and the APB side of the
                                   crossing. The core is not affected.
==================== ============= ==========================================================

Each reset pin passes through a two-flop synchronizer, and the core's reset
through one more register, so the internal core reset begins three or four clk
cycles after ``rst_n`` falls and ends three cycles after it rises. The APB
side's internal reset begins two or three pclk cycles after ``presetn`` falls
and ends two cycles after it rises. ``op_ready`` and ``res_valid`` are low from
the second cycle of the internal core reset (the fifth or sixth clk cycle after
``rst_n`` falls) until a job runs or a result is ready after it. Beats
transferred between the fall of ``rst_n`` and the end of the transfer window
belong to the aborted job and are dropped. ``apb_pready`` is low during the
internal APB reset, and an access that is in progress when ``presetn`` falls may
complete or be lost.

After ``rst_n`` alone, the core has no job. A pending START is cancelled, the
ABORTED bit is set if a start was pending or a job was in flight, and CORE_RESET
is high for a short time. PENDING clears one ``pclk`` cycle, and ABORTED is set
within two ``pclk`` cycles, after CORE_RESET rises, and JOBS can still count a
job in its first three cycles, so read STATUS and JOBS once CORE_RESET has
cleared. The operand source must restart at beat 0 of a job before software
writes START again, because any beats of the aborted job that the source still
holds would otherwise be taken as the new job's first beats. A START written
while CORE_RESET is set is refused with ``apb_pslverr``. A job whose last result
beat is transferred 16 or more clk cycles before ``rst_n`` falls is counted in
JOBS. One whose last beat comes later, up to the first cycle of the internal
core reset, may or may not be counted. ABORTED is set for such a job exactly when
JOBS does not count it. NONFINITE is set for such a job exactly when JOBS counts
it. A job that ``rst_n`` aborts before its last result beat is not counted and
does not set NONFINITE, even if some of its results were transferred and
non-finite, and the next job's flag starts clear. ``rst_n`` leaves NONFINITE as
it was.

After ``presetn`` alone, the core finishes its running and waiting jobs with the
descriptors it has already taken, and returns their results. A START whose
descriptor was being taken by the core during the reset either runs or is lost,
and the descriptor it runs with is exactly the one written before the reset.
STATUS and JOBS cannot tell which, because a job counted during the reset is
lost from JOBS too. A START that ran returns its 256 result beats on ``res_*``.
``presetn`` clears NONFINITE with JOBS. JOBS counts a job at the fourth or fifth
``pclk`` edge after the ``clk`` edge at which its last result beat is
transferred. A job whose counting cycle falls inside the internal APB reset is
lost, and one whose counting cycle comes after it is counted from zero.
NONFINITE follows JOBS: it is set for a job with a non-finite result exactly
when JOBS counts that job. The job-done synchronizer has no reset, so
``presetn`` never makes JOBS count a job that did not complete.

When ``rst_n`` and ``presetn`` overlap, ABORTED may read either value
afterwards.

An APB access may begin in the first ``pclk`` cycle after ``presetn`` rises. If
the internal reset ends while ``apb_psel`` and ``apb_penable`` are already high,
that cycle is taken as the setup cycle, and ``apb_pready`` rises one cycle
later with the read data and error of that access.

Lovebug-DPA specification
=========================

Lovebug-DPA is an array of 16 identical tiles that computes an 8-row by
64-column block of FP32 dot products from E2M1 operands with two levels of
scaling. It runs on one core clock at 1.0 GHz in ASAP7 at the slow corner
(SS, 0.63 V, 100 C) and performs 1,024 multiply-accumulates per cycle while it
streams. Each tile computes four output columns. The top captures the operand
stream at its west edge, distributes it to the tiles, multiplies every
accumulated result by a per-tensor scale and returns the results at its east
edge. You control it through an APB register file on its own clock.

The ports, the operand beat, the result order and the registers are given in
the interface document, and this document does not repeat them.

Function
--------

A job computes, for every row r in 0 to 7 and column c in 0 to 63,

.. code-block:: text

   C[r][c] = SCALE x sum over chunks k of ( S(r, c, k) / 4 x sa(r, k) x sb(c, k) )

   S(r, c, k) = sum over i in 0..15 of (2 a[r][16k+i]) x (2 b[c][16k+i])

where a and b are E2M1 elements, sa and sb are the E4M3 scales of the
micro-blocks, and SCALE is the job's FP32 per-tensor scale. Each block sum is
exact, each scaled block sum is exact, each addition into the accumulator
rounds once to nearest even, and the final multiply by SCALE rounds once to
nearest even. The reference model follows these rules bit for bit.

Number formats
~~~~~~~~~~~~~~

An element is E2M1. Twice its magnitude is one of the integers 0, 1, 2, 3, 4,
6, 8 and 12, so the element values are 0, 0.5, 1, 1.5, 2, 3, 4 and 6. A
negative zero is allowed and equals zero.

===================== ======= ====================================================
Field                 Bits    Meaning
===================== ======= ====================================================
sign                  3       1 for negative
exponent              2:1     bias 1, 0 gives the subnormal value 0.m x 2^0
mantissa              0       one fraction bit
===================== ======= ====================================================

A scale is E4M3, as defined by OCP FP8. Subnormal scales are honored exactly.

===================== =============== ==========================================
Code                  Value           Note
===================== =============== ==========================================
S.0000.000            0               either sign
S.0000.mmm            0.mmm x 2^-6    subnormal, smallest 2^-9
S.eeee.mmm            1.mmm x 2^(e-7) normal, e from 1 to 15
S.1111.110            448             largest magnitude
S.1111.111            NaN             0x7F and 0xFF, there is no infinity
===================== =============== ==========================================

Block arithmetic
~~~~~~~~~~~~~~~~

Each tile column works through these steps for every valid A beat:

1. It forms the 16 products of the A and B elements. With both elements
   doubled, each product is an integer of magnitude at most 144.
2. It adds them into the block sum S, an integer with ``|S| <= 2,304`` that
   fits in 13 bits of two's complement.
3. It multiplies the two E4M3 scales exactly. The product has a significand of
   8 bits.
4. It forms the scaled block sum ``v = S/4 x sa x sb`` exactly. A zero v is
   +0 whatever the signs. If either scale is NaN, v is NaN.
5. It adds v to the accumulator of row ``a_row``,
   ``acc = RNE(x + v)``, where x is +0 on a beat of chunk 0 (``a_first``) and
   the row's accumulator otherwise. The sum is rounded once to the FP32
   significand of 24 bits. An exact zero sum gives +0. If x or v is NaN the
   result is the canonical NaN 0x7FC00000, and it stays NaN for the rest of the
   job.

Accumulator bounds
~~~~~~~~~~~~~~~~~~

The accumulator needs neither flush nor overflow logic. This section shows
why.

===================================== ================ ===========================
Quantity                              Granularity      Largest magnitude
===================================== ================ ===========================
doubled E2M1 element                  1                12
product of two doubled elements       1                144
block sum S                           1                2,304
E4M3 scale                            2^-9             448
product of two scales                 2^-18            200,704
scaled block sum v                    2^-20            115,605,504, below 2^27
accumulator, N up to 4,095            2^-20 below 2^4  below 2^39
===================================== ================ ===========================

Every E4M3 value is an integer multiple of 2^-9, its smallest subnormal. The
product of two scales is therefore a multiple of 2^-18, and with S/4 a multiple
of 2^-2, every scaled block sum v is a multiple of 2^-20. Its magnitude is at
most 576 x 448 x 448, which is below 2^27. Its significand is at most
2,304 x 15 x 15 = 518,400, which fits in 19 bits, so v is an exact FP32 value.

The accumulator starts each job at +0. Suppose x is +0 or a multiple of 2^-20.
The exact sum x + v is then a multiple of 2^-20 too. If its magnitude is below
2^4 it has at most 24 significant bits and is exact in FP32, so nothing is
rounded. If its magnitude is 2^4 or more, the unit in the last place of the
result is at least 2^-19, and the rounded result is a multiple of that unit. In
both cases the new value is again a multiple of 2^-20. A nonzero multiple of
2^-20 has a magnitude of at least 2^-20, far above 2^-126, the smallest normal
FP32 value. The accumulator therefore never holds a nonzero value below 2^-20
and is never subnormal. A rounded sum is zero only when the exact sum is zero,
which the add returns as +0, and a zero v is +0 as well, so the accumulator is
never -0.

Each accumulator row receives one v for every chunk, at most N = 4,095 values
in a job, because the K register holds N in 12 bits. Each rounding raises a
magnitude by at most a factor of (1 + 2^-24), so

.. code-block:: text

   |acc| <= 4,095 x 115,605,504 x (1 + 2^-24)^4,095 < 4.74 x 10^11 < 2^39

which is far below the FP32 overflow threshold of 2^128. The accumulator never
overflows and never holds an infinity. Flush to zero and overflow therefore act
only in the per-tensor multiply. The reference model asserts both bounds on
every add.

Per-tensor multiply
~~~~~~~~~~~~~~~~~~~

At the drain each accumulator is multiplied by the job's SCALE, ``r = acc x s``.
A subnormal s is honored exactly. The drain normalizes it once per job. The
cases are checked in this order:

==================================== =========================================
Operands                             Result
==================================== =========================================
either operand NaN                   0x7FC00000
zero and an infinity                 0x7FC00000
infinity and a nonzero value         infinity, sign of the product
zero and a finite value              zero, sign of the product
two nonzero finite values            rounded product, see below
==================================== =========================================

The exact product of two nonzero finite values is rounded to 24 bits, to
nearest even, with an unbounded exponent. If the rounded magnitude is 2^128 or
more, the result is an infinity with the product's sign. If it is below 2^-126,
the result is a zero with the product's sign, so tininess is detected after
rounding and the result is flushed to zero. Otherwise the result is the FP32
value. Because the accumulator is never -0, never subnormal and never infinite,
only SCALE can bring an infinity or a subnormal into the multiply, and a zero
result of a zero accumulator takes the sign of SCALE.

Jobs and beats
--------------

You write K and SCALE, then START. K bits 15:4 hold N, the number of chunks of
16 elements, from 1 to 4,095. A job is 8(N + 1) operand beats, in the order
given by the interface document, and returns 256 result beats. For K = 4,096 a
job is 2,056 beats.

Beats 0 to 7 carry only B, the micro-blocks of chunk 0 for tile pair 0 to 7.
Each later beat carries one A micro-block, which every tile uses, and the B of
the next chunk for one tile pair. The rows of A are interleaved, so each
accumulator row receives a new micro-block every eighth beat. Each tile holds
two B registers. The shadow register loads the next chunk while the active
register serves the current one, and a valid A beat of row 0 copies the shadow
into the active register.

The sequencer counts transferred beats and tags each one for the tiles:

============================= ========= ============== ======= ============================
Beat                          a_valid   a_first        a_row   b_load
============================= ========= ============== ======= ============================
b, for b < 8                  0         0              any     tiles 2b and 2b + 1
8k + 8 + r, for k < N - 1     1         1 if k = 0     r       tiles 2r and 2r + 1
8N + r                        1         1 if N = 1     r       none
============================= ========= ============== ======= ============================

Units and pipeline
------------------

The number of columns of a tile is the package parameter ``COLUMNS``, which the
tile and the top both read. It is 4. The tile numbers its accumulators row by
row, i = row x COLUMNS + column, and drain pair q holds accumulators 2q and
2q + 1, so the tile also builds with 3 or 5 columns for size studies. Only 4
gives the 648-bit beat, and at 3 or 5 columns the throughput bound of 2,360
cycles is missed. A size miss therefore corrects the estimates and the outline,
not the column count.

========================= ============ ==============================================
Unit                      Level        Function
========================= ============ ==============================================
operand capture           top          W0 capture, 2-entry skid buffer, op_ready
sequencer                 top          counts beats, tags them, keeps the pending and
                                       running descriptors, starts the drain
distribution              top          one register set for each tile row (W2)
APB register file         top, pclk    K, SCALE, CONTROL, STATUS, JOBS, ID
clock-domain crossing     top          descriptor and START into clk, acknowledge and
                                       status into pclk
drain and scaling         top          drain controller, chain merge, two FP32
                                       multipliers, result FIFO of 14 entries
tile input                tile         A register and tags, B shadow and active registers
column dot product        tile, x4     16 exact products and their sum
column scale path         tile, x4     scale product, then times the block sum
column accumulator        tile, x4     align, add, normalize, round, 8 FP32 rows
tile drain                tile         64-bit drain register
========================= ============ ==============================================

Stages
~~~~~~

Each row of this table is one clk cycle. A beat that is transferred at the
pins in cycle t is in W0 in cycle t + 1 and in stage T7 in cycle t + 11.

======== ====================== ====================================================
Stage    Where                  Content
======== ====================== ====================================================
W0       top, west pins         op_data, loaded whenever op_valid is high, and a
                                valid bit for a transfer
W1       top, west strip        skid buffer of 2 entries, read with the beat's tags
W2       top, west strip        distribution registers, one set per tile row
T0       tile input             A and tags, B shadow and active
T1       tile column            16 products and two partial sums, the two scales
T2       tile column            magnitude of S (12 bits) and the scale product
                                (8-bit significand), both normalized
T3       tile column, sliced    scaled block sum v, normalized, with its exponent,
                                the accumulator row read (8 to 1), both exponent
                                differences and the sticky thresholds
T4       tile column, sliced    alignment, which selects a difference, clamps it
                                and shifts
T5       tile column, sliced    add or subtract
T6       tile column, sliced    normalize
T7       tile column, sliced    round, write to the row
======== ====================== ====================================================

The drain runs from the drain controller's command in cycle c. The command is in
the W2 set of its tile row in cycle c + 1, and the result is in the result
register in cycle c + 10.

======== ====================== ====================================================
Stage    Where                  Content
======== ====================== ====================================================
D        tile, east edge        drain register, loaded or shifted (c + 2)
E0       top, east strip        merge of the four chains (c + 3)
E1 to E6 top, east strip        FP32 multiply, one multiplier per 32-bit lane
E7       top, east pins         res_valid and res_data registers (c + 10)
======== ====================== ====================================================

The result FIFO's 14 entries sit beside E7. A result goes straight from E6 to
E7 while the FIFO is empty and E7 is free, and waits in the FIFO otherwise.

A beat sampled at the tile's pins at edge e is in T0 after e, and its
accumulator row is written at edge e + 7. A drain load can read that row from
edge e + 8 on. The accumulator loop, from the read into T3 to the write at the
end of T7, takes 5 cycles. The next beat for the same row comes at least 8
cycles later, so no value is forwarded around the loop. Because T3 registers
both exponent differences, T4 only selects one, clamps it and shifts. The
multiplier has six stages, and the cycle budget below shows the margin for
another.

An operand stall travels as a bubble. Every stage's valid bit is an ungated
register with a synchronous reset that loads the previous stage's valid bit in
every cycle. Only data registers are clock-gated, enabled by the incoming valid
bit, so a held data register is never used twice. A gated register that must
reset is enabled by its valid bit or the reset. During a stall no tile changes
its B registers, its row sequence or its accumulators, and beats already in the
pipeline complete.

Drain
~~~~~

Each tile row forms one drain chain, from tile x = 0 through x = 3 to the east
strip. For each pair index q from 0 to 15, the drain controller loads every
tile's drain register with pair q and then shifts three times, so the east end
sees tiles 3, 2, 1 and 0 in turn and receives one beat per cycle. It drains
chain 0 first and chain 3 last, which gives the result order of the interface
document. The drain keeps its own copy of SCALE until the job's last result has
left.

The tile registers drain_index, so that its wide pair select starts from a
register, and a load takes the index given in the cycle before it. The
controller therefore moves drain_index on to the next pair in the cycle after
each load, and the W2 set passes the index on in every cycle, not only with a
load. While a load waits for a credit, its pair stays on drain_index. At the
end of a job and after a core reset the index rests at pair 0, the first load
of the next job.

The result FIFO returns a credit to the drain controller for each beat that
leaves on res_*. A falling res_ready therefore stops the controller without a
path from res_ready to the tiles. The controller holds 15 credits, one for each
FIFO entry and one for E7, so every command in flight has a place when
res_ready falls. A credit comes back to the controller 13 cycles after the
command that used it, through W2, D, E0 to E7 and two registers on the way
back, so the drain runs at one beat per cycle with 2 credits to spare. Fewer
entries would slow the drain but lose nothing.

The controller waits 7 cycles after the sequencer issues the job's last beat
from W1, so that its first command comes in the cycle in which that beat is
in T6. The first drain load then reads the rows at edge e + 8 of the last beat.

op_ready falls in the cycle after the last beat of each job. It rises for the
next job once that job's descriptor is taken, every accumulator of the previous
job has been loaded into the drain, and the transfer window of the previous job
has closed. The next job's first accumulator write comes at
least 19 cycles after its first beat in any case.

Clocks, resets and modes
------------------------

========= ================================= ====================== =================
Clock     Period                            Setup uncertainty      Domain
========= ================================= ====================== =================
clk       1.0 ns in func, 10 ns in shift    30 ps                  core and tiles
pclk      4.0 ns in func, 10 ns in shift    120 ps                 APB
========= ================================= ====================== =================

Hold uncertainty is 8 ps on both clocks. The two clocks are asynchronous.

====== ========== ========================================================
Mode   scan_en    Use
====== ========== ========================================================
func   0          normal operation
shift  1          scan shift at 100 MHz on both clocks, 20 chains
====== ========== ========================================================

In shift mode every clock gate passes the clock, because ``scan_en`` drives the
test enable of each one. Each chain stays in one clock domain, so no lockup
latch is needed. Ports have 4.0 ns of the 10 ns shift cycle outside the block.
Shift sign-off times ``scan_en`` from its port to every scan multiplexer and
clock-gate test enable against that budget, so its settle time inside the
block stays within the 5.88 ns left of the cycle after the outside budget and
the APB clock's 0.12 ns of uncertainty; ``make scan-enable-settle`` measures it
in the flat design, and the integration guide gives the figure.

Every register resets synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. Each reset pin reaches only its synchronizer, two flops
that sample the pin as data. The synchronized core reset reaches each unit of
the top through one register of its own, placed beside the unit, and the
tiles through one more register in each row's distribution unit. Each stage is
an ordinary timed signal of one cycle. The pipeline delays the reset but keeps
its length, and every unit of the top leaves reset at the same edge.

Crossings
~~~~~~~~~

Every signal that crosses between clk and pclk passes through a two-flop
synchronizer, except the descriptor, which is qualified by the request.

================ ============== =================================================
Signal           Direction      Kind
================ ============== =================================================
req              pclk to clk    level of a 4-phase handshake
N and SCALE      pclk to clk    held in pclk registers without reset, sampled
                                while the synchronized req is high
ack              clk to pclk    level of a 4-phase handshake
busy             clk to pclk    level, feeds STATUS.BUSY and ABORTED
core resetting   clk to pclk    level, high in the core's reset and for 32 clk
                                cycles after it, feeds STATUS.CORE_RESET
job done         clk to pclk    toggle, one change per completed job, feeds JOBS
job non-finite   clk to pclk    held in a clk register without reset, loaded one
                                clk cycle before the job-done toggle changes,
                                sampled only when that toggle counts the job,
                                feeds STATUS.NONFINITE
================ ============== =================================================

An accepted START loads the descriptor registers and raises req at the same
pclk edge. The descriptor bits are constrained to arrive within 1.0 ns. The
clk side loads its pending copy no earlier than the second clk edge after the
first synchronizer flop has caught req, at least 2 ns after req rose, so the
descriptor has settled by then. The descriptor registers change only on the
next accepted START, which needs PENDING clear, and PENDING clears only on the
acknowledge of the current request.

The job-done toggle changes once for each job, one clk edge after the result
FIFO's job_done pulse. On the pclk side it passes the two-flop synchronizer and
two delay registers, and the count enable is the difference of the two.
A core reset leaves the toggle as it is at its first edge, and clears it 17
clk cycles before the resetting level falls. The enable is held low while the
synchronized resetting level, delayed by three pclk cycles, is high, so that a
toggle that moved before the reset is still counted and the clearing change
never is. The synchronizer and the delay register have no reset, so
``presetn`` never makes a count either.

The job's non-finite flag is qualified by the same enable. The result FIFO
registers, for each clk cycle, whether either half of ``res_data`` has an
all-ones exponent, and ORs that flag over the beats that are transferred
(``res_valid`` and ``res_ready`` high). The OR is cleared by the core reset and
when the job's flag is loaded. At the clk edge that raises job_done, the job's
flag is loaded into a held register from the OR and the last beat's own flag,
one clk edge before the toggle changes. The APB side samples the held flag
only in the counting cycle, through the enable that increments JOBS. The flag
has then been stable for at least two pclk cycles, and it is constrained to
arrive within 1.0 ns. It holds until the next job's last beat, at least 256
clk cycles later, so no second value can overtake a count in flight. The held
register has no reset: a core reset that falls between its load and the count
would otherwise clear the flag of a job that JOBS still counts. A separate
level synchronizer was not used, since its value could not be tied to a
particular count.

Resets
~~~~~~

==================== ============= ======================================================
Reset                Minimum       Derived minimum
==================== ============= ======================================================
rst_n                8 clk cycles  2 clk cycles
presetn              8 pclk cycles 5 pclk cycles
==================== ============= ======================================================

What each reset clears is listed in the interface document. The core's
internal reset lasts three cycles of clk after the pin rises, and it begins
three or four cycles after the pin falls, because the pin is sampled as data
and passes one pipeline register. The APB side's internal reset lasts two
pclk cycles after the pin rises and begins two or three cycles after it falls.

The core needs its internal reset for one edge at every register, since every
register, valid bits included, clears at that edge and no pipeline has to be
flushed. The crossing's busy and job-done registers are the exception: they
hold through the reset and clear near its end, as described under Counting
across a core reset. The first synchronizer flop can miss one edge, so the pin needs 2
cycles. The specified 8 cycles leave 6 cycles of margin and span two pclk
edges, so the pclk side samples the core's reset level cleanly even without
the 32-cycle extension.

The APB side must leave its reset with an idle handshake, so that the first
START after it can never meet an acknowledge from before it. A complete 4-phase
exchange from a rising req takes up to 9 pclk cycles, because each direction
crosses its synchronizer twice. The reset forces req low at its first edge,
so only the return half has to fit inside it:

========================================================== =================
Step                                                       pclk edges
========================================================== =================
req falls at the first edge of the internal reset          1
the clk side sees req low (3 clk) and drops ack (1 clk)    1
ack low passes the two pclk synchronizer flops             2
the first flop of the presetn synchronizer misses an edge  1
derived minimum                                            5
========================================================== =================

The clk side stops sampling the descriptor 3 ns after the first edge, well
inside this time. The specified 8 cycles leave 3 cycles of margin.

Reset of one side alone
~~~~~~~~~~~~~~~~~~~~~~~

Either reset can be asserted at any time while the other clock runs, and the
other side keeps working.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - pclk side
     - clk side
   * - rst_n alone
     - On the synchronized core-resetting level, it clears PENDING and req, and
       sets ABORTED if a start was pending or the core held a job at the
       reset's first edge. It refuses START while CORE_RESET is set.
     - Its ack resets low. After the reset it takes no request until it has
       seen the synchronized req low once after its resetting level ended, so
       a request from before or during the reset is never taken.
   * - presetn alone
     - Its registers reset and req falls. The descriptor registers have no
       reset and keep the last accepted START's values.
     - It drops ack when it sees req low and finishes every job it has taken.
       A request in progress was either taken, and runs with exactly its
       descriptor, or is lost.

After a core reset alone, the operand source must restart at beat 0 of a job
before you write START again, as the interface document states.

Counting across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset sets ABORTED exactly when it cancels a pending START or a job
that JOBS does not count. The clk side decides which jobs are counted, and the
pclk side reads that decision only once it has settled.

At the first edge E of the internal core reset, the crossing's busy register
takes the sequencer's busy flag from the cycle before E, and the job-done
toggle keeps its value. A job whose job_done pulse falls in that cycle loses
both its toggle change and its decrement at E, so it shows as busy. Every job
that the core has taken is therefore either counted, because its toggle moved
before E, or cancelled and shown in the busy register, never both. Both
registers hold until 17 clk cycles before the resetting level falls, which is
at least 15 clk cycles after E. A second core reset that begins while the
resetting level is still high changes neither register, since the core takes
no job in between.

Times on the pclk side count from the first pclk edge after a change, s(X)
for a change at clk edge X. The crossing paths are bounded to 1.0 ns, so only
an edge less than 1 ns after X can catch the old or the new value. A
synchronizer shows the new value after edge s(X) + 1, or after s(X) + 2 if
its first flop resolves to the old value. Each of the following holds for either resolution of each of the
busy, resetting and job-done synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - pclk edges
   * - resetting level first seen (cycle R)
     - after s(E) + 1 or s(E) + 2
   * - PENDING read for ABORTED, then cleared
     - in cycle R
   * - busy read for ABORTED
     - in cycle R + 1, which shows busy as sampled at edge R, at least one
       pclk period after E and before the registers clear
   * - count of a toggle that moved at G before E
     - at edge s(G) + 3 or s(G) + 4, at most s(E) + 4
   * - count enable held low
     - from the cycle after s(E) + 4 at the earliest, until at least 3 cycles
       after the clearing change could first be counted

Since s(G) is never later than s(E), a toggle from before E is counted, and it
is counted even while CORE_RESET reads high. A START is refused from cycle R
on, and the clk side takes no request from before the reset, so a START that
is pending in cycle R never runs. A START whose descriptor the core took
before E is a job in the busy register, so ABORTED is set for it whether
PENDING had cleared by cycle R or not.

Neither decision reads a count that the APB side keeps. After ``presetn``
alone, which clears PENDING, ABORTED and JOBS but leaves the core and the
crossing's clk side running, a later core reset still sets ABORTED exactly
for the jobs that the core held at E.

RTL freeze
----------

The RTL is frozen at commit b46de97. Its last changes came from the placed and
clock-tree runs of both levels: the tile registers the drain index, the result
FIFO counts from a registered pop, and no clock-gate enable comes from an input
port. A later RTL change needs a reason from a report, a review finding or a
failing test, and its run record names that reason.

Changes after the freeze:

- The tile registers the T2 row tag once for each column (``dpa_tile_tags``),
  since the routed tile's timing report put its worst setup paths on the one
  row register's fanout tree into the four columns' T3 row selects (-23.2 ps).
- The FP32 multiplier keeps its twelve partial products in a packed array,
  since the sign-off register comparison reported 104 registers as differing:
  synthesis had merged the entries of the unpacked array into three wide
  memory words, whose register names did not pair with the RTL's. The logic is
  unchanged.
- The clk side of the START handshake arms only once its resetting level has
  ended (``dpa_crossing``), since the bench run ``+test=reset_exchange`` found
  a START taken at the pclk side in the last cycles of a core reset that the
  core then ran, although the pclk side had cancelled it. The routed top of
  commit fdad01d's flow predates this change.
- The synchronized core reset reaches each unit of the top through a register
  of its own, one cycle later than before, since it crossed the die in one
  cycle through 1,020 ps of buffered wire from the south strip to the east
  strip's drain and missed setup by 224.5 ps at SS in that routed top. The
  internal core reset now begins three or four clk cycles after ``rst_n``
  falls and ends three cycles after it rises. The minimum reset length is
  unchanged, because the pipeline keeps the reset's length.

Floorplan and clocking
----------------------

The top is a 4 by 4 grid of identical tiles, all in orientation R0. Tile t
sits in tile row y = t / 4, with y = 0 at the south, and tile column
x = t mod 4, with x = 0 at the west. Both tiles of a pair share a tile row.
The flow snaps the grid to the tiles' own rows and tracks, which leaves
channels of 9.936 um between tile columns and 8.64 um between tile rows, below
the limit of 12 um that the placement script checks.

The top's own logic sits in three strips around the array. The west strip holds
W0, the skid buffer, the sequencer and the four W2 register sets, each next to
the tile row it feeds. The east strip holds the chain merge, the multipliers
and the result FIFO. The south strip holds the APB register file, the crossings,
the reset synchronizers and the scan ports, near the west corner. Wires between
the strips and the tiles run over the tiles on M6 and M7.

The top's floorplan takes the tile's size from the tile's abstract and sets
the die from it (``flow/top/config.mk``). The grid's placement comes from
``flow/top/place_tiles.tcl``.

The outline follows from the measured tile. The frozen RTL synthesizes to
28,730 tile cells with 3,513 um2 of cell area, scan flip-flops included. At a
starting utilization of 54% the tile's core needs 3,513 / 0.54 = 6,506 um2, a
square of 80.66 um. Rounded up to the 2.16 um step of eight placement rows, the
core is 38 x 2.16 = 82.08 um wide and high, which starts at 52.1%, and the
tile adds a core edge of 1.08 um on each side. The top then adds three
channels of at most 12 um in each direction (10 um nominal) and its strips.

============================ ===================================================
Item                         Value
============================ ===================================================
tile core                    82.08 by 82.08 um, 52.1% at the start
tile                         84.24 by 84.24 um, 57% after placement with taps
                             and repair
strips                       west 20 um, east 16 um, south 10 um, north 3 um,
                             core edge 1.08 um
die width                    20 + 4 x 84.24 + 3 x 10 + 16 + 2 x 1.08
                             = 405.12 um
die height                   10 + 4 x 84.24 + 3 x 10 + 3 + 2 x 1.08
                             = 382.12 um
die area                     154,804 um2
ratio of width to height     1.06 to 1
tile grid                    366.768 by 362.88 um, from (21.168, 12.96) to
                             (387.936, 375.84) um
top layers                   signals on M2 to M7, the chip's grid on M8 and M9
tile layers                  M1 to M5
============================ ===================================================

The die uses the nominal channel of 10 um, while the snapped grid is a little
narrower, so the east strip is 16.10 um and the north margin 5.20 um wide in
the core. At RTL freeze the outline joins the targets as a die area of
154,804 um2 and a ratio of width to height of 1.06 to 1.

Pins
~~~~

============ ======================================================== =======
Edge         Ports                                                    Pins
============ ======================================================== =======
top, west    op_valid, op_data, op_ready, on M4 and M6                650
top, east    res_valid, res_data, res_ready                           66
top, south   APB (77), scan (41), clk, pclk, rst_n, presetn           122
tile, west   a_*, b_*, drain_load, drain_shift, drain_index, drain_in 436
tile, east   drain_out                                                64
tile, south  clk, rst_n, scan_en, scan_in, scan_out                   5
============ ======================================================== =======

Tile bands and slice plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The four columns of a tile are horizontal bands stacked from south to north,
each 76 placement rows or 20.52 um high. In each band the data flows from
west to east. The B registers and the A fan-in sit at the west edge, then the
product tree, then the sliced registers of T3 to T7 with the 8-row accumulator
bank, and the drain register at the east edge.

The slice plan places the registers of T3 to T7 of every column in bit order.
Bit i of every sliced register of a column sits on one horizontal line. From
west to east a band holds the T3 registers of v and of the exponent
differences, the 8 accumulator rows (T7), the T3 register of the row read, and
then T4, T5 and T6. The placement script ``flow/tile/slice_place.tcl`` finds
these registers by name, places them and fixes them before global placement,
and it writes the planned sites to ``slice_plan.csv`` under ``build/``. The
project's slice check (``make slices``, ``scripts/check_slices.tcl``) fails if
any of them lies more than 2 um from its planned site in the routed tile. It
passes on the routed tile with its ECO (26 checks, worst 0.000 um, ``make
slices`` on the ECO variant of commit 4845439).

M6 over a tile row
~~~~~~~~~~~~~~~~~~

Above the tiles the top has M6 as its only horizontal layer. The wires that a
tile row's W2 set drives to tiles x = 1 to 3 cross tile x = 0, and those to
x = 2 and 3 cross x = 1.

=============================================================== ===========
Item                                                            Value
=============================================================== ===========
M6 pitch in the ASAP7 technology LEF                            0.064 um
M6 tracks over an 84.24 um tile                                 1,316
B to tiles x = 2 (low half) and x = 3 (high half)               576
A and its scale                                                 72
a_valid, a_first, a_row                                         5
b_load of tiles x = 1 to 3                                      3
drain_load, drain_shift, drain_index                            6
rst_n of the tiles                                              1
wires over tile x = 0                                           663
use with no M6 strap and no router adjustment                   50%
use with no M6 strap and the flow's M6 adjustment of 0.05       53%
use with stock M6 straps and the router's stock adjustment      82%
=============================================================== ===========

The stock ASAP7 grid puts a pair of 0.288 um M6 straps every 5.4 um, which
takes about 18% of the tracks and leaves about 1,082. The stock adjustment of
0.25 then leaves about 812. M6 over the tiles is kept for signals. The top's
straps over the tiles run on M7, joined to the tiles' M5 stripes by short M6
landings (``flow/top/pdn.tcl`` and ``flow/top/pdn_post.tcl``), and the global
router's M6 adjustment is 0.05 (``flow/top/fastroute.tcl``).

The global router counts only about half of the layer above a macro's
obstruction as free (``runs/top_m6_capacity.rst``). The top therefore reads a
copy of the tile's view without its M5 obstruction (``dpa_tile_top.lef``,
written by ``flow/tile/abstract.tcl``) and covers each tile on M5 with
obstructions of its own block, which leave a window of 0.2 um on each side
and 0.6 um deep around each of the tile's five M5 signal pins on its south
edge (``flow/top/pdn.tcl``). The router then sees every M6 track over the
tiles, and the top's global route and its incremental routes run with no
overflow allowed. On the global routes of ``runs/top_class_balance.rst`` the
busiest tile (row 0, column 1) carries 652 nets across its centre line on M6,
49.5% of its 1,316 tracks, close to the 663 wires of the table. With half the
layer counted, the earlier flow carried 372 (``runs/top_route.rst``), and the
other wires took detours through the channels.

Clock tree
~~~~~~~~~~

Each tile has its own tree from its clk pin. The top's tree drives the 16 tile
clk pins and the top's own registers, and it must place the tiles' flip-flops
within 30 ps of the W2 registers that feed them. The W2 to T0 paths are short,
and a tile clock that arrives late turns each of them into a hold repair. The
project's skew check (``make clock-skew``, ``scripts/clock_skew.tcl``) measures
that offset at the tile boundary in the flat design and fails above 30 ps.

The top has one tree, shared by the tiles and by every register of the top,
so that a launch and a capture across the tile boundary share as much of
their clock path as possible and differ only in parts built from the same
cells. ``flow/top/clock_trunk.tcl`` lays the trunk, the H-tree and the spokes
ahead of the tree builder, which then builds only the tree under each group's
root and under each clock gate. ``flow/top/clock_balance.tcl`` balances the
groups after it.

Every buffer that the scripts place is the tree builder's BUFx12, with at
most 50 um of wire after it, so that a stage's delay is mostly cell delay, as
in the tile's own tree. A stage then scales from the slow corner to the fast
one by about the same factor as the tile's insertion (261 ps at SS and 152 ps
at FF, a factor of 0.58). A long unbuffered wire does not scale at all, which
is what parted the groups of the earlier tree at the fast corner. The short
branches also bound what the router can do to a wire. One 94 um branch of the
earlier H-tree was routed in jogs on M3 and M4 through a crowded channel and
took 80 ps. The trunk is not routed at double width, because the global
router then spent a round of its overflow iterations on each such net in
turn, dropping their rules one at a time.

The tree has these parts:

=================== =========================================================
Part                Structure
=================== =========================================================
Trunk               From the clk port along the south strip and up the middle
                    vertical channel to the H-tree's root at the array's
                    centre, three buffers.
H-tree              Split across the rows first, then across the columns, with
                    one buffer at the centre of each half and a buffer every
                    50 um on each branch. The node of each half tile row (two
                    tiles) lies in the channel below that row. A leaf buffer
                    sits 4 um below each tile's clk pin. Every tile pin sees
                    the same buffers and wire lengths.
Spokes              Each register group's root hangs on an H-tree node by a
                    spoke with a buffer at the node and every 50 um. Each
                    tile row's distribution registers (W2) are split by the
                    class of tile register that they feed, and each class
                    hangs on a node of its own row. The west strip's other
                    registers are split by tile row in the same way. Other
                    plain groups hang on the nearest row node. A gated group of 256
                    registers or more (the result FIFO's gates, since W0's and
                    the entries' gates are copied per row) hangs on the node
                    that reaches it through the fewest buffers, because its
                    gate and gated tree add about three stages.
Groups              W2 by tile row and input class, wherever the placer put
                    its registers, the west strip by tile row, the east,
                    south and north strips, the channel registers by their nearest row node,
                    each clock gate of the west strip, and the result FIFO's
                    gates. A clock gate of the west strip with 256 registers
                    or more (W0 and the two operand entries) is copied once
                    for each tile row, and each copy takes that row's
                    registers, so each of its trees is as small as a row's
                    W2 tree. Each clock gate is moved to the centre of its
                    registers before the tree is built.
Balance             Each group's mean arrival is measured at the slow corner
                    and BUFx12 stages (23.5 ps each) are added ahead of its
                    root until it lies within half a stage of the tiles'
                    flip-flops, counted at the tile pin plus 261 ps. A W2
                    group aims instead at its own class of tile register,
                    counted from its own row's pins, plus 5 ps (below).
Balance on the      After the first global route, the tile pins and the
global routes       groups are measured again on the routed wires. Each early
                    tile pin gains BUFx12 stages at its leaf buffer up to the
                    latest pin, and each group gains or loses stages ahead of
                    its root to reach the tiles' new mean. The changed nets
                    are routed by a second global route before repair.
Balance on the      The top's timing ECO (``flow/top/eco_clock.tcl``) reads
extracted wires     the routed top's sign-off parasitics and, before any
                    repair, moves the tile pins together by whole stages at
                    their leaves, choosing the aim that leaves them closest.
                    Each register that launches into a tile then aims at the
                    middle of the tile registers that it feeds plus 5 ps.
                    When a register lies more than half a stage after its
                    aim, every tile pin and every other group's root gains
                    the stages that it lacks. Each leaf net of launching
                    registers then gains the stages of its registers' mean
                    shortfall ahead of its buffer, and a register still a
                    stage and 20 ps early gains its own. No stage takes a
                    port register more than 38 ps after the port registers'
                    mean (the 50 ps of sign-off less 12 ps for the new
                    wires); such a register's leaf is then delayed register
                    by register. A leaf net that the largest buffer cannot
                    drive within the clock slew limit at TT is split in two
                    at the widest gap in its sinks' distances from the
                    driver, the far sinks on a copy of the driver.
=================== =========================================================

The second balance exists because the router takes branches of the same
length by different routes. In the top of commit fdad01d's flow the tile pins
spread over 16 ps on the placement's estimate and 56 ps once extracted. The
west half's 88 um branch from the H-tree's south node was routed with 123 um
of wire on M5 to M7, against 96 um for its east twin, and W0's group came out
42 ps later than estimated while the east groups came out up to 31 ps
earlier.

The tiles' flip-flops set the target, because every group hangs below the
tiles' H-tree and a delay there would move every register. A group that
arrives after them is reported and cannot be mended by delay.

``TILE_CLOCK_INSERTION`` in ``flow/top/config.mk`` is the mean clock arrival
at the signed-off tile's flip-flops at the slow corner with the late derate,
read from the tile's own parasitics by the sign-off command (261.1 ps, tile
sign-off of the ECO variant, 152 ps at FF). A new tile layout needs it
measured again.

Distribution registers by class
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tile's input registers do not share the tile's mean. Its clock gates sit
high in its tree, so the gated B shadow and A registers are clocked well
before the ungated control registers. The top therefore sorts the W2
registers by the tile pin that they drive, through any repair buffers, and
balances each class to its own registers. The table gives the tile registers
behind each class, read after the tile's clk pin in the flat design of the
release 1.0 layouts by ``make clock-skew``, whose notes print these figures.

=========== ======================================= ============= =============
Class       Tile pins                               SS (ps)       FF (ps)
=========== ======================================= ============= =============
shadow      b_data                                  207 to 217    121 to 129
operand     a_data, a_first, a_row                  226 to 228    132 to 134
control     a_valid, rst_n, drain_load,             250 to 265    146 to 161
            drain_shift, drain_index
=========== ======================================= ============= =============

The tile pins outside these classes keep the tiles' mean as their aim. Of
them, b_load and the a_valid branch into the tile's gates drive clock gate
enables, drain_in comes from the tile to the west, and scan_in and scan_en
serve the scan chains.

The clock skew check pairs each tile register behind a tile input with each
top register that launches into that input, in the flat design with both
levels' parasitics, one corner per session. It reads each clock arrival
midway between its early and late values and judges every pair against
30 ps, scan hops included. The tiles' clock gates are left out.

The balance reads late arrivals, as does ``TILE_CLOCK_INSERTION``, so
``TILE_INPUT_INSERTION`` holds the class means at SS with the late derate of
1.05 (220, 238 and 270 ps for 209, 227 and 257 ps). The classes scale from SS
to FF by 0.58 to 0.61, close to the 0.6 of the top's BUFx12 stages, so a
class balanced at SS stays within a few picoseconds of its aim at FF. A class
behind a clock gate of the top (the operand class's A gate) is balanced as
one group through its gate.

Each W2 class aims at its tile registers plus ``DISTRIBUTION_LAG`` (5 ps),
counted from the mean of its own row's tile pins. The lag spends part of the
30 ps bound where there is slack to spare: the paths out of W2 into the tiles
have about 170 ps of setup slack at SS, while the paths from the operand
entries into the W2 B registers had 11 ps in release 1.0, and moving those
registers 40 ps earlier takes that much from them. The lag was 10 ps until the
routed top of ``runs/top_class_balance.rst`` showed the W2 registers landing
later than the ECO's estimate: with the registers that the ECO had trimmed
counted without their trim, the tile input offsets read -28.9 to +20.5 ps at
SS and -27.6 to +15.0 ps at FF, and 5 ps less lag centres both corners. The
lag leaves 25 ps of the bound for a W2 register that lands later than its aim
and 35 ps for one that lands earlier.

The output side has no bound in the specification. The drain registers of the
east tiles feed the top's drain registers, which are balanced to the tiles'
mean, so their offset is the drain registers' distance from that mean. In the
release 1.0 layouts the top registers minus the tile registers that feed them
read -41.7 to 19.4 ps at SS (mean 8.7 ps, 272 pairs with the scan hops), and
the top's sign-off times hold on those paths through the tile's timing view.

Derived figures
^^^^^^^^^^^^^^^

The figures below are from the tree step of commit 7a2972a's flow (the
top's 4_cts database, read one corner at a time on the placement's wire
estimates). The routed figures are in ``runs/top_clock_rebalance.rst``.

========================================== ============ ============
Figure                                     SS           FF
========================================== ============ ============
Tile clk pins                              394 to 415   246 to 257
Tiles' flip-flops (pin plus 261 or 152)    665          403
Ungated groups, mean                       657 to 678   402 to 414
W0 and the operand entries, mean           658 to 666   400 to 406
Result FIFO gates, mean                    668          411
W0 registers, first to last                654 to 667   396 to 407
========================================== ============ ============

Four cases follow from this structure.

Corner tracking. A W2 register and the tile flip-flop that it feeds share the
trunk and the H-tree down to their row's node. Below it, the tile side has a
leaf branch and the tile's own tree, and the W2 side has a spoke, balance
stages and the group's tree, all of BUFx12 stages. Their difference at FF is
then the SS difference scaled by about 0.6, plus what the wires leave out of
that factor.

OCV on the uncommon path. The sign-off derates are 0.95 and 1.05. Below the
row node the W2 side has about 310 ps at SS and 180 ps at FF. The tile's own
tree enters the top's timing through the tile's timing view as part of its
setup and hold constraints, which are not derated, so the tile side of the
uncommon path is the leaf branch of about 45 ps (25 ps at FF). The hold
pessimism on a W2 to tile path is then about 0.05 x (310 + 45) = 18 ps at SS
and 10 ps at FF, which hold repair must add to those paths. Between two top
groups that hang on different nodes the uncommon part is longer, up to about
0.05 x 2 x 450 = 45 ps at SS for two groups that part at the trunk's end,
which is why scan hops between groups are hold repairs.

Hold into the tiles. The tile's input registers lie at 207 to 265 ps after its
clk pin at SS (the B shadow registers on the gated branch first, the valid and
reset registers last). Each W2 class is balanced to its own registers plus
5 ps, so a W2 register launches after the tile register that it feeds and
hold into the tile gains that lag less the OCV above. Hold into the tile is
checked by the top's sign-off through the tile's timing view and in the flat
run.

Port-register skew. The port registers are W0 (648), the result output
registers and a few control registers, among them each row's W2 a_valid
register, which also feeds op_ready. Their groups are balanced to the same
target at SS and track at FF, so their spread is that of the groups' own
trees, within the 50 ps that sign-off allows around the mean. A W2 port
register aims at its tile registers like the rest of its class, which put row
0's a_valid 53.3 ps after the mean at SS in ``runs/top_class_balance.rst``;
the ECO's balance therefore holds every port register within 38 ps of the
mean on its estimate.

Hold inside a tile is expected to read 4 to 6 ps worse in flat timing than in
the tile alone, so the tile's own constraints use a hold uncertainty of 15 ps,
the locked 8 ps and that loss with a picosecond to spare. The flat timing run
(``make flat-timing``, ``scripts/flat_timing.tcl``) will measure it on the
routed top. The tile's timing views are written
one corner per session, from constraints without a driving cell on clk, because
that cell adds about 25 ps to every arc and hides hold at the top.

Power grid
----------

The tile uses M1 and M2 rails and M5 straps of 0.12 um every 5.4 um, which are
its supply pins (``flow/tile/pdn.tcl``). It has no M4 straps, because M4 straps
across the rows left rails that the grid generator could not join to M5
(``runs/tile_place.rst``). Over each pair of the tiles' M5 stripes the top
adds a pair of 0.288 um M7 straps, each over the stripe of its own rail, and
joins them to the stripes by V5 and V6 stacks of two cuts every 1.08 um, whose
M6 landings are one track high. It uses no M6 straps over a tile. Over its
strips it uses M5 straps every 5.4 um for each rail and M6 and M7 straps. The
chip's grid runs on M8 (2 um every 10.8 um) and M9 (2 um every 21.6 um), the
widest that the kit's rules allow, and the static drop is fed from bump sites
on M9 rather than from the whole top layer.

The static drop of 3% on each rail is divided between the levels, because their
drops add. A tile may drop 1% inside itself, and the top may drop 2% from the
bumps to the tile pins and its own cells. Both figures come from power at full
rate. The tile's power comes from its bench run named workload, which has a
valid beat on every cycle.

M9 is thin (0.4 ohm a square), so the width of a bump counts as well as its
pitch. The sign-off command's notes for ASAP7 (``signoff help closing``) give
two measured cases at 1.6 W/mm2 with each rail's bumps 50 um apart. To first
order the drop grows with the power density and with the square of the pitch.

============================================ =========== ========= ===========
Case                                         Density     Pitch     Top drop
============================================ =========== ========= ===========
notes, one source point per bump             1.6 W/mm2   50 um     2.7%
notes, sources on the straps under a 16 um   1.6 W/mm2   50 um     1.3%
pad
the same pads, scaled to this design         2.0 W/mm2   50 um     1.6%
chosen                                       2.0 W/mm2   40 um     1.0%
limit, the top's share                                             2.0%
============================================ =========== ========= ===========

The bump sites are 16 um pads on M9. Each sits on an M9 strap of its rail, so
the sites of one rail are 43.2 um apart across the straps (every second strap of
the rail) and 40 um apart along them, and the VSS sites are offset by half a
pitch in both directions. ``make top-bumps`` writes them, four feed points under
each pad, to ``signoff/dpa_top.bumps.toml``, which the top's sign-off reads as
its power sources. At 50 um the drop
would already take 80% of the top's share, while the power density of about
2 W/mm2 is a first estimate. At 40 um the power can be about twice that
estimate before the top's share is used up.

The first routed top dropped 6.4% on VDD and 13.9% on VSS at sign-off. The
VSS figure came from the top rail of the rows under each tile row, which the
tile grid's halo of a full row left without a via to M5, and the VDD figure
from too few and too narrow paths from the tiles' stripes to M7 and from M7 to
M9. The grid described above halves the halo, straps every stripe pair and
widens M8 and M9. A diagnostic drop analysis of the project's own, with the
sign-off run's powers and bump sites on the routed top with its grid rebuilt,
read 1.6% on each rail. The sign-off run of the routed top of commit d30b290
read 1.64% on VDD and 1.61% on VSS (``runs/top_route.rst``).

Sizes and margins
-----------------

Cycle budget
~~~~~~~~~~~~

The throughput figure runs from the cycle in which the first operand beat is
transferred to the cycle in which the last result beat is transferred, with
op_valid and res_ready held high, for K = 4,096 and a job that starts with the
array idle. In a stream of back-to-back jobs, one job ends every 2,320 cycles,
as the top bench run ``+test=back_to_back`` prints for four such jobs. The
run ``+test=workload`` measures a job from idle (``FIGURE job_cycles``) at
2,331 cycles, and the steps below add up to that figure.

================================================================ ======== ========
Step                                                             Cycles   Cycle
================================================================ ======== ========
first beat transferred                                           1        1
remaining 2,055 beats                                            2,055    2,056
last beat through W0 to T7, accumulator written                  11       2,067
first drain load into D                                          1        2,068
first result through E0 to E7, transferred                       8        2,076
remaining 255 result beats                                       255      2,331
bound                                                                     2,360
margin                                                                    29
================================================================ ======== ========

The drain controller's first command comes in cycle 2,066, 8 cycles after the
last beat leaves W1. It could come up to 7 cycles earlier, since row 0 is
written 7 cycles before row 7, which would only add margin. Each extra
multiplier stage costs one cycle of the margin.

Skid buffer
~~~~~~~~~~~

A beat is transferred in cycle t when op_valid is high and op_ready was high in
cycle t, t - 1 or t - 2. Let the job's last beat be transferred in cycle L.
The beats of the next job that can still arrive follow from the cycle in which
op_ready is first low:

================================================ =============== =================
Where the count that lowers op_ready is taken    op_ready low    Beats after L
================================================ =============== =================
at the pins, from op_valid and the beat count    from L + 1      2 (L + 1, L + 2)
at W0                                            from L + 2      3 (L + 1 to L + 3)
================================================ =============== =================

The operand capture takes the count at the pins. It judges the last beat from
its own registers, because op_valid arrives late, and lowers op_ready from
L + 1. W0 passes every transferred beat on to the skid buffer in the next
cycle, so the buffer has 2 entries. Beats of the next job that arrive after
op_ready falls are counted, and the next job expects that many fewer.

Every one of these beats must be kept, in W0 or in the skid buffer, until the
next job may start. The buffer needs the number in the table less one if W0
keeps its beat while no transfer occurs, and the full number if W0 passes every
beat on. Two entries therefore cover both a holding W0 with the count at W0 and
a passing W0 with the count at the pins. Each later stage at which the count is
taken adds one entry. During a job W1 sends a beat on in every cycle in
which it holds one, so beats held over from the previous job move through the
buffer at the rate they arrive and never add to this figure.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

=================== =========== =========== ====================================
Ports               Outside     Inside      Inside path
=================== =========== =========== ====================================
op_valid, op_data   0.65 ns     0.32 ns     pin to W0
op_ready            0.65 ns     0.32 ns     register to pin
res_ready           0.45 ns     0.52 ns     pin to the FIFO's read side
res_valid, res_data 0.45 ns     0.52 ns     register to pin
apb_* inputs        2.0 ns      1.88 ns     pin to pclk registers
apb_* outputs       2.0 ns      1.88 ns     register to pin
every port, shift   4.0 ns      5.97 ns     of the 10 ns shift cycle
=================== =========== =========== ====================================

The inside budget is the period less the outside delay and the setup
uncertainty. No path can run from an input port to an output port, since it
would get the period less both budgets and the uncertainty:

=========== ==================================== ===========
Ports       Time left                            Result
=========== ==================================== ===========
APB         4.0 - 2.0 - 2.0 - 0.12               -0.12 ns
results     1.0 - 0.45 - 0.45 - 0.03             0.07 ns
operands    1.0 - 0.65 - 0.65 - 0.03             -0.33 ns
=========== ==================================== ===========

The 0.07 ns on the result port is less than one gate and the wire to it.
op_ready, res_valid, res_data and every APB output therefore come straight from
registers, and an APB read registers its data in the setup cycle.

W0's load enable is the one place where op_valid, arriving at 0.65 ns, must
reach many cells. It reaches the clock gates of 648 data bits in the 0.32 ns
left, less the gates' setup time.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The operands and the drain controls come from a W2 register in the west strip,
over up to about 300 um of M6 and M7 wire with repeaters. drain_in comes from
the west neighbour's drain register across a channel of 9.936 um, and drain_out
of tile x = 3 goes to the east strip. The tile's budgets split each cycle so
that the inside and the outside parts together fit in the period less the setup
uncertainty of 0.03 ns. They stand in ``signoff/dpa_tile.toml`` and
``constraints/dpa_tile.sdc``.

====================== ============== ============== ==============================
Ports                  Outside (max)  Inside         Outside part, estimate
====================== ============== ============== ==============================
a_*, b_*, drain_load,  0.55 ns        0.42 ns        W2 clock to output 0.06,
drain_shift,                                         300 um wire with repeaters
drain_index                                          0.15, clock offset 0.03,
                                                     total 0.24 ns
rst_n, scan_in         0.55 ns        0.42 ns        not estimated
scan_en                not timed      not timed      held at 0 in func, 4.0 ns
                                                     outside in shift
drain_in               0.45 ns        0.52 ns        neighbour's drain_out inside
                                                     0.37 at most, channel 0.01,
                                                     offset between tiles 0.06,
                                                     total 0.44 ns
drain_out              0.60 ns        0.37 ns        channel 0.01, neighbour's
                                                     drain_in inside 0.52 at
                                                     most, offset 0.06, total
                                                     0.59 ns
scan_out               0.50 ns        0.47 ns        not estimated
====================== ============== ============== ==============================

The minimum outside delay is 0 ns on every port, and the tile's hold
uncertainty of 15 ps covers the clock offset at the fast corner. The wire
figure is taken from the ASAP7 extraction values of M6, 11.9 ohm and 0.176 fF
per um, which give about 70 ps for 300 um without repeaters. The operand
estimate leaves 0.31 ns of its budget unused. The drain chain from one tile's
drain register to the next uses 0.37 + 0.01 + 0.52 + 0.06 = 0.96 ns of the
0.97 ns, so it has 0.01 ns to spare if the offset between tiles stays at
0.06 ns. The flat timing run across the hierarchy is to check these budgets
once the top is routed.

Cell counts
~~~~~~~~~~~

The tile's figures come from Yosys through the synthesis script of
OpenROAD-flow-scripts at the slow corner (``make tile-columns`` and
``make tile-cells``), on the RTL that drains any column count. The top's own
figure is the sign-off command's count of the top's synthesized netlist
(``synth_cells``, top run of commit 7a2972a's flow).

================== ========= ============ ========== ============ =============
Part               Estimate  Flip-flops,  Measured   Flip-flops,  Locked plan
                             estimate                measured     size
================== ========= ============ ========== ============ =============
tile, 3 columns                           21,610     2,381
tile, 4 columns    27,000    2,800        28,416     3,119        36,000
tile, 5 columns                           35,640     3,857
top, own logic     20,000    5,500        32,885     7,127        26,700
total, 4 columns   450,000                487,541
================== ========= ============ ========== ============ =============

The measured total counts 16 measured tiles and the top's measured count. Each
column adds about 7,000 cells and 738 flip-flops. COLUMNS stays 4, the
only value that meets the interface and throughput targets. Sign-off allows
1.5 times the locked plan size, which is twice the estimate. The trial
placement in ``runs/tile_place.rst`` was made on the netlist before this RTL,
which had 27,645 cells and 2,716 flip-flops (``runs/tile_synth.rst``).

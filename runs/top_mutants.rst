Top mutant survivors
====================

The top's mutant check passes with three survivors, in the release 1.0 run
and again on commit 20d2aae with the same draw. It catches 28 of 30 mutants
over all modules and 19 of 20 in control logic, against bars of 26 and 14.
This record shows that none of the three survivors changes a port in any
state that the ports can reach, so no bench run can catch them and they stay
listed in the README. The sign-off command could not show them equivalent
itself, because its analysis gives no answer within its limit on a design of
this size.

The check ran on cores 9 to 12 as
``signoff run signoff/dpa_top.toml --only lock,design,bench,mutants -j 4``
and reported::

   PASS  bench        16 of 16 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 1290 s
           note: survivor 3 (all): rtl/dpa_fp32_multiply.sv:78: 'operand[22:0] == 23'd0' inverted, in the logic of u_multiply_high.operand_infinite
           note: survivor 6 (all): rtl/dpa_sequencer.sv:74: u_sequencer.chunk_q[10] stuck at 1 in 'chunk_q != 12'd0', in the logic of gen_row[0].u_distribution.issue_a (Yosys's $reduce_bool, pin A, bit 10 of 12)
           note: survivor 102 (control): rtl/dpa_tile_input.sv:69: gen_tile[4].u_tile.u_input.a_valid stuck at 1 in 'a_valid && (a_row == 3'd0)', in the logic of gen_tile[7].u_tile.u_input.swap

Infinite accumulator (mutant 3)
-------------------------------

The mutant swaps the two decodes of an all-ones exponent in the high lane's
multiplier, so an infinite accumulator is taken as a NaN and a NaN as an
infinity. A NaN accumulator still gives 0x7FC00000, because its own NaN term
is decoded correctly and comes first. An infinite accumulator would be taken
as 2^128, so a SCALE of magnitude below 1 would give a finite product instead
of an infinity, and a zero SCALE a zero instead of NaN.

The mutant can therefore show only when an accumulator holds an infinity at
the drain. The specification bounds every accumulator below 4.74 x 10^11,
under 2^39, for the longest job. To reach 2^128 one row would need about
2.9 x 10^30 of the largest scaled block sums (115,605,504 each), one per
chunk, or about 2.4 x 10^31 cycles. The K register limits a job to 4,095
chunks (32,768 beats), so the state cannot be reached.

A beats during chunk 0 (mutant 6)
---------------------------------

The mutant holds issue_a high, so the eight beats of chunk 0, which carry
only B, also reach the tiles as A beats of rows 0 to 7 with a_first low. Each
adds a scaled block sum of the ignored A field and whatever B the tile holds
into its row. The beat of chunk 1 for the same row comes at least 8 cycles
later with a_first high. It starts the row from +0 without reading it, so
every value written in chunk 0 is replaced before the job's drain, which
starts after the last chunk.

The mutant would show only in a job without a chunk 1 (N = 0, eight beats),
whose drain would read the rows written in chunk 0. A START while K holds 0
is refused with apb_pslverr, and K keeps only bits 15:4, so N = 0 never
reaches the core. The bench run ``+test=registers`` checks that refusal and
that op_ready stays low after it. The extra writes do not reach the previous
job's results either, because a job starts only after the drain controller's
final command. In the 47 runs of the trace comparison below, the first
chunk-0 write in tile 15, on the last drain chain, came at least 12 cycles
after that tile's last drain load (20 cycles with the unchanged RTL).

B swap of an unchanged value (mutant 102)
-----------------------------------------

The mutant ignores a_valid in tile 7's swap, so its B active register copies
the shadow in every cycle in which tile row 1's a_row holds 0, valid or not.
The shadow of tile 7 loads only on the beats of tile pair 3. In chunks 1 to
N - 1 those beats carry A row 3, so a_row stays between 3 and 7 from the load
until the next valid row-0 beat, which copies the shadow in any case. In
chunk 0 they carry no A, and a_row keeps the row of the last A beat, which is
7 after a complete job. It holds 0 only after a core reset that aborts a job
just after a row-0 beat, or from power-up, since a_row has no reset. The
mutant then copies chunk 0's B into the active register early, but no valid
A beat uses it before row 0 of chunk 1, which copies the same value.

The mutant would show only if a valid A beat of rows 1 to 7 used the active
register after such a copy and before the next row-0 beat. That needs a
shadow load while a_row holds 0 inside a chunk that has A beats, which the
beat order never gives.

Trace comparison
----------------

Each mutant was written by hand into a copy of the RTL, and the bench was
built on it with a monitor that prints op_ready, res_valid and res_data at
every clk edge, the three APB outputs at every pclk edge, and tile 7's active
B for every valid A beat. The 12 bench runs and seeds 2 to 8 of stalls,
core_reset, both_reset, reset_traffic and reset_exchange, 47 runs with
1,091,729 port samples in all, were compared with the unchanged RTL. The
copies and the monitor are not kept in the repository. Mutant 107, which the
bench catches (tile 9's swap inverted), shows that the comparison sees a
difference.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Mutant
     - Runs with a port difference
     - Runs failing
     - What changed inside, in the same 47 runs
   * - 3
     - 0
     - 0
     - The high lane took 192 NaN accumulators (``+test=special``) and no
       infinite one.
   * - 6
     - 0
     - 0
     - 16,816 chunk-0 beats became A beats (2,757 in the 12 bench runs), and
       tile 7 took these extra A beats in all 47 runs.
   * - 102
     - 0
     - 0
     - With the unchanged RTL, tile 7 had a_row at 0, a_valid low and a
       shadow unlike its active register in 2,148 cycles of 16 runs (136 cycles in
       ``+test=reset_traffic +seed=1`` and ``+test=reset_exchange +seed=1``).
       The B used by its valid A beats never changed.
   * - 107
     - 45
     - 45
     - Caught, for comparison.

Before and after
----------------

The bench and the RTL are unchanged, so the draw and the verdicts are the
release run's.

=========================== ==================== ====================
Figure                      Release 1.0          Commit 20d2aae
=========================== ==================== ====================
mutants, all modules        28 of 30 (93.3%)     28 of 30 (93.3%)
mutants, control logic      19 of 20 (95.0%)     19 of 20 (95.0%)
survivors                   3, 6 and 102         3, 6 and 102
bench, 12 runs simulated    11.4 s               10.7 s
bench check                 1,588.8 s            352 s alone, 358 s
                                                 with the mutants
mutant check                2,730.3 s            1,290 s
=========================== ==================== ====================

The release run's check times come from the whole sign-off run of
``make signoff`` on other cores and job counts, so only the simulated time
compares directly. This record's checks ran with 4 jobs on cores 9 to 12,
and the whole mutant run took 21 min 32 s. CI runs these checks and coverage
with 8 jobs.

Not checked
-----------

The trace comparison covers the bench's stimulus and seeds only. That the
three survivors are equivalent at the ports rests on the reasoning above,
not on a proof. Coverage, the gate-level runs and CI were not run for this
record.

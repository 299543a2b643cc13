Lovebug-DPA design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below gives the case that fails, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are the runs
listed in ``designs/dpa_top.json`` for the top-level testbench
``tb/dpa_top_tb.sv`` and in ``designs/dpa_tile.json`` for the tile testbench
``tb/dpa_tile_tb.sv``, selected with ``+test=NAME``. Check targets are those of
``scripts/checks.mk`` and the Makefile. Where a check needs a stage of the flow
that has not yet run, the entry says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A trial tile of 33,000 cells makes the total 548,000, and choosing
       COLUMNS by cell count alone then picks 3. The beat shrinks to 504 bits,
       the array does 768 multiply-accumulates per cycle, and an 8 by 64 output
       needs two jobs, about 4,400 cycles. A tile under 24,000 cells
       picks 5, with 792-bit beats and 320 drain beats, at least 2,376 cycles.
     - high
     - COLUMNS is the value nearest 450,000 placed cells among those that meet
       every interface and throughput target, which is only 4. A size miss
       corrects the estimates and the outline.
     - Synthesis of the tile at COLUMNS = 3, 4 and 5 (``make tile-columns``),
       21,610, 28,416 and 35,640 cells, so COLUMNS stays 4. The trial
       placement at 4 in ``runs/tile_place.rst``. The cycle figure of the top
       bench run ``+test=workload``, 2,331 cycles against 2,360.
   * - R2
     - With clock-gated valid bits, the last beat of a job leaves T0's gate
       closed and its valid bit at 1, so T1 to T7 reload the beat in every cycle
       and row 7 adds its block sum again every 4 cycles until the drain. A
       stall of 4 cycles or more adds the stalled beat twice. A synchronous
       reset cannot clear a register whose clock is off.
     - high
     - Every stage's valid bit is an ungated register with a synchronous reset
       that loads the previous valid bit in every cycle. Only data registers are
       gated, and a gated register that must reset is enabled by its valid bit
       or the reset.
     - Top bench runs ``+test=workload``, bit-exact, and ``+test=stalls``,
       with stalls of 1 to 20 cycles before every operand beat and every
       other result beat. ``+test=core_reset``, which asserts rst_n during an
       operand stall and during a result stall. Tile bench runs
       ``+test=stalls`` and ``+test=reset``.
   * - R3
     - Job 1 runs with K = 4,096 and scale s1 while software queues job 2 with
       K2 and s2. With one descriptor register behind the crossing, job 1 is
       counted against K2 and all its results are scaled by s2. A STATUS read
       in the first APB cycles after START reads idle, because busy takes about
       12 ns to cross back.
     - medium
     - The core keeps a pending and a running descriptor, and the drain keeps
       its own SCALE until the job's last result leaves. START sets PENDING on
       the APB side until the acknowledge returns, STATUS reports it as BUSY,
       and a write to K or SCALE while it is set is refused with apb_pslverr.
     - ``+test=back_to_back``, with a different K and SCALE for each job. It
       reads STATUS in the first access after each START, and it writes K,
       SCALE and START while PENDING is set and expects each to be refused.
   * - R4
     - An APB read mux from apb_paddr to apb_prdata has
       4.0 - 2.0 - 2.0 - 0.12 = -0.12 ns. A result FIFO that bypasses when
       empty has 1.0 - 0.45 - 0.45 - 0.03 = 0.07 ns.
     - medium
     - op_ready, res_valid, res_data and every APB output come straight from
       registers, and an APB read registers its data in the setup cycle.
     - Timing of the top in func mode at the slow corner, with no path from an
       input port to an output port, not yet recorded in ``runs/``.
       ``+test=registers``.
   * - R5
     - Every scaled block sum is a multiple of 2^-20 and below 2^27, so a
       nonzero accumulator is at least 2^-20 and no K overflows FP32. Flush and
       overflow logic in T7 of all 64 columns could never act, could not be
       covered, and its mutants would survive.
     - medium
     - The specification derives both bounds, the reference model asserts them
       on every add, and only the per-tensor multiply has flush and overflow
       logic.
     - The model's assertions over every test case. ``+test=special``, whose
       cases flush and overflow flush and overflow in the per-tensor multiply,
       with zero accumulators under SCALE 2^100 and -2^100 and deep
       cancellation in every column.
   * - R6
     - A hardened block's power comes from its own bench, and the top counts
       every tile copy at that power. A bench of directed runs with stalls and
       idle gaps enables the gated stages about half the time, so a tile drop
       of 0.6% reads where about 1.2% would stand at full rate.
     - medium
     - The tile's bench has a run named workload with a valid beat on every
       cycle and random operands over a full job. Power at both levels comes
       from full-rate runs.
     - The power and ir checks of both levels. The tile bench run
       ``test=workload``, named under [power] in ``signoff/dpa_tile.toml``, and
       ``+test=workload`` at the top.
   * - R7
     - Over tiles x = 0 and 1 of a row the top carries about 661 wires on M6,
       its only horizontal layer above the tiles, against 1,093 tracks over
       the planned 70 um tile. Stock M6 straps leave about 899, and the
       router's stock adjustment about 674, so 98% are used and wider straps
       overflow. The measured tile of 84.24 um gives 1,316 tracks for 663
       wires, 82% with stock straps and adjustment.
     - medium
     - No M6 straps over the tiles. The top's grid there runs on M7 above the
       tiles' M5 stripes with short M6 landings, and the router's M6
       adjustment is set low.
     - The top's global route (``make top-route``), with its report of M6
       usage over each tile row and no overflow. The top has not yet been
       routed.
   * - R8
     - A tile closed at the locked 8 ps of hold uncertainty with +2 ps reads -2
       to -4 ps in flat timing in all 16 copies. A top tree that clocks tile
       flip-flops 85 ps after W2 needs about 50 ps of hold buffers on each of
       about 1,500 tile inputs of a row. Views written with a driving cell on
       clk read hold 23 to 25 ps too kindly at the top.
     - medium
     - The tile's constraints use 15 ps of hold uncertainty. The top's tree
       places tile flip-flops within 30 ps of W2. Tile views are written one
       corner per session from constraints without a driving cell on clk.
     - ``make flat-timing`` (``scripts/flat_timing.tcl``) at the fast corner
       and ``make clock-skew`` (``scripts/clock_skew.tcl``) at the tile
       boundary. Both need the routed top and have not yet run on it.
   * - R9
     - Sign-off lets a synthesized netlist hold 1.5 times the planned size, so
       a planned 54,000 passed an 81,000-cell tile. An area goal alone accepts
       a 410 by 295 um die (1.39 to 1), which has the area of a 362 by 334 um
       one.
     - medium
     - The locked planned sizes are 36,000 for a tile and 26,700 for the top,
       twice the estimates at the ceiling. At RTL freeze the outline joins the
       limits as a goal on the die area and a goal on the ratio of width to
       height.
     - The size check of both levels. The outline goals from RTL freeze on.
       The top's floorplan now sets a die of 405.12 by 382.12 um (1.06 to 1).

Cases where requests meet
-------------------------

These cases were found by reading the plan against the interface. The
interface document now states the rule for each.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Rule now stated
     - Covered by
   * - The source sees op_ready one cycle late and keeps sending. Beats that
       arrive in the two cycles after op_ready falls, typically the first beats
       of the next job, would be dropped or would overwrite the skid buffer.
     - A beat is transferred when op_valid is high and op_ready was high in
       that cycle or one of the two before it. Every transferred beat is kept,
       and the skid buffer holds the next job's beats until that job starts.
     - ``+test=window``
   * - After a core reset alone, a START that survived on the APB side, or
       one written at once, starts a job that takes the beats the source still
       holds from the aborted job as its own first beats.
     - A core reset cancels a pending START and sets ABORTED if a start was
       pending or a job was in flight. START is refused while CORE_RESET is
       set, the core takes no request until it has seen req low after its
       reset, and the source must restart at beat 0 before a new START.
     - ``+test=core_reset``, in mid-traffic and with rst_n swept across the
       START exchange
   * - An APB reset resets K and SCALE while the core is copying the
       descriptor of a START across the crossing, so the job runs with a mix of
       the old and the reset values.
     - The descriptor that crosses is held in registers without reset, loaded
       only by an accepted START. A START whose descriptor was being taken
       during the reset either runs with exactly the descriptor written before
       it or is lost.
     - ``+test=start_sweep``, with presetn asserted across the START
       exchange in steps of 1.25 ns. ``+test=both_reset``.
   * - An access that begins in the first pclk cycle after presetn rises has
       its setup cycle while the internal reset still holds the APB side, so a
       slave that expects a setup cycle before every access cycle misses it and
       the access hangs or completes without its data.
     - Every selected cycle with apb_pready low is a setup cycle. An access
       that is already in its access phase when the internal reset ends takes
       that cycle as its setup cycle and completes one cycle later with its
       read data and error.
     - ``+test=apb_reset``, with the first access in the first pclk cycle
       after presetn, or already selected during the reset

Reset cases
-----------

These cases hold each reset to the interface document's rules. Every bench
run named here checks its results bit-exact against the expected files, and a
reset at its minimum length holds the pin low for exactly 8 edges of its
clock. The START exchange is the request and acknowledge of a START across
``clk`` and ``pclk``, which takes up to 9 ``pclk`` cycles. The sweeps place
the fall of the reset pin relative to the edge that ends the setup cycle of
the START.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Expected outcome
     - Covered by
   * - rst_n alone in mid-traffic, at a random cycle or during an operand or
       a result stall, with a running, a waiting and a pending job.
     - op_ready and res_valid are low from the second cycle of the internal
       core reset (the fifth or sixth clk cycle after rst_n falls). The jobs
       are dropped, PENDING clears and ABORTED is set. The
       next job runs from beat 0.
     - ``+test=core_reset``, with no APB access in flight at the fall
   * - rst_n alone while operands stream, while results drain, and while
       both happen at once, with random APB accesses back to back across the
       fall.
     - As above. Every access in flight completes in two cycles with the
       register values written before it, and JOBS never decreases.
     - ``+test=reset_traffic``
   * - presetn alone with jobs in flight.
     - The registers take their reset values, and the core finishes its jobs
       and returns their results.
     - ``+test=apb_reset``, with no access in flight at the fall
   * - presetn alone falling inside a random APB access, while operands
       stream or results drain.
     - The access in progress completes. If it is held by the reset, it
       completes in the third cycle after presetn rises with the reset
       values. The jobs finish.
     - ``+test=reset_traffic``, and ``+test=start_sweep`` for the K, SCALE
       and START accesses with the core idle
   * - An APB access in the first pclk cycle after presetn rises, or one
       already selected during the reset.
     - The access completes in the third cycle after the rise, with the read
       data and error of that access.
     - ``+test=apb_reset`` and ``+test=both_reset``
   * - The earliest START after presetn alone, with K read or written in the
       first pclk cycle after the rise.
     - K reads 0 and the write is taken. The START is taken and its job runs
       after the jobs in flight.
     - ``+test=reset_traffic``, and ``+test=reset_exchange`` right after
       presetn across the START exchange
   * - A START in the first pclk cycle after rst_n rises, then one START
       after another until one is taken.
     - A START is refused while CORE_RESET is set. A START taken before the
       pclk side can see the core reset is cancelled and never runs. The
       first START taken comes no earlier than 32 clk cycles after rst_n
       rises, and no later than the synchronizer allows. op_ready stays low
       until then.
     - ``+test=reset_traffic`` and ``+test=reset_exchange``.
       ``+test=core_reset`` tries one START while CORE_RESET reads high.
   * - Beat 0 of the next job offered with op_valid high from the first clk
       cycle after rst_n rises, or from the first cycle after the internal
       reset ends.
     - The beat is not transferred before op_ready rises for the next START,
       and the job runs bit-exact.
     - ``+test=reset_traffic`` and ``+test=reset_exchange``, each with both
       starting cycles. ``+test=core_reset`` offers the beat from within the
       reset.
   * - Both resets at their minimum length from power-up, rst_n released
       first.
     - The first access after presetn reads the reset values, STATUS reads 0
       once CORE_RESET clears, and the first job runs bit-exact.
     - ``+test=reset_exchange``. The sign-off's gate-level runs start it from
       random and all-ones register values.
   * - Each reset alone, and both together, at its minimum length at a random
       point of traffic.
     - As for each reset alone, and for both together STATUS holds nothing
       but ABORTED once CORE_RESET clears.
     - Every other iteration of ``+test=core_reset``, ``+test=apb_reset``,
       ``+test=reset_traffic`` and ``+test=both_reset``
   * - rst_n alone at its minimum length, falling in each clk cycle from
       12 ns before the START's setup edge to 40 ns after it.
     - The START's job never runs. ABORTED is set exactly when that START
       was taken. The next job runs bit-exact.
     - ``+test=reset_exchange``, which fails (see below).
       ``+test=core_reset`` sweeps from 2 ns before to 28 ns after in steps
       of 1.75 ns and passes.
   * - presetn alone at its minimum length, falling twice in each pclk cycle
       from 12 ns before the START's setup edge to 40 ns after it, then the
       earliest START.
     - The START either runs with exactly its descriptor or is lost. A START
       held through the reset is refused, because K reads 0. The next START
       is taken and runs.
     - ``+test=reset_exchange``, and ``+test=start_sweep`` from 11.8 ns
       before to 28.2 ns after in steps of 1.25 ns
   * - Both resets at their minimum length, presetn falling in each pclk
       cycle from 12 ns before the START's setup edge to 44 ns after it, and
       rst_n from 4 ns before to 20 ns after presetn.
     - The START's job never runs, and the next job runs bit-exact.
     - ``+test=reset_exchange``

``+test=reset_exchange`` failed on the RTL of the freeze. When rst_n fell about
4.5 to 7 ns before the setup edge of a START, that START was taken at the pclk
side before the CORE_RESET level arrived there. Its request rose in the last
cycles of the internal core reset and reached the clk side only after that
reset had ended. The core took it and started the job, although the pclk side
cancelled the START (PENDING cleared and ABORTED set). op_ready rose 4 to 6 ns
after rst_n rose, while every START since the reset had been refused, and the
job then took the next job's beats as its own. With ``+seed=1`` two of the 52
rst_n points failed, and with ``+seed=3`` one point of the sweep of both
resets failed as well. The clk side now arms only once its resetting level has
ended (the specification's changes after the freeze), and all 12 bench runs
pass (``signoff run --only bench``, 16 of 16 items). The routed top of commit
fdad01d's flow was built before this change.

Read from the RTL and not seen at the ports: the APB register file raises the
request one pclk edge after the START write, where the specification says the
same edge. The extra cycle is inside the crossing's synchronizer delay.

Review of the clock tree change
-------------------------------

The top's clock tree was redesigned after the first routed runs (the
specification's clock tree section). The change was reviewed once against the
requirements and the plan alone, by working the cases of corner tracking, OCV
on the uncommon path, hold into the tiles and port-register skew through the
section's figures. Corner tracking held: the tiles' flip-flops scale from
664 ps at SS to 402 ps at FF (0.605) and the ungated groups from 658 to
681 ps to 400 to 414 ps (0.608). Hold into the tiles at FF held, because the
W2 register's clock-to-output covers the 7 ps by which W2 leads the tile mean
plus about 11 ps of OCV. The faults found are below. The routed run that
covers each is the top run of commit fdad01d's flow (``runs/top_route.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tile's own input registers lie 244 to 298 ps after its clk pin at
       SS (B shadow registers on the gated branch first, valid and tag
       registers last), and W2 is balanced to the tile's mean of 261 ps. A
       perfectly balanced W2 register still sees 403 + 298 - 664 = 37 ps to
       the tag registers, and with the balance window and the spread of the
       tile pins up to 59 ps at SS and 33 ps at FF, against the 30 ps bound.
     - high
     - None in the top. The tile's input registers must form one skew group
       of 15 ps or less in the tile's own tree, with its mean stated, and W2
       is then balanced to that mean. This changes the signed-off tile and is
       open.
     - ``make clock-skew`` on the routed top, closed in the release 1.1 run
       at 26.0 ps at SS and 22.3 ps at FF.
   * - C2
     - Groups must lie within half a stage (11.75 ps) of the tiles'
       flip-flops, and a late group cannot be mended by delay. The tree step
       reads groups up to 679 ps against 667 ps.
     - medium
     - Accepted for this layout, since the worst group is 12.1 ps late. A
       BUFx12 on every tile leaf branch would move the target by a stage and
       let every group be padded to it, for about 1 ps more OCV.
     - The balance report of ``flow/top/clock_balance.tcl`` in the tree
       step's log.
   * - C3
     - Hold on op_data into W0 counts from the mean arrival of the top's
       registers with a minimum input delay of 0. W0 lies up to 16 ps after
       that mean at SS, and OCV on its path below the shared node is about
       31 ps, so each input needs about 55 ps of data delay at SS and 37 ps
       at FF, against 25 to 30 ps of driving cell and wire.
     - medium
     - Hold repair adds a delay cell on each input, which the 320 ps data
       budget leaves room for. The port budget table does not yet state it.
     - The top's sign-off hold on input paths at FF and SS.
   * - C4
     - The 320 ps operand budget is counted to W0's flip-flops, but op_valid
       ends at the gates' enable, whose clock pin is about three stages
       (70 ps) earlier. With about 28 ps of OCV, about 220 ps are left to
       fan op_valid out along the 350 um west edge.
     - medium
     - Not yet derived in the port budget section. The gates' placement and
       the op_valid buffer tree follow the sign-off's gating checks.
     - The top's sign-off setup at SS on the gates' enable pins.
   * - C5
     - W0, the operand entries and W1 hang on separate spokes, so their paths
       share only the H-tree's root. OCV on the uncommon part is about
       32 ps of hold at SS and 19 ps at FF, and up to 52 and 31 ps between
       groups that part at the root, so about 1,300 of these paths need hold
       delay, as do scan hops between groups.
     - medium
     - Open. Hanging W0, both entries and W1 on one spoke that ends beside
       their gates would leave only the gated trees uncommon (about 7 ps of
       OCV). Chains would join groups only at planned points with a delay
       cell.
     - The top's sign-off hold in func and shift at FF, and the hold buffer
       count of the tree step.
   * - C6
     - The section gave 370 ps for the W2 side below the row node, which
       would put W2 55 to 74 ps late, and left out the FF figures of the W0
       and entry groups.
     - low
     - Corrected to about 310 ps (18 ps of OCV at SS, 10 ps at FF), and the
       FF figures are given.
     - The specification's clock tree section.

The top run of commit 7a2972a's flow (``runs/top_clock_rebalance.rst``) acts
on C2, C3 and C5 as follows. C1 stays open.

- C5: W0 and both operand entries now have one copy of their gate for each
  tile row, and each copy hangs on that row's node, like the row's W2
  registers. Their paths share the tree with the W2 group down to the row
  node, and with W1 and the other rows' copies down to the H-tree's root.
  Hold repair after the tree inserted 791 buffers (3,790 before).
- C2: after a first global route, each early tile pin gains BUFx12 stages at
  its leaf up to the latest pin, and every group is moved by whole stages to
  the tiles' new mean. The groups then read 685 to 729 ps against the tiles'
  707 ps on the global routes, so two groups still lie beyond half a stage.
- C3: the port-register skew now passes at every corner, but hold on op_data
  into W0 still missed by 25.6 ps at FF on the routed database, because the
  input path has only about 53 ps at FF. The top's timing ECO
  (``flow/top/eco.tcl``) adds delay cells on those inputs within their setup
  margin at SS.

Review of the distribution balance by input class
-------------------------------------------------

Finding C1 was closed in the top rather than in the tile. The W2 registers are
grouped by tile row and by the class of tile register that they feed, and
each group is balanced to its class (the specification's section on
distribution registers by class). The change was reviewed once against the
requirements, the plan and the changed section alone, by working corner
tracking, OCV on the uncommon path, hold into and out of the tiles, and scan
hops through the section's figures. The runs that cover each finding are
recorded in ``runs/top_class_balance.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The B shadow and A registers are clocked early inside the tile (209
       and 227 ps after its pin at SS, against the tile's mean of 261 ps), so
       a W2 register balanced to the mean launched 30 to 50 ps after them.
       That costs setup on W2 to T0, which has about 170 ps to spare, and no
       hold. Aligning W2 to them moves W2's launch about 42 ps (B) and 24 ps
       (A) earlier and takes the same amount from hold into the tile.
     - high
     - Kept. The 30 ps bound holds in both directions, because the tile's
       port budgets assume it either way. The lag of 10 ps keeps W2 after
       its tile registers, and hold into the tile is repaired where needed.
     - The top's sign-off hold at FF and flat timing hold at FF on W2 to
       T0 paths.
   * - D2
     - The paths from the operand entries into the W2 B registers had 11 ps
       of setup at SS in release 1.0. Moving those registers about 42 ps
       earlier leaves about -29 ps before repair.
     - high
     - The flow repairs them after the tree and on the global routes.
     - The tree step's log and the global-route step's log (setup after
       repair), and the top's sign-off setup at SS.
   * - D3
     - Groups move in whole BUFx12 stages of 23.5 ps, so a group may end up
       to 11.75 ps from its aim, and the tile pins are balanced to the same
       grain. With the control class's spread, the worst pair can reach
       about 40 ps on paper.
     - high
     - Not changed. A group that the router makes late can only lose the
       stages that the balance added. The routed offsets decide.
     - ``make clock-skew`` at SS and FF.
   * - D4
     - The control class covers tile registers from 250 to 265 ps at SS
       (146 to 161 ps at FF), one aim for 15 ps of spread.
     - medium
     - Kept as one class, aimed at its mean, since each of its groups has
       one to six registers.
     - ``make clock-skew`` at SS and FF, whose notes list each pin.
   * - D5
     - The lag of 10 ps does not cover the OCV on the uncommon path (about
       16 ps at SS and 9 ps at FF on the W2 side), so hold into the tiles
       still needs repair. Flat timing derates the tile's own tree as well,
       which the tile's timing view does not.
     - medium
     - Hold into the tiles is repaired by the top's flow and ECO, and flat
       timing checks it with the tile's tree derated.
     - The top's sign-off hold at FF and flat timing hold at FF.
   * - D6
     - A W2 B register ends each scan chain before a tile. With the shadow
       aim it launches about 20 ps before the tile's first scan flop (239 ps
       after the pin at SS), so the hop is a hold repair in shift mode and
       counts towards the 30 ps bound.
     - medium
     - Not changed. The chains are stitched by location.
     - ``make clock-skew`` (scan_in pairs), the top's sign-off in shift
       mode and flat timing in shift mode.
   * - D7
     - The class figures were read midway between early and late arrivals,
       whereas the balance reads late arrivals, as does
       ``TILE_CLOCK_INSERTION``. The difference is about 5% of the
       insertion, 10 to 13 ps, the size of the lag.
     - medium
     - ``TILE_INPUT_INSERTION`` holds the figures with the late derate (220,
       238 and 270 ps). The clock skew check prints the measured figures in
       its notes, and a new tile layout needs them read again.
     - ``make clock-skew`` notes against ``flow/top/config.mk``.
   * - D8
     - A W2 group spread over the whole row, with registers that the placer
       put in the channels, the south strip or beside the next row. One tree
       over row 1's 576 B registers spread them over 95 ps in the first tree
       step.
     - medium
     - W2 registers outside the west strip form groups of their own by place
       (channels by nearest row node, south, north), each balanced to the
       same class.
     - The tree step's log (``4_1_cts.log``), groups and their spread.
   * - D9
     - Tile inputs outside the three classes (b_load, drain_in, scan_in,
       scan_en) keep the tiles' mean as their aim. b_load drives a clock
       gate's enable in the tile, which the skew check leaves out.
     - low
     - Listed in the specification's table. The gate enables are timed by
       the top's sign-off through the tile's timing view.
     - The top's sign-off setup at SS.
   * - D10
     - The output side (tile drain registers into the top's drain registers)
       read -41.7 to 19.4 ps at SS in release 1.0, and the specification set
       no bound there.
     - low
     - The specification states that the bound covers the inputs, and the
       skew check reports the output side as a figure.
     - ``make clock-skew`` notes, and the top's sign-off hold at FF.
   * - D11
     - The specification's derived figures predate the class groups, and it
       did not say how the skew check pairs registers or which pairs count.
     - medium
     - The section on distribution registers by class gives the pairing
       (each tile register against each top register that launches into it,
       midway between early and late, one corner per session, scan hops
       included) and the run's figures.
     - The specification's clock tree section.
   * - D12
     - On the first routed top with the class groups, the tile pins that the
       balance on the global routes had left within 3.7 ps came 23 to 35 ps
       apart once extracted, the east half early, and the clock offset read
       54.9 ps at SS and 45.1 ps at FF. The W2 registers of one group also
       launched over 20 to 36 ps.
     - high
     - The top's timing ECO balances the tile pins and the launching
       registers on the sign-off parasitics before any repair
       (``flow/top/eco_clock.tcl``), by leaf net and by register.
     - ``make clock-skew`` on the ECO's layout, ``runs/top_class_balance.rst``.
   * - D13
     - Row 0's a_valid register is both a W2 control register and one of the
       top's port registers. Aimed at its tile registers by the ECO's clock
       balance, it lies 53.3 ps after the port registers' mean at SS, against
       the 50 ps that sign-off allows.
     - medium
     - The ECO's clock balance moves no port register more than 38 ps after
       the port registers' mean (50 ps less 12 ps for the stage wires).
     - The top's sign-off (``clocks``, port skew at SS), closed in the
       release 1.1 run at 46.8 of 50 ps.

Review of the NONFINITE change
------------------------------

STATUS.NONFINITE was first added to the routed top of release 1.1 as a
functional ECO (``eco/README.rst``), and the RTL now carries it. Before its
tests were written, the change was
reviewed against the requirements and the plan with only the changed sections
of this specification and of the interface document in hand. The cases worked
were the flag against the job-done toggle in every pclk phase, a set against a
clear, each reset in each phase of the crossing, back-to-back jobs and a
stalled last beat. Those that the documents then described correctly were the
flag against the toggle, the JOBS-then-STATUS read order, the held flag's
lifetime between jobs, the stalled last beat and the count enable shared by
JOBS and NONFINITE. The faults found were in the documents, and each was
fixed there. The bench runs named below are parts of the run
``+test=registers+nonfinite+nonfinite_reset`` of ``designs/dpa_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The interface said that ``presetn`` clears the APB side of the
       crossing. If the done toggle's synchronizer were cleared while the
       toggle stood at 1 after an odd number of jobs, the pclk side would see a
       change after the reset and count a job that never ran, with NONFINITE
       taken from the last job's stale flag.
     - high
     - The specification states that the synchronizer and the delay register
       have no reset, so ``presetn`` never makes a count. The RTL had none.
     - ``+test=apb_reset`` and the ``presetn`` cases of ``nonfinite_reset``,
       which read JOBS after each reset and after the next job.
   * - N2
     - The interface said that a job completing during the internal APB reset
       is counted nowhere. A job whose last beat comes 2.5 ns before the reset
       ends is counted after it, since the count comes at the fourth or fifth
       pclk edge after the beat.
     - medium
     - The interface gives the count's delay and states the rule by the
       counting cycle: inside the reset the job is lost, after it the job is
       counted from zero, and NONFINITE follows JOBS.
     - The ``presetn`` cases of ``nonfinite_reset`` (a job that runs through
       the reset counts from zero, with its flag). A count that falls on the
       last cycle of the internal reset is not aimed at by any test.
   * - N3
     - The documents did not say how the core reset's own change of the
       toggle is kept out of JOBS. A build that masks the count with a later
       copy of the resetting level counts a phantom job and sets NONFINITE
       from a stale flag.
     - medium
     - The specification states the rule that the RTL follows: the core reset
       clears the toggle at the edge that raises the resetting level, and the
       count enable lags the synchronizer by one pclk cycle and is held low
       while the synchronized level is high.
     - ``nonfinite_reset`` (``rst_n`` at 16 points around a job's last beat,
       JOBS and NONFINITE compared each time) and ``+test=reset_exchange``.
   * - N4
     - The per-beat OR was underspecified. A build that ORs beats that were
       not transferred, that loads the held flag without the last beat, or
       that keeps the OR across a core reset each gives a wrong flag.
     - medium
     - The specification states that only transferred beats count, that the
       OR is cleared by the core reset and at the load, and that the load
       takes the last beat's own flag.
     - ``nonfinite``: two generated jobs whose only infinity is in the low or
       the high half of beat 255, a finite job after a non-finite one, and
       ``res_ready`` held low for 60 cycles on a last beat. ``nonfinite_reset``:
       a finite job after one aborted among its NaN results.
   * - N5
     - "Within a few cycles of rst_n falling" gave no number, so a bench
       could neither accept a correct count nor reject a lost one.
     - medium
     - The interface states that a job whose last beat comes 16 or more clk
       cycles before ``rst_n`` falls is counted, and that NONFINITE follows
       JOBS for the later ones.
     - ``nonfinite_reset``. The bench excuses a missing count only within
       16 ns of the fall of ``rst_n``.
   * - N6
     - The suggested read-then-clear sequence dropped the report of a job
       counted between the STATUS read and the clearing write.
     - medium
     - The interface says so, and suggests clearing before a batch or while
       BUSY is low.
     - Documentation only.
   * - N7
     - "Counts in the setup cycle of a write" could be read as a count one
       edge before the write's edge, where the bit is cleared.
     - low
     - The interface gives the outcome in a table by counting cycle.
     - ``nonfinite``: the same job is repeated while one access is swept over
       the pclk edges after its last beat, once as a JOBS read and once as a
       clearing write; the flag must survive exactly where the read still
       returns the old count.
   * - N8
     - The specification used job_done for the pulse and for the toggle in
       one paragraph.
     - low
     - Reworded: the pulse is job_done and the toggle is the job-done toggle.
     - Documentation only.

Review of the ABORTED change
----------------------------

The crossing was changed so that a core reset sets ABORTED exactly when it
cancels a pending START or a job that JOBS does not count (the
specification's Counting across a core reset). The change was reviewed with
the RTL, the specification and the interface in hand, in a bench of its own
whose synchronizer model let the first flop of the busy, resetting, job-done,
acknowledge, request and core reset synchronizers resolve early, late or at
random. It swept ``rst_n`` from 20 clk cycles before a job's last result beat
to 20 after, at every pclk phase, with 8-cycle and 2-cycle pulses, a running
and a waiting job, a pending START and a START in its handshake, ``presetn``
ahead of the core reset, and a second core reset inside the 32-cycle
extension, about 8,000 cases in all, and five power-up sequences in Icarus.
ABORTED matched the count in every case, and no register that software reads
was unknown after reset. The faults found were in the documents, and each was
fixed there. The review did not cover gate-level simulation, overlapping
resets, or metastability that lasts longer than one cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The specification said that the crossing's busy and job-done
       registers hold at least 16 clk cycles after the reset's first edge. At
       the derived minimum of 2 cycles, with one edge of internal reset, they
       clear 15 cycles after it.
     - low
     - The figure is 15 cycles. The sample that reads them comes at most
       12.05 ns after the edge.
     - Documentation only.
   * - A2
     - The specification did not say that a second core reset inside the
       resetting level leaves both registers alone.
     - low
     - It says so, and why no job can be lost in between.
     - The review's cases of a second reset inside the extension.
   * - A3
     - The specification named one delay register on the job-done path, and
       the RTL has two, which the timing table assumes.
     - low
     - Corrected to two.
     - Documentation only.
   * - A4
     - The specification said that every register clears at the first edge
       of the core reset, which the two crossing registers no longer do.
     - low
     - They are named as the exception.
     - ``make four-state``, which reads no unknown after reset.
   * - A5
     - JOBS can still count a job in the first cycles of CORE_RESET, so
       software that reads JOBS as soon as it sees CORE_RESET can find a job
       neither counted nor aborted.
     - low
     - The interface says that JOBS can count in the first three cycles of
       CORE_RESET, and to read STATUS and JOBS once it has cleared.
     - ``+test=core_reset+reset_after_last_beat``, which reads them so.
   * - A6
     - A last result beat can still be transferred in the first cycle of the
       internal core reset. That job is not counted and sets ABORTED, but the
       interface's window ended before that cycle.
     - low
     - The window runs up to the first cycle of the internal core reset.
     - The review's sweep alone. The rounds of ``reset_after_last_beat``
       reach only 2 cycles before the beat, which gives both outcomes but not
       a beat in that cycle.

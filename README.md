# Lovebug-DPA

Lovebug-DPA is a 16-tile array that computes an 8-row by 64-column block of
FP32 dot products from FP4 (E2M1) operands with E4M3 micro-block scales and an
FP32 per-tensor scale. It runs on one 1.0 GHz core clock in ASAP7 at the slow
corner (SS, 0.63 V, 100 C), with an APB control port on its own 250 MHz clock.
The tile (`dpa_tile`, four column dot-product units and an 8 by 4 FP32
accumulator bank) is hardened once and placed 16 times in the top (`dpa_top`),
which captures and distributes the operands, runs the jobs and scales and
drains the results.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

![routed top](runs/top_routed.png)

The picture shows the routed top with its 16 tiles (top run of commit
fdad01d's flow). `runs/tile_routed.png` shows the routed tile with its four
column bands, and `runs/tile_placed.png` the placed tile with the fixed slices
of the scale, align and accumulate registers.

## Status

The tile is **signed off**: `signoff run signoff/dpa_tile.toml` ends in
SIGNOFF PASS (26 checks passed) on the routed tile with its Vt-swap ECO, the
layout that the top is built on (runs/tile_route.rst, runs/signoff.csv). The
top is **not signed off**. Its figures below come from the top built from
synthesis on the signed-off tile with the flow of commit fdad01d and the RTL
before that commit's crossing change, in the build folder of this checkout
(not a clean clone), and from its sign-off run (runs/top_route.rst). DRC, LVS,
IR drop, routing, the slew and capacitance limits and the scan ports' buffers
pass, and `levels` reads the tile's PASS run. The run's verdict is SIGNOFF
FAIL with 23 checks passed: electrical and levels failed only on their pending
rows, which nothing fails under any more and which are removed, and gatesim
and rtl fail because the layout predates the crossing change. Setup on the core reset path,
hold on the operand inputs at TT and FF, port-register skew, one clock slew
group, the clock offset at the tile boundary and flat timing in func mode are
open. Every open item is in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included, RTL | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload` |
| the same on the routed netlists (top and 16 tiles) | at most 2,360 cycles | 2,331 cycles, 512 results bit-exact | `make workload-netlist`, top run of fdad01d's flow |
| top bench, mutants | 85% of 30 and 70% of 20 | 28 of 30 and 19 of 20 | `signoff --only mutants`, in CI |
| top coverage, lines and branches | at least 90% | 100% and 99.6% | `signoff --only coverage`, in CI |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,565 | runs/signoff.csv |
| top's own cells at synthesis | at most 40,050 | 32,959 | runs/signoff.csv |
| cells of all levels, 16 tiles and the top | about 450,000 | 457,885 logic cells at synthesis; 549,434 placed (16 x 31,631 + 43,338) | top and tile sign-off runs |
| M6 use over the busiest tile | reported | 372 of 1,316 tracks (28.3%) | runs/top_route.rst |
| top routed, sign-off setup at SS | 0 ps | -224.5 ps (core reset path, open) | runs/signoff.csv |
| top routed, sign-off hold | 0 ps | met at SS, -23.3 ps at TT, -35.7 ps at FF (open) | runs/signoff.csv |
| top port-register skew | at most 50 ps | 69.3 ps at SS (open) | runs/top_route.rst |
| top routed, router violations / DRC | 0 | 0 / 0 (320 of 1,599 windows) | runs/top_route.rst |
| top static IR drop, VDD / VSS | at most 2% | 1.64% / 1.62% | runs/top_route.rst |
| top flat timing | setup and hold met | shift passes; func SS -224.5 / -10.1 ps, FF hold -54.4 ps (open) | runs/top_route.rst |
| tile flops against the W2 registers feeding them | within 30 ps | worst 121.6 ps at SS, 86.0 ps at FF (open) | runs/top_route.rst |
| hold inside the tiles, flat | met | 13.0 ps at FF (tile alone +6.0 ps with 15 ps uncertainty) | runs/top_route.rst |
| tile routed, sign-off setup / hold | 0 ps | +16.3 ps / +6.0 ps | runs/signoff.csv |
| tile power at full rate | reported | 15.3 mW | runs/signoff.csv |
| SLVT share of cells | at most 28% | 16.9% tile, 16.3% top | `make vt-mix` |
| top outline | 154,805 um2, ratio 1 to 1.25 | 405.1 x 382.1 um, 1.06 | runs/signoff.csv |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |

The tile's routed figures come from its sign-off run of the ECO variant
(setup and hold as at commit 4845439, repeated in this session's run), its
placed ones from commit fc62b3c; the top's come from the top run of commit
fdad01d's flow. Each record under `runs/` names its commit.

Open:

- The synchronized core reset reaches the top's registers in one cycle from
  one synchronizer, through about 1 ns of buffered wire across the die, and
  misses setup by 224.5 ps into the east strip. It needs a pipelined reset
  near each strip, which is an RTL change.
- Hold on the operand inputs into W0 misses by 35.7 ps at FF, and the port
  registers spread 69 ps around the mean: the groups are balanced on the
  placement's wire estimates, and once routed W0's gated tree lies later than
  the rest. W0, the operand entries and W1 share only the trunk, so their
  paths carry OCV on most of their clock (design review C3 to C5).
- The clock offset at the tile boundary cannot meet 30 ps while the tile's own
  input registers spread over 54 ps in its tree (design review C1); it fell
  from 198 to 121.6 ps with the shared tree.
- The routed top predates the crossing change of commit fdad01d, so the
  register comparison (armed_q) and the gate-level run of
  `+test=reset_exchange` fail on its netlists; the RTL passes all 12 bench
  runs.
- No clean `make signoff` of the current commit has run: the tile's ECO stage
  and the pinned thread counts are in the Makefile, and the last clean run is
  that of commit d30b290. The top has no ECO stage yet.
- The global router counts about half of M6's tracks over a tile as used,
  although the tile's abstract has no M6 shape; the cause is not found.
- Three top mutants survive that no port can show (an infinite accumulator,
  A beats during chunk 0 that the first beat overwrites, and a B swap that
  copies an unchanged value).

## What you need

- The `signoff` command installed on this machine. It is the project's
  sign-off, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, OpenSTA and Yosys
  (with `read_slang`), and the ASAP7 kit it carries.
- Verilator 5 and Icarus Verilog 12 or later, and Python 3 (standard library).

## Test command

    make ci

`make signoff` builds both levels to GDS, the tile's timing ECO included,
runs the sign-off command on each and the project's own checks (scan shift,
four-state, flat timing, clock offset, slices, Vt mix, targets, the workload
on the routed netlists), and writes the hand-off views (`make handoff`). It
runs outside CI. The thread counts are fixed in the Makefile (tile 6 threads
on cores 0 to 5, its ECO 3, the top 12 on cores 3 to 14), because results
repeat exactly only at the same counts. From a clean clone of commit d30b290
it took 4 h 40 min.

This is what `.ci/run` calls. It checks the reference model and the committed
test cases, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, takes the tile
through placement with the flow's own checks and the floorplan and scan target
check, and runs `signoff run --early` on the placed tile and on the top's
synthesized netlist. It passed in 31 minutes on 15 cores in a clean clone of commit 9cc8d2c
with an empty HOME, over the 20 minutes aimed at: the top bench, now 12 runs,
took 825 s of it with its build. The top's early check reads views of
the placed tile (`make tile-abstract-placed`), which are estimates.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | hand-written RTL, one module per file; `dpa_pkg.sv` holds COLUMNS |
| model/ | bit-exact Python reference model and the case generator |
| tests/cases/ | generated cases (do not edit; `make cases` rewrites them) |
| tests/faults/ | deliberate faults that show the project's own checks failing |
| tb/ | top and tile benches, four-state benches |
| constraints/ | SDC of each level, by clock and interface |
| flow/ | ORFS configuration and the project's Tcl hooks, by level |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks and the CI steps |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, design review |

`build/` holds every output. It is not part of the repository.

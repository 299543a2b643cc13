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
7a2972a's flow after its timing ECO, run C of runs/top_eco.rst, the same
layout as the release run's). `runs/tile_routed.png` shows the routed tile with its four
column bands, and `runs/tile_placed.png` the placed tile with the fixed slices
of the scale, align and accumulate registers.

## Status

**Release 1.0** is commit c42d773 (tag `v1.0`). `make signoff` ran from a clean clone
of commit f8768d2 into an empty build folder, with an empty HOME, in 5 h 7 min
(runs/release.rst). Both levels end in **SIGNOFF PASS**: the tile with 26
checks passed, the top with 29, and `signoff run --release` passes on each
(27 and 30 checks). The clean build repeated the layouts of the build folder
exactly: the tile's ECO netlist and timing views and the top's ECO database
are the same files as those of run C of runs/top_eco.rst.

The tile is built with its Vt-swap ECO (runs/tile_route.rst), the top from
synthesis on the signed-off tile and repaired by `make top-eco` (run C of
runs/top_eco.rst). Of the project's own checks, four-state, both target
checks, slices, Vt mix at both levels, scan shift at both levels and the
workload on the routed netlists pass in the release run. The clock offset at
the tile boundary failed in the release run (63.1 ps at SS). Flat timing
failed in the release run at SS (-7.8 ps), where the check of commit f8768d2
counted the port budgets from a mean over the tiles' registers too; the check
of commit 5d9b70d resolves them on the top's own registers, as the top's
sign-off does, and on the release build's layouts it passes in all four
sessions (runs/release.rst, runs/top_eco.rst). The table below is that
release's.

**The main branch after release 1.0 has not been signed off by a clean
run.** Its top flow changes the clock tree, the global route and the timing
ECO. Its latest routed top (run Z of runs/top_eco_inputs.rst: the top built
from synthesis with commit 4fe1e1f in a build folder of its own, not a clean
clone, and its ECO run again with commit 2c32d46) gives:

- Global route without overflow: the top reads the tile's view without its
  M5 obstruction and covers the tiles on M5 in its own block, with windows
  around the tile's five M5 pins. Overflow 0 in 21 s (8,990 in release 1.0),
  no route allows congestion, the incremental routes of repair and ECO pass,
  the detailed router ends with no violation, and M6 over the busiest tile
  carries 651 of 1,316 tracks (372 in release 1.0).
- Clock offset at the tile boundary: the W2 registers are balanced by tile
  row and input class in the tree, and the ECO balances the tile pins and the
  launching registers on the extracted wires. `make clock-skew` passes:
  26.0 ps at SS and 22.3 ps at FF, against 63.1 and 46.0 ps in release 1.0.
- Sign-off of that top: every check passes except two that the build
  folder decides. `levels` finds no sign-off run of the tile in that
  folder (the tile was copied from the main build folder, and `make signoff`
  signs it off first), and `record` compares with release 1.0's figures,
  among them the top's power, which without the tile's own run counts the
  top's cells only (31.9 mW). Setup, hold, port-register skew and clock slew
  pass at every corner, as do LVS, IR drop and the rest.
  DRC passes on run Z's layout in a sign-off run of its own (the deck on
  320 of the die's 1,599 windows, as the sign-off command draws them).
- Flat timing passes in all four sessions (func SS setup +0.8 ps, func FF
  hold +5.3 ps, shift FF hold +5.3 ps).
- Hand-off: one SPEF per level from the sign-off extraction (the kit has one
  RC model), GDS and SPEF written without the build's date, and project
  paths in the records (doc/integration.rst).
- The three surviving top mutants change no port in any reachable state
  (runs/top_mutants.rst) and stay listed.

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included, RTL | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload` |
| the same on the routed netlists (top and 16 tiles) | at most 2,360 cycles | 2,331 cycles, 512 results bit-exact | `make workload-netlist`, release run |
| top bench, mutants | 85% of 30 and 70% of 20 | 93.3% and 95.0% (28 of 30, 19 of 20) | release run |
| top coverage, lines and branches | at least 90% | 100% and 99.6% | `signoff --only coverage`, in CI |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,565 | release run (runs/signoff.csv) |
| top's own cells at synthesis | at most 40,050 | 32,885 | release run |
| cells of all levels, 16 tiles and the top | about 450,000 | 457,820 (sign-off's all_levels_cells); 547,174 placed (16 x 31,631 + 41,078) | release run |
| top routed, sign-off setup at SS | 0 ps | +7.7 ps | release run (runs/release.rst; run C of runs/top_eco.rst) |
| top routed, sign-off hold | 0 ps | +15.1 ps at SS, +11.4 ps at TT, +1.1 ps at FF | release run (runs/release.rst; run C of runs/top_eco.rst) |
| top port-register skew | at most 50 ps | 22.6 ps (sign-off figure), within 50 ps at SS, TT and FF | release run (runs/release.rst; run C of runs/top_eco.rst) |
| top clock-pin slew at TT | at most 60 ps | 58.3 ps | release run (runs/release.rst; run C of runs/top_eco.rst) |
| top routed, router violations / DRC | 0 | 0 / 0 | release run (runs/release.rst; run C of runs/top_eco.rst) |
| top static IR drop | at most 2% | 1.65% (11.5 mV) | release run (runs/release.rst; run C of runs/top_eco.rst) |
| top flat timing | setup and hold met | func SS setup +4.7 ps, func FF hold +0.8 ps; shift passes | checks of commit 2f59832 on the release build (runs/release.rst) |
| tile flops against the W2 registers feeding them | within 30 ps | worst 63.1 ps at SS, 46.0 ps at FF (open) | release run (runs/release.rst; run C of runs/top_eco.rst) |
| hold inside the tiles, flat | met | 13.0 ps at FF (tile alone +6.0 ps with 15 ps uncertainty) | release run (runs/release.rst; run C of runs/top_eco.rst) |
| M6 use over the busiest tile | reported | 372 of 1,316 tracks (28.3%) | runs/top_clock_rebalance.rst |
| tile routed, sign-off setup / hold | 0 ps | +16.3 ps / +6.0 ps | release run (runs/signoff.csv) |
| tile power at full rate | reported | 15.3 mW | release run (runs/signoff.csv) |
| top power at full rate, 16 tiles included | reported | 274.4 mW | release run (runs/release.rst; run C of runs/top_eco.rst) |
| SLVT share of cells | at most 28% | 16.9% tile, 16.0% top | `make vt-mix`, release run |
| top outline | 154,805 um2, ratio 1 to 1.25 | 405.1 x 382.1 um, 1.06 | release run (runs/signoff.csv) |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |

The routed figures of both levels are those of the release run of commit
f8768d2 (runs/release.rst), which gave the same layouts as run C of
runs/top_eco.rst; the tile's placed figures come from commit fc62b3c. Each
record under `runs/` names its commit.

Open:

- Release 1.1 needs one clean `make signoff` of the main branch with every
  check passing, recorded beside release 1.0. Until then release 1.0 is the
  signed-off state.
- The record's figures of the top differ from release 1.0's (in
  `signoff/pending`); the release run records them again.
- Setup at SS has 0.8 ps to spare in run Z, on the ECO's own extraction and
  in flat timing.
- Three top mutants survive that no port can show (runs/top_mutants.rst).

## What you need

- The `signoff` command installed on this machine. It is the project's
  sign-off, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, OpenSTA and Yosys
  (with `read_slang`), and the ASAP7 kit it carries.
- Verilator 5 and Icarus Verilog 12 or later, and Python 3 (standard library).

## Test command

    make ci

`make signoff` builds both levels to GDS, each with its timing ECO,
runs the sign-off command on each and the project's own checks (scan shift,
four-state, flat timing, clock offset, slices, Vt mix, targets, the workload
on the routed netlists), and writes the hand-off views (`make handoff`). It
runs outside CI. The thread counts are fixed in the Makefile (tile 6 threads
on cores 0 to 5, its ECO 3, the top 10 on cores 5 to 14), because results
repeat exactly only at the same counts. From a clean clone of commit f8768d2
it took 5 h 7 min (runs/release.rst).

This is what `.ci/run` calls. It checks the reference model and the committed
test cases, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, takes the tile
through placement with the flow's own checks and the floorplan and scan target
check, and runs `signoff run --early` on the placed tile and on the top's
synthesized netlist. It passed in 30 minutes on 15 cores in a clean clone of commit db1de80
with an empty HOME, over the 20 minutes aimed at, most of it in the top bench
of 12 runs and its mutants on 3 jobs. With 8 jobs for the top's function
checks it passed in 19 minutes (1,162 s) in a clean clone of commit 0d44bd8,
with an empty HOME, while a `make signoff` ran on the same 15 cores, and in
17 minutes (1,032 s) in a clean clone of commit 1a0c7a1, and in 20 minutes
(1,219 s) in a clean clone of commit 382cb98 pinned to 5 cores beside a
routing run of the top, and in 23 minutes (1,363 s) in a clean clone of
commit a5c21dd pinned to 9 cores beside a sign-off run, and in 21 minutes
(1,263 s) in a clean clone of commit 2c0fc50 with an empty HOME, pinned to
5 cores beside a routing run, and in 18 minutes (1,069 s) in a clean clone of
commit 871be5f with an empty HOME on an idle machine. The top's early check reads views of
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

# Lovebug-DPA

Lovebug-DPA is a 16-tile array that computes an 8-row by 64-column block of
FP32 dot products from FP4 (E2M1) operands with E4M3 micro-block scales and an
FP32 per-tensor scale. It runs on one 1.0 GHz core clock in ASAP7 at the slow
corner (SS, 0.63 V, 100 C), with an APB control port on its own 250 MHz clock.
The tile (`dpa_tile`, four column dot-product units and an 8 by 4 FP32
accumulator bank) is hardened once and placed 16 times in the top (`dpa_top`),
which captures and distributes the operands, runs the jobs and scales and
drains the results.

The ports and registers are those of release 1.1 with one bit added. STATUS
bit 4, NONFINITE, reports that a job counted in JOBS returned a NaN or an
infinity on `res_data`, so that software can check a batch of jobs without
reading back their 512 results each. It was added as a functional ECO on the
routed and signed-off top: the frozen design's RTL, bench and scripts are
unchanged and make still rebuilds its database, the RTL, bench and constraint
changes are patches in `eco/` that make applies to a copy, and
`flow/eco/apply.tcl` copies the changed registers' cones into the routed top,
places and routes them incrementally, and writes the final views. The ECO has
its own sign-off configuration, `signoff/dpa_top_nonfinite.toml`, with the
same locked limits, a `[frozen]` table against the start and its own goals.
The tile does not change.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst). The ECO's runs are recorded in
[runs/eco_nonfinite.rst](runs/eco_nonfinite.rst).

![top after the ECO](runs/eco_nonfinite_top.png)

The picture shows the cells of the routed top after the ECO, with its 102 new
cells in red and drawn at least 3 um wide (`make eco-picture`): the flag logic
beside the result FIFO on the east edge, the APB register file in the south
strip, and the repeaters and gates of the new long nets along the channels. The
routed top of release 1.1 is in `runs/release11_top.png`, the routed tile with
its four column bands in `runs/tile_routed.png`, and the placed tile with the
fixed slices of the scale, align and accumulate registers in
`runs/tile_placed.png`.

## Status

**Release 1.2 is in progress.** This commit holds the NONFINITE ECO and its
sign-off configuration. The ECO's layout and figures below come from run E of
runs/eco_nonfinite.rst, made on the top of the release 1.1 build with the
ECO script and patches of commit eafe85b (the bench patch of 1d6214f), not
from a clean `make signoff`. The clean run that builds and signs off all three
configurations (`dpa_tile`, the frozen `dpa_top` and `dpa_top_nonfinite`) has
not been made yet, so tag `v1.2` is not set and the targets table below is
still release 1.1's, with the ECO's figures added in rows of their own.

On run E's layout the ECO's sign-off run is **not signed off**: 28 checks pass,
among them equivalence with the patched RTL's netlist, the flag's crossing,
the bench on RTL and both netlists, coverage, mutants, slack (setup +0.28 ps,
hold +5.1 ps), clocks, IR drop, LVS and DRC. `frozen` failed only for want of
its `except` list, which now holds the five swept gates and the four added
registers and passes on its own. Two items stay open in `signoff/pending`:
`goals` (395 nets routed again against the 200 that the patch's size allows;
the router's repair passes took up 231 unchanged nets) and `record` (the run
was not recorded). The project's own checks pass on it: flat timing in all
four sessions (func SS setup +0.3 ps, func FF hold +5.0 ps, shift FF hold
+5.1 ps), the clock offset at the tile
boundary (25.8 ps at SS, 22.5 ps at FF, against 30 ps), scan shift through
all 20 chains (chain 16 now 2,575 flip-flops and chain 19 158), the
four-state simulation of the patched RTL, the Vt mix (15.6% SLVT), and the
workload on the routed netlists of the ECO'd top and its 16 tiles with the
patched bench (2,331 cycles, 512 results bit-exact). The ECO added 102 cells
(the cones' 90 and 12 repeaters on four long new nets), swept 5 and moved
none. It routed the 164 nets whose pins changed, with no router or antenna
violation; sign-off counts 395 nets whose wires changed.

**Release 1.1** is commit 905f822 (tag `v1.1`). Its build inputs are those of commit cec1446,
with the figures that the run recorded. `make signoff` ran from a clean clone of commit cec1446 into an empty build folder, with an empty HOME,
in 5 h 2 min (runs/release11.rst). Both levels end in **SIGNOFF PASS**: the
tile with 26 checks passed, the top with 29 (`levels` included, which reads
the tile's run). All 20 steps of the run pass, and with them every one of the
project's own checks: four-state, both target checks, slices, Vt mix and
scan shift at both levels, flat timing in all four sessions, the clock offset
at the tile boundary, and the workload on the routed netlists.
`signoff run --release` passes on the tile (27 checks). On the
top, the `--release` run started beside the top's sign-off read
runs/signoff.csv before that run had recorded the new figures, and failed on
`record` alone (cell area 6,241.7 against release 1.0's 6,107.3 um2, wire
length 1.130e6 against 1.245e6 um); its other 29 checks passed. A second
`--release` run of the top on the same build, after the record, passes with
30 checks.
`signoff/pending` is empty. The run's figures were recorded with `--record`
(runs/signoff.csv), and the commit of the release adds that file; the
hand-off list says "with uncommitted changes" for that reason alone.

The clean build repeated the layouts of the build folders exactly: the
tile's ECO netlist and timing views equal release 1.0's, and the top's
routed database before and after its ECO equals runs Y and Z of
runs/top_eco_inputs.rst. Release 1.1 changes no RTL and no bench. Against
release 1.0 it brings:

- Clock offset at the tile boundary: the W2 registers are balanced by tile
  row and input class in the tree, and the ECO balances the tile pins and
  the launching registers on the extracted wires. `make clock-skew` passes:
  26.0 ps at SS and 22.3 ps at FF (63.1 and 46.0 ps in release 1.0).
- Global route without overflow: the top reads the tile's view without its
  M5 obstruction and covers the tiles on M5 in its own block, with windows
  around the tile's M5 pins. Overflow 0 (8,990 in release 1.0), no route
  allows congestion, and M6 over the busiest tile carries 651 of 1,316
  tracks (runs/top_eco_inputs.rst).
- Hand-off: one SPEF per level from the sign-off extraction (the kit has one
  RC model), GDS and SPEF written without the build's date, and paths from
  the project's root in the records (doc/integration.rst).
- The three surviving top mutants are traced: none changes a port in any
  reachable state (runs/top_mutants.rst). They stay listed.

Release 1.0 is commit c42d773 (tag `v1.0`), from a clean `make signoff` of
commit f8768d2 (runs/release.rst, unchanged). It left the clock offset open.

The rows up to the outline channels are release 1.1's, from its run of
commit cec1446; the ECO's rows come from run E.

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included, RTL | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload`, release 1.1 run |
| the same on the routed netlists (top and 16 tiles) | at most 2,360 cycles | 2,331 cycles, 512 results bit-exact | `make workload-netlist`, release 1.1 run |
| top bench, mutants | 85% of 30 and 70% of 20 | 93.3% and 95.0% (28 of 30, 19 of 20) | release 1.1 run |
| top coverage, lines and branches | at least 90% | 100% and 99.6% | release 1.1 run, and in CI |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,565 | release 1.1 run (runs/signoff.csv) |
| top's own cells at synthesis | at most 40,050 | 32,885 | release 1.1 run |
| cells of all levels, 16 tiles and the top | about 450,000 | 457,820 (sign-off's all_levels_cells); 548,623 placed (16 x 31,631 + 42,527) | release 1.1 run |
| top routed, sign-off setup at SS | 0 ps | +0.8 ps | release 1.1 run |
| top routed, sign-off hold | 0 ps | +15.4 ps at SS, +10.9 ps at TT, +3.4 ps at FF | release 1.1 run |
| top port-register skew | at most 50 ps | 46.8 ps at SS, 35.8 ps at TT, 30.0 ps at FF | release 1.1 run |
| top clock-pin slew at TT | at most 60 ps | 56.7 ps | release 1.1 run |
| top routed, router violations / DRC | 0 | 0 / 0 | release 1.1 run |
| top static IR drop | at most 2% | 1.72% (12.1 mV, VSS) | release 1.1 run |
| top flat timing | setup and hold met | func SS setup +0.8 ps, func FF hold +5.3 ps, shift FF hold +5.3 ps | release 1.1 run |
| tile flops against the W2 registers feeding them | within 30 ps | 26.0 ps at SS, 22.3 ps at FF | `make clock-skew`, release 1.1 run |
| hold inside the tiles, flat | met | 13.0 ps at FF (tile alone +6.0 ps with 15 ps uncertainty) | release 1.1 run |
| top global route | no overflow | 0 | runs/top_eco_inputs.rst (run Y, the same layout) |
| M6 use over the busiest tile | reported | 651 of 1,316 tracks (49.5%) | runs/top_eco_inputs.rst (run Y) |
| tile routed, sign-off setup / hold | 0 ps | +16.3 ps / +6.0 ps | release 1.1 run (runs/signoff.csv) |
| tile static IR drop | at most 1% | 0.28% | release 1.1 run |
| tile power at full rate | reported | 15.3 mW | release 1.1 run (runs/signoff.csv) |
| top power at full rate, 16 tiles included | reported | 276.3 mW | release 1.1 run (runs/signoff.csv) |
| SLVT share of cells | at most 28% | 16.9% tile, 15.6% top | `make vt-mix`, release 1.1 run |
| top outline | 154,805 um2, ratio 1 to 1.25 | 405.1 x 382.1 um, 1.06 | release 1.1 run (runs/signoff.csv) |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |
| top after the NONFINITE ECO, sign-off setup / hold | 0 ps | +0.28 ps / +5.1 ps | run E (runs/eco_nonfinite.rst) |
| ECO cells added / removed / moved | at most 120 / 10 / 0 | 102 / 5 / 0 | run E |
| ECO nets routed again | at most 200 | 395, open | run E |
| ECO top, flat timing with the 16 tiles | setup and hold met | func SS setup +0.3 ps, func FF hold +5.0 ps, shift FF hold +5.1 ps | run E |
| ECO top, tile flops against the W2 registers | within 30 ps | 25.8 ps at SS, 22.5 ps at FF | run E |
| ECO top, workload on the routed netlists | at most 2,360 cycles | 2,331 cycles, 512 results bit-exact | run E |
| ECO top, mutants on the patched RTL | 85% of 30 and 70% of 20 | 93.3% and 95.0% | run E's sign-off |
| ECO top, power at full rate | reported | 276.34 mW | run E's sign-off |
| ECO top coverage on the patched RTL, lines and branches | at least 90% | 100% and 99.6% | run E's sign-off, and in CI |

The worst setup and hold paths of the release 1.1 run are in
runs/release11_worst_paths.txt. Each record under `runs/` names its commit.

Open:

- Release 1.2: the clean `make signoff` of all three configurations has not
  run, so the ECO is not signed off and tag `v1.2` is not set.
- The ECO's goal `nets_rerouted`: 395 against at most 200 on run E, since the
  detailed router's repair passes also rerouted 231 unchanged nets near its
  own rule markers, 432 of which the start already held. Run F, with guides
  on the changed nets only, could not repair those markers and was stopped
  at 418 (runs/eco_nonfinite.rst). Listed in `signoff/pending`, with the
  ECO's missing `record` row, which the release run writes; that row must
  leave `signoff/pending` before the release run.
- Setup at SS has 0.8 ps to spare on the frozen top and 0.28 ps on run E of
  the ECO, on a path from the operand capture's read pointer into a W2 B
  register of row 1, which the ECO does not touch. Hold at FF has 3.4 ps on
  the frozen top (5.1 ps on run E), on an operand input into W0, and the
  port-register skew 3.2 ps, on row 0's a_valid register. All pass; a change
  on either level can use them up. A copy of the read pointer register per
  tile row, placed at its row, is the fix that the path's report suggests.
- Three top mutants survive that no port can show (runs/top_mutants.rst), on
  the frozen and on the patched RTL.

## What you need

- The `signoff` command installed on this machine. It is the project's
  sign-off, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, OpenSTA and Yosys
  (with `read_slang`), and the ASAP7 kit it carries.
- Verilator 5 and Icarus Verilog 12 or later, and Python 3 (standard library).

## Test command

    make ci

`make signoff` builds both levels to GDS, each with its timing ECO, applies
the NONFINITE ECO to the routed top (`make eco-source eco-synth eco-cones
eco-top`), runs the sign-off command on the tile, on the frozen top and on the
ECO'd top, runs the project's own checks on the ECO'd top (scan shift,
four-state of the patched RTL, flat timing, clock offset, Vt mix, the workload
on the routed netlists with the patched bench) and on the tile (slices, Vt
mix, scan shift, targets), and writes the hand-off views of the ECO'd top
(`make handoff`). It runs outside CI. The thread counts are fixed in the
Makefile (tile 6 threads on cores 0 to 5, its ECO 3, the top 10 on cores 5 to
14, the functional ECO 8 on cores 7 to 14), because results repeat exactly
only at the same counts. The frozen top's sign-off runs on cores 0 to 6 beside
the functional ECO. From a clean clone of commit cec1446 the build without the
functional ECO took 5 h 2 min (runs/release11.rst). Run E of the ECO took
about an hour, 50 minutes of it in detailed routing, and its sign-off 53
minutes, 45 of them in DRC (runs/eco_nonfinite.rst), so a clean run of all
three configurations is expected to take about 6 hours; the tile and top
builds (3 h 50 min) and the ECO's detailed route are what take the time.

This is what `.ci/run` calls. It checks the reference model and the committed
test cases, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels and on the ECO's configuration (after `make eco-source` applies
the patches to a copy), takes the tile through placement with the flow's own
checks and the floorplan and scan target check, and runs `signoff run
--early` on the placed tile and on the top's synthesized netlist. With the
ECO's checks it passed in 23 minutes (1,366 s) in a clean clone of commit
ef5ae55 with an empty HOME, pinned to 8 cores of an otherwise idle machine,
and in 26 minutes (1,575 s) in a clean clone of commit f912d58, pinned to 6
cores beside the ECO's sign-off and the project's checks on its layout. Before the ECO it passed in 18 to 20
minutes (1,069 to 1,208 s, commits 871be5f, cec1446 and ab04b71). The top's
early check reads views of the placed tile (`make tile-abstract-placed`),
which are estimates.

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

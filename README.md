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
reading back their 512 results each. The bit was first added as a functional
ECO on the routed top of release 1.1 (`eco/README.rst`,
runs/eco_nonfinite.rst). The RTL now carries it, and the top is laid out
afresh from that RTL. The tile's RTL is that of release 1.1.

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the hand-off and
the chip's side of the ports in [doc/integration.rst](doc/integration.rst),
and the review findings with the tests that cover them in
[doc/design_review.rst](doc/design_review.rst).

![routed top](runs/top_relayout.png)

The picture shows the routed top of the run below (`make top-picture`): the
16 tiles, the operand capture and distribution registers in the west strip,
the drain and result FIFO in the east strip, and the sequencer and APB
registers in the south strip. The routed tile with its four column bands is
in `runs/tile_routed.png`.

## Status

The figures below come from one `make signoff` run (runs/signoff_relayout.rst)
started at commit 0594bf2 in the working checkout, with the top laid out
afresh from the RTL that carries NONFINITE and the crossing change below. Its
tile stages were up to date from a build of the same tile inputs made
earlier that day (commit bdddc78, whose tile RTL, constraints and scripts
equal 0594bf2's), so the run found them by their content hashes and went on
to the tile's sign-off and the top. Of the commits that landed while it ran,
its steps read two, each ahead of the step: 9881944 (the top's shift
constraints, read from the top's timing ECO on) and ef17684 (the hand-off
constraint writer, read by the hand-off step). 7cbfc40 and a633444 came after
the steps that they change. It was not a clean clone, so no release tag is
set.

On that run the tile ends in **SIGNOFF PASS** (26 checks; setup +16.3 ps
and hold +6.0 ps, as in release 1.1, with shift mode now timing scan_en and
clocking the registers behind clock gates). The top is **not signed off**:
`SIGNOFF FAIL dpa_top: 24 passed; failed: crossings, routing, drc, slack,
electrical`. Each miss stands in `signoff/pending` with its figure:

- slack: hold in shift mode misses by 95.5 ps at SS (28 endpoints) and 64.3 ps
  at FF (47), from scan_en into the south strip's registers, whose clock
  arrives 126 ps after the port registers' mean. The top ECO's shift pass
  padded none of them, because the functional mode's case analysis on
  scan_en stayed in force when it read the shift constraints. Commit a633444
  mends the pass. A trial of the mended ECO on this build (variant eco2,
  stopped in detailed routing) found the 47 inputs and added 199 pads; it has
  not been routed or signed off.
- electrical: two pins 5.5 and 9.9 ps over the 320 ps slew limit at SS, an
  HB4xp67 hold buffer of the flow and its scan-input load, after the ECO's
  routing. The buffering of delay cells near the limit that a633444 adds to
  the ECO did not take this net in the trial, since it read under 90% of the
  limit before routing.
- routing and drc: one M3 corner-to-corner spacing marker at (79.77, 3.45) um,
  left by the ECO's detailed route, which reported none.
- crossings: the run lacked reset entries for shift mode, where each raw
  reset pin now reaches its synchronizer's first stage through the scan
  multiplexer. Commit 7cbfc40 adds them, and a crossings run on the same
  build passes.

The other checks pass on the top: equivalence, the bench on RTL and on both
netlists, coverage (100% lines and branches), mutants (28 of 30 and 19 of
20), setup (+4.8 ps at SS), hold in func (+9.8 ps at SS, +0.3 ps at FF),
clocks, IR drop (1.71%), LVS, power (278.0 mW) and the rest. Of the project's
own checks, four-state, both target checks, slices, Vt mix (16.9% SLVT on
both levels) and scan shift through all 20 chains pass. Flat timing passes
in func (setup +4.8 ps at SS, hold +0.2 ps at FF) and fails in shift with
the hold miss above (-96.5 ps at SS). The clock offset at the tile boundary
is 33.7 ps at SS on `gen_tile[2]` against 30 ps (24.0 ps at FF), where
release 1.1 had 26.0 ps, because the top was placed and its tree balanced
afresh. The workload on the routed netlists of the top and its 16 tiles
passes (2,331 cycles, 512 results bit-exact), and the hand-off step wrote
every view, with the constraints of each level as read on its routed layout,
one file per mode and corner. The run took 4 h 24 min; its steps and figures
as the generator collected them are in runs/signoff_relayout_steps.rst.

### Changes since release 1.1

- ABORTED is set by `rst_n` exactly when the reset cancels a pending START or
  a job that JOBS does not count. The crossing's busy register takes the
  sequencer's busy flag at the first edge of the core reset, and the job-done
  toggle keeps its value, so every job that the core took is either counted
  or shown as busy. The specification derives the rule for either
  resolution of each synchronizer (Counting across a core reset), and a
  review in a bench of its own found ABORTED right in about 8,000 cases
  (doc/design_review.rst, A1 to A6). The top bench's `reset_after_last_beat`
  fails on the previous RTL and passes on this one.
- scan_en is timed in shift mode at both levels, from its port to every scan
  multiplexer and clock-gate test enable against the 4.0 ns shift budget on
  each clock, and shift sign-off now clocks the registers behind clock gates.
  In func it is held at 0 and not timed, as the port budget tables say.
- The hand-off constraints are the constraints as read on each routed level,
  one file per mode and corner, with every reference pin resolved and every
  clock propagated (`flow/handoff_sdc.tcl`).
- The interface and the integration guide take a set of corrections at the
  ports and registers (unnamed bits, when JOBS counts, ABORTED where requests
  meet, the rated clocks, the stream period of 2,320 cycles, the tile's port
  widths for any COLUMNS).
- STATUS.NONFINITE is in the RTL. The ECO that first added it stays in
  `eco/` and `flow/eco/` as it ran at commit c994e84, outside the build and
  CI.

**Release 1.1** is commit 905f822 (tag `v1.1`), from a clean `make signoff`
of commit cec1446 in 5 h 2 min with both levels in SIGNOFF PASS
(runs/release11.rst). Release 1.0 is commit c42d773 (tag `v1.0`,
runs/release.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included, RTL | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload`, this run |
| the same on the routed netlists (top and 16 tiles) | at most 2,360 cycles | 2,331 cycles, 512 results bit-exact | `make workload-netlist`, this run |
| back-to-back stream of K = 4,096 jobs | reported | one job every 2,320 cycles | top bench `+test=back_to_back` |
| top bench, mutants | 85% of 30 and 70% of 20 | 93.3% and 95.0% (28 of 30, 19 of 20) | this run |
| top coverage, lines and branches | at least 90% | 100% and 100% | this run |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,565 | this run |
| top's own cells at synthesis | at most 40,050 | 33,132 | this run |
| cells of all levels | about 450,000 | 458,047 (sign-off's all_levels_cells) | this run |
| top routed, sign-off setup at SS | 0 ps | +4.8 ps | this run |
| top routed, sign-off hold, func | 0 ps | +9.8 ps at SS, +10.0 ps at TT, +0.3 ps at FF | this run |
| top routed, sign-off hold, shift | 0 ps | -95.5 ps at SS, -73.3 ps at TT, -64.3 ps at FF, open | this run |
| top slew limit | 320 ps | 329.9 ps on one pin, open | this run |
| top routed, router violations / DRC | 0 | 1 / 1, open | this run |
| top clock-pin slew at TT | at most 60 ps | 43.2 ps | this run |
| top static IR drop | at most 2% | 1.71% (12.0 mV) | this run |
| top flat timing | setup and hold met | func SS setup +4.8 ps, func FF hold +0.2 ps; shift SS hold -96.5 ps, open | this run |
| tile flops against the W2 registers feeding them | within 30 ps | 33.7 ps at SS, 24.0 ps at FF, open | `make clock-skew`, this run |
| tile routed, sign-off setup / hold | 0 ps | +16.3 ps / +6.0 ps | this run |
| tile power at full rate | reported | 15.3 mW | this run |
| top power at full rate, 16 tiles included | reported | 278.0 mW | this run |
| SLVT share of cells | at most 28% | 16.9% tile, 16.9% top | `make vt-mix`, this run |
| top outline | 154,805 um2, ratio 1 to 1.25 | 405.1 x 382.1 um, 1.06 | this run |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |

Open:

- The top's shift hold, slew, the M3 marker, the clock offset and the flat
  shift hold above. The next run is the top's ECO with commit a633444, then
  the top's sign-off and the project's checks again. A post-route fix of the
  slew and the marker, and a rebalance of the tile-row clock for the
  33.7 ps offset, have not been written.
- scan_en's settle time is not measured: `make scan-enable-settle` does not
  yet read the arrival at scan_en's first buffer in its flat session, and
  its fault target has not been run. The integration guide gives no figure.
- A last result beat in the first cycle of the internal core reset is covered
  by the review's bench alone (A6). The top bench exits with code 0 on a
  failing run; only its `BENCH` line gives the verdict, which sign-off reads.
- Three top mutants survive that no port can show (runs/top_mutants.rst).

## What you need

- The `signoff` command installed on this machine. It is the project's
  sign-off, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, OpenSTA and Yosys
  (with `read_slang`), and the ASAP7 kit it carries.
- Verilator 5 and Icarus Verilog 12 or later, and Python 3 (standard library).

## Test command

    make ci

`make signoff` builds both levels to GDS, each with its timing ECO, runs the
sign-off command on the tile and on the top, runs the project's own checks
(four-state, targets, slices, Vt mix, scan shift at both levels, flat timing,
the clock offset at the tile boundary, the workload on the routed netlists),
and writes the hand-off views (`make handoff`). It runs outside CI. The thread
counts are fixed in the Makefile (tile 6 threads on cores 0 to 5, its ECO 3,
the top 10 on cores 5 to 14), because results repeat exactly only at the same
counts. In the run of this commit's figures the top's build took 1 h 49 min, its
ECO 69 minutes and its sign-off 62 minutes, nearly all of it in DRC beside
the other checks.

This is what `.ci/run` calls. It checks the reference model and the committed
test cases, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, takes the tile through placement with the flow's own checks and
the floorplan and scan target check, and runs `signoff run --early` on the
placed tile and on the top's synthesized netlist. It passed in 22 minutes
(1,307 s) in a clone of commit 9bd16d7 with an empty HOME and an empty build
folder, pinned to 4 cores beside the top's ECO. The top's early check reads
views of the placed tile (`make tile-abstract-placed`), which are estimates.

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
| eco/ | the functional ECO of STATUS.NONFINITE as it ran at commit c994e84, outside the build |
| scripts/ | the project's own checks and the CI steps |
| runs/ | run table, run records and layout pictures |
| doc/ | specification, interface, design review |

`build/` holds every output. It is not part of the repository.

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

The figures below come from the runs of runs/signoff_repair.rst, in the
working checkout on the routed top of the relayout run
(runs/signoff_relayout.rst), whose top was laid out afresh from the RTL that
carries NONFINITE and the crossing change below. On that routed top the
timing ECO ran again with the scripts of commit caa0100, and the new
post-route repair with those of commit 5011bb3, each by its make target. Run
B is `make signoff` from commit c32b3e9, whose scripts for both equal those,
so it found every stage of both levels
up to date and went on from the top's final report to the sign-off of both
levels and the project's checks. Its top sign-off started while the tile's
own run was still writing its record, so its levels check failed and its
power counted the tiles from Liberty alone; run C is the top's sign-off
again on the same layout once the tile's record was there (3d82d23 makes
`make signoff` wait for it). These were not clean clones, so no release tag
is set.

The tile ends in **SIGNOFF PASS** (run B, 26 checks; setup +16.3 ps and hold
+6.0 ps, the layout of release 1.1). The top ends in **SIGNOFF PASS** (run C,
29 checks). Each miss of the relayout run is mended:

- shift hold from scan_en: the ECO's shift pass now reads the shift
  constraints without the functional mode's case analysis on scan_en and
  pads its 47 inputs; the post-route repair pads the 11 scan multiplexer
  inputs that the route left within 5 ps of a miss. Hold in shift mode reads
  +9.2 ps at SS, +7.9 ps at TT and +2.7 ps at FF.
- slew: the repair takes the HB4xp67 hold cell over the limit to LVT, which
  keeps its layout (330.4 to 272.7 ps at SS); no pin is over 320 ps.
- the M3 corner spacing marker: the repair gives its two nets new global
  routes and routes every net again; routing and DRC report none.
- the clock offset at the tile boundary: the ECO's balance trims a W2
  register at a whole stage of shortfall, and the offset reads 28.3 ps at SS
  and 23.6 ps at FF (run B) against 30 ps.
- the crossings entries for shift mode, added in 7cbfc40, pass.

Func timing at the top: setup +9.5 ps at SS, hold +15.3 ps at SS, +13.0 ps at
TT and +2.7 ps at FF. Of the project's own checks in run B, four-state, both
target checks, slices, Vt mix, scan shift through all 20 chains, flat timing
(func: setup +9.1 ps at SS, hold +2.4 ps at FF; shift: hold +7.9 ps at SS
and +2.4 ps at FF), the scan_en settle time (4,477.3 ps at SS against 5,880 ps), the clock
offset, the workload on the routed netlists (2,331 cycles, 512 results
bit-exact) and the hand-off pass. Run C also reads 278.0 mW at full rate
and 1.71% of static IR drop, with the tiles' own records.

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
  In func it is held at 0 and not timed, as the port budget tables say. Its
  settle time is measured flat (`make scan-enable-settle`, 4.48 ns at SS in
  run B) and given in the integration guide.
- The hand-off constraints are the constraints as read on each routed level,
  one file per mode and corner, with every reference pin resolved and every
  clock propagated (`flow/handoff_sdc.tcl`).
- The interface and the integration guide take a set of corrections at the
  ports and registers (unnamed bits, when JOBS counts, ABORTED where requests
  meet, the rated clocks, the stream period of 2,320 cycles, the tile's port
  widths for any COLUMNS).
- The top's timing ECO is followed by a post-route repair on its routed
  database (`flow/top/eco_post.tcl`): a faster Vt for a driver over 97% of
  the slew limit where hold allows, hold pads on the scan multiplexer inputs
  that the route left within 5 ps of a miss in shift mode (and on port
  inputs that miss in func), new global routes for the nets of the sign-off
  markers listed in `flow/top/eco_markers.txt`, and a route of every net
  from its guides. The ECO's clock balance trims a launching register at a
  whole stage of shortfall.
- STATUS.NONFINITE is in the RTL. The ECO that first added it stays in
  `eco/` and `flow/eco/` as it ran at commit c994e84, outside the build and
  CI.

**Release 1.1** is commit 905f822 (tag `v1.1`), from a clean `make signoff`
of commit cec1446 in 5 h 2 min with both levels in SIGNOFF PASS
(runs/release11.rst). Release 1.0 is commit c42d773 (tag `v1.0`,
runs/release.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included, RTL | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload`, run C |
| the same on the routed netlists (top and 16 tiles) | at most 2,360 cycles | 2,331 cycles, 512 results bit-exact | `make workload-netlist`, run B |
| back-to-back stream of K = 4,096 jobs | reported | one job every 2,320 cycles | top bench `+test=back_to_back` |
| top bench, mutants | 85% of 30 and 70% of 20 | 93.3% and 95.0% (28 of 30, 19 of 20) | run C |
| top coverage, lines and branches | at least 90% | 100% and 100% | run C |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,565 | run B |
| top's own cells at synthesis | at most 40,050 | 33,132 | run C |
| cells of all levels | about 450,000 | 458,047 (sign-off's all_levels_cells) | run C |
| top routed, sign-off setup at SS | 0 ps | +9.5 ps | run C |
| top routed, sign-off hold, func | 0 ps | +15.3 ps at SS, +13.0 ps at TT, +2.7 ps at FF | run C |
| top routed, sign-off hold, shift | 0 ps | +9.2 ps at SS, +7.9 ps at TT, +2.7 ps at FF | run C |
| top slew limit | 320 ps | no pin over | run C |
| top routed, router violations / DRC | 0 | 0 / 0 | run C |
| top clock-pin slew at TT | at most 60 ps | 43.2 ps | run C |
| top static IR drop | at most 2% | 1.71% (12.0 mV) | run C |
| top flat timing | setup and hold met | func: setup +9.1 ps at SS, hold +2.4 ps at FF; shift: hold +7.9 ps at SS, +2.4 ps at FF | `make flat-timing`, run B |
| tile flops against the W2 registers feeding them | within 30 ps | 28.3 ps at SS, 23.6 ps at FF | `make clock-skew`, run B |
| tile routed, sign-off setup / hold | 0 ps | +16.3 ps / +6.0 ps | run B |
| tile power at full rate | reported | 15.3 mW | run B |
| top power at full rate, 16 tiles included | reported | 278.0 mW | run C |
| SLVT share of cells | at most 28% | 16.9% tile, 16.8% top | `make vt-mix`, run B |
| top outline | 154,805 um2, ratio 1 to 1.25 | 405.1 x 382.1 um, 1.06 | run C |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |

Open:

- No release has been made of this layout: runs B and C ran in the working
  checkout with stages built before them, and `make signoff` with the wait
  for the tile's record (3d82d23) has not yet run from start to end. The
  next release run is a clean `make signoff` of one commit.
- The timing margins of the top are thin: hold +2.7 ps at FF in func and in
  shift at sign-off, and +2.4 ps in flat timing.
- scan_en reaches its last scan multiplexer through a chain of 83 buffers
  (4.48 ns at SS), which meets the shift budget with 1.4 ns to spare; a
  balanced tree would be shallower.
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
counts. For the figures above, the top's build took 1 h 49 min (relayout
run), its timing ECO 61 minutes and its post-route repair 68 minutes, most of
both in detailed routing, and its sign-off 43 minutes with 9 jobs
(run C), most of it in DRC.

This is what `.ci/run` calls. It checks the reference model and the committed
test cases, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, takes the tile through placement with the flow's own checks and
the floorplan and scan target check, and runs `signoff run --early` on the
placed tile and on the top's synthesized netlist. It passed in 23 minutes
(1,360 s) in a clone of commit 5011bb3 with an empty HOME and an empty build
folder, pinned to 4 cores beside the top's post-route repair. The top's early check reads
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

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

![routed tile](runs/tile_routed.png)

The picture shows the routed tile (M2 to M5), with its four column bands
stacked from south to north. `runs/tile_placed.png` shows the placed tile with
the fixed slices of the scale, align and accumulate registers.

## Status

The design is **not signed off**. The RTL, the reference model, both benches,
the constraints and the flow of both levels through placement are in place,
and the tile has been routed to GDS. Every open item is listed in
`signoff/pending` or below, with its cause.

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload` |
| top bench, mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | CI, `signoff --only mutants` |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,607 | runs/tile_synth.rst |
| top's own cells at synthesis | at most 40,050 | 27,728 | runs/top_place.rst |
| tile placed, func setup WNS at SS | at least -50 ps | -2.2 ps (earlier RTL) | runs/tile_place.rst |
| tile routed, sign-off setup and hold | 0 ps | -33.3 ps and -1.1 ps | runs/tile_route.rst |
| top placed, func setup WNS at SS | at least -50 ps | -140.2 ps (open) | runs/top_place.rst |
| top outline ratio | 1 to 1.25 | 1.06 (405.1 x 382.1 um) | runs/top_place.rst |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |
| SLVT share of cells | at most 28% | 20.2% (tile synthesis) | runs/tile_synth.rst |

Figures come from the commits and runs named in each record under `runs/`.

Open:

- The top misses its placed timing goal on res_ready into the result FIFO and on the
  scan ports of the far tiles; its global route overflows on M6 (runs/top_place.rst).
- The routed tile misses setup by 33.3 ps on the drain index decode and hold
  by 1.1 ps on two scan paths (runs/tile_route.rst, `signoff/pending`).
- The top has no clock tree, routing or GDS yet, so its full sign-off run,
  the flat timing run, the clock offset check across the tile boundary, the
  scan shift simulation of the top and the M6 usage report have not been run.
- Coverage of the top runs outside CI only.

## What you need

- The `signoff` command installed on this machine. It is the project's
  sign-off, and only its SIGNOFF PASS counts.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, OpenSTA and Yosys
  (with `read_slang`), and the ASAP7 kit it carries.
- Verilator 5 and Icarus Verilog 12 or later, and Python 3 (standard library).

## Test command

    make ci

This is what `.ci/run` calls. It checks the reference model and the committed
test cases, runs `signoff run --only lock,design,bench,coverage,mutants` on
the tile and `--only lock,design,bench,mutants` on the top, takes the tile
through placement with the flow's own checks and the floorplan and scan target
check, and runs `signoff run --early` on the placed tile and on the top's
synthesized netlist. It takes about 35 minutes on 15 cores. The top's early check reads views of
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

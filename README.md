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

![placed tile](runs/tile_placed.png)

## Status

The design is **not signed off**. RTL, reference model, both benches, the
constraints and the flow through placement of both levels are in place. Clock
tree, routing, GDS and the full sign-off runs are in progress; every open item
is listed in `signoff/pending` with its cause.

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload` |
| tile placed, func setup WNS at SS | at least -50 ps (placement) | -2.2 ps | runs/tile_place.rst |
| tile cells at synthesis (COLUMNS = 4) | at most 54,000 | 27,645 | runs/tile_synth.rst |
| tile utilization at the floorplan | 54% | 55% with taps | runs/tile_place.rst |
| SLVT share of cells | at most 28% | 19.2% (placed tile) | runs/tile_place.rst |

Figures come from commit `02b9ecb` and the runs named in each row.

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
synthesized netlist. It takes about 30 minutes on 15 cores.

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

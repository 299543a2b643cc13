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

The picture shows the routed top with its 16 tiles (end-to-end run of commit d30b290).
`runs/tile_routed.png` shows the routed tile with its four column bands, and
`runs/tile_placed.png` the placed tile with the fixed slices of the scale,
align and accumulate registers.

## Status

The tile is **signed off**: `signoff run signoff/dpa_tile.toml -D variant=eco`
ends in SIGNOFF PASS (27 checks passed, 7 not applicable) on the routed tile
with its Vt-swap ECO, at commit 4845439 with the tile's pending row removed
(runs/tile_route.rst). The top is **not signed off**. Its routed figures below
come from the end-to-end `make signoff` run of commit d30b290 from a clean
clone (runs/top_route.rst): 22 checks pass, including DRC, LVS and IR drop. The RTL was frozen at commit b46de97; two later changes,
each with the report that called for it, are listed in the specification.
Every open item is listed in `signoff/pending` or below, with its cause.

| target | specification | measured | run |
| --- | --- | --- | --- |
| K = 4,096 job, drain included | at most 2,360 cycles | 2,331 cycles, bit-exact | top bench `+test=workload` |
| top bench, mutants | 85% of 30 and 70% of 20 | 28 of 30 and 19 of 20 | `signoff --only mutants`, in CI |
| top coverage, lines and branches | at least 90% | 100% and 99.6% | `signoff --only coverage`, in CI |
| tile coverage, lines and branches | at least 90% | 100% and 100% | `signoff --only coverage`, in CI |
| tile cells at synthesis, COLUMNS = 4 | at most 54,000 | 28,730 | runs/signoff.csv |
| top's own cells at synthesis | at most 40,050 | 27,767 | runs/top_place.rst |
| tile placed, func setup WNS at SS | at least -50 ps | -4.6 ps | runs/tile_route.rst |
| top placed, func setup WNS at SS | at least -50 ps | 0.0 ps (met) | runs/top_route.rst |
| M6 use over the busiest tile | reported | 373 of 1,316 tracks (28.3%) | runs/top_route.rst |
| top routed, sign-off setup / hold | 0 ps | -67.4 ps / -59.5 ps at FF (open) | runs/top_route.rst |
| top routed, router violations / DRC | 0 | 0 / 0 | runs/top_route.rst |
| top static IR drop, VDD / VSS | at most 2% | 1.64% / 1.61% | runs/top_route.rst |
| top flat timing, func at SS | setup and hold met | -78.1 ps / -18.0 ps; FF hold -58.6 ps (open) | runs/top_route.rst |
| tile flops against the W2 registers feeding them | within 30 ps | -198 to +91 ps, worst 198.0 ps at SS (open) | runs/top_route.rst |
| tile routed, sign-off setup at SS | 0 ps | +16.3 ps after the Vt-swap ECO (-1.1 ps before) | runs/signoff.csv |
| tile routed, sign-off hold | 0 ps | +6.0 ps | runs/signoff.csv |
| tile power at full rate | reported | 15.3 mW | runs/signoff.csv |
| SLVT share of cells | at most 28% | 16.9% (routed tile with its ECO) | `make vt-mix` |
| top outline | 154,805 um2, ratio 1 to 1.25 | 405.1 x 382.1 um, 1.06 | doc/specification.rst |
| channels between tiles | at most 12 um | 9.94 um | runs/top_place.rst |

The tile's routed figures come from its sign-off run at commit 4845439 (which
wrote the tile's rows of runs/signoff.csv), its placed ones from commit
fc62b3c, the top's placed figures from commit b46de97 and its routed ones from
the end-to-end run of commit d30b290. Each record under `runs/` names its
commit.

Open:

- The top misses setup by 67.4 ps (scan_in into a W2 register's scan input,
  timed in func mode) and hold by 59.5 ps at FF (operand inputs into W0,
  whose gated tree is clocked late at the fast corner; hold repair after the
  tree stopped at -43.7 ps). Flat timing and the clock offset check (worst
  198 ps against 30 ps) fail. The grouped clock tree balances group means at
  SS only.
- Slew misses on 876 pins at SS, one capacitance miss, clock slew of 131 ps
  on 25 channel registers, port-register skew 52.0 ps against 50 ps, and three
  scan_out ports without a buffer. A group root is still cloned ahead of the
  tree builder (the south root in this run), cause not found.
- The top was built on the tile's base variant, so its `levels` check is
  open; the next build takes the ECO's views and GDS. `make signoff` of
  commit d30b290 stopped that commit's tile ECO by hand (it did not
  converge); the Vt-swap ECO of commit 4845439 replaces it and has not yet
  run inside `make signoff`.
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
synthesized netlist. It took under 20 minutes on 15 cores in a clean clone of commit d30b290. The top's early check reads views of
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

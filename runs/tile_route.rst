Tile clock tree, routing and sign-off
=====================================

The tile was taken from placement to GDS twice. The first run started from the
placed database of the earlier RTL and was driven stage by stage with the
flow's ``do-`` targets, so that the RTL change in progress could not restart
synthesis. It served to find the problems of the later stages. The second run
rebuilt the tile from synthesis of the new RTL (T4 relieved, drain for any
column count) with the final scripts, through ``make tile-final``.

Scan chain
----------

``flow/tile/scan_stitch.tcl`` runs after global placement. It stitches every
scan flop into one chain from ``scan_in`` to ``scan_out``, up the west half of
the core and down the east half, one placement row at a time in alternate
directions, so that the chain begins and ends near the scan pins in the middle
of the south edge. Each SI takes the QN of the flop before it, so the data
inverts at every stage. A BUFx4 drives the chain from ``scan_in`` and another
drives ``scan_out``, whose tie cell is removed with the tie cells that held SI
low::

   Scan chain: 2716 flops from scan_in to scan_out, 14871 um between flops, 235 tie cells removed
   Scan chain: 3119 flops from scan_in to scan_out, 21325 um between flops, 278 tie cells removed

The first line is the earlier RTL, the second the new one.

Clock tree
----------

The tree is built with BUFx12 and the clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). After the tree, ``flow/tile/cts_repair.tcl``
sets ``::clock_tree_built``, reads the SDC again so that the port budgets count
from the mean clock arrival at the registers, and repairs setup and hold. The
tree builder treats the 74 clock gates as macro sinks and builds one tree to
them and one below each gate. The gates therefore see the clock about 150 ps
before the flops, which the report of the tree shows as setup skew::

   297.21 source latency u_tags.valid[3]$_SDFF_PN0_/CLK ^
  -138.87 target latency gen_column[0].u_column.u_accumulator.u_t4_gate.u_icg/CLK ^
   188.33 setup skew

This costs only the enable paths of the clock gates, which are short. The
flops themselves are clocked between 250 and 304 ps at the slow corner, and
every register on a port path lies within 30 ps of the mean (sign-off's clocks
check passed on the first run). The spread between neighbouring flops on
different gated branches makes the chain need hold buffers.

Routing
-------

Global routing of the first run had no overflow (M2 48%, M3 35%, M4 24%,
M5 5%) and reached setup -4.7 ps (TNS -13.6 ps) after its repair. Detailed
routing converged from 9,595 violations after the first pass to 0 after the
seventh, in 34 minutes on six threads. The last six were spacing and end-of-line
markers between signal wires on M3 and the via stacks of the M5 straps::

   violation type: Metal Spacing
     srcs: net:VSS net:net5572
     bbox = (51.3360, 31.8770) - (51.3540, 31.8910) on Layer M3

Sign-off of the first run
-------------------------

``signoff run`` with timing, layout and decks on the first routed tile passed
placement, grid, routing, DRC, LVS, clocks, parasitics, corners, SDC,
constraints and exceptions. Power and IR drop stopped at first because the
configuration named the workload ``workload``, which is not the name of a run:

   error run: power.workload is plusargs, or one of the bench's runs: test=workload, ...

With ``test=workload`` they passed (14.2 mW). Two checks failed::

   fail setup/func/SS: -0.008208 ns (at least 0), drain_index[1] to u_drain.drain_out[11]$_DFF_P_/D
   fail hold/func/FF: -0.000267 ns (at least 0), drain_in[63] to u_drain.drain_out[63]$_DFF_P_/D
   fail slew/func/FF: 21 pins over; worst u_input.b_shadow_q[286]$_DFF_P_/SE 0.3329 ns (at most 0.32)

The slew miss is one net of the scan enable tree: a BUFx24 that placement
repair inserted drives 94 SE pins over a long wire, which the extracted
parasitics load more than the flow's estimate. The hold miss is the drain
input, which passes through only an input buffer and one gate, and comes within
0.3 ps of its margin.

Rebuild from the new RTL
------------------------

The new RTL synthesized to 28,607 cells with 3,119 flops and 78 clock gates.
The slice script fixed 2,044 registers on 41 lines, with the new T3 registers
added to the plan. Placement reached 59% utilization, and the tree's repair
inserted 1,455 hold buffers, most of them on the scan chain between flops of
different gated branches, which spread from 222 to 307 ps::

   221.94 source latency u_input.b_shadow_q[165]$_DFF_P_/CLK ^
  -306.75 target latency gen_column[2].u_column.u_scale.t3_magnitude[6]$_DFF_P_/CLK ^

Global routing again had no overflow (M2 54%, M3 44%, M4 39%, M5 11%), with
setup -5.1 ps and TNS -7.0 ps after repair. Detailed routing went from 10,599
violations to 0 in 51 minutes. The flow's final report, with extracted wires,
reads setup -32.3 ps (TNS -368.7 ps) on the drain input::

   Startpoint: drain_index[2] (input port clocked by clk)
   Endpoint: u_drain.drain_out[35]$_DFF_P_
       64   60.94   51.70   48.23  956.66 v place4670/Y (BUFx10_ASAP7_75t_L)
                   228.24   74.96 1031.63 v _52398_/A (OR3x1_ASAP7_75t_SL)
                                 -32.32   slack (VIOLATED)

The generalized drain decodes ``drain_index`` for all 64 bits of the drain
register through one BUFx10, and the extracted wire of that net takes 75 ps
more than the global-route estimate. The same net kind (a repair buffer driving
a long net of many loads) gave the slew miss of the first run. Both call for
repair with a slew margin, so that such nets are split before routing. This
was not run.

The whole sign-off of this database was started with ``--record``. Its results
land in ``build/signoff/dpa_tile/report.json``.

======================== ========= ========= ======== ======== ===== =========
Run                      Setup WNS Setup TNS Hold WNS Overflow DRC   Area um2
======================== ========= ========= ======== ======== ===== =========
Earlier RTL, tree        -1.9 ps             +4.4 ps
Earlier RTL, global      -4.7 ps   -13.6 ps            0
Earlier RTL, sign-off    -8.2 ps   -19.6 ps  -0.3 ps  0        0     3,886
New RTL, tree            -7.2 ps             +4.8 ps
New RTL, global          -5.1 ps   -7.0 ps             0
New RTL, flow report     -32.3 ps  -368.7 ps          0        0     4,131
======================== ========= ========= ======== ======== ===== =========

Hold figures of the tree and global route are the flow's, against 15 ps of
uncertainty and 5 ps of margin. The area of the new RTL is the flow's design
area, that of the earlier RTL sign-off's cell area.

Registered drain index and sign-off
-----------------------------------

The tile now registers ``drain_index`` inside itself (commit fc62b3c), so the
wide pair select starts from a register. The rebuilt tile placed at -4.6 ps
(func, slow corner, placement parasitics, ``make tile-timing``) and routed with
no overflow and no router violation. Its full sign-off run wrote
``runs/signoff.csv``. Every check passes except two::

   OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.023188 ns (at least 0), u_tags.t2_row[0]$_DFF_P_/QN to
        gen_column[0].u_column.u_accumulator.t3_x_sticky_exponent_q[8]$_SDFF_PP1_/D;
        29 of 6324 endpoints miss, by 0.2928 ns in all
   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 34 pins over; worst gen_column[1].u_column.u_accumulator.t4_x_q[0]$_DFF_P_/SE
        0.349 ns (at most 0.32)

The drain index miss is gone. The setup miss runs from the row tag
``t2_row`` through a fanout tree of 124 loads on one BUFx12f into the T3 row
select of every column, and the slew miss is one BUFx24 of the scan-enable
tree. Hold passes (+3.8 ps at the fast corner), as do LVS, DRC, routing,
equivalence, power (15.2 mW from the workload run) and IR drop. The project's
own checks on the routed tile pass: slices (26 checks), Vt mix (SLVT 13.8%),
targets, and the scan shift simulation (one chain of 3,123 flip-flops).

Timing ECO
~~~~~~~~~~

``make tile-eco`` repairs setup on the routed database with the sign-off
parasitics, locks the unchanged cells, reroutes the touched nets and writes a
flow variant ``eco``. Three attempts were made:

=========== ================= ======================================================
Margin      Result            Cause
=========== ================= ======================================================
10 ps       setup -17.0 ps,   the router's patches were lost, because the script
            7 endpoints       extracted before it wrote the database (Min_Area 7,845,
                              Corner_Spacing 3,392); the order is fixed
35 ps       stopped           segmentation fault in repair's buffer removal
35 ps, no   stopped           RSZ-0074: rebuffering found no global route for some
removal                       nets of the routed database
=========== ================= ======================================================

The first attempt's timing was read by sign-off's timing check on a scratch
configuration. The tile stays signed off on the routed database (variant
``base``).

Row register for each column
----------------------------

The sign-off miss above is the reason for this change to the frozen RTL::

   fail setup/func/SS: -0.023188 ns (at least 0), u_tags.t2_row[0]$_DFF_P_/QN to
   gen_column[0].u_column.u_accumulator.t3_x_sticky_exponent_q[8]$_SDFF_PP1_/D

``dpa_tile_tags`` now registers the T2 row once for each column
(``u_tags.gen_column[c].t2_row_q``), and each column reads its own copy.
Synthesis merges equal registers, so the copies carry a keep attribute on
their ``always_ff``. The synthesized netlist holds four distinct sets of three
flip-flops. T3 takes its row from the copy of column 0.

The same run adds ``SLEW_MARGIN = 20`` to the tile's placement settings, so
that repair holds slew to 80% of the limit. That covers the scan-enable net
whose extracted slew read 9% over the estimate. Global-route repair then
found four nets over the margin and buffered them with eight buffers.

``make tile-final`` rebuilt the tile from synthesis in 76 minutes on six
threads. Global routing had no overflow (M2 54%, M3 42%, M4 39%, M5 13%), and
detailed routing went from 11,216 violations to 0 in 56 minutes. Sign-off of
slack and electrical on the routed tile reads::

   OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.001082 ns (at least 0), u_tags.gen_column[2].t2_row_q[0]$_DFF_P_/QN to
        gen_column[2].u_column.u_accumulator.t3_x_sticky_exponent_q[7]$_SDFF_PP1_/D;
        2 of 6342 endpoints miss, by 0.001732 ns in all
   slew/func/SS: 0 pins over; worst _52285_/A 0.3038 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst u_input.b_shadow_q[175]$_DFF_P_/SE 0.3047 ns (at most 0.32)

======================== ================ ================
Figure                   One row register Copy per column
======================== ================ ================
Cells at synthesis       28,730           28,565
Flip-flops               3,123            3,132
Cell area at synthesis   3,513.2 um2      3,514.0 um2
Setup WNS, func SS       -23.2 ps         -1.1 ps
Setup TNS, func SS       -293 ps          -1.7 ps
Failing endpoints        29               2
Hold WNS, func FF        +3.8 ps          +6.0 ps
Worst slew               0.349 ns         0.305 ns
Routed cells             not recorded     31,631
Routed area              4,112 um2        4,089 um2
======================== ================ ================

The first column is the sign-off of commit fc62b3c and the synthesis of its
RTL in the same flow. The routed area of the copy is the flow's design area.
The synthesis count falls although nine flip-flops were added, because the
mapping of the rest of the tile changes between runs.

The last 1.1 ps remain on the same path kind. Each copy still drives about
90 mux inputs through a BUFx10 and a BUFx6f, and its clock comes from the tag
pipeline's stage gate, 63 ps later than the clock of the T3 registers that it
feeds. The placer also left the copies near the tag pipeline at the middle of
the tile (y = 33 to 43 um) rather than in their bands, since they have no
placement constraint. Placing each copy at its band in the slice plan, or
clocking it from a gate inside its column, are the candidate fixes; neither
has been run. The slice check (26 checks) and the Vt mix (SLVT 16.7%) pass on
the routed tile. The rest of sign-off (layout, decks, power, mutants,
gate-level simulation) was not run on this database.

A full sign-off run of this tile (``signoff run signoff/dpa_tile.toml``,
without ``--record``) passed 25 checks, with setup still open at -1.1 ps::

   figures: synth_cells=28565 cell_area_um2=4057.6 power_mw=15.264 setup_slack_ns=-0.001082 hold_slack_ns=0.005995
   SIGNOFF FAIL dpa_tile (not signed off): 25 passed; failed: record; open: slack

The record check failed only because runs/signoff.csv still holds the old
tile's setup figure (-23.2 ps); a run with ``--record`` rewrites it.

Vt-swap ECO
-----------

Two ECOs that sized and buffered the routed tile did not finish. One with
sizing and pin swaps alone (15 ps margin) repaired the estimate to +20.3 ps
with 79 changed cells, but the router, asked to route the 216 nets whose
wires repair had dropped, still had 528 violations after three passes of
about ten minutes each on three threads, and was stopped.

The ECO of commit 4845439 (``flow/tile/eco.tcl``) swaps cells to a faster Vt
only. The kit's three Vt flavours of a cell share one layout of pins, so the
script takes every detailed wire off its net, lets ``repair_timing -sequence
vt_swap`` work on the sign-off parasitics, puts the wires back and stops
unless every change is a swap between flavours of one cell, no net lost its
wires and hold is no worse. It ran in four minutes on the routed tile of the
base variant (the same database as the end-to-end run of commit d30b290)::

   eco routed slow: setup WNS -1.1 ps TNS -1.7 ps, hold WNS 21.2 ps TNS 0.0 ps
   Detached the wires of 31855 nets
   Cells swapped to another Vt: 63
   eco extracted slow: setup WNS 16.3 ps TNS 0.0 ps, hold WNS 21.2 ps TNS 0.0 ps
   eco extracted fast: setup WNS 210.2 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

On the ECO's result (``-D variant=eco``): the slice check passes (26 checks)
and the Vt mix is SLVT 16.9% of 31,631 cells. A full sign-off run with
``--record`` passed every check and failed only on the pending row of the
tile's setup, which no longer failed::

   FAIL  slack        30 of 31 items passed, 538 s
           fail pending/*: nothing fails under the pending row dpa_tile:slack: remove the row
   figures: synth_cells=28565 cell_area_um2=4057.6 power_mw=15.275 setup_slack_ns=0.016298 hold_slack_ns=0.005995

With that row removed, a full sign-off run of the same database, without
``--record``, so that the record check compared the figures::

   PASS  slack        30 of 30 items passed, 394 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=28565 cell_area_um2=4057.6 power_mw=15.275 setup_slack_ns=0.016298 hold_slack_ns=0.005995
   SIGNOFF PASS dpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

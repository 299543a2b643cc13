Repair of the relayout top: shift hold, slew, clock offset and the M3 marker
============================================================================

The relayout run (``runs/signoff_relayout.rst``) left the top with SIGNOFF
FAIL: shift hold from scan_en, two pins over the slew limit, one M3 corner
spacing marker and missing crossing entries, and the project's clock offset
check 3.7 ps over its bound. These runs start from that run's routed top
(variant base, unchanged) and redo its timing ECO and the steps after it, in
the working checkout with ``build/`` pointing to the same build folder. The
tile's stages and views were up to date by their content hashes, and so were
the top's stages up to the routed base.

Timing ECO (commit caa0100's ``flow/top/eco.tcl`` and ``eco_clock.tcl``)
-------------------------------------------------------------------------

``make build/dpa_top/results/asap7/dpa_top/eco/6_1_eco.odb``, 14:30 to 15:31,
on cores 5 to 14 with 10 threads. Two changes against the relayout run's ECO:
the shift pass reads the shift constraints without the functional mode's case
analysis on scan_en (commit a633444), and a launching register takes a trim
stage at a whole stage of shortfall (guard 0 ps, was 20). From its log::

    Clock balance: 8 delay buffers ahead of single registers a stage early
    Clock balance: launching registers -8.2 to 23.3 ps before their aims, new wires not extracted
    Hold pads after the shift mode: 1684 (1457 HB1xp67_ASAP7_75t_R, 92 HB1xp67_ASAP7_75t_L, 135 HB1xp67_ASAP7_75t_SL), 47 inputs in this mode, 316 of them held short by setup
    Detailed route took 3184 s
    Routing violations after the ECO: 0
    eco extracted slow: setup WNS 4.5 ps TNS 0.0 ps, hold WNS 18.0 ps TNS 0.0 ps
    eco extracted fast: setup WNS 141.9 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps

The relayout run's ECO had trimmed no register (latest 32.0 ps before its
aim) and padded no shift input.

Run A: post-route repair with a Vt swap, ``make signoff`` from commit e00e02c
----------------------------------------------------------------------------

``flow/top/eco_post.tcl`` as of commit 1ebf020 found one net over 97% of the
320 ps slew limit at SS and took its driver to LVT, which needs no routing::

    Slow net net26359: 330.4 ps, driven by hold26360 (HB4xp67_ASAP7_75t_R)
    Vt swap of hold26360 on net26359: HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, 330.4 -> 272.7 ps, func hold 161.3 -> 141.3 ps, shift hold 161.3 -> 141.3 ps: kept
    eco_post extracted shift fast: setup WNS 743.1 ps, hold WNS -10.4 ps

``make signoff`` then ran from commit e00e02c, 15:36 to 17:37. A first start
at 15:33 from 1ebf020 was stopped two minutes in, when ``make top-place``
copied ``placed.odb`` out again and its new date restarted the top's clock
tree; e00e02c copies a stage's result only when its content differs.

::

    SIGNOFF PASS dpa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL dpa_top (not signed off): 24 passed; failed: crossings, electrical; open: routing, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

crossings and electrical failed only because their pending rows had nothing
left to cover: the shift-mode crossing entries of 7cbfc40 pass, and no pin is
over the slew limit. The misses that remain::

    fail hold/shift/SS: -0.00553 ns (at least 0), scan_en to gen_row[0].u_distribution.b_data_q[347]$_DFFE_PP_/SE; 1 of 28215 endpoints miss
    fail hold/shift/FF: -0.01252 ns (at least 0), scan_en to gen_row[0].u_distribution.b_data_q[347]$_DFFE_PP_/SE; 2 of 28215 endpoints miss, by 0.01316 ns in all
    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _11393_ and net23843 at 79.767 3.447 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.77, 3.45) in dpa_top

The SE pin's register took one of the ECO's eight trim stages
(``clock_delay_gen_row_0_u_distribution_b_data_q_347_DFFE_PP__trim_0``). The
trim's new clock wire was not extracted when the ECO chose its pads, and the
routed clock arrived later than that estimate. The M3 marker is the relayout
run's, between the same two nets at the same place.

Func timing: setup +8.9 ps at SS, hold +13.8 ps at SS, +9.7 ps at TT and
+0.6 ps at FF. Power 278.0 mW, IR drop 1.71%, 43,087 cells placed, cell area
6,338.1 um2.

================== ======= ==================================================
check              result  figure
================== ======= ==================================================
four_state         pass
tile_targets       pass
top_targets        pass
slices             pass
vt_mix             pass    SLVT 16.9% (tile), 16.8% (top), limit 28%
scan_shift         pass    20 chains at the top
flat_timing        FAIL    func: setup +7.7 ps at SS, hold +0.3 ps at FF;
                           shift: hold -7.7 ps at SS, -12.8 ps at FF
                           (TNS -13.7 ps)
scan_enable_settle pass    4,482.6 ps at SS, to
                           u_result_fifo.gen_entry[10].data_q[61]/SE,
                           against 5,880 ps
clock_skew         pass    27.9 ps at SS, 23.2 ps at FF, limit 30 ps
workload_netlist   pass    2,331 cycles, 256 result beats, 0 mismatches
handoff            pass
================== ======= ==================================================

The settle path runs from scan_en through a chain of about 80 buffers of the
flow's repair (``place*``, ``wire*`` and ``load_slew*`` cells) across the
south and east strips; the deepest endpoint is a result FIFO register.

Incremental route of the post-route repair (stopped)
-----------------------------------------------------

Commits 1056bbd and e8c7b38 add hold pads to the post-route stage and list
the marker's nets. On e8c7b38 the stage padded 11 scan multiplexer inputs
within 5 ps of a hold miss in shift mode (21 HB1xp67 cells) and took the
wires off the 31 changed nets only::

    Hold pads at gen_row[0].u_distribution.b_data_q[347]$_DFFE_PP_/SE in shift mode: 3, hold -10.4 -> 11.6 ps, setup 5656.4 ps
    Hold pads: 21, 0 inputs held short by setup
    Nets at listed markers: 2
    Nets to route again: 31, wires taken off: 2

Its detailed route, with every other wire kept, reported 518 violations after
its first pass (181 M1 and 299 M2 metal spacing, 18 minutes) and 478 at 90% of
its second, and was stopped. Commit 5011bb3 routes every signal net again from
its guides, as the ECO does, and starts the incremental global route ahead of
the first change of pins.

Post-route repair routed from the guides (commit 5011bb3)
----------------------------------------------------------

``make build/dpa_top/results/asap7/dpa_top/eco/6_1_fill.odb``, 17:44 to 18:52,
on cores 5 to 14 with 10 threads::

    Hold pads: 21, 0 inputs held short by setup
    Nets at listed markers: 2
    Nets changed: 31, nets to route again from their guides: 44276
    Detailed route took 3843 s
    Routing violations after the repair: 0
    eco_post extracted func slow: setup WNS 10.0 ps, hold WNS 13.7 ps
    eco_post extracted func fast: setup WNS 142.5 ps, hold WNS 2.7 ps
    eco_post extracted shift slow: setup WNS 536.9 ps, hold WNS 9.2 ps
    eco_post extracted shift fast: setup WNS 743.1 ps, hold WNS 2.7 ps
    eco_post edits: 1 Vt swaps, 0 buffers, 21 hold pads, 31 nets routed again, 0 nets over the slew limit

The router's passes left 10,789, 847, 387 and 0 violations.

Run B: ``make signoff`` from commit c32b3e9
-------------------------------------------

Started at 2026-12-27T18:56:06Z (a launch at 18:55:37 was stopped after two
minutes, in the belief that make would run the ECO again) and ended at
2026-12-27T20:51:31Z. Every stage of both levels was
up to date; the top's step ran its final report and GDS from the repaired
database. The top's sign-off ran with 9 jobs. Its steps and figures, as the
generator collected them, are in ``runs/signoff_repair_steps.rst``.

::

    SIGNOFF PASS dpa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL dpa_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

    fail dpa_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's run had been started again at the start of run B (after a launch
of the same run two minutes earlier was stopped), so its folder was empty
until 19:17, and the top's run, started at 19:11, read no tile record: its
levels check failed, and its power counted each tile by its Liberty view
alone (33.6 mW in all, against 278.0 mW in run A). Every other check of the
top passed, with no pending row: slack (30 items), electrical, routing (no
marker), DRC (0 markers in the 320 of the die's 1,599 windows that the deck
ran on), crossings and the rest.
Commit 3d82d23 makes ``make signoff`` wait for the tile's run before it
starts the top's.

================== ======= ==================================================
check              result  figure
================== ======= ==================================================
four_state         pass
tile_targets       pass
top_targets        pass
slices             pass
vt_mix             pass    SLVT 16.9% (tile), 16.8% (top), limit 28%
scan_shift         pass    20 chains at the top
flat_timing        pass    func: setup +9.1 ps at SS, hold +2.4 ps at FF;
                           shift: hold +7.9 ps at SS, +2.4 ps at FF
scan_enable_settle pass    4,477.3 ps at SS, to
                           u_result_fifo.gen_entry[10].data_q[61]/SE,
                           against 5,880 ps; 83 buffers on the path
clock_skew         pass    28.3 ps at SS, 23.6 ps at FF, limit 30 ps
workload_netlist   pass    2,331 cycles, 256 result beats, 0 mismatches
handoff            pass
================== ======= ==================================================

``make scan-enable-settle-fault``, run by hand on run A's layout, fails as it
should: ``scan_enable_settle: FAIL  settle time 4482.6 ps within 100 ps``.

Run C: the top's sign-off again
-------------------------------

``signoff run signoff/dpa_top.toml -j 9 --record --out build/signoff/dpa_top_c``
on the layout of run B, started at 20:08 once the tile's record of run B was
written, beside the last steps of run B.

::

    SIGNOFF PASS dpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ran 43 minutes (DRC 2,815 s, mutants 1,632 s). With the tile's record of
run B in place, levels passes and power counts each tile with its own run:

======================================= ============== ==============
figure                                  relayout run   run C
======================================= ============== ==============
top cells placed                        42,876         43,108
top cell area (um2)                     6,324.4        6,339.3
top wire length (um)                    1,133,907      1,134,128
top setup, func, SS (ps)                +4.8           +9.5
top hold, func, SS / TT / FF (ps)       +9.8 / +10.0   +15.3 / +13.0
                                        / +0.3         / +2.7
top hold, shift, SS / TT / FF (ps)      -95.5 / -73.3  +9.2 / +7.9
                                        / -64.3        / +2.7
router violations / DRC markers         1 / 1          0 / 0
top power (mW)                          278.0          278.0
top static IR drop (%)                  1.71           1.71
cells of all levels                     458,047        458,047
======================================= ============== ==============

Its figures are those that ``--record`` wrote to ``runs/signoff.csv``. The
DRC deck ran on 320 of the die's 1,599 windows, as sign-off draws them;
the routing check covers the whole die.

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

The settle path runs from scan_en through about 80 buffers of the flow's
repair (``place*``, ``wire*`` and ``load_slew*`` cells) in a chain across the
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

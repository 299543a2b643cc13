Relayout of the top with the corrected crossing
===============================================

``make signoff`` started at 2026-12-27T09:47:03Z at commit 0594bf2, in the
working checkout with ``build/`` pointing to an empty folder that held only
the tile's stages of the same session. Those had been built from commit
bdddc78, whose tile RTL, constraints, scripts and settings equal 0594bf2's, so
the run found them up to date by their content hashes. The top was built from
synthesis on. Commits 9881944 (the top's shift constraints) and 7cbfc40 (the
shift-mode crossing entries) landed while the top was being built, ahead of
the steps that read them, except that the top's sign-off had read its
configuration before 7cbfc40. Thread counts were those fixed in the Makefile.

Inputs
------

The RTL carries STATUS.NONFINITE and the crossing change that makes ABORTED
follow the count of jobs exactly at a core reset. Shift mode times scan_en at
both levels. The tile's RTL is release 1.1's, so its layout repeated release
1.1's exactly (setup +16.3 ps, hold +6.0 ps).

Verdicts
--------

::

    SIGNOFF PASS dpa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL dpa_top (not signed off): 24 passed; failed: crossings, routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's misses, as sign-off printed them::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset_sync.u_sync.first_q (pclk), rst_n (asynchronous) to u_core_reset_sync.u_sync.first_q (clk).
    fail slew/func/SS: 2 pins over; worst u_drain.step_q[0]$_SDFFE_PP0P_/SI 0.3299 ns (at most 0.32), hold26360/Y 0.3255 ns (at most 0.32)
    fail hold/shift/SS: -0.095509 ns (at least 0), scan_en to u_sequencer.chunk_q[0]$_SDFFE_PP0P_/SE; 28 of 28215 endpoints miss, by 1.437 ns in all
    fail hold/shift/FF: -0.064266 ns (at least 0), scan_en to u_sequencer.chunk_q[0]$_SDFFE_PP0P_/SE; 47 of 28215 endpoints miss, by 1.21 ns in all
    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _11393_ and net23843 at 79.767 3.447 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.77, 3.45) in dpa_top

Causes
------

Shift hold. scan_en reaches the sequencer's registers in the south strip
through one buffer, 50 ps after the port registers' mean clock arrival, while
those registers are clocked 126 ps after it. The top's ECO has a shift-mode
pass that pads hold from the scan inputs and now from scan_en, but it read the
shift constraints on top of the functional ones, and read_sdc kept the
functional mode's ``set_case_analysis 0`` on scan_en, so the pass saw no path
from scan_en (its log: ``Hold pads after the shift mode: 1481 ..., 0 inputs in
this mode``). Commit a633444 unsets the case analysis and the functional
mode's clock-wide crossing bounds first. A trial of that ECO on this build's
base (flow variant eco2, stopped in detailed routing) printed ``Hold pads after
the shift mode: 1680 ..., 47 inputs in this mode``. It has not been routed or
signed off.

Slew. hold26360, an HB4xp67 that the flow inserted for hold on a scan path,
drives a long wire to u_drain.step_q[0]/SI. Both read over 320 ps after the
ECO's routing. Before it they read under 90% of the limit, so neither the
ECO's design repair nor the delay-cell buffering of a633444 (``Delay cells
buffered for slew: 0`` in the trial) takes them.

M3 marker. One corner-to-corner spacing marker that the ECO's detailed route
left, at (79.77, 3.45) um near the south edge. The route itself reported no
violation.

Crossings. With scan_en timed in shift mode, each raw reset pin reaches the
first stage of its synchronizer through that flip-flop's scan multiplexer.
The configuration had reset entries for func only. Commit 7cbfc40 adds
entries for shift mode, and ``signoff run signoff/dpa_top.toml --only
crossings`` on this build then passes.

The project's own checks
------------------------

======================= ======= =====================================================
check                   result  figure
======================= ======= =====================================================
four_state              pass
tile_targets            pass
top_targets             pass
slices                  pass
vt_mix_tile, vt_mix_top pass    16.9% SLVT on each level
scan_shift_tile, _top   pass    20 chains at the top, 3,198 shift cycles
flat_timing             FAIL    func SS setup +4.8 ps, func FF hold +0.2 ps;
                                shift SS hold -96.5 ps, shift FF hold -64.4 ps
clock_skew              FAIL    33.7 ps at SS on gen_tile[2] (24.0 ps at FF), limit 30
workload_netlist        pass    2,331 cycles, 256 result beats checked, 0 mismatches
======================= ======= =====================================================

The clock offset was 26.0 ps in release 1.1. The top was placed and its tree
balanced afresh, and gen_tile[2]'s offset now lies 3.7 ps over the bound. No
rebalance has been tried.

``make scan-enable-settle``, run by hand on this build after flat timing,
failed to read the arrival at the first buffer of scan_en in its flat session
(``FAIL  arrival at the port's loads``), and in two earlier forms it crashed
OpenSTA (segmentation fault after overriding the port's input delay, and when
reading a pin property of every endpoint). scan_en's settle time is
therefore not measured.

Figures
-------

======================================= ============== ==============
figure                                  release 1.1    this run
======================================= ============== ==============
top cells at synthesis                  32,885         33,132
top cells placed                        42,527         42,876
top cell area (um2)                     6,241.7        6,324.4
top wire length (um)                    1,129,976      1,133,907
top setup, func, SS (ps)                +0.8           +4.8
top hold, func, FF (ps)                 +3.4           +0.3
top hold, shift, SS (ps)                not timed      -95.5
top power (mW)                          276.3          278.0
top static IR drop (%)                  1.72           1.71
======================================= ============== ==============

Release 1.1's shift hold did not include scan_en, which its constraints held
at 1, nor the registers behind clock gates.

Not run or not judged: the routed trial of the mended ECO, and a post-route
fix of the slew and the marker.

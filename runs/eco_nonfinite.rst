Functional ECO: STATUS.NONFINITE on the signed-off top
======================================================

The ECO adds STATUS bit 4, NONFINITE, to the top of release 1.1 without
rebuilding it. Its start is the top's signed-off database after the timing
ECO (``build/dpa_top/results/asap7/dpa_top/eco/6_final.odb``), which make
still rebuilds from the frozen scripts. The RTL, bench and constraint changes
are the patches in ``eco/``. ``make eco-source`` applies them to a copy in
``build/eco/nonfinite``, ``make eco-synth`` synthesizes the patched top as the
frozen top was synthesized, ``make eco-cones`` lists the changed registers and
their cones, and ``make eco-top`` runs ``flow/eco/apply.tcl`` on the start.
Against tag v1.1, ``git diff`` shows no change under ``rtl/``, ``tb/``,
``constraints/``, ``flow/tile``, ``flow/top``, ``flow/common``, their make
files, ``designs/dpa_top.json``, ``designs/dpa_tile.json`` and the two frozen
sign-off configurations, so make rebuilds the start as before. The runs below
used the build folder of the release 1.1 run, whose top is the start. Run E,
the result, ran the ECO script and patches of commit eafe85b on 8 threads;
its sign-off and the project's checks used the bench patch of commit 1d6214f.

Size of the patch
-----------------

``flow/eco/cones.py`` compares the netlists of the frozen and the patched RTL
register by register. A register counts as changed when it is new, when its
fan-in cone reads a new register, or when its cone's leaves differ. The
sign-off equivalence check then proves that no other register changed.
Synthesis restructured the cones of 3,689 unchanged registers, so a structural
comparison lists far too much.

=============================== ==============================================
Registers added                 ``u_apb_regs.nonfinite_q`` (pclk),
                                ``u_result_fifo.beat_nonfinite_q``,
                                ``u_result_fifo.job_seen_q``,
                                ``u_result_fifo.job_nonfinite`` (clk)
Register changed                ``u_apb_regs.apb_prdata[4]``
Gates in the cones              86 (38 inverters, 10 AND3, 10 BUFx2, 28 others)
Leaves of the cones             39 register outputs, 9 input ports
Gates swept                     5, the old cone of ``apb_prdata[4]``
=============================== ==============================================

These figures set the ECO configuration's goals in
``signoff/dpa_top_nonfinite.toml``: at most 120 cells added (the 90 cells of
the cones and a third more for repeaters and hold pads), 10 removed, none
moved and 200 nets routed again (the cones' 90 new nets, the nets that gain a
load, a clock or a scan pin, and a third more).

Runs
----

Run A placed each new cell at the centre of the cells it connects to. The job's
flag register, which drives logic in the APB strip, settled 138 um from the
result FIFO, so the nearest clock leaf was a W2 leaf of a shadow channel. The
chain insertion also put ``nonfinite_q`` behind the first stage of a busy
synchronizer. The script now places each new register at the centre of the
old cells in its fan-in cone, and skips chain neighbours whose output feeds
another register's data pin. In run E the registers stand 0.4 to 1.7 um from
those centres and their leaf drivers 2.6 to 6.3 um away.

Runs B, C and D reached the detailed router and were stopped in its first
pass, each with over 460,000 violations at a fifth of the die and 24 GB of
memory::

    Completing 10% with 0 violations.
    Completing 20% with 460539 violations.
    Completing 30% with 710439 violations.

Run B left the guides of the incremental global route on every net, run C
kept guides only on the 164 changed nets, and run D gave every unchanged net
its own guides back. None changed the count, so the guides were not the cause.
The router's own checker (``drt::check_drc``) then found the cause:

=============================================== ==========================
Database                                        Violations, drt::check_drc
=============================================== ==========================
start, as loaded                                432 (whole die)
start after ``global_route -start_incremental`` 34 (40 x 40 um corner)
start after ``extract_parasitics``              over 31,000 (40 x 40 um
                                                corner; shorts to VSS on M2)
run D's legalized database                      over 77,000 (whole die)
=============================================== ==========================

The extraction at the start of the session, made to time the start, reorders
the wires of every net, and the router then reads them as shorts and spacing
violations. A detailed route of the untouched start with one net routed again
showed 102 violations at a fifth of the die. The script now times the start on
the parasitics of its final report and extracts only the routed result. The
432 start violations are of the router's own rules (end-of-line keep-out,
metal and corner spacing); sign-off's DRC check passed on the start.

Run E routed the 164 changed nets with the other nets' wires and guides kept.
The router's passes ended with 783, 450, 437, 3 and 0 violations in 50
minutes on 8 threads; most of that time is the first two passes, which visit
the whole die.

============================== =================== ========================
Figure                         Start (release 1.1) Run E
============================== =================== ========================
cells added / removed / moved  -                   102 / 5 / 0
of them: cones, repeaters      -                   90, 12 (on 4 nets)
nets routed again              -                   164 (sign-off: 395)
fill cells taken out, placed   -                   6,501, 6,577
setup WNS at SS, flow          +0.8 ps             +0.3 ps
hold WNS at FF, flow           +5.3 ps             +5.1 ps
router violations              0                   0
antenna violations             0                   0
sign-off                       SIGNOFF PASS        FAIL on goals and record
============================== =================== ========================

The incremental global route ran without ``-allow_congestion`` and wrote no
congestion report; the flow reads no overflow figure from it, and sign-off's
``routing`` check found every net routed without an open or a short.
``check_antennas`` found no violation on the routed result, so no antenna
repair was needed.

The new paths keep wide margins: the flag's crossing into ``nonfinite_q``
arrives 331 ps inside its 1.0 ns bound at SS, and the new registers' data and
scan inputs keep 15.6 ps or more of hold at FF. The setup loss of 0.5 ps is on
the start's worst path (operand capture's read pointer into
``gen_row[1].u_distribution.b_data_q[459]``), whose cells the ECO does not
touch. Where the 0.5 ps went was not traced.

Checks on run E
---------------

``signoff run signoff/dpa_top_nonfinite.toml -j 8`` on run E's layout, with
the bench patch of commit 1d6214f, gave the verdict below. Its
``[frozen]`` table was written from this run's own failure, which listed the
five swept gates under ``placement`` and the four added registers under
``clock_tree``; those nine names now stand under ``except``, and a second run
of ``frozen`` and ``goals`` alone checked them (below).

::

    PASS  equiv        6 of 6 items passed, 92 s
    PASS  slack        30 of 30 items passed, 111 s
    PASS  crossings    7 of 7 items passed, 125 s
    FAIL  frozen       4 of 6 items passed, 156 s
            fail placement: 5 changes: _34881_ (removed), _34882_ (removed), _34883_ (removed), _34884_ (removed), _34885_ (removed)
            fail clock_tree: 4 changes: u_apb_regs.nonfinite_q$_SDFFE_PN0P_ (added), ...
    PASS  clocks       16 of 16 items passed, 780 s
    PASS  drc          3 of 3 items passed, 2708 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 395 (at most 200)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpa_top_nonfinite: run once with --record, and commit it
    SIGNOFF FAIL dpa_top_nonfinite (not signed off): 28 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, faults

Every other check passed, among them equivalence with the patched RTL's
netlist, the crossing of the job's flag under its ``qualified`` scheme, the
bench on RTL and on both netlists, coverage, IR drop, LVS and routing. With
the nine names under ``except``, ``frozen`` passes (run of ``--only
frozen,goals``). Two items stay open and stand in ``signoff/pending``:

- ``goals``: 395 nets were routed again, against the 200 that the patch's size
  allows. The ECO routed 164; the other 231 are unchanged nets that the
  router's repair passes rerouted near its own rule markers, of which the
  start already held 432.
- ``record``: the run was made without ``--record``, and ``runs/signoff.csv``
  has no row for the ECO yet. The release run records it.

Sign-off's figures for run E, against the release 1.1 top: setup slack
+0.28 ps (+0.78), hold slack +5.1 ps (+3.4), port-register skew 46.7 ps at
SS (46.8), clock-pin slew 56.7 ps at TT (56.7), cell area 6,250.2 um2 (6,241.7),
wire length 1.132e6 um (1.130e6), power 276.34 mW (276.33), 32,919 cells at
synthesis (32,885).

Of the mutants drawn on the patched RTL, 28 of 30 and 19 of 20 were caught.
Two of them lie in the new logic, the exponent test of ``res_data_q[62]`` and
the last-beat compare, and both were caught. The three survivors are those of
release 1.1, which no port can show (``runs/top_mutants.rst``).

The project's own checks on run E's netlists and layout:

==================================== ==========================================
Check                                Result
==================================== ==========================================
flat timing, func SS                 setup +0.3 ps, hold +15.4 ps
flat timing, func FF                 setup +124.8 ps, hold +5.0 ps
flat timing, shift SS and FF         hold +7.9 ps and +5.1 ps
clock offset at the tile boundary    25.8 ps at SS, 22.5 ps at FF (limit 30)
scan shift, 20 chains                pass; chain 16 2,575, chain 19 158
four-state, patched RTL              pass, no unknown control output
Vt mix                               15.6% SLVT (limit 28%)
workload on the routed netlists      2,331 cycles, 512 results bit-exact
==================================== ==========================================

Not run on run E: ``make top-targets`` (it reads the placed frozen top, which
the ECO does not change) and the hand-off views, which the release run
writes from the ECO'd top.

Run F: guides on the changed nets only
--------------------------------------

Run F repeated run E with guides on the 164 changed nets alone, so that the
router could not take up the others, and without the start's extraction. Its
placement and repair were those of run E. The router kept the unchanged
nets, but it could then no longer repair the markers beside them::

    Completing 100% with 820 violations.      (pass 0)
    Completing 100% with 445 violations.      (pass 1)
    Completing 100% with 429 violations.      (pass 2)
    Completing 100% with 418 violations.      (pass 3)
    Completing 50% with 418 violations.       (pass 4, stopped)

The 418 that stay are about the 432 markers of the start, which only a
reroute of unchanged nets removes, and the router would have spent its
remaining 60 passes on them. Run F was stopped after 58 minutes, and the
script was returned to run E's. Two ways remain for the goal: end the router
after the pass that clears the ECO's own violations and compare the markers
left with the start's, or hold the unchanged nets as special nets in a
separate routing session, so that only the changed nets are routed.

Top ECO: hold repair off the input paths, port registers bounded, 5 ps lag
=========================================================================

The top of ``runs/top_class_balance.rst`` (flow of commits 382cb98 and
a5c21dd) missed sign-off on four items: setup on op_valid into W0 (-140.0 ps
at SS), the port-register skew (53.3 ps on row 0's a_valid register), one
clock pin's slew at TT (61.4 ps) and the clock offset at the tile boundary
(35.8 ps at SS). This record traces each miss to its cause on that layout,
gives the changes of commits 3612481 and 4fe1e1f, and the runs made with them.

Causes on the routed top of runs/top_class_balance.rst
------------------------------------------------------

Setup on op_valid. ``repair_timing -hold`` in the ECO put a HB4xp67 on
op_valid's existing branch of 8.9 fF. The ECO judges new cells before their
nets are routed, and a net whose pins change loses its extracted wire in the
timer, so the cell read +10.3 ps of setup there and 231 ps of delay once
routed (218 ps of output slew).

Port-register skew. Row 0's a_valid register is a W2 control register and,
since it also feeds op_ready, a port register. The ECO's balance aimed it at
its tile registers and put one stage ahead of its leaf buffer, 53.3 ps after
the port registers' mean at SS in sign-off.

Clock slew. The leaf net of the west strip's row 1 group spans the strip with
few sinks; with a BUFx24, the largest buffer, the ECO read 62.8 ps at TT and
sign-off 61.4 ps.

Clock offset. The flat pairs of that layout (``scripts/study/clock_pairs.tcl``,
the pairing of ``scripts/clock_skew.tcl`` written out pair by pair, one corner
per session, arrivals midway between early and late; summed up by
``scripts/study/clock_pairs.py``) give the tile register minus the W2 register
that feeds it:

============ =================== =================== ==========================
Tile pins    SS (ps)             FF (ps)             Notes
============ =================== =================== ==========================
b_data       -36 to 13 (row 0)   -27 to 12 (row 0)   the 68 registers that the
             -20 to 15 (row 1)   -21 to 10 (row 1)   ECO trimmed launch 20 ps
             -26 to 18 (row 2)   -24 to 5 (row 2)    after the rest of rows 0
             -33 to 14 (row 3)   -27 to 3 (row 3)    and 3
a_data,      -23 to 11           -19 to 8
a_first,
a_row
a_valid,     -22 to 18           -20 to 15           row 0's a_valid at 678 ps
rst_n,                                               (see above)
drain_*
scan_in      -29 to 20           -28 to 12           one hop each
============ =================== =================== ==========================

The 68 trimmed registers are the late tail at SS. A replay of the ECO's clock
balance of commit a5c21dd on the same base database with its SS parasitics
(``scripts/study/eco_clock_replay.tcl``, which printed the same balance lines
as the ECO's log) wrote each register's arrival before and after the balance;
against the flat arrivals of
the routed result, the trimmed registers read 5 to 13 ps later, relative to
the ECO's estimate, than registers whose leaf gained stages, and 15 ps later
than registers left alone (the late derate that the ECO reads and the flat
run's midway arrival differ by about 31 ps for every register alike). The trim itself adds 24 ps in the flat run (mean
over the 10 trimmed registers that share a leaf with untrimmed ones), as
planned; it is the estimate before the trim that ran early. Counting each
trimmed register 24 ps earlier at SS and 15 ps earlier at FF (the stage's
ratio of 0.6, not measured at FF) gives -28.9 to +20.5 ps at SS and -27.6 to
+15.0 ps at FF, against -35.8 to +20.4 and -27.6 to +15.0 ps as routed; both
corners centre about 5 ps below the 10 ps lag's aim.

Changes
-------

=================================== ==========================================
Change                              Cause
=================================== ==========================================
The nets from the inputs to the     The HB4xp67 on op_valid's branch. The pads
first registers are held while      go in at the register, where their new
``repair_timing -hold`` runs; the   net is short, and each is timed at every
pads mend those inputs at the       corner as it goes in. The held nets' pins
register; each held net's pins are  are compared after the repair, and a
compared afterwards                 change stops the ECO.
No balance stage takes a port       a_valid at 53.3 ps after the mean. The
register more than 38 ps after the  12 ps guard covers the stage wires, which
port registers' mean (50 ps less    the ECO does not extract. A leaf with such
12 ps); the ECO stops when it finds a register is delayed register by
fewer than 500 port registers       register.
A register is trimmed only when it  The trimmed registers launched 20 ps late.
is a stage and 20 ps early
DISTRIBUTION_LAG 10 -> 5 ps         The offsets without trims centre 5 ps
                                    below the 10 ps aim at both corners.
A clock leaf that the largest       The west strip's row 1 leaf at 61.4 ps.
buffer cannot drive within 57 ps at
TT is split at the median of its
sinks, the far half on a copy of
its driver at their centre
=================================== ==========================================

The ports that define the port registers are those of
``scripts/clock_skew.tcl`` (op_valid, op_data, res_ready in; op_ready,
res_valid, res_data out). A first ECO run of commit 3612481 found 5 port
registers, since the database's names carry escaped brackets; commit 4fe1e1f
finds them through the timer's instances and stops below 500.

Runs
----

.. image:: top_eco_inputs.png

The picture shows M2 to M5 of run Z's routed top after its ECO
(``flow/tile/picture.py`` on the ECO's GDS).


Run X: the ECO of commit 4fe1e1f on the base of runs/top_class_balance.rst
(build folder of the main checkout, cores 0 to 4, 5 threads). It ran to
detailed routing and was stopped there, so that run Y's detailed routing (22 GB
at its peak) would not meet its own (20 GB) in the 47 GB of the machine. Its
log before routing: 727 port registers found; the balance put 169 stages ahead
of leaf buffers and trimmed no register (68 before), and the launching
registers lay 11.1 ps after to 25.5 ps before their aims on the ECO's
estimate; hold repair held 2,632 nets from the inputs and inserted 127
HB4xp67 (314 before); 1,658 pads went in on 655 inputs.

Run Y: the top built from synthesis with commit 4fe1e1f on the signed-off tile
of release 1.0 (its files identical to the release run's), in a worktree of its
own with an empty top build folder, cores 5 to 14, 10 threads. Not a clean
clone.

=================================== ==================== =====================
Figure                              runs/top_class_      Run Y
                                    balance.rst
=================================== ==================== =====================
Top build, synthesis to GDS         not timed            94 min
Global route overflow, runtime      0, 19 s              0, 21 s
M6 over the busiest tile            652 of 1,316         651 of 1,316
ECO: HB4xp67 from hold repair       314                  102
ECO: pads (inputs)                  1,115 (444)          1,566 (654)
ECO: detailed route                 46 min               51 min, 0 violations
Setup at SS, sign-off               -140.0 ps            passes
Hold at FF, sign-off                +2.8 ps              -0.28 ps (4 endpoints,
                                                         0.65 ps in all,
                                                         op_data into W0)
Port-register skew at SS            53.3 ps              passes
Clock slew at TT                    61.4 ps              62.9 ps, the same pin
make clock-skew, SS / FF            35.8 / 27.6 ps       26.2 / 22.5 ps (pass)
Flat timing, func FF hold           +3.2 ps              -0.4 ps
Flat timing, shift FF hold          +4.2 ps              -3.7 ps (scan_in[4])
Flat timing, func SS setup          -138.5 ps            +4.8 ps
=================================== ==================== =====================

The clock offset now passes at both corners: per tile, -22.1 to +26.2 ps at SS
(tile 12 the highest, tile 1 the lowest) and within 22.5 ps at FF. The output
side (top registers minus the tile registers that feed them) reads -35.7 to
+8.1 ps at SS, mean -24.9 ps; the specification sets no bound there. The port
registers of ``scripts/clock_skew.tcl`` lie at 581.7 to 650.1 ps at SS, mean
631.8 ps, in the flat run; sign-off's port skew passes at every corner.

Run Y's sign-off ends in SIGNOFF FAIL with 26 checks passed, DRC (4,525 s),
LVS and IR drop among them; slack, clocks and levels fail, and record is open.
``levels`` and the power figure are those of the build folder, as for run Z
below. Three misses remain, each from the ECO's last steps:

- Hold at FF on four op_data inputs into W0, which the pads had brought to
  5.0 ps on the ECO's estimate: routed and extracted, they read -0.28 ps in
  sign-off and -0.4 ps in flat timing.
- Hold at FF in shift mode from scan_in[4] into row 0's b_data_q[18]: the
  balance put two stages ahead of that register's leaf buffer, and the ECO
  timed no shift path. Sign-off's shift mode has 4 endpoints under 0, the
  worst at -0.28 ps on op_data[150]; the flat check, whose reference register
  for the port budgets is chosen over the shift mode's clocked registers,
  reads -3.7 ps on scan_in[4].
- Clock slew at TT on row_reset_n[1]: the median cut moved the three drain
  registers 22 to 24 um from the driver and left that register, 61 um away,
  on the old leaf.

Changes after run Y (commit 2c32d46)
------------------------------------

=================================== ==========================================
Change                              Cause
=================================== ==========================================
The pads aim at 10 ps of hold       Inputs padded to 5.0 ps read -0.28 ps at
instead of 5 ps                     FF in sign-off once routed.
A second pad pass reads the shift   scan_in[4] at -3.7 ps in flat shift
constraints and pads the paths      timing. A pad on a scan input's path
from scan_in; the functional        changes no functional path. Every scan
constraints are read again after    input endpoint had a clock in shift mode
it                                  (the pass lists any that has none).
A clock leaf is split at the        The median cut left row_reset_n[1], 61 um
widest gap in its sinks' distances  from its driver, on the old leaf.
from the driver
=================================== ==========================================

Run Z: the ECO of commit 2c32d46 on run Y's routed base (a copy of its top
build folder with the same base files, its ECO variant empty), in a worktree
of its own, cores 0 to 4 and 11 to 14, 10 threads. Sign-off ran in two parts
beside each other, every check but DRC in one and DRC in the other.

=================================== ==================== =====================
Figure                              Run Y                Run Z
=================================== ==================== =====================
ECO: pads, functional (inputs)      1,566 (654)          1,830 (658), 35
                                                         inputs held short of
                                                         10 ps by setup
ECO: pads, shift (inputs)           none                 9 (7)
ECO: clock leaves split             3, median cut        3, at the widest gap:
                                                         1, 11 and 1 sinks
                                                         moved
ECO: detailed route                 51 min               58 min, 0 violations
ECO's own extraction, SS setup /    +4.8 / +0.6 ps       +0.8 / +5.3 ps
FF hold
Sign-off slack                      hold FF -0.28 ps     passes
Sign-off clocks                     slew 62.9 ps at TT   passes
make clock-skew, SS / FF            26.2 / 22.5 ps       26.0 / 22.3 ps (pass)
Flat timing, func SS setup / hold   +4.8 / +12.1 ps      +0.8 / +15.4 ps
Flat timing, func FF hold           -0.4 ps              +5.3 ps
Flat timing, shift SS / FF hold     +1.6 / -3.7 ps       +7.9 / +5.3 ps
=================================== ==================== =====================

The worst setup path of run Z at SS ends on a W2 B register,
``gen_row[1].u_distribution.b_data_q[459]`` (+0.8 ps in flat timing and on
the ECO's extraction): the paths from the operand entries into the W2 B
registers are the ones that the lag serves (specification, distribution
registers by class), and the lag of 5 ps gives them 5 ps less than the 10 ps
lag did. Run Y's worst setup (+4.8 ps) ended on a W2 A register,
``gen_row[3].u_distribution.a_data[12]``.

Run Z's sign-off without DRC (``signoff run signoff/dpa_top.toml --only``
every check but drc, commit 2c32d46's configuration)::

   FAIL  slack        30 of 31 items passed
           fail pending/setup/func/*: nothing fails under the pending row dpa_top:slack:setup/func/*: remove the row
   FAIL  clocks       16 of 18 items passed
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row dpa_top:clocks:port_skew/func/SS/clk: remove the row
           fail pending/slew/*/TT: nothing fails under the pending row dpa_top:clocks:slew/*/TT: remove the row
   FAIL  levels       0 of 1 items passed
           fail dpa_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: cell_area_um2=6241.7 wire_length_um=1.13e+06 power_mw=31.927 setup_slack_ns=0.00078 hold_slack_ns=0.003419
   SIGNOFF FAIL dpa_top (not signed off): 25 passed; failed: slack, clocks, levels; open: record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Every timing item passes: setup +0.78 ps at SS (into the W2 B register
above), hold +3.4 ps at FF, port-register skew 46.8 ps at SS on row 0's
a_valid register (30.0 ps at FF), clock slew 56.7 ps at TT. Slack and clocks
fail only on the pending rows that no longer fail, which this commit removes
from ``signoff/pending``. The port skew is 3.2 ps inside its limit: the ECO
held a_valid at 38 ps on its estimate, and the routed stage wires added about
9 ps. ``levels`` fails because no sign-off run of the tile had judged the
tile's GDS in this build folder (the tile was copied from the main checkout's
build folder; ``make signoff`` signs the tile off first). The top's power
figure (31.9 mW) counts the top's own cells only for the same reason; with
the tiles it was 274.4 mW in release 1.0. LVS, IR drop, routing,
equivalence, the bench, gate-level simulation, coverage and mutants pass.

Run Z's DRC in a sign-off run of its own (``--only drc``), beside the other::

   PASS  drc          3 of 3 items passed, 2725 s
           note: the deck ran on 320 of the die's 1599 windows; --seed draws others
           note: 233495 markers lie in 19 rules that stock blocks break too, and are not judged

With it, every check of the top's sign-off passes on run Z's layout except
``levels``, which the build folder decides, and ``record``, whose figures the
release run records again.

South pins off the RAMs, a channel between the feedback RAMs, and the whole sign-off run
=========================================================================================

Global routing of ``grid_r2`` ended 28 tracks over the adjusted capacity on
27 M6 gcell edges, with free tracks, before detailed routing. The congestion
report places 23 of the edges over the residual RAM, at x = 99 to 111 um and
y = 0 to 16 um, and four over the junction of the two feedback RAMs, at
y = 44.5 to 45.6 um. Over a RAM only M5 to M7 are open (the RAMs obstruct M1
to M4), M6 is the one horizontal layer there, and each M5 strap pair of the
grid takes a 0.45 um M6 pad for its via stack every 3.57 um. The nets on the
edges over the residual RAM were mostly APB nets: their pins stood over the
RAM and east of it, and the placer put the APB registers west of it, between
the RAM and column 2. At the feedback junction, nets between the capture
logic west and east of column 2 crossed over FB0 right above FB1.

Trials, each from the floorplan on ``grid_r2``'s netlist, judged at global
route (first route, then the incremental route after the stage's repair):

.. list-table::
   :header-rows: 1

   * - change
     - first route
     - after repair
     - ECO setup, hold (ps)
   * - ``grid_r2``
     - 28 tracks on 27 edges
     - 27 on 26
     - +41.6, +9.4
   * - M6 kept a fifth in reserve (from a quarter), placement of ``grid_r2``
     - 23 on 22
     - 17 on 17
     - not run
   * - M6 kept 15% in reserve, placement of ``grid_r2``
     - 16 on 15
     - 16 on 16
     - not run
   * - APB pins moved east of the residual RAM
     - 35 on 33
     - 30 on 29
     - not read
   * - APB pins between FB1 and the residual RAM, scan pins east of it
     - 10 on 8
     - 9 on 8
     - +37.0, +5.7
   * - and FB0 5.4 um above FB1
     - 0
     - 4 on 4, single tracks in the QR cluster
     - +50.4, +9.2
   * - and M4 to M7 kept a fifth in reserve (commit 7f89ecd)
     - 0
     - 0
     - +50.6, +9.3

A lower reserve on M6 alone moved little, since the edges over the RAM had
capacities of 1 to 6 tracks. The pins and the channel removed the cause.
The last four edges carried one extra track each in the QR cluster after
the stage's 655 hold buffers were placed; the router rated its tightest area at 86% of
what detailed routing can fill with a quarter in reserve and 89% with a
fifth, and detailed routing ended clean in both.

This run is the flow of commit da42a7f from synthesis in a fresh clone
(``make signoff SIGNOFF_JOBS=8``). Its final DEF is byte for byte that of
the last trial (sha256 55defa17...).

.. list-table::
   :header-rows: 1

   * - figure
     - ``grid_r2``
     - ``final_r4``
   * - global route overflow, first route and after repair
     - 28 on 27 edges, 27 on 26
     - 0 and 0 (total congestion 0 on every layer)
   * - detailed route violations
     - 0
     - 0
   * - setup at SS after the ECO, extracted (ps)
     - +41.6
     - +50.6
   * - hold at FF after the ECO, extracted (ps)
     - +9.4 functional, +10.2 shift
     - +9.3 functional, +9.9 shift (570 hold buffers in the shift ECO)
   * - IR estimate, vectorless (TT, 125.7 mW)
     - VDD 2.56%, VSS 1.46%
     - see below
   * - IR estimate, workload activity (TT)
     - VDD 3.11%, VSS 2.36% at 180.9 mW
     - VDD 3.04%, VSS 2.30% at 180.7 mW, a miss

A trial with the QR array's unpacked arrays declared from 0 (synthesis to
routing, and sign-off's rtl check on it) was not kept: the cell tags then
found their partners by name, but 544 registers still differed. The tags
and slot flags were listed under ``[[retimed]]`` instead (commit da42a7f),
and the rtl check passed on ``grid_r2``'s layout and on this one.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit da42a7f, with an
empty build folder, rebuilt the layout and the views in about 14 minutes
and ran ``signoff run signoff/deneb_dpd.toml -j 8 --record`` in 2.0 hours
(7,185 s), with other runs on the machine. The verdict is SIGNOFF OPEN: 26
checks pass, none fails, and the three open ones are the pending rows that
name a fault of the command (gatesim, power, ir). It wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, rebuilt, size, design, structure, equiv, rtl, bench, grid,
       lvs, placement, crossings, electrical, parasitics, slack, corners,
       exceptions, constrained, clocks, sdc, macros, coverage, routing, drc,
       mutants, goals
     - pass. Slack 45 of 45 items: worst setup +59.4 ps (functional, SS),
       worst hold +9.6 ps (functional, FF); shift mode +2,328.7 ps and
       +9.6 ps. DRC: no violation on 85 of the die's 425 windows, and
       49,779 markers of the 15 rules that stock blocks also break, not
       judged. rtl: 7 of 7 items, 2,242 of 58,030 points on random runs.
       Coverage: lines 98.7%, branches 97.8%. Mutants 26 of 30 and 17 of 20
   * - gatesim
     - open: 0 of 20 runs pass, the same misses as on ``grid_r2``
   * - power, ir
     - open: the activity run of the workload fails in the same two-state
       gate simulation, so there is no power and no drop figure

Short excerpt of the run's summary::

   PASS  slack        45 of 45 items passed, 3713 s
   PASS  rtl          7 of 7 items passed, 4100 s
   PASS  drc          3 of 3 items passed, 6844 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 49779 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  gatesim      0 of 20 items passed, 7058 s
   PASS  mutants      2 of 2 items passed, 7185 s
   SIGNOFF OPEN deneb_dpd (not signed off): 26 passed; open: gatesim, power, ir;
     not applicable: frozen, antenna, levels, faults, record

The run's bench is that of commit 423f1d8, with the FOLD_CYCLES check that
kills the QR clear-state mutant (110). Seven mutants survive it: 16, 18, 19,
21, 97, 102 and 109. ``tb/README.rst`` gives the reason why no port sees
each of the first six, read from the RTL. Mutant 109 (presetn no longer
clears the arm register) is caught by the presetn sweep over a
configuration write of commit 4299cde, which came after this run. The
function checks on that bench (``signoff run ... --only
lock,design,bench,coverage,mutants``) pass: bench 16 of 16 items, ten runs
in 28.6 s of CPU, coverage 98.7% and 97.8%, mutants 26 of 30 and 18 of 20,
with 16, 18, 19, 21, 97 and 102 surviving.

Own checks
----------

The own checks were run with ``make checks`` from the working tree of
commit 27389cf (the IR estimate at the workload's activity) on this
layout's build, in 50 minutes; the own checks of the ``make signoff`` call
itself, at the older commit, were stopped. Nine of ten pass (excerpt of
the run's lines, the IR line shortened):

.. code-block:: text

   lane_table     PASS worst difference -25.9 ps, worst setup slack 182.2 ps, worst hold slack 192.9 ps
   fb_clk_tree    PASS insertion 43.3 ps, spread 0.7 ps
   clk_core_tree  PASS insertion 288.7 ps, skew 27.5 ps over 17306 sinks
   vt_share       PASS SLVT 13.4% of 105049 cells (LVT 90931, SLVT 14118)
   outline        PASS utilization 51.9% at the floorplan, die 246.08 x 164.97 um (1.492:1)
   m7_reserve     PASS 34.6% of M7 track length blocked, 0 signal shapes in the blockages
   scan_shift     PASS 20 chains, 1920 bits compared, longest chain delay 1017 cycles, 18906 flops in chain order in 8 cycles
   reset_xprop    PASS every control output known from 80000 ps after the last release (seed 1)
   gate_sim       PASS bench on both netlists, 10 runs
   ir_estimate    FAIL VDD 3.04% VSS 2.30% of 0.70 V at 180.7 mW (workload activity from 60000 to 62000 ns, 18924 of 18924 registers matched)

The IR estimate's miss stands in ``signoff/pending`` with its figure. The
workload's window is the middle of the first fold, the busiest phase (0.115
transitions a register per clk_core cycle, against 0.014 in the search and
the solve). The analysis spreads the register densities through the
rotation cells' multipliers, which takes the cells from 66 mW (vectorless)
to 121 mW; that spread has not been checked against a gate-level
simulation of the window. Meeting 3% with this figure needs about 1.3% less
drop on VDD, for example one more M8 strap of VDD in each bump period or
wider M9 straps, which was not tried.

The views were rewritten by ``make views`` in the same build, and the
integration notes take their insertion, lane window and pin figures from
them. The layout picture (``doc/layout.png``) is this layout.

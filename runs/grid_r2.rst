Second rework of the power grid, and the whole sign-off run on it
=================================================================

The IR estimate of ``grid_r1`` missed 3% on both rails (VDD 5.57%, VSS
3.26%). Its voltage file names the worst nodes: the supply terminals of the
two east R RAMs themselves (39 and 36 mV on VDD, 23 and 20 mV on VSS),
then the cells of the 24 um strip east of the last VDD M9 strap (up to
26 mV), then the two middle R RAMs (20 to 22 mV on both rails, although M9
straps of both nets pass over them). The ``grid_r1`` record put the worst
drop "beside" the east R RAMs; it lay on the RAMs.

Two causes follow from the grid's DEF and the figures:

- An R RAM draws its Liberty power and 3 mW on 8.36 x 33.6 um, several times
  the logic's power density, and its M4 supply bars reached the grid through
  two M5 straps of each net only, each with a stack to M8 every 10 um. The
  QR cluster's third M5 set stopped one stripe period short of the east
  edge, so the east R RAMs did not get it.
- The strip east of the last VDD M9 strap (x = 221.04 um) gets VDD through
  M8 alone, and the east R RAMs stand at its far end.

Trials, each run on ``grid_r1``'s placed and routed database with the grid
drawn again by the changed grid script, and the estimate run on it with
``grid_r1``'s extracted parasitics (the same 125.7 mW):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - ``grid_r1``
     - 5.57%
     - 3.26%
   * - four more M5 pairs over each R RAM, QR set to the east edge
     - 4.13% (28.9 mV)
     - not read
   * - and M8 2.0 um wide (from 1.6)
     - 3.63%
     - 2.31%
   * - and M6 544 nm wide (from 288)
     - 3.39% (23.7 mV)
     - not read
   * - M8 2.0 um every 50/7 um a net, M6 544 nm, M5 pairs as above
     - 2.39%
     - 1.38%
   * - the same with M6 288 nm (the committed grid)
     - 2.56%
     - 1.46%

Two full runs decided the rest. With 544 nm M6 straps at the new pitch, M6
lost 13% of its routing resource and global routing ended 75 tracks over on
70 gcell edges (71 of them on M6); the M6 straps stay 288 nm. Moving the east
R RAMs 10 um west, off the edge, gave 46 tracks over with the 288 nm M6 and
was dropped, since the grid alone meets the limit.

The grid of commit ccf8f6a (``flow/pdn.tcl``): M8 straps 2.0 um wide, one of
each net every 50/7 um (7.14 um), VDD and VSS 3.57 um apart, still through
every bump row of their net; M6 straps 288 nm wide on the same pitch,
halfway between the M8 straps; four more M5 pairs over each R RAM in the
free part of each M7 stripe period; the QR cluster's M5 set carried to the
east edge. The final DEF has 1,449 stacks from M5 to M8 on each net (896 in
``grid_r1``) and 667 M8 to M9 via arrays (464). The commit message gives
1,472 stacks, the count of the trial with the moved R RAMs.

This run is the flow of commit ccf8f6a from synthesis in a build folder of
its own; ``make signoff`` in a fresh clone of the same commit rebuilt the
same final DEF byte for byte (sha256 d4f2249e...).

.. list-table::
   :header-rows: 1

   * - figure
     - ``grid_r1``
     - ``grid_r2``
   * - global route overflow
     - 7 tracks on 6 gcell edges
     - 28 tracks on 27 gcell edges (all M6), with free tracks
   * - detailed route violations
     - 0
     - 0
   * - setup at SS after the ECO, extracted (ps)
     - +39.7
     - +41.6
   * - hold at FF after the ECO, extracted (ps)
     - +9.0 functional, +10.2 shift
     - +9.4 functional, +10.2 shift (671 hold buffers in the shift ECO)
   * - lane table (own check)
     - worst -15.5 ps
     - worst -14.9 ps, PASS
   * - IR estimate, VDD and VSS (TT, vectorless, 125.7 mW)
     - 5.57%, 3.26%
     - 2.56%, 1.46% (average 0.39% and 0.35%), PASS

Own checks (``make checks`` on this layout): all ten pass. Lane table worst
-14.9 ps (setup slack >= 171.7 ps, hold >= 204.0 ps); fb_clk insertion
32.6 ps and spread 1.3 ps at the 16 capture flops; clk_core insertion
265.9 ps and skew 24.0 ps over 17,306 sinks; SLVT 13.6% of 104,847 cells;
utilization 51.9% at the floorplan, die 246.08 x 164.97 um; 34.6% of the M7
track length reserved with no signal shape in it; scan shift over the 20
chains; every control output known after reset; the gate-level bench's ten
runs on both netlists; the IR estimate as above. The check keeps no voltage
map. In the map of the last trial above (the same grid on ``grid_r1``'s
placement, whose worst drops, 17.9 and 10.2 mV, equal this run's), the worst
VDD drop lies on the two east R RAMs and the worst VSS drop on
``u_fb_ram_1``. The scan bench with the chain-order reading (commit a73cefd,
after this layout) was run by hand on this netlist and passes: 18,906 flops
in chain order in 8 cycles.

The views were written again (``make views``): the LEF holds the present
bump pattern's M9 straps as the supply pins, the port arcs name the same
related pins as those of ``final_r3``, and the insertion figures of
``doc/integration.rst`` are read from them (clk_core 223 to 262 ps at SS).
The layout picture (``doc/layout.png``) is this layout.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=5`` in a fresh clone of commit ccf8f6a, with an
empty build folder, rebuilt the layout and the views in 15 minutes and ran
``signoff run signoff/deneb_dpd.toml -j 5 --record`` in 2.6 hours
(9,428 s), then the own checks. The verdict is SIGNOFF OPEN: 25 checks pass,
none fails, and the four open ones are the pending rows that name a fault of
the command (rtl, gatesim, power, ir). It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, rebuilt, size, design, structure, equiv, bench, grid, lvs,
       placement, crossings, electrical, parasitics, slack, corners,
       exceptions, constrained, clocks, sdc, macros, coverage, routing, drc,
       mutants, goals
     - pass. Slack 45 of 45 items: worst setup +49.2 ps (functional, SS),
       worst hold +9.5 ps (functional, FF); shift mode +2,374.7 ps and
       +9.8 ps. DRC: no violation on 85 of the die's 425 windows, and 49,797
       markers of the 13 rules that stock blocks also break, not judged.
       Coverage: lines 98.7%, branches 97.8%. Mutants 86.7% (26 of 30),
       control mutants 80.0% (16 of 20)
   * - rtl
     - open: 538 of 15,934 registers of u_qr mis-paired, as on ``final_r3``
   * - gatesim
     - open: 0 of 20 runs pass, the same first misses as on ``final_r3``
       (workload: bank 1 addr 0 wrote 16378 at 166.3 us, from all four
       starts)
   * - power, ir
     - open: the activity run of the workload fails in the same two-state
       gate simulation, so there is no power and no drop figure

Short excerpt of the run's summary::

   PASS  drc          3 of 3 items passed, 8938 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 49797 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  gatesim      0 of 20 items passed, 9000 s
   OPEN  rtl          5 of 6 items passed, 9107 s
   PASS  mutants      2 of 2 items passed, 9428 s
   SIGNOFF OPEN deneb_dpd (not signed off): 25 passed; open: gatesim, rtl,
     power, ir; not applicable: frozen, antenna, levels, faults, record

Eight mutants survive the bench (the check passes at 86.7% and 80.0%), the
same eight as on ``final_r3``, and no bench run was added for them:

- 16: ``~scan_mode`` stuck at 0 in the read enable of an R RAM wrapper
  (``rtl/dpd_rf_128x64.sv``)
- 18: the QR unit's clock-gate enable stuck at 1
- 19: a stage of the APB event synchronizer of the core reset stuck at 1
- 21: ``push_q`` of the reference receiver stuck at 1
- 97: ``level_valid_q`` stuck at 1 in the error and basis unit's partner
  load
- 102: ``enable_solve`` stuck at 1 in the back-substitution clock-gate
  enable
- 109: ``apb_rst_n`` stuck at 1 in the arm register's reset term
- 110: ``data_rows_done[1]`` stuck at 1 in the QR array's clear state

The own checks of ``make signoff`` ran at the end of the same command in the
fresh clone and gave the same ten PASS lines as above ("0 of 10 own checks
pending"). The command then ended with exit 2, as it does on any verdict
but SIGNOFF PASS ("sign-off verdict: OPEN"). Not run on this layout: the
chip-level use of the views.

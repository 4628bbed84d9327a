Runs
====

Each row is one run of the flow. Setup figures are at SS with the SDC's
derates and uncertainty, hold at FF, both with ideal clocks until the clock
tree exists. Overflow and DRC count stay empty until global and detailed
routing have run. Area is the standard-cell area after the last stage
reached, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - ``synth_first``
     - synthesis
     - -78 (synthesis estimate, before repair)
     - -4,372
     -
     -
     -
     - 15,100
   * - ``place_r1``
     - placement and repair
     - +35.7
     - 0
     - +10.3
     -
     -
     - 16,473
   * - ``place_r2``
     - placement and repair, CI checks
     - +58.9
     - 0
     - +10.1
     -
     -
     - 16,153
   * - ``route_trial``
     - detailed route (earlier netlist)
     - +26.6 (after the tree)
     - 0
     - +10.0
     - 0 (7 edges over the adjusted capacity, with free tracks)
     - 971
     - 16,799
   * - ``final_r1``
     - routed and ECO-repaired
     - +38.2 (extracted)
     - 0
     - +4.1 (extracted, FF)
     - 0 (4 edges over the adjusted capacity, with free tracks)
     - 0
     - 16,509
   * - ``final_r2``
     - routed, functional and shift ECO
     - +35.1 (extracted)
     - 0
     - +9.2 functional, +9.9 shift (extracted, FF)
     - 0 (1 edge over the adjusted capacity, with free tracks)
     - 0
     - 16,533 before the shift hold buffers
   * - ``final_r3``
     - routed, functional and shift ECO, whole sign-off run recorded
     - +35.1 (extracted); sign-off +47.8
     - 0
     - +9.2 functional, +9.9 shift (extracted, FF); sign-off +9.8
     - 0 (1 edge over the adjusted capacity, with free tracks)
     - 0 (sign-off DRC: no marker judged)
     - 16,398 (sign-off's cell area)
   * - ``grid_r1``
     - routed, functional and shift ECO, with the reworked power grid
     - +39.7 (extracted)
     - 0
     - +9.0 functional, +10.2 shift (extracted, FF)
     - 0 (6 edges over the adjusted capacity, with free tracks)
     - 0
     - not read
   * - ``grid_r2``
     - routed, functional and shift ECO, second grid rework, whole sign-off
     - +41.6 (extracted)
     - 0
     - +9.4 functional, +10.2 shift (extracted, FF)
     - 0 (28 tracks on 27 M6 edges over the adjusted capacity, with free
       tracks)
     - 0
     - 16,404
   * - ``final_r4``
     - routed, functional and shift ECO, south pins and feedback channel,
       whole sign-off
     - +59.4 (sign-off, SS)
     - 0
     - +9.6 functional, +9.6 shift (sign-off, FF)
     - 0
     - 0
     - 16,444
   * - ``final_r5``
     - routed, functional and shift ECO, 408 nm M5 straps over the R RAMs,
       whole sign-off (SIGNOFF PASS)
     - +60.4 (sign-off, SS)
     - 0
     - +9.9 functional, +9.9 shift (sign-off, FF)
     - 0 (2 M3 edges over the adjusted capacity, with free tracks)
     - 0
     - 16,448
   * - ``final_r6``
     - the layout of ``final_r5`` rebuilt from a plain shell (release
       1.0.1), whole sign-off (SIGNOFF PASS) and the release run
     - +60.4 (sign-off, SS)
     - 0
     - +9.9 functional, +9.9 shift (sign-off, FF)
     - 0 (as ``final_r5``)
     - 0
     - 16,448
   * - ``eco_r1``
     - release 1.1 ECO on the database of ``final_r5``, routed; ten
       sign-off groups pass, no whole run
     - +52.5 (OpenROAD, SS, the stage's extraction)
     - 0
     - +8.3 functional, +9.2 shift (OpenROAD, FF)
     - overflow 1 in the incremental route, cleared by its passes
       (``rel11_r1.rst``)
     - 0
     - 16,467 (sign-off placement group)
   * - ``rel11_r1``
     - ``make signoff`` over release 1.0 and the release 1.1 ECO in a
       fresh clone: 1.0 SIGNOFF PASS, the ECO SIGNOFF FAIL on mutants
       alone
     - +60.4 (sign-off, SS, both layouts)
     - 0
     - +9.3 functional and shift on the ECO, +9.9 on 1.0 (sign-off, FF)
     - 0 (as ``final_r5``)
     - 0
     - 16,467 (ECO), 16,448 (1.0)
   * - ``eco_r3``
     - the ECO stage with new loads of an output port joined ahead of its
       buffer; views and chip check, no sign-off run
     - +52.5 (OpenROAD, SS, the stage's extraction)
     - 0
     - +8.3 functional, +9.2 shift (OpenROAD, FF)
     - overflow 1 reported by the incremental route, not traced
     - 0
     -
   * - ``rel11_r2``
     - ``make signoff`` with the release bars in a fresh clone, on the ECO
       with new port loads joined ahead of the port's buffer: 1.0 SIGNOFF
       PASS, the ECO SIGNOFF FAIL on its ``tool:`` mutants row alone; view
       and chip checks pass on both layouts
     - +60.4 (sign-off, SS, both layouts)
     - 0
     - +9.3 on the ECO, +9.9 on 1.0 (sign-off, FF)
     - 0 (as ``final_r5``)
     - 0
     - 16,467 (ECO), 16,448 (1.0)
   * - ``outline_r1``
     - the layout at the 52% start with the scan flops counted, in a fresh
       clone, the record written by runs of its own, and ``make signoff``
       with the release bars on that build: 1.0.2 SIGNOFF PASS, 1.1.1 SIGNOFF FAIL on its ``tool:`` mutants
       row; the own IR estimate misses 3% on VDD (3.09%); view checks pass,
       chip check passes on 1.0.2's views after the abstract fix and fails
       two model figures on 1.1.1's
     - +48.3 (sign-off, SS, both layouts)
     - 0
     - +8.8 on the ECO, +8.6 on 1.0.2 (sign-off, FF)
     - 0 in the final congestion report
     - 0
     - 16,363 (ECO), 16,345 (1.0.2)
   * - ``outline_r2``
     - the bump pattern set for the wider core and the timing models'
       joined inputs, laid out in a fresh clone, the record written by runs
       of its own, and ``make signoff`` with the release bars on that build:
       1.0.3 SIGNOFF PASS, 1.1.2 SIGNOFF FAIL on its ``tool:`` mutants row;
       own checks ten of ten on both layouts (IR estimate 2.50% on VDD);
       chip checks pass on both sets of views; view checks fail the scan_clk
       reference pin at FF (2.37 ps, 2.0 allowed) until the shift SDC is
       written once for each corner (cc7516c), after two trials taken back
     - +48.0 (sign-off, SS, both layouts)
     - 0
     - +9.6 (sign-off, FF, both layouts)
     - 0 in the final congestion report
     - 0
     - 16,360 (ECO), 16,343 (1.0.3)

Records:

- ``synth_first.rst``: cell counts per unit and the choice of ``ROT_CELLS``.
- ``place_r1.rst``: first placement of the full design, and the fixes that
  followed it.
- ``place_r2.rst``: clean run of the CI flow, figures per clock.
- ``route_trial.rst``: the first detailed route, whose violations at the
  mirrored R RAMs' pins led to the M5 track rule of the floorplan.
- ``final_r1.rst``: the first full run to the final database, with the
  clock trees, the routed repair and the first whole sign-off run.
- ``final_r2.rst``: the run with that sign-off run's fixes, and the sign-off
  groups re-run on it.
- ``final_r3.rst``: the same layout rebuilt from a fresh clone, the whole
  sign-off run with its record (``signoff.csv``), and the two faults of the
  sign-off command that keep it open.
- ``grid_r1.rst``: the power grid's faults found in the IR estimate's map,
  the reworked grid and its figures.
- ``grid_r2.rst``: the second grid rework (wider and denser M8, more M5 over
  the R RAMs), which brings the IR estimate under 3%, and the whole sign-off
  run of ``make signoff`` in a fresh clone on that layout.
- ``final_r4.rst``: the cause of ``grid_r2``'s overflow (south pins over
  the residual RAM, the feedback RAMs stacked without a channel), the
  layout without overflow, the IR estimate at the workload's activity and
  the whole sign-off run of ``make signoff`` on it.
- ``gatesim_trace.rst``: the gate-level simulation fault of the sign-off
  command traced to four cells that its two-state model never updates,
  and why it did not show on ``final_r5``.
- ``grid_r3.rst``: the drop map of ``final_r4`` and the grid trials on its
  routed database that led to the wider M5 straps over the R RAMs.
- ``final_r5.rst``: the layout with those straps, the whole sign-off run
  of ``make signoff`` on it (SIGNOFF PASS), the own checks and the timing
  record of the closed layout.
- ``drc_markers.rst``: where the markers of the two unjudged via rules
  that rose on ``final_r5`` lie, the stock design's count and the grid
  trials on the routed database.
- ``final_r6.rst``: the Makefile fix that lets ``make signoff`` run from a
  plain shell, and release 1.0.1's ``make signoff`` and release run in a
  fresh clone.
- ``eco_r1.rst``: the release 1.1 change found by function and put on the
  released routed database as one ECO stage.
- ``rel11_r1.rst``: ``make signoff`` over both layouts from a clean
  checkout, the two sign-off verdicts, the figures of both layouts, the
  mutant that the command leaves undecided on the ECO's RTL, and the trace
  of the ECO stage's overflow, hold change and rerouted nets; and
  ``eco_r3``, the ECO stage fix for the chip check's ``apb_pready`` miss.
- ``rel11_r2.rst``: ``make signoff`` with the release bars over both
  layouts from a clean checkout, on the ECO layout with the ``apb_pready``
  fix: both release verdicts, the ECO's figures and view changes, the chip
  check on its views, and the retried ``tool:`` row.
- ``outline_r1.rst``: the starting utilization measured after the scan
  swap (55.4% on the old outline, seen to fail both checks), the core sized
  for the scan netlist, the pin moved off a wide strap, the new record, both
  release verdicts on the new layout and the own IR estimate's miss.
- ``outline_r2.rst``: the bump pattern set by the R RAMs with seven rows,
  the own IR estimate from 3.09% to 2.50% on VDD, the timing models' joined
  inputs behind the chip check's 10.39 ps, the timing record on an R RAM
  with two clocks, the hand-off SDC's scan_clk reference pin with the two
  trials on it and the shift SDC of each corner, and both release
  verdicts.

Third full run and the first whole sign-off run with a record
==============================================================

This run is the layout of ``final_r2`` rebuilt from commit f943bfa, whose
only change to the flow's inputs is the shift-mode reset budget in
``constraints/shift.sdc``. A fresh clone rebuilt synthesis to the views in
16 minutes on 5 cores (8 threads), and its final DEF was byte for byte the
DEF of ``build/`` (sha256 336ae55b...). The two GDS files differ only in the
time stamps of their library and cell records.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - detailed route, extracted
     - +83.2
     - -25.5 (functional)
   * - functional ECO
     - +35.1
     - +9.2
   * - shift ECO (603 hold buffers, 22 cells resized)
     - not re-timed in functional mode by the flow
     - shift +9.9

Global routing left one gcell edge over the adjusted capacity, with free
tracks, and detailed routing ended with no violation.

Whole sign-off run
------------------

``signoff run signoff/deneb_dpd.toml -j 4 --record`` on this layout took
3.3 hours (11,757 s). DRC ran 85 windows of the die, and for the first two
hours the gate-level runs held three of the four job slots. It wrote
``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 24 checks passed, drc
and record failed only because their pending rows had no miss left under
them (both rows are removed), and gatesim, rtl, power and ir stayed open.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, rebuilt, size, design, structure, equiv, bench, grid, lvs,
       placement, crossings, electrical, parasitics, slack, corners,
       exceptions, constrained, clocks, sdc, macros, coverage, routing
     - pass (slack 45 of 45 items, both modes at SS, TT and FF; coverage 3 of
       3)
   * - drc
     - 3 of 4 items pass; the fourth is the stale pending row. The deck ran
       on 85 of 425 windows, and 41,160 markers of 13 rules that stock
       blocks also break were not judged. The M6 and M9 width markers of
       ``final_r1`` are gone.
   * - rtl
     - open, see below
   * - gatesim
     - open, 0 of 20 runs pass, see below
   * - mutants, goals
     - pass (bench_row_cycles 112.4)
   * - power, ir
     - open: the activity run of the workload fails on the final netlist in
       the same two-state gate simulation as gatesim, so there is no power
       and no drop figure

The rtl miss
------------

::

   fail registers: 538 of 15934 registers' next states differ from the RTL:
     u_qr.cell_data[0][1], u_qr.cell_data[0][2], ... and 533 more
   note: 3030 registers of the RTL have no partner: u_qr.cell_valid[1][0],
     u_qr.cell_valid[0][0], u_qr.cell_data[1][0], u_qr.cell_data[0][0], ...

The QR array declares its pipeline tags as unpacked arrays from 1
(``cell_valid [ROT_CELLS][1:CELL_DEPTH]`` and the other ``cell_*`` arrays).
The check's reading of the RTL names their elements from 0, so
``u_qr.cell_valid[1][0]`` appears, an element that the RTL does not
declare, and each named element is paired with the netlist register one
stage away. Every register that differs or has no partner is in ``u_qr``
and reads those arrays or the row buffer (write_word 256, slot_busy 84,
x_operand 72, start_x 36, write_address 28, the cell tags 48 and 14 more).
The flow's equivalence check proves the stitched netlist equal to the RTL
with the synthesis tool's own reading, and the gate-level bench below gives
every event at the RTL's time. The item is listed as a fault of the check.
Declaring those arrays from 0 would avoid it, at the cost of an RTL change
after freeze and a new layout.

The gatesim miss
----------------

Sign-off's gate-level simulation fails every run on both netlists (11 to
36 errors a run; the coefficients miss the exact model by a few LSB):

::

   ERROR 142516.300 ns: silent band: RESID0 2891, the window gives 2072
   ERROR 142586.300 ns: silent band: coefficient 1 written as 042e0185, the window gives 04370180

That simulation was rebuilt from its own sources with a monitor added
(``build/gdbg*``, not committed). It matches the RTL up to the last rows of
the first fold of the silent run. There the error and basis unit does not
set ``issue_done_q`` after row 127 of band 1, so it issues further rows and
the QR array takes 257 and more rows where the RTL takes 256. The fold then
ends 16 us late, on other data.

The apb run fails much earlier, at 5 us: ``ROWS 100: 014 reads 00000040``,
so the limit on ROWS took 100 for a value under 64. The check's own
flattened netlist (``gatesim/synth/flat.sv``, its cell models written out as
expressions) was then run with the same bench:

.. list-table::
   :header-rows: 1

   * - simulation of the check's flattened netlist
     - apb run
   * - two-state, as the check builds it
     - fails, ROWS 100 reads 0x40
   * - two-state, rebuilt without optimisation (-O0)
     - fails otherwise, ``prdata 44504401 in a write`` at 4.6 us
   * - four-state simulator
     - BENCH PASS

The same netlist gives three outcomes, and only the two-state builds fail,
each in its own way. Which evaluation goes wrong has not been found.

The same synthesized and final netlists pass the same five runs in the
four-state simulator with the kit's own cell models (own check
``gate_sim``), and every actuator event lands at the RTL's time to the
picosecond (first coefficient set of the silent run at 54,740.174 ns in
both). The QR array synthesized alone also passed its unit bench at four
sizes on the kit's models. The item is therefore listed as a fault of the
check, with ``gate_sim`` standing in.

Own checks
----------

``make checks`` on this layout, all pass but the IR estimate:

::

   PASS lane table: worst difference -15.0 ps, worst setup slack 171.9 ps, worst hold slack 203.9 ps
   PASS fb_clk_tree: insertion 32.7 ps, spread 1.3 ps
   PASS clk_core_tree: insertion 260.4 ps, skew 22.8 ps over 17306 sinks
   PASS vt share: SLVT 13.6% of 104789 cells (LVT 90530, SLVT 14259)
   PASS outline: utilization 51.9% at the floorplan, die 246.08 x 164.97 um (1.492:1)
   PASS m7 reserve: 34.6% of M7 track length blocked, 0 signal shapes in the blockages
   PASS 20 chains, 1920 bits compared, longest chain delay 1017 cycles
   PASS every control output known from 80000 ps after the last release (seed 1)
   PASS bench on both netlists, 10 runs
   FAIL VDD 12.41% VSS 24.57% of 0.70 V at 93.1 mW (estimate: vectorless activity 0.2 on inputs and 0.1 on register outputs, SRAMs at 3 mW)

The IR estimate stands in for sign-off's power and ir checks. The worst VDD
drop (87 mV) is at the south-east corner, east of the last VDD M9 strap
(x = 213.58 um) where the lowest M8 VDD strap also ends, and the worst VSS
bounce (172 mV) near the north-east corner. With one source point a net it
reads 180% and 89%, so the figure follows the sources. Its model (1.6 um
source squares, the M8 and M9 resistance taken as the platform takes the
lower metals, the SRAM power added to the Liberty power) was not checked
against another solver.

Each was also run once on a bad input made for it, and failed
(``scripts/README.rst``, Seen to fail).

What was not done
-----------------

- ``make signoff`` in the fresh clone rebuilt the layout and the views and
  started the whole sign-off run, which was stopped after 13 groups had
  passed (lock to macros) to give its cores to the investigation above.
  The run recorded here was made on the identical layout in ``build/``.
- The cause of the gate-level simulation miss inside the sign-off
  simulation is not found.
- The static drop is over the limit on the own estimate, and neither the
  grid nor the estimate has been changed since.

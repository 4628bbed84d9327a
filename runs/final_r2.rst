Second full run
===============

This run carries the fixes that the first whole sign-off run called for
(``final_r1.rst``): port buffers on every switching port, one BUFx12f for the
16 feedback capture flops with dont-touch on the lane port buffers, M7
stripes of 3.84 um in 10.8 um from die edge to die edge, M5-to-M8 stacks at
most six cuts tall, no bump pads drawn on M9, and a shift-mode hold repair on
the routed database.

The flow took about 9 minutes on 8 threads from the floorplan to the GDS.
Global routing left one gcell edge over the adjusted capacity, with free
tracks, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - detailed route, extracted
     - +84.5
     - -41.5 (functional)
   * - functional ECO
     - +35.1
     - +9.2
   * - shift ECO (670 hold buffers)
     - not re-timed in functional mode by the flow
     - shift -175 before, +9.9 after

The sign-off groups and own checks that were re-run on this layout, and
their results, are listed below. What is not listed was not re-run on it.

Sign-off groups (``signoff run ... --only``, three runs side by side):

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass (coverage lines 98.7%, branches 97.8%; mutants 26 of 30 and 16
       of 20; bench_row_cycles 112.4)
   * - slack, electrical, parasitics, corners
     - pass (45 of 45 slack items: setup, hold, recovery, removal, gating
       and pulse width in both modes at SS, TT and FF)
   * - placement, grid, lvs, macros
     - pass
   * - clocks, sdc, constrained, exceptions, drc, routing, power, ir
     - see the status in the README (some were still running at landing)
   * - gatesim, rtl, equiv, structure, crossings, size
     - not re-run on this layout (in ``final_r1``: all pass but rtl, and
       crossings once listed)

Own checks (``make checks``), all pass:

::

   PASS clk_core insertion 260.3 ps, skew 22.8 ps over 17306 sinks
   PASS fb_clk insertion 32.7 ps, spread 1.3 ps
   PASS lane table: worst difference -15.0 ps, worst setup slack 171.8 ps, worst hold slack 203.9 ps
   PASS 34.6% of M7 track length blocked, 0 signal shapes in the blockages
   PASS utilization 51.9% at the floorplan, die 246.08 x 164.97 um (1.492:1)
   PASS every control output known from 80000 ps after the last release (seed 1)
   PASS 20 chains, 1920 bits compared, longest chain delay 1017 cycles
   PASS SLVT 13.6% of 104856 cells (LVT 90597, SLVT 14259)


First placement of the full design
==================================

The first full netlist (95,954 cells, ``ROT_CELLS`` = 2) ran through
floorplan, scan swap, power grid, timing-driven global placement,
legalization, stitching and repair at SS and FF, on 8 threads. Timing is with
ideal clocks, the SDC's 5% derates (10% on the SRAMs) and 3% uncertainty, and
scan flops in place.

Findings and fixes
------------------

- The first check of the stitched DEF reported 530 cells inside macro halos.
  Those were global-placement positions, which the legalizer had not yet
  moved onto the cut rows. The placement stage now legalizes before
  stitching, so the chains follow the final neighbours and the CI check sees
  legal sites. The halo count is 0 since.
- Repair had freed the HB delay cells for all steps, and setup repair put
  ``HB1xp67`` on the worst clk_core path (``rebuffer12771``, 39 ps of the
  path). The delay cells are now freed only for hold repair.
- The power grid had 112 stacks from M5 to M8 on VDD and only 56 on VSS.
  pdngen drops a stack where an M6 strap of the other net runs under the M8
  strap. A second M8 set, 12.5 um from the bump rows, gave 224 and 168.
  The flow's own drop analysis (``analyze_power_grid`` with the bumps as
  sources) then read 13.8% on VDD and 29.9% on VSS, against 16.6% and 58.3%
  before. Those figures are not taken as valid: VDD drops most at the south edge and
  VSS at the north, which does not fit bumps spread evenly over the die, and
  the analysis takes M8 and M9 resistances that the kit lacks from
  ``set_layer_rc``. Sign-off's ``ir`` check has not run yet, so the drop of
  this grid is unknown.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - cells in the netlist
     - 95,954
     - 95,364 (the RTL moved on between the runs)
   * - clk_core WNS at SS (ps)
     - +35.7
     - +56.2
   * - TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +10.3
     - +10.2
   * - utilization after repair
     - 57.4%
     - 57%
   * - SLVT share of instances
     - 8.6%
     - 16.2% (run ``place_r2``)

Every clock met setup at SS and hold at FF. The tightest clk_core paths were:

.. code-block:: text

   u_err_basis.u_datapath.operand_a_q[1][1] -> first_product_q[1][28]   +63.8 ps, 28 cells
   u_qr.g_rotate_1.u_rotate_1.short_sum_q[1] -> sr_k3_low[29]           +69.1 ps
   u_qr.cell_ram[0][3][1] -> u_qr.u_rotate_0.short_sum_q[26]           +72.8 ps
   u_back_sub.u_solver.acc_re[31] -> acc_re[63]                         +77.8 ps

Not checked: clock tree, routing, congestion, DRC, and any timing with
propagated clocks. The slack above is before the tree's skew, which the
specification allows up to 80 ps.

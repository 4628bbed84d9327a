Clean run through placement
===========================

Run ``place_r2`` is the CI flow from an empty build folder on the RTL that
followed ``place_r1``: synthesis, floorplan, scan swap, power grid, global
placement and legalization, stitching, repair, the floorplan check, the
equivalence check and the early sign-off. All ran on 8 pinned threads.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - netlist
     - 92,477 cells, 18,924 registers, 13,878 um2 of standard cells
   * - die, core
     - 246.08 x 164.97 um, 243.92 x 162.81 um
   * - utilization at the floorplan, after repair
     - 51.9%, 58%
   * - placed cells (taps aside), scan flops, taps
     - 100,418, 18,906, 6,217
   * - SLVT share of instances
     - 16.2%
   * - floorplan check, equivalence
     - PASS, EQUIVALENT (exit 0)

Timing at SS for setup and FF for hold, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - worst path
   * - clk_core
     - +58.9
     - 0
     - +10.1
     - ``u_qr.u_rotate_0.c_x_i_high[4]`` to ``x_i_sum[45]``, 32 cells
   * - fb_clk
     - +157.4
     - 0
     - +15.0
     - ``fb_frame`` to ``u_capture.u_fb_rx.lane_fall_q[7]``
   * - clk_tx
     - +2,038.7
     - 0
     - +15.4
     - ``u_back_sub.u_coef_tx.tx_coef_addr[4]`` to its port
   * - pclk
     - +4,059.4
     - 0
     - +15.5
     - ``apb_paddr[9]`` to ``u_apb.prdata_q[3]``

The next clk_core paths are ``u_qr.u_boundary.r_low_low[0]`` to
``total[44]`` (+64.3 ps, 35 cells) and
``u_qr.g_rotate_1.u_rotate_1.x_diff_q[1]`` to ``sx_k2_low[26]`` (+65.9 ps).

Stage times (wall): synthesis about 2.5 minutes, floorplan 8 s, scan swap
2 s, power grid 2 s, placement 31 s, stitching 5 s, repair 32 s, floorplan
check 7 s, equivalence 47 s, early sign-off about 8 minutes.

Placement put ``u_rotate_1``'s registers beside R0 and R1 and
``u_rotate_0``'s beside R2 and R3, the other way round from the floorplan.
The QR array registers all four RAMs' read data (``u_qr.read_data``) and
selects a RAM for each cell through ``op_ram``, so the netlist gives the
placer no reason to keep a cell beside its own RAMs.

The failure paths were tried once each on altered inputs: a copy of the
stitched DEF with ``u_r_ram_2`` turned R180 fails the floorplan check
("u_r_ram_2.u_macro is turned S, only R0 (N) or MY (FN) are allowed", exit 1);
the same turn in the power-grid database stops the placement stage ("macro
u_r_ram_2.u_macro is turned R180"); and an SDC line naming a port that does
not exist stops the reading of the constraints ("get_ports no_such_port
matches nothing"). An unconstrained endpoint stopped the stitching stage
during development (the chain heads' SI pins, before the scan ports had
delays). An unconnected supply pin was not tried.

Not run: clock tree, routing, sign-off timing with parasitics, IR drop.

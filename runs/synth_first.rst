First full synthesis
====================

The first synthesis of the full RTL decides ``ROT_CELLS``. The columns give
``ROT_CELLS`` and what is counted. Both sizes were first synthesized from the
same RTL with ``tools/synth.tcl`` (SS, LVT and SLVT,
registers kept). Cells are counted per unit by giving each gate to the unit
of the registers that it feeds, since the flat netlist names only registers
by hierarchy.

.. list-table::
   :header-rows: 1

   * - unit
     - 2 cells, first RTL
     - 2 registers
     - 1 cells, first RTL
     - 2 cells, RTL of ``place_r1``
   * - ``u_qr`` (scheduler, damping rows, R-RAM access)
     - 22,538
     - 4,951
     - 16,922
     - 17,811
   * - ``u_qr.u_rotate_0``
     - 14,354
     - 1,742
     - 13,631
     - 13,734
   * - ``u_qr.g_rotate_1``
     - 14,134
     - 1,742
     - (none)
     - 13,774
   * - ``u_qr.u_boundary``
     - 14,241
     - 1,712
     - 14,300
     - 14,363
   * - ``u_back_sub.u_coef_tx``
     - 10,880
     - 3,051
     - 10,893
     - 10,901
   * - ``u_back_sub.u_solver``
     - 7,830
     - 1,885
     - 7,484
     - 7,574
   * - ``u_err_basis`` (datapath, row FIFO, control)
     - 7,864
     - 1,779
     - 7,958
     - 7,982
   * - ``u_capture`` (with ``u_fb_rx``, ``u_ref_rx`` and both FIFOs)
     - 6,224
     - 1,917
     - 6,207
     - 6,369
   * - ``u_apb``, ``u_seq``, synchronizers, gates at the outputs
     - 3,467
     - 853
     - 3,224
     - 3,446
   * - total
     - 101,532
     - 19,632
     - 80,619
     - 95,954

The estimate of the plan was 51,000 cells. ``ROT_CELLS`` = 1 is the nearer
size, but with one internal cell a row takes about 210 core cycles, against
the limit of 115 for ``row_cycles``. ``ROT_CELLS`` stays 2, because the
throughput is a requirement and the cell count is only an estimate. Both
sizes are far from 51,000, so the gap is in the units rather than in the
number of cells:

- ``u_qr`` holds an array buffer of 4 x 756 bits in registers (3,024 flops,
  39% of the gates of that module by the synthesis note BASE-010).
- ``u_back_sub.u_coef_tx`` holds the current and pending coefficient banks
  in 2,217 flops.

Synthesis reported the clock met by its estimate (FLOW-040, 1 ps spare)
with 13.9% of the instances SLVT. The latest register paths by its estimate
were inside ``u_qr.u_boundary`` (``half`` to ``x_q_top``, -78 ps by ideal
clocks before repair; ``r_pipe`` to ``c_r_high``, -67 ps) and the product
stage of ``u_err_basis.u_datapath`` (``term_x_q_q`` to ``product_q_q``,
-54 ps).

The RTL changed while the layout runs started, and the netlist of the first
placement (run ``place_r1``) has 95,954 cells, 18,832 registers and
14,295 um2 of standard cells. The limit of the specification is 102,000
cells, twice the estimate, and placement, scan and repair add to the count.

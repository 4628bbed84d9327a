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

Timing of the closed layout
---------------------------

``make timing-record`` (``scripts/timing_record.tcl``) lists the worst paths
of this layout by group: the ten worst of clk_core and the worst of each
unit's clk_core registers, of the SRAM reads and writes, of each other
clock's registers, of each port group and of each crossing bound. It ran on
the final DEF with the SPEF that the sign-off run extracted for it, the SS
and FF Liberty of the own checks and ``constraints/func.sdc`` with every
clock propagated, from the working tree of commit 7738303, in 21 minutes on
two cores. The worst figures agree with sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (``runs/signoff.csv``)
     - timing record
   * - worst setup, SS
     - +59.4 ps
     - +59.4 ps, ``u_qr.u_rotate_0.r_re_q[18]`` to ``c_r_re_high[32]``, the
       same path
   * - worst hold, FF
     - +9.6 ps (+9.605)
     - +9.5 ps, ``scan_in[7]`` to the SI pin of
       ``u_back_sub.u_coef_tx.bank_0[6][25]``, the same path

The hold path starts at a port whose delay counts from the mean clk_core
arrival at the registers. That reference is 154.0 ps here and 154.1 ps in
sign-off's report, which accounts for the 0.1 ps.

All ten worst setup paths lie in the two internal rotation cells, from the
registered R element or c and s operand to a product half
(``c_r_re_high``, ``sr_k2_high``). They are 26 to 33 cells deep with 11 to
16 adder cells, no stage takes more than 7% of the delay, and the wires take
1%. The capture clock arrives 44 to 50 ps before the launch clock, early
against late and before the reconvergence credit. The rotation cells are
therefore limited by the number of logic levels in the product stage, not
by placement or wires. The worst path of every other clk_core unit is within
18 ps of them: the scheduler's slot step (+73.6 ps, 28 cells), the boundary
cell's products (+75.4 ps, 18 adder cells) and the envelope product of the
error and basis unit (+76.5 ps). The back-substitution unit has +96.9 ps and
the capture controller +204.7 ps. The SRAM paths have more than 400 ps to
spare, with a 240 ps read access at SS. The ports have at least +182.5 ps
(feedback lanes) and the crossing bounds at least +447.8 ps.

Every worst hold path is a scan connection, a QN pin wired to the next
flop's SI pin with no cell between, or ``scan_in[7]`` through two buffers.
They hold +9.5 to +11.3 ps, near the 10 ps hold margin that the flow's
repair aims for. In clk_core the capture clock arrives 24 to 26 ps after the
launch clock, against 25 to 31 ps of clock to output at FF. The SRAM writes
hold +14.0 ps, and the APB outputs carry 8 to 13 hold buffers.

For more speed the product stages of the rotation cells come first, but the
other units follow within 18 ps, so a faster clock needs them all. The loop
is at its 17-cycle limit, so the internal cell can take no further pipeline
stage. What remains is fewer cells per stage: the product and sum stages
balanced within the same cycles, or more of their cells in SLVT, of which
13.4% of the instances are used against the 28% allowed. Part of the 44 to
50 ps given to the clock is the 5% derate on the tree, which a shorter
clk_core tree would reduce where launch and capture do not share it. None of
this was tried.

Depth counts the cells after the launching register. A stage is a cell with
the wire into it, and its share is of the data delay from the launching
clock edge (or the port arrival) to the end point. The capture clock figure
is the capture latency less the launch latency, without the reconvergence
credit. Crossings and resets have no hold check, since the constraints make
them false paths for hold. Times are in ps.

.. list-table:: Setup at SS
   :header-rows: 1

   * - group
     - start point
     - end point
     - slack
     - arrival
     - depth
     - what limits it
   * - clk_core
     - ``u_qr.u_rotate_0.r_re_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_re_high[32]$_DFF_P_/D``
     - +59.4
     - 1281.6
     - 32
     - clock to output 67 ps, largest stage XNOR2x2_SL 50 ps (5%), 11 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.r_re_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_re_high[33]$_DFF_P_/D``
     - +63.0
     - 1279.0
     - 31
     - clock to output 67 ps, largest stage XNOR2x2_SL 50 ps (5%), 11 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.r_im_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_im_high[31]$_DFF_P_/D``
     - +67.0
     - 1273.0
     - 33
     - clock to output 63 ps, largest stage OA332x1_SL 45 ps (5%), 16 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.r_re_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_re_high[29]$_DFF_P_/D``
     - +68.3
     - 1274.4
     - 30
     - clock to output 67 ps, largest stage XNOR2x2_SL 50 ps (5%), 11 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core
     - ``u_qr.g_rotate_1.u_rotate_1.r_im_q[17]$_DFF_P_/QN``
     - ``u_qr.g_rotate_1.u_rotate_1.c_r_im_high[28]$_DFF_P_/D``
     - +68.8
     - 1260.3
     - 31
     - clock to output 66 ps, largest stage XNOR2x2_SL 41 ps (4%), 16 adder cells, wires 1%, capture clock -50 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.s_i_q[9]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.sr_k2_high[32]$_DFF_P_/D``
     - +69.7
     - 1270.1
     - 26
     - clock to output 100 ps, largest stage FAx1_L 72 ps (7%), 12 adder cells, wires 1%, capture clock -44 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.r_im_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_im_high[30]$_DFF_P_/D``
     - +69.8
     - 1270.9
     - 33
     - clock to output 63 ps, largest stage OA332x1_SL 45 ps (5%), 16 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core
     - ``u_qr.g_rotate_1.u_rotate_1.short_diff_q[14]$_DFF_P_/QN``
     - ``u_qr.g_rotate_1.u_rotate_1.sr_k2_high[29]$_DFF_P_/D``
     - +70.6
     - 1269.2
     - 27
     - clock to output 62 ps, largest stage OA33x2_SL 59 ps (6%), 13 adder cells, wires 1%, capture clock -46 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.r_re_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_re_high[28]$_DFF_P_/D``
     - +72.7
     - 1269.8
     - 30
     - clock to output 67 ps, largest stage XNOR2x2_SL 50 ps (5%), 11 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core
     - ``u_qr.g_rotate_1.u_rotate_1.short_diff_q[14]$_DFF_P_/QN``
     - ``u_qr.g_rotate_1.u_rotate_1.sr_k2_high[32]$_DFF_P_/D``
     - +72.8
     - 1275.4
     - 28
     - clock to output 62 ps, largest stage OA33x2_SL 59 ps (6%), 13 adder cells, wires 1%, capture clock -46 ps from launch
   * - clk_core, rotation cells
     - ``u_qr.u_rotate_0.r_re_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_re_high[32]$_DFF_P_/D``
     - +59.4
     - 1281.6
     - 32
     - clock to output 67 ps, largest stage XNOR2x2_SL 50 ps (5%), 11 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core, boundary cell
     - ``u_qr.u_boundary.x_q_pipe[8][2]$_DFF_P_/QN``
     - ``u_qr.u_boundary.s_q_x_q_low[27]$_DFF_P_/D``
     - +75.4
     - 1255.9
     - 31
     - clock to output 79 ps, largest stage FAx1_SL 56 ps (6%), 18 adder cells, wires 1%, capture clock -44 ps from launch
   * - clk_core, QR scheduler and row buffer
     - ``u_qr.slot_step[1][3]$_SDFFE_PP0P_/QN``
     - ``u_qr.slot_next[2][1][3]$_SDFFE_PP0P_/D``
     - +73.6
     - 1271.7
     - 28
     - clock to output 108 ps, largest stage AO331x2_SL 57 ps (6%), wires 1%, capture clock -45 ps from launch
   * - clk_core, error and basis unit
     - ``u_err_basis.u_datapath.level_envelope_q[0]$_DFF_P_/QN``
     - ``u_err_basis.u_datapath.envelope_product_q[34]$_DFF_P_/D``
     - +76.5
     - 1258.5
     - 33
     - clock to output 79 ps, largest stage AND4x1_L 52 ps (5%), 13 adder cells, wires 1%, capture clock -47 ps from launch
   * - clk_core, back-substitution unit
     - ``u_back_sub.u_solver.tag_shift[2]$_DFF_P_/QN``
     - ``u_back_sub.u_solver.acc_im[54]$_DFFE_PP_/D``
     - +96.9
     - 1244.3
     - 27
     - clock to output 54 ps, largest stage FAx1_L 58 ps (6%), 7 adder cells, wires 1%, capture clock -45 ps from launch
   * - clk_core, capture controller
     - ``u_capture.fb_count_q[9]$_SDFFE_PP0P_/QN``
     - ``u_capture.fb_pack_1_q[1][9]$_DFFE_PP_/D``
     - +204.7
     - 1116.6
     - 16
     - clock to output 97 ps, largest stage OR4x2_L 82 ps (10%), wires 5%, capture clock -55 ps from launch
   * - clk_core, registers and sequencer
     - ``u_rst_core.hold_q[1]$_DFF_P_/QN``
     - ``u_apb.core_rdata_q[1]$_SDFFE_PP0P_/D``
     - +300.9
     - 1032.0
     - 15
     - clock to output 67 ps, largest stage AO32x1_L 75 ps (10%), wires 5%, capture clock -50 ps from launch
   * - SRAM reads
     - ``u_resid_ram.u_macro/rd_out[1]``
     - ``u_apb.core_rdata_q[1]$_SDFFE_PP0P_/D``
     - +605.8
     - 727.1
     - 5
     - SRAM read 240 ps, largest stage AO221x1_L 58 ps (14%), wires 1%, capture clock -49 ps from launch
   * - SRAM writes
     - ``u_capture.busy_q$_SDFFE_PP0P_/QN``
     - ``u_fb_ram_0.u_macro/ce_in``
     - +425.4
     - 899.0
     - 11
     - clock to output 113 ps, SRAM write, largest stage INVx2_L 75 ps (12%), wires 5%, 6 hold buffers 207 ps, capture clock -28 ps from launch
   * - clk_tx registers
     - ``u_rst_core_tx.hold_q[1]$_DFF_P_/QN``
     - ``u_back_sub.u_coef_tx.tx_coef_data[5]$_DFF_P_/D``
     - +3333.7
     - 743.6
     - 12
     - clock to output 67 ps, largest stage OA332x1_L 70 ps (12%), wires 3%, capture clock -23 ps from launch
   * - pclk registers
     - ``u_apb.apb_state_q[1]$_DFFE_PP_/QN``
     - ``u_apb.prdata_q[9]$_DFFE_PP_/D``
     - +9146.1
     - 622.2
     - 10
     - clock to output 85 ps, largest stage AND2x2_L 67 ps (13%), wires 3%, capture clock -15 ps from launch
   * - fb_clk registers
     - ``u_capture.u_fb_rx.lane_fall_q[0]$_DFF_N_/QN``
     - ``u_capture.u_fb_rx.pair_fall_q[0]$_DFF_P_/D``
     - +817.5
     - 1218.0
     - 1
     - clock to output 110 ps, largest stage INVx1_L 43 ps (28%), wires 4%, capture clock +45 ps from launch
   * - APB inputs
     - ``apb_paddr[9]``
     - ``u_apb.prdata_q[9]$_DFFE_PP_/D``
     - +4040.9
     - 5722.0
     - 12
     - port arrival 5096 ps, largest stage AND2x2_L 67 ps (11%), wires 3%
   * - APB outputs
     - ``u_apb.prdata_q[22]$_DFFE_PP_/QN``
     - ``apb_prdata[22]``
     - +4225.0
     - 570.8
     - 15
     - clock to output 68 ps, largest stage BUFx2_L 32 ps (7%), wires 1%, 13 hold buffers 359 ps
   * - actuator inputs
     - ``tx_ref_data[62]``
     - ``u_capture.u_ref_rx.ref_data_q[62]$_DFF_P_/D``
     - +2033.3
     - 2029.6
     - 1
     - port arrival 1974 ps, largest stage BUFx2_L 45 ps (82%), wires 20%
   * - actuator outputs
     - ``u_back_sub.u_coef_tx.tx_coef_addr[0]$_DFF_P_/QN``
     - ``tx_coef_addr[0]``
     - +1968.8
     - 552.5
     - 6
     - clock to output 94 ps, largest stage INVx1_L 57 ps (15%), wires 6%
   * - feedback inputs
     - ``fb_lane[1]``
     - ``u_capture.u_fb_rx.lane_fall_q[1]$_DFF_N_/D``
     - +182.5
     - 788.4
     - 1
     - port arrival 767 ps, largest stage BUFx6f_SL 21 ps (98%), wires 19%
   * - scan inputs
     - ``scan_in[17]``
     - ``u_capture.u_fb_rx.lane_fall_q[7]$_DFF_N_/SI``
     - +264.6
     - 704.0
     - 2
     - port arrival 609 ps, largest stage BUFx3_SL 56 ps (59%), wires 28%
   * - scan outputs
     - ``u_back_sub.u_solver.d_line[1][32]$_DFFE_PP_/QN``
     - ``scan_out[13]``
     - +232.1
     - 646.9
     - 5
     - clock to output 82 ps, largest stage INVx2_L 57 ps (16%), wires 7%
   * - reset inputs
     - ``rst_core_n``
     - ``u_rst_core_fb.clear_q[1]$_DFF_PN0_/RESETN``
     - +725.7
     - 297.5
     - 9
     - port arrival 0 ps, largest stage BUFx3_L 38 ps (13%), wires 9%
   * - fb_clk to clk_core
     - ``u_capture.u_fb_fifo.memory[1][56]$_DFFE_PP_/QN``
     - ``u_capture.fb_take_q$_SDFFE_PP0P_/D``
     - +517.3
     - 570.4
     - 9
     - clock to output 74 ps, largest stage OA33x2_L 73 ps (13%), wires 4%
   * - clk_core to fb_clk
     - ``u_capture.u_fb_fifo.rd_gray_q[2]$_SDFF_PP0_/QN``
     - ``u_capture.u_fb_fifo.u_sync_rd_gray.stage_q[0][2]$_DFF_P_/D``
     - +997.8
     - 89.5
     - 1
     - clock to output 74 ps, largest stage INVx1_L 16 ps (18%), wires 0%
   * - clk_tx to clk_core
     - ``u_capture.u_ref_fifo.memory[0][65]$_DFFE_PP_/QN``
     - ``u_capture.fb_take_q$_SDFFE_PP0P_/D``
     - +447.8
     - 639.9
     - 10
     - clock to output 76 ps, largest stage AO32x1_L 80 ps (12%), wires 4%
   * - clk_core to clk_tx
     - ``u_back_sub.u_coef_tx.u_fifo.memory[1][38]$_DFFE_PP_/QN``
     - ``u_back_sub.u_coef_tx.swap_toggle$_DFFE_PP_/D``
     - +688.5
     - 404.2
     - 8
     - clock to output 75 ps, largest stage AND2x2_L 62 ps (15%), wires 2%
   * - pclk to clk_core
     - ``u_apb.cfg_hold_q[107]$_DFFE_PP_/QN``
     - ``u_apb.cfg_lambda[2]$_SDFFE_PP0P_/D``
     - +902.3
     - 185.3
     - 3
     - clock to output 75 ps, largest stage INVx1_L 42 ps (23%), wires 2%
   * - clk_core to pclk
     - ``u_apb.core_rdata_q[1]$_SDFFE_PP0P_/QN``
     - ``u_apb.prdata_q[1]$_DFFE_PP_/D``
     - +906.4
     - 187.4
     - 3
     - clock to output 89 ps, largest stage AO221x1_L 38 ps (20%), wires 1%
   * - worst of all groups
     - ``u_qr.u_rotate_0.r_re_q[18]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.c_r_re_high[32]$_DFF_P_/D``
     - +59.4
     - 1281.6
     - 32
     - clock to output 67 ps, largest stage XNOR2x2_SL 50 ps (5%), 11 adder cells, wires 1%, capture clock -47 ps from launch

.. list-table:: Hold at FF
   :header-rows: 1

   * - group
     - start point
     - end point
     - slack
     - arrival
     - depth
     - what limits it
   * - clk_core
     - ``scan_in[7]``
     - ``u_back_sub.u_coef_tx.bank_0[6][25]$_SDFFE_PP0P_/SI``
     - +9.5
     - 208.5
     - 2
     - port arrival 154 ps, largest stage BUFx12f_L 21 ps (39%), wires 41%
   * - clk_core
     - ``u_qr.g_rotate_1.u_rotate_1.s_diff_q[5]$_DFF_P_/QN``
     - ``u_qr.g_rotate_1.u_rotate_1.x_i_q[16]$_DFF_P_/SI``
     - +9.6
     - 178.1
     - 0
     - clock to output 25 ps, wires 0%, capture clock +26 ps from launch
   * - clk_core
     - ``u_qr.u_rotate_0.s_sum_q[8]$_DFF_P_/QN``
     - ``u_qr.u_rotate_0.s_i_q[3]$_DFF_P_/SI``
     - +9.8
     - 182.0
     - 0
     - clock to output 28 ps, wires 1%, capture clock +26 ps from launch
   * - clk_core
     - ``u_err_basis.issue_prologue_slot_q[0]$_DFF_P_/QN``
     - ``u_err_basis.fb_addr[7]$_SDFF_PP0_/SI``
     - +9.8
     - 177.7
     - 0
     - clock to output 30 ps, wires 0%, capture clock +26 ps from launch
   * - clk_core
     - ``u_back_sub.u_solver.u_mult.product[39]$_DFF_P_/QN``
     - ``u_back_sub.u_solver.u_mult.product[37]$_DFF_P_/SI``
     - +10.0
     - 184.6
     - 0
     - clock to output 30 ps, wires 0%, capture clock +25 ps from launch
   * - clk_core
     - ``u_qr.g_rotate_1.u_rotate_1.r_im_q[4]$_DFF_P_/QN``
     - ``u_qr.g_rotate_1.u_rotate_1.r_im_q[25]$_DFF_P_/SI``
     - +10.0
     - 183.7
     - 0
     - clock to output 29 ps, wires 1%, capture clock +25 ps from launch
   * - clk_core
     - ``u_err_basis.found_delay[1]$_SDFFE_PP0P_/QN``
     - ``u_err_basis.found_delay[0]$_SDFFE_PP0P_/SI``
     - +10.2
     - 176.9
     - 0
     - clock to output 30 ps, wires 0%, capture clock +26 ps from launch
   * - clk_core
     - ``u_qr.read_data[3][51]$_DFF_P_/QN``
     - ``u_qr.read_data[3][43]$_DFF_P_/SI``
     - +10.3
     - 183.5
     - 0
     - clock to output 30 ps, wires 0%, capture clock +25 ps from launch
   * - clk_core
     - ``u_err_basis.residual_held_q[55]$_DFFE_PP_/QN``
     - ``u_err_basis.residual_held_q[59]$_DFFE_PP_/SI``
     - +10.3
     - 180.8
     - 0
     - clock to output 29 ps, wires 0%, capture clock +25 ps from launch
   * - clk_core
     - ``u_err_basis.u_datapath.fb_word_0_q[7]$_DFF_P_/QN``
     - ``u_err_basis.u_datapath.fb_word_0_q[42]$_DFF_P_/SI``
     - +10.3
     - 181.1
     - 0
     - clock to output 31 ps, wires 1%, capture clock +26 ps from launch
   * - clk_core, rotation cells
     - ``u_qr.g_rotate_1.u_rotate_1.s_diff_q[5]$_DFF_P_/QN``
     - ``u_qr.g_rotate_1.u_rotate_1.x_i_q[16]$_DFF_P_/SI``
     - +9.6
     - 178.1
     - 0
     - clock to output 25 ps, wires 0%, capture clock +26 ps from launch
   * - clk_core, boundary cell
     - ``u_qr.u_boundary.x_q_pipe[3][11]$_DFF_P_/QN``
     - ``u_qr.u_boundary.half[3]$_DFF_P_/SI``
     - +10.6
     - 182.2
     - 0
     - clock to output 31 ps, wires 0%, capture clock +26 ps from launch
   * - clk_core, QR scheduler and row buffer
     - ``u_qr.read_data[3][51]$_DFF_P_/QN``
     - ``u_qr.read_data[3][43]$_DFF_P_/SI``
     - +10.3
     - 183.5
     - 0
     - clock to output 30 ps, wires 0%, capture clock +25 ps from launch
   * - clk_core, error and basis unit
     - ``u_err_basis.issue_prologue_slot_q[0]$_DFF_P_/QN``
     - ``u_err_basis.fb_addr[7]$_SDFF_PP0_/SI``
     - +9.8
     - 177.7
     - 0
     - clock to output 30 ps, wires 0%, capture clock +26 ps from launch
   * - clk_core, back-substitution unit
     - ``scan_in[7]``
     - ``u_back_sub.u_coef_tx.bank_0[6][25]$_SDFFE_PP0P_/SI``
     - +9.5
     - 208.5
     - 2
     - port arrival 154 ps, largest stage BUFx12f_L 21 ps (39%), wires 41%
   * - clk_core, capture controller
     - ``u_capture.ref_pack_0_q[35]$_DFFE_PP_/QN``
     - ``u_capture.ref_pack_0_q[32]$_DFFE_PP_/SI``
     - +11.1
     - 187.9
     - 0
     - clock to output 30 ps, wires 0%, capture clock +24 ps from launch
   * - clk_core, registers and sequencer
     - ``u_seq.mu[8]$_SDFFE_PP0P_/QN``
     - ``u_seq.mu[11]$_SDFFE_PP0P_/SI``
     - +10.4
     - 188.7
     - 0
     - clock to output 31 ps, wires 1%, capture clock +24 ps from launch
   * - SRAM reads
     - ``u_ref_ram_1.u_macro/rd_out[25]``
     - ``u_err_basis.u_datapath.ref_word_1_q[25]$_DFF_P_/D``
     - +167.0
     - 351.4
     - 0
     - SRAM read 196 ps, wires 0%, capture clock +22 ps from launch
   * - SRAM writes
     - ``u_apb.res_ce_q$_SDFF_PP0_/QN``
     - ``u_resid_ram.u_macro/ce_in``
     - +14.0
     - 238.9
     - 2
     - clock to output 48 ps, SRAM write, largest stage OR3x1_L 17 ps (22%), wires 8%, capture clock +17 ps from launch
   * - clk_tx registers
     - ``u_capture.u_ref_rx.ref_data_q[52]$_DFF_P_/QN``
     - ``u_capture.u_ref_rx.ref_data_q[57]$_DFF_P_/SI``
     - +10.2
     - 119.8
     - 0
     - clock to output 31 ps, wires 1%, capture clock +18 ps from launch
   * - pclk registers
     - ``u_apb.pending_wdata_q[25]$_DFFE_PP_/QN``
     - ``u_apb.cfg_hold_q[25]$_DFFE_PP_/SI``
     - +10.6
     - 78.4
     - 0
     - clock to output 30 ps, wires 0%, capture clock +8 ps from launch
   * - fb_clk registers
     - ``u_capture.u_fb_fifo.memory[3][34]$_DFFE_PP_/QN``
     - ``u_capture.u_fb_rx.shift_q[3][3]$_DFF_P_/SI``
     - +11.3
     - 85.4
     - 0
     - clock to output 31 ps, wires 0%, capture clock +11 ps from launch
   * - APB inputs
     - ``apb_pwdata[16]``
     - ``u_apb.pending_wdata_q[16]$_DFFE_PP_/D``
     - +5004.6
     - 5076.0
     - 2
     - port arrival 5048 ps, largest stage BUFx2_L 14 ps (50%), wires 5%
   * - APB outputs
     - ``u_apb.prdata_q[9]$_DFFE_PP_/QN``
     - ``apb_prdata[9]``
     - +156.1
     - 212.5
     - 10
     - clock to output 31 ps, largest stage BUFx2_L 16 ps (10%), wires 1%, 8 hold buffers 109 ps
   * - actuator inputs
     - ``tx_ref_data[20]``
     - ``u_capture.u_ref_rx.ref_data_q[20]$_DFF_P_/D``
     - +1780.1
     - 1901.2
     - 1
     - port arrival 1890 ps, largest stage BUFx2_L 11 ps (99%), wires 5%
   * - actuator outputs
     - ``u_back_sub.u_coef_tx.tx_coef_data[0]$_DFF_P_/QN``
     - ``tx_coef_data[0]``
     - +106.9
     - 205.4
     - 4
     - clock to output 34 ps, largest stage BUFx2_L 32 ps (27%), wires 14%
   * - feedback inputs
     - ``fb_frame``
     - ``u_capture.u_fb_rx.lane_fall_q[7]$_DFF_N_/D``
     - +216.4
     - 1276.8
     - 1
     - port arrival 1267 ps, largest stage BUFx6f_SL 9 ps (98%), wires 16%
   * - scan inputs
     - ``scan_in[7]``
     - ``u_back_sub.u_coef_tx.bank_0[6][25]$_SDFFE_PP0P_/SI``
     - +9.5
     - 208.5
     - 2
     - port arrival 154 ps, largest stage BUFx12f_L 21 ps (39%), wires 41%
   * - scan outputs
     - ``u_err_basis.u_datapath.fb_word_1_q[36]$_DFF_P_/QN``
     - ``scan_out[0]``
     - +69.2
     - 231.2
     - 2
     - clock to output 31 ps, largest stage BUFx2_L 31 ps (38%), wires 16%
   * - worst of all groups
     - ``scan_in[7]``
     - ``u_back_sub.u_coef_tx.bank_0[6][25]$_SDFFE_PP0P_/SI``
     - +9.5
     - 208.5
     - 2
     - port arrival 154 ps, largest stage BUFx12f_L 21 ps (39%), wires 41%

Not covered: TT and shift mode were not listed, both corners read the one
SPEF that the kit's single extraction corner gives, and every figure through
an SRAM rests on the typical-only view with a 10% derate, so it is an
estimate.

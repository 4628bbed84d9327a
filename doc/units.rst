Deneb-DPD unit boundaries
=========================

The top level ``deneb_dpd`` holds the five units, the nine SRAM wrappers, the
reset synchronizers and the three clock gates. All signals here are active
high unless they end in ``_n``, and all single-cycle strobes are one clock
wide. Widths are in brackets.

Top level
---------

Reset synchronizers (``dpd_reset_sync``, one per reset and receiving domain):

.. list-table::
   :header-rows: 1

   * - instance
     - input
     - clock
     - output net
   * - ``u_rst_core``
     - rst_core_n
     - clk_core
     - ``core_rst_n``
   * - ``u_rst_fb_core``
     - fb_rst_n
     - clk_core
     - ``fb_rst_core_n``
   * - ``u_rst_tx_core``
     - tx_rst_n
     - clk_core
     - ``tx_rst_core_n``
   * - ``u_rst_fb``
     - fb_rst_n
     - fb_clk
     - ``fb_rst_fb_n``
   * - ``u_rst_core_fb``
     - rst_core_n
     - fb_clk
     - ``core_rst_fb_n``
   * - ``u_rst_tx``
     - tx_rst_n
     - clk_tx
     - ``tx_rst_tx_n``
   * - ``u_rst_core_tx``
     - rst_core_n
     - clk_tx
     - ``core_rst_tx_n``
   * - ``u_rst_apb``
     - presetn
     - pclk
     - ``apb_rst_n``
   * - ``u_rst_core_apb``
     - rst_core_n
     - pclk
     - ``core_rst_apb_n``

``dpd_reset_sync`` has ports ``clk``, ``rst_in_n`` (asynchronous) and
``rst_out_n``: two flops cleared asynchronously by ``rst_in_n`` and fed with 1,
followed by two plain flops. The presetn reset is not synchronized into
clk_core, because presetn clears nothing there.

Clock gates (``dpd_clock_gate``, ports ``clk``, ``enable``, ``test_enable``,
``gclk``): ``u_cg_err_basis`` gives ``clk_err_basis``, ``u_cg_qr`` gives
``clk_qr``, ``u_cg_back_sub`` gives ``clk_solve``. Each enable is the
sequencer's registered enable ORed with the inverse of every clk_core reset
(``~core_rst_n | ~fb_rst_core_n | ~tx_rst_core_n``). ``test_enable`` is
``scan_en``.

SRAM wrappers, all on clk_core, each gating its chip enable and write enables
with ``~scan_mode``:

- ``dpd_sram_256x128`` (``u_ref_ram_0``, ``u_ref_ram_1``, ``u_resid_ram``):
  ``clk``, ``scan_mode``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
  ``rdata[127:0]``; read data registered in the macro, one cycle after ``ce``.
- ``dpd_sram_256x64`` (``u_fb_ram_0``, ``u_fb_ram_1``): the same with 64-bit
  data.
- ``dpd_rf_128x64`` (``u_r_ram_0`` to ``u_r_ram_3``): ``clk``, ``scan_mode``,
  ``ren``, ``raddr[6:0]``, ``rdata[63:0]``, ``wen``, ``waddr[6:0]``,
  ``wdata[63:0]``; ``clk`` drives both macro clock pins; read data one cycle
  after ``ren``; a read of the address written in the same cycle returns the
  old word.

Each wrapper instantiates the kit macro as ``u_macro``. The behavioural models
of the macros (``rtl/models/``) are the project's own.

RAM port owners. The reference and feedback RAMs are written by
``u_capture`` while ``cap_busy`` is high and read by ``u_err_basis``
otherwise (a mux at the top). The residual RAM is written and read by
``u_err_basis`` while ``eb_busy`` is high and read by the register bridge
(``u_apb``) otherwise. The R RAMs belong to ``u_qr``.

dpd_capture
-----------

Clocks and resets: ``clk_core``, ``core_rst_n``, ``fb_rst_core_n``,
``tx_rst_core_n``; ``fb_clk``, ``fb_rst_fb_n``, ``core_rst_fb_n``; ``clk_tx``,
``tx_rst_tx_n``, ``core_rst_tx_n``.

Pins: ``fb_lane[6:0]``, ``fb_frame``, ``tx_ref_data[63:0]``,
``tx_ref_valid``.

Control (clk_core):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``search_start``
     - in
     - strobe: open a search capture
   * - ``window_start``
     - in
     - strobe: open a window capture with ``delay[3:0]``
   * - ``delay[3:0]``
     - in
     - delay D for the window, held while it runs
   * - ``cap_busy``
     - out
     - a search or window capture is running (owns the RAM ports)
   * - ``cap_done``
     - out
     - strobe: the capture ended and all its words are written
   * - ``cap_abandon``
     - out
     - strobe: the capture ended abandoned (instead of ``cap_done``)
   * - ``stream_restart``
     - out
     - strobe: the counts restarted (the delay is invalid)
   * - ``flag_ref_gap``, ``flag_align_range``, ``flag_stream_fault``
     - out
     - strobes for FLAGS
   * - ``prologue_0[95:0]``, ``prologue_1[95:0]``
     - out
     - reference positions -1 ([31:0]), -2 ([63:32]) and -3 ([95:64]) of each
       band, held from the window's end until the next window
   * - ``ref_we``, ``ref_addr[7:0]``, ``ref_wdata_0[127:0]``,
       ``ref_wdata_1[127:0]``
     - out
     - reference RAM writes, both bands at one address
   * - ``fb_we``, ``fb_addr[7:0]``, ``fb_wdata_0[63:0]``, ``fb_wdata_1[63:0]``
     - out
     - feedback RAM writes, both bands at one address

dpd_err_basis
-------------

Clock ``clk`` (``clk_err_basis``), reset ``rst_n`` (``core_rst_n``).

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``search_start``
     - in
     - strobe: compute E(d) from the search capture in the RAMs
   * - ``search_done``
     - out
     - strobe, with ``found_delay[3:0]`` valid from then on
   * - ``fold_start``
     - in
     - strobe: stream the rows of the window capture
   * - ``rows[9:0]``, ``gain_0[31:0]``, ``gain_1[31:0]``
     - in
     - shadows, held during the search and the fold
   * - ``prologue_0[95:0]``, ``prologue_1[95:0]``
     - in
     - from the capture controller
   * - ``eb_busy``
     - out
     - a search or fold is running (owns the residual RAM)
   * - ``fold_rows_done``
     - out
     - strobe: every data row has been sent and every residual written
   * - ``resid_0[31:0]``, ``resid_1[31:0]``
     - out
     - residual energies of the last fold, valid from ``fold_rows_done``
   * - ``ref_ce``, ``ref_addr[7:0]``, ``ref_rdata_0[127:0]``,
       ``ref_rdata_1[127:0]``
     - out, in
     - reference RAM reads, both bands at one address
   * - ``fb_ce``, ``fb_addr[7:0]``, ``fb_rdata_0[63:0]``, ``fb_rdata_1[63:0]``
     - out, in
     - feedback RAM reads
   * - ``res_we``, ``res_addr[7:0]``, ``res_wdata[127:0]``
     - out
     - residual RAM writes (one word per two rows of both bands)
   * - ``row_valid``, ``row_ready``, ``row_band``, ``row_col[4:0]``,
       ``row_data[35:0]``
     - out, in, out, out, out
     - row stream: elements of one row in column order 0 to 20, ``{i, q}``;
       rows in the order band 0 row 0, band 1 row 0, band 0 row 1, and so
       on; an element moves when ``row_valid`` and ``row_ready`` are both high

dpd_qr_array
------------

Clock ``clk`` (``clk_qr``), reset ``rst_n``; parameter ``ROT_CELLS``.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``fold_start``
     - in
     - strobe: clear R and z of both bands, then accept 2 x ``rows`` data rows
   * - ``rows[9:0]``, ``lambda[15:0]``
     - in
     - shadows, held during the fold
   * - row stream
     - in
     - as from ``dpd_err_basis``
   * - ``fold_done``
     - out
     - strobe: data and damping rows of both bands are folded and written
   * - ``fold_cycles[23:0]``
     - out
     - cycles from the first data row's first element accepted to the last
       data row's last write, valid from ``fold_done``
   * - ``qr_busy``
     - out
     - a fold is running
   * - ``bs_rd_en``, ``bs_rd_band``, ``bs_rd_k[4:0]``, ``bs_rd_j[4:0]``
     - in
     - back-substitution read of element (k, j), j = 20 for z, while idle
   * - ``bs_rd_data[63:0]``
     - out
     - that element, exactly 3 cycles after ``bs_rd_en``
   * - ``r_ren[3:0]``, ``r_raddr[27:0]``, ``r_rdata[255:0]``, ``r_wen[3:0]``,
       ``r_waddr[27:0]``, ``r_wdata[255:0]``
     - out, out, in, out, out, out
     - R RAM ports, RAM i in slice i (7 or 64 bits each); RAM index is
       2 x cell + band

dpd_back_sub
------------

Clocks ``clk`` (clk_core, free) and ``clk_solve`` (gated), resets
``core_rst_n`` and ``tx_rst_core_n``; ``clk_tx``, ``tx_rst_tx_n``,
``core_rst_tx_n`` for ``dpd_coef_tx``.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``solve_start``
     - in
     - strobe: solve both bands and update the pending set
   * - ``mu[15:0]``
     - in
     - shadow, held during the solve
   * - ``solve_done``
     - out
     - strobe: the pending set is complete
   * - ``flag_zero_diag[1:0]``
     - out
     - strobes, per band
   * - ``bs_rd_*``
     - out, in
     - to the QR array
   * - ``write_start``
     - in
     - strobe: write the pending set and a swap
   * - ``store_write``
     - in
     - strobe: write the current set and a swap (only when idle)
   * - ``store_in_step``
     - in
     - strobe: mark the store in step
   * - ``write_pending``
     - out
     - a write has started and its swap is not yet confirmed
   * - ``write_done``
     - out
     - strobe: the swap is confirmed and the pending set is current
   * - ``in_step``
     - out
     - the store is in step with the actuator
   * - ``flag_write_abandoned``
     - out
     - strobe
   * - ``coef_en``, ``coef_we``, ``coef_idx[5:0]``, ``coef_wdata[31:0]``,
       ``coef_rdata[31:0]``
     - in, in, in, in, out
     - register bridge access to the current set; idx[5] band, idx[4:0]
       term; read data in the cycle after ``coef_en``
   * - ``tx_coef_*``
     - out
     - actuator port (clk_tx)

dpd_sequencer
-------------

Clock ``clk`` (clk_core, free), resets ``core_rst_n``.

It takes the staging registers and commands from ``u_apb`` (``cfg_*``,
``cmd_start``, ``cmd_stop``), loads the shadows (``rows``, ``lambda``, ``mu``,
``gain_0``, ``gain_1``, ``settle``, ``iterations``, ``reuse_delay``) at
iteration start, drives the strobes above and the three clock-gate enables,
keeps the delay and its valid bit (cleared by ``stream_restart``), and gives
``busy``, ``phase[3:0]``, ``iter_done``, ``iter_abandoned`` and the status
values to ``u_apb``.

dpd_apb_regs
------------

Clocks ``pclk`` and ``clk_core``, resets ``apb_rst_n``, ``core_rst_apb_n``,
``core_rst_n``. The APB pins, ``irq``, and in clk_core: the staging registers
``cfg_rows[9:0]``, ``cfg_lambda[15:0]``, ``cfg_mu[15:0]``, ``cfg_gain_0[31:0]``,
``cfg_gain_1[31:0]``, ``cfg_settle[15:0]``, ``cfg_iterations[7:0]``,
``cfg_reuse_delay``; the command strobes ``cmd_start``, ``cmd_stop``,
``cmd_store_write``, ``cmd_store_in_step``; the coefficient access
(``coef_*``); the residual window read port (``res_ce``, ``res_addr[7:0]``,
``res_rdata[127:0]``); the status inputs and flag strobes; the clamp flags
``flag_lambda_clamped`` and ``flag_rows_clamped`` are raised in pclk.

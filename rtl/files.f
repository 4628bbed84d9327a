rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_afifo.sv
rtl/dpd_sram_256x128.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_rf_128x64.sv
rtl/dpd_fb_rx.sv
rtl/dpd_ref_rx.sv
rtl/dpd_capture.sv
rtl/dpd_eb_datapath.sv
rtl/dpd_eb_row_fifo.sv
rtl/dpd_err_basis.sv
rtl/dpd_qr_rsqrt_table.sv
rtl/dpd_qr_boundary.sv
rtl/dpd_qr_rotate.sv
rtl/dpd_qr_array.sv
rtl/dpd_bs_mult.sv
rtl/dpd_bs_solver.sv
rtl/dpd_coef_tx.sv
rtl/dpd_back_sub.sv
rtl/dpd_apb_regs.sv
rtl/dpd_sequencer.sv
rtl/deneb_dpd.sv

rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_afifo.sv
rtl/dpd_bs_mult.sv
rtl/dpd_bs_solver.sv
rtl/dpd_coef_tx.sv
rtl/dpd_back_sub.sv
tests/unit/back_sub/tb_back_sub.sv

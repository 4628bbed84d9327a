rtl/models/fakeram_256x128.sv
rtl/models/fakeram_256x64.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_afifo.sv
rtl/dpd_sram_256x128.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_fb_rx.sv
rtl/dpd_ref_rx.sv
rtl/dpd_capture.sv
tests/unit/capture/tb_capture.sv

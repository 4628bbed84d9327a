rtl/models/ICGx1_ASAP7_75t_L.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_128x64.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_afifo.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_256x128.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_rf_128x64.sv
tests/unit/capture/tb_primitives.sv

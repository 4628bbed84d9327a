# CLOCKS
create_clock -name clk_core -period 1111.1 [get_ports clk_core]
create_clock -name fb_clk -period 2034.5 [get_ports fb_clk]
create_clock -name clk_tx -period 4069.0 [get_ports clk_tx]
create_clock -name pclk -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -setup 61.0 [get_clocks fb_clk]
set_clock_uncertainty -setup 122.1 [get_clocks clk_tx]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# SRAM enables are live.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# FEEDBACK LANES, FB_CLK BOTH EDGES
# Centre-aligned DDR is timed against the clock at the pin: data is at most
# 767 ps late after the edge before the capturing one, and changes no sooner
# than 250 ps after the capturing edge.
set fb_lanes [get_ports {fb_lane[*] fb_frame}]
set_input_delay -clock fb_clk -max 767.0 $fb_lanes
set_input_delay -clock fb_clk -min 250.0 -add_delay $fb_lanes
set_input_delay -clock fb_clk -clock_fall -max 767.0 -add_delay $fb_lanes
set_input_delay -clock fb_clk -clock_fall -min 250.0 -add_delay $fb_lanes

# ACTUATOR PORT, CLK_TX
set actuator [at_mean_arrival clk_tx]
set_input_delay {*}$actuator -max 1800.0 [get_ports {tx_ref_data[*] tx_ref_valid}]
set_input_delay {*}$actuator -min 1800.0 [get_ports {tx_ref_data[*] tx_ref_valid}]
set_output_delay {*}$actuator -max 1600.0 [get_ports {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap}]
set_output_delay {*}$actuator -min 0.0 [get_ports {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap}]

# APB, PCLK
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 5000.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# SCAN PORTS
# The chain ports are static in functional mode. Each carries a loose delay on
# its chain's clock (chains 0 to 16 clk_core, 17 fb_clk, 18 clk_tx, 19 pclk)
# so that the chain ends stay timed.
set core [at_mean_arrival clk_core]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 500.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 500.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set feedback [at_mean_arrival fb_clk]
set_input_delay {*}$feedback -max 500.0 [get_ports {scan_in[17]}]
set_input_delay {*}$feedback -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$feedback -max 500.0 [get_ports {scan_out[17]}]
set_output_delay {*}$feedback -min 0.0 [get_ports {scan_out[17]}]
set_input_delay {*}$actuator -max 500.0 [get_ports {scan_in[18]}]
set_input_delay {*}$actuator -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$actuator -max 500.0 [get_ports {scan_out[18]}]
set_output_delay {*}$actuator -min 0.0 [get_ports {scan_out[18]}]
set_input_delay {*}$apb -max 500.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 500.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# Each reset enters at the edge of its own domain, so it gets that clock's
# edge as its reference.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock fb_clk 0.0 [get_ports fb_rst_n]
set_input_delay -clock clk_tx 0.0 [get_ports tx_rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# A reset port only clears the first two stages of its synchronizers, whose
# release is resampled in each receiving clock. Bound the route to under one
# clk_core period.
set resets [get_ports {rst_core_n fb_rst_n tx_rst_n presetn}]
set_max_delay 1000.0 -ignore_clock_latency -from $resets
# Assertion is asynchronous, so there is no hold check on the reset route.
set_false_path -hold -from $resets

# CROSSINGS
# Gray pointers and held handshake words must settle within one cycle of the
# faster side, so each crossing is bounded by the clk_core period without the
# clock trees, and has no hold check between asynchronous clocks.

# Feedback FIFO data and write pointer.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks clk_core]
# Feedback FIFO write pointer, hold.
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks clk_core]
# Feedback FIFO read pointer and partner reset.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks fb_clk]
# Feedback FIFO read pointer, hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fb_clk]

# Reference FIFO, coefficient FIFO read pointer and swap toggle.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# Same crossings, hold.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
# Coefficient FIFO data and reference FIFO read pointer.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Same crossings, hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# Register words and command toggle.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Same crossings, hold.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Status snapshot, read data and acknowledge.
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Same crossings, hold.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

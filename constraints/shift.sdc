# CLOCKS
# The tester drives one shift clock on every clock port, so the four trees are
# timed as one clock.
create_clock -name scan_clk -period 10000.0 [get_ports {clk_core fb_clk clk_tx pclk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Scan muxes select the chain and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]
# SRAM enables are held off, so shift never writes a macro.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# The first flop of a chain may capture on the falling edge, so scan_in
# arrives within the first 2 ns of the cycle.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 500.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 2000.0 [get_ports {scan_out[*]}]
# The tester strobes shift outputs late in the 10 ns cycle, so it needs no
# hold after the edge. The outputs are timed against the mean arrival of all
# four trees, and the pclk and clk_tx trees are shorter than the clk_core tree,
# so an output may change up to 300 ps before that mean.
set_output_delay {*}$tester -min 300.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and strobes the outputs once a cycle.
set_input_delay {*}$tester -max 2000.0 [get_ports {fb_lane[*] fb_frame tx_ref_data[*] tx_ref_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$tester -min 500.0 [get_ports {fb_lane[*] fb_frame tx_ref_data[*] tx_ref_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$tester -max 2000.0 [get_ports {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$tester -min 300.0 [get_ports {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap apb_prdata[*] apb_pready apb_pslverr irq}]

# RESETS
set_input_delay -clock scan_clk 0.0 [get_ports {rst_core_n fb_rst_n tx_rst_n presetn}]
# A reset port only clears the first two stages of its synchronizers. Bound
# the route to under one clk_core period, as in functional mode.
set resets [get_ports {rst_core_n fb_rst_n tx_rst_n presetn}]
set_max_delay 1000.0 -ignore_clock_latency -from $resets
# Assertion is asynchronous, so there is no hold check on the reset route.
set_false_path -hold -from $resets

# FUNCTIONAL DATA PINS
# With scan_en high every scan flop loads SI, so its D pin captures nothing in
# this mode. Hold on D would time only the functional crossings between the
# four trees, which are asynchronous in functional mode and idle in shift.
# The scan shift simulation of the final netlist shifts every chain with these
# paths live.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == D"]

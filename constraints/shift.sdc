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
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and strobes the outputs once a cycle.
set_input_delay {*}$tester -max 2000.0 [get_ports {fb_lane[*] fb_frame tx_ref_data[*] tx_ref_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$tester -min 500.0 [get_ports {fb_lane[*] fb_frame tx_ref_data[*] tx_ref_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$tester -max 2000.0 [get_ports {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$tester -min 0.0 [get_ports {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap apb_prdata[*] apb_pready apb_pslverr irq}]

# RESETS
# The tester holds every reset high through shift, like the other inputs.
set_input_delay {*}$tester -max 2000.0 [get_ports {rst_core_n fb_rst_n tx_rst_n presetn}]
set_input_delay {*}$tester -min 500.0 [get_ports {rst_core_n fb_rst_n tx_rst_n presetn}]

# FUNCTIONAL DATA PINS
# With scan_en high every scan flop loads SI, so its D pin captures nothing in
# this mode. Hold on D would time only the functional crossings between the
# four trees, which are asynchronous in functional mode and idle in shift.
# Paths from the ports keep their hold check.
# The scan shift simulation of the final netlist shifts every chain with these
# paths live.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == D"]

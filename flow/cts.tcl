source flow/common.tcl
load_design $build/repair/$top.odb
apply_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# FEEDBACK CAPTURE BRANCH
# The 16 capture flops hang on one strong buffer beside them, so their
# insertion is one cell from the pin, as for the lane data behind its port
# buffer. The strong clock buffer and the small lane buffer give about equal
# delays at their loads. Every other fb_clk load moves behind one domain
# buffer, which gets an ordinary tree.
set capture_flops {}
foreach inst [$block getInsts] {
    if {[string match "u_capture.u_fb_rx.lane_rise_q*" [$inst getName]] ||
        [string match "u_capture.u_fb_rx.lane_fall_q*" [$inst getName]]} {
        lappend capture_flops $inst
    }
}
if {[llength $capture_flops] != 16} {
    error "found [llength $capture_flops] feedback capture flops, not 16"
}

set capture_clock_pins {}
set x_sum 0
set y_sum 0
foreach inst $capture_flops {
    lappend capture_clock_pins [get_full_name [get_pins [$inst getName]/CLK]]
    set box [$inst getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set capture_x [expr {double($x_sum) / 16 / $dbu}]
set capture_y [expr {double($y_sum) / 16 / $dbu}]

set fb_root [get_nets -of_objects [get_ports fb_clk]]
set domain_pins {}
foreach pin [get_pins -of_objects $fb_root] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_full_name $pin] in $capture_clock_pins} continue
    lappend domain_pins $pin
}
set domain_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $domain_pins \
    -location [list [expr {$capture_x + 8.0}] $capture_y] -buffer_name fb_domain_buf -net_name fb_domain_clk]
set capture_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $capture_clock_pins] \
    -location [list $capture_x $capture_y] -buffer_name fb_capture_buf -net_name fb_capture_clk]
detailed_placement
set_dont_touch $fb_root
set_dont_touch [get_full_name $capture_buffer]
set_dont_touch [get_nets -of_objects [get_pins [get_full_name $capture_buffer]/Y]]

# The lane port buffers keep their size, since the match to the clock rests
# on it.
foreach port [get_ports {fb_lane[*] fb_frame}] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $driver] != 1} { error "[get_full_name $port] has no single port buffer" }
    set_dont_touch [get_full_name [get_cells -of_objects $driver]]
}

# CLOCK TREES
# The trees are built from the four functional clock ports. Shift mode drives
# the same ports, so its clock follows the same trees. The capture net is held,
# so the fb_clk tree starts at the domain buffer.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 50 -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# TIMING REPAIR ON THE TREE
# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
file mkdir $build/cts
report_clock_skew > $build/cts/clock_skew.txt
report_clock_latency > $build/cts/clock_latency.txt
foreach clock {clk_core fb_clk clk_tx pclk} {
    report_checks -path_delay max -corner ss -path_group $clock -group_path_count 20 -format end \
        > $build/cts/setup_$clock.txt
    report_checks -path_delay min -corner ff -path_group $clock -group_path_count 20 -format end \
        > $build/cts/hold_$clock.txt
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} > $build/cts/setup_paths.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage cts

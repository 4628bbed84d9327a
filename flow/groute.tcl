source flow/common.tcl
load_design $build/cts/$top.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M1 carries only the cells' own rails and pins, and the M7 stripes of the
# floorplan stay free for the chip's routes across the block.
file mkdir $build/groute
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
# M4 to M7 keep a fifth of their tracks in reserve: at a quarter, the
# repair's hold buffers left single tracks over on a few edges in the QR
# cluster, while the tightest area stayed under 90% of what detailed routing
# can fill.
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $build/groute/congestion.rpt -congestion_iterations 80 -verbose

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/groute/congestion_incremental.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $build/groute/setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $build/groute/hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
save_stage groute


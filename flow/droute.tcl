source flow/common.tcl
load_design $build/groute/$top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7

# DETAILED ROUTE
file mkdir $build/droute
detailed_route -output_drc $build/droute/drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Every row is filled so the rails and wells stay continuous for the kit's
# checks. Plain fillers only, since decaps placed after routing can break
# spacing to M1 pin access.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The router's patches are lost in extraction, so the layout is saved first.
save_stage droute
write_verilog $build/droute/$top.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $build/droute/setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $build/droute/hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

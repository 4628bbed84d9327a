source flow/common.tcl
load_design $build/droute/$top.odb
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set rc_rules $platform/rcx_patterns.rules
file mkdir $build/eco

# ROUTED TIMING
extract_parasitics -ext_model_file $rc_rules
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts "routed: setup $setup_before hold $hold_before"

# REPAIR ON THE ROUTED DATABASE
# Only misses left by routing are mended here, with reroutes of the nets
# that change. Fillers come out first so new cells find room.
if {$setup_before < 0 || $hold_before < 0} {
    remove_fillers
    repair_routed_timing -rounds 4 -setup_margin 2 -hold_margin 2 \
        -extract_args [list -ext_model_file $rc_rules] \
        -route_args [list -droute_end_iter 64]
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement
}

# The router's patches are lost in extraction, so the layout is saved first.
save_stage eco

# REPORTS
extract_parasitics -ext_model_file $rc_rules
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $build/eco/setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $build/eco/hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

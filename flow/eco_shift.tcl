source flow/common.tcl
read_db $build/eco/$top.odb
apply_dont_use
set ::clock_tree_built 1
read_checked_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set rc_rules $platform/rcx_patterns.rules
file mkdir $build/final

# SHIFT MODE HOLD
# In shift the four trees are one clock, and outputs launched from the short
# pclk and clk_tx trees change before the mean arrival that the tester
# strobes against. Delay cells on those paths are added here, on the routed
# database, after the functional repair.
extract_parasitics -ext_model_file $rc_rules
set hold_before [sta::worst_slack_cmd min]
puts "shift: hold $hold_before"
if {$hold_before < 0} {
    remove_fillers
    repair_routed_timing -rounds 3 -hold_margin 5 -skip_design \
        -extract_args [list -ext_model_file $rc_rules] \
        -route_args [list -droute_end_iter 64]
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement
}

# The router's patches are lost in extraction, so the layout is saved first.
save_stage final
write_verilog $build/final/$top.v

# REPORTS
extract_parasitics -ext_model_file $rc_rules
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $build/final/shift_hold.txt
report_worst_slack -min
report_tns -min

source flow/common.tcl
load_design $build/scan_stitch/$top.odb
apply_dont_use
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every switching port gets a buffer of its own, so its pin sees one known
# load and the logic behind it one known driver. Clock ports get theirs from
# the tree, and the feedback lanes keep this small buffer to match their clock.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# DESIGN RULES
# The scan enable reaches every flop, so it is buffered as a tree here.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SETUP AND HOLD
# Both corners are loaded: setup is repaired at SS and hold at both, before
# the tree, against ideal clocks.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
file mkdir $build/repair
foreach clock {clk_core fb_clk clk_tx pclk} {
    report_checks -path_delay max -corner ss -path_group $clock -group_path_count 30 -format end \
        > $build/repair/setup_$clock.txt
    report_checks -path_delay max -corner ss -path_group $clock -group_path_count 5 -fields {fanout cap slew} \
        > $build/repair/setup_paths_$clock.txt
    report_checks -path_delay min -corner ff -path_group $clock -group_path_count 30 -format end \
        > $build/repair/hold_$clock.txt
}
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $build/repair/setup_ends.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage repair

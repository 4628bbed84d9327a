set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top deneb_dpd
set build $::env(BUILD)
set corner $::env(CORNER)
# The layout and view folders come from make: the release's or the ECO's.
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set_thread_count $::env(THREADS)

# ONE CORNER
# Only this corner's Liberty is read. With a second corner in the session the
# fast model takes the slow clock-to-output, which hides hold misses at the
# chip level.
set tag [string toupper $corner]
define_corners $corner
foreach vt {LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/$file
    }
}
foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

read_db $final/$top.odb

# PARASITICS
# The model reads the hand-off SPEF of its corner, so the chip sees the same
# wires in the model and in a flat run.
read_spef -corner $corner $views/${top}_$corner.spef

# CONSTRAINTS
# The copy of the functional SDC has no set_driving_cell, because the model
# would count the port driver into every arc and the chip adds its own.
set ::clock_tree_built 1
read_sdc $views/func_model.sdc
set_propagated_clock [all_clocks]

# The timer settings that the model needs to time cells as sign-off does.
source $::env(MODEL_SETTINGS)

# CHECKS
file mkdir $views/reports
report_checks -path_delay max -group_path_count 10 -format end > $views/reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -format end > $views/reports/hold_$corner.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# MODEL
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib

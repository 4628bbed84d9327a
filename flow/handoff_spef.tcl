set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set top deneb_dpd
set build $::env(BUILD)
# The layout and view folders come from make: the release's or the ECO's.
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set_thread_count $::env(THREADS)

# LAYOUT
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $final/$top.def

# VIA RESISTANCE
# The tech LEF gives the cut layers no resistance, so the platform's values
# are set before extraction. One cell Liberty is read only for the units in
# which the platform file states them.
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $via] getResistance] <= 0.0} {
        error "$via has no resistance after setRC.tcl"
    }
}

# EXTRACTION
# The kit's rules hold one process corner, so the one extraction serves every
# corner and the SPEF of each corner is a copy of it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_files [lmap corner {ss tt ff} {file join $views ${top}_$corner.spef}]
write_spef [lindex $spef_files 0].part
foreach spef [lrange $spef_files 1 end] {
    file copy -force [lindex $spef_files 0].part $spef
}
file rename -force [lindex $spef_files 0].part [lindex $spef_files 0]
puts "wrote [join $spef_files {, }]"

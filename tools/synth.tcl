# Usage: gatesyn tools/synth.tcl OUT_DIR [FILE_LIST] [TOP]
lassign $argv out_dir file_list top
if {$file_list eq ""} { set file_list rtl/files.f }
if {$top eq ""} { set top deneb_dpd }
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# LVT comes first, so it gives the flops and the units; SLVT joins it for
# speed. The macros' views are in ns and pF, so they are read last.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, clock gates,
# latches and the smallest fractional sizes are placed by hand or not at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
# Registers keep their names, polarity and number, so that the reset and
# equivalence checks pair them with the RTL and scan sees every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $line }
}
close $list_file
if {[info exists ::env(ROT_CELLS)] && $::env(ROT_CELLS) ne ""} {
    read_rtl -top $top -parameter ROT_CELLS=$::env(ROT_CELLS) {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set top deneb_dpd
set build $::env(BUILD)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set_thread_count $::env(THREADS)

# LIBRARIES
# Both corners carry the SRAMs' typical view, since the kit has no other.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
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
}

# PHYSICAL VIEWS
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# CELL CHOICE
# The delay cells are freed for hold repair alone. RVT is read for the tap
# cell's LEF only, so it is never chosen.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t

# SCAN TWINS
# Every rising-edge flop without a reset becomes SDFH and every falling-edge
# one SDFL, of the same drive and threshold. Flops with an asynchronous clear
# have no twin.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

# FLOORPLAN
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08
set west_strip 20.0
set capture_band_end 120.0
set column_pitch 25.0
set qr_east_strip 0.0
set halo_x 2.0
set halo_y 1.0
set signal_layers M2-M7
set m7_stripe_pitch 10.8
set m7_stripe_width 3.84
set tap_distance 25

# PINS
set fb_pin_pitch 2.16
set fb_fence_width 6.0

# PLACEMENT
set place_density 0.62
set setup_margin 10.0
set hold_margin 10.0

# Every stage reads the design through these two.
proc load_design {odb} {
    read_db $odb
    read_constraints
}

# A query in the constraints that matches nothing stops the run, since the
# timer only warns and the constraint would silently drop out.
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
            if {![llength $found] && [lsearch -regexp $args {^-(of_objects|quiet|filter)$}] < 0} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error "$file: $message" }
}

proc read_constraints {} {
    global platform
    read_checked_sdc constraints/func.sdc
    source $platform/setRC.tcl
    # The flow repairs the scan enable and its data pins as live signals, so
    # the enable gets a tree and shift paths get hold repair. Sign-off holds it
    # by case analysis in each mode.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    set_input_delay -clock clk_core 500.0 [get_ports {scan_en scan_mode}]
}

proc apply_dont_use {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global build top
    file mkdir $build/$name
    write_db $build/$name/$top.odb
    write_def $build/$name/$top.def
}

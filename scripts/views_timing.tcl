# SETTINGS
set top deneb_dpd
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
set path_file $::env(PATHS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set figure_file $out_dir/${mode}_$corner.tsv
file mkdir $out_dir
file delete -force $figure_file $figure_file.part

proc fail {message} {
    puts "FAIL $::mode $::corner: $message"
    exit 1
}

# VIEWS
set netlist $views/${top}_logic.v
set spef $views/${top}_$corner.spef
# The shift SDC is written once for each corner.
set sdc [expr {$mode eq "shift" ? "$views/shift_$corner.sdc" : "$views/$mode.sdc"}]
foreach path [list $netlist $spef $sdc $path_file] {
    if {![file exists $path]} { fail "missing $path" }
}

# LIBRARIES
# The cell libraries are read ahead of the SRAM views, so the session keeps
# their time unit (ps), which the hand-off SDC states. The kit's LEF serves
# only to link the netlist.
set tag [string toupper $corner]
set liberty_files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_*.lib]]
if {[llength $liberty_files] != 10} { fail "expected 10 Liberty files for $tag in $lib_dir, found [llength $liberty_files]" }
foreach macro $macro_masters {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
    if {![file exists $file]} { fail "missing $file" }
    read_liberty $file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/lef/$lef.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# DESIGN
read_verilog $netlist
if {[catch {link_design $top} message]} { fail "$netlist does not link: $message" }
read_spef $spef
if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }
foreach clock [all_clocks] {
    if {![$clock is_propagated]} { fail "[get_name $clock] is not propagated in $sdc" }
}

# Sign-off groups its paths as OpenSTA does by default: exceptions of
# set_max_delay, then asynchronous checks, then the capturing clock.
proc path_group {path_end} {
    if {[$path_end is_path_delay]} { return "path delay" }
    if {[$path_end check_role] in {recovery removal}} { return asynchronous }
    if {[$path_end is_gated_clock]} { return "gated clock" }
    get_name [$path_end target_clk]
}

proc worst {path_ends} {
    set found {}
    foreach path_end $path_ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [$path_end pin]]]
        }
    }
    return $found
}

proc record {args} {
    puts $::figures [join $args \t]
}

set side [dict get {ss max ff min} $corner]
set figures [open $figure_file.part w]
record session $mode $corner $side

# WORST PATH OF EACH GROUP
set groups 0
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    record group [path_group $path_end] [format %.2f [sta::time_sta_ui [$path_end slack]]] [get_full_name [$path_end pin]]
    incr groups
}
if {$groups == 0} { fail "no timed path" }

# PORT GROUPS AND SIGN-OFF ENDPOINTS
# The path file names each port group, and each endpoint that the sign-off
# reports list, which is timed again here by its worst path in each group.
set stream [open $path_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
foreach line $lines {
    lassign [split $line \t] kind name direction patterns
    if {$kind eq "ports" && $direction in {from to}} {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} { fail "no port matches $patterns" }
        set found [worst [find_timing_paths -path_delay $side -$direction $ports -group_path_count 1]]
        if {$found eq ""} {
            record port $name none
        } else {
            record port $name [format %.2f [lindex $found 0]] [lindex $found 1]
        }
    } elseif {$kind eq "endpoint" && $direction eq ""} {
        if {[string first / $name] >= 0} {
            set object [get_pins -quiet [list $name]]
        } else {
            set object [get_ports -quiet [list $name]]
        }
        if {![llength $object]} {
            record endpoint $name missing
            continue
        }
        set path_ends [find_timing_paths -path_delay $side -to $object -group_path_count 1]
        if {![llength $path_ends]} {
            record endpoint $name none
        }
        foreach path_end $path_ends {
            record endpoint $name [format %.2f [sta::time_sta_ui [$path_end slack]]] [path_group $path_end]
        }
    } else {
        fail "$path_file: cannot read '$line'"
    }
}

# REFERENCE PINS
# A port delay counts from one register's clock pin. Its arrival, midway
# between early and late, is set against sign-off's mean register arrival.
# Both ends are kept as well, since the chip check counts its port delays
# from them.
set stream [open $sdc]
set text [read $stream]
close $stream
set references {}
foreach {match clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin_name 1
}
dict for {clock pins} $references {
    foreach pin_name [dict keys $pins] {
        set pin [get_pins -quiet [list $pin_name]]
        if {![llength $pin]} { fail "reference pin $pin_name is not in $netlist" }
        # The body runs in the scope of with_output_to_variable, so the pin is
        # put in as a value.
        with_output_to_variable report [list report_arrival -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report match early late]} {
            record reference $clock [format %.2f [expr {($early + $late) / 2.0}]] $pin_name [format %.2f $early] [format %.2f $late]
        } else {
            record reference $clock none $pin_name
        }
    }
}

record done
close $figures
file rename -force $figure_file.part $figure_file
puts "wrote $figure_file"

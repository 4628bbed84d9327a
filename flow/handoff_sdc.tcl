set platform $::env(FLOW_HOME)/platforms/asap7
set top deneb_dpd
set build $::env(BUILD)
set mode $::env(MODE)
set lib_dir $::env(LIB_DIR)
# The layout and view folders come from make: the release's or the ECO's.
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# LIBRARIES
# The functional SDC reads both corners together, so a port delay that counts
# from the mean clock arrival gets the register nearest that mean at both.
# On run outline_r2 no register lay within 2.0 ps of the scan_clk mean at
# both corners, so the shift SDC is written once for each corner (CORNER),
# and its reference pins are those that sign-off, which times one corner at
# a time, picks at that corner.
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {ss ff}}]
set tag_name [expr {[llength $corners] == 1 ? "${mode}_[lindex $corners 0]" : $mode}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_*.lib]
    if {[llength $files] != 10} {
        error "expected 10 Liberty files for $tag in $lib_dir, found [llength $files]"
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a} {
    read_lef $platform/lef/$lef.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $final/$top.def
foreach corner $corners {
    read_spef -corner $corner $views/${top}_$corner.spef
}

# CONSTRAINTS
# Read as sign-off reads them on the routed layout, with the tree built and
# every clock propagated, so each reference to the mean arrival resolves to
# a register clock pin.
set ::clock_tree_built 1
set constraints constraints/$mode.sdc

# The kit's ICG times CLK to GCLK by one arc without a condition, for both
# edges, and by falling-only arcs under ENA + !ENA*SE and !ENA*!SE. OpenSTA
# disables the arc without a condition once another arc of the same pins has
# a condition that evaluates to 1, whatever edges that arc covers. With SE
# constant 1 only the falling edge reaches GCLK, and the registers behind the
# gates go untimed in shift (tests/views/icg_case.tcl). Sign-off reads the
# Liberty without the first condition, so it times them with the case at the
# port. The hand-off shift SDC therefore holds scan_en at the SE pins of the
# scan flops and leaves the gates' SE pins free, so both edges pass the gates.
# The copy is read in place of the committed file, so that the reference pins
# are chosen with the gated registers timed.
if {$mode eq "shift"} {
    set port_case {set_case_analysis 1 [get_ports scan_en]}
    set pin_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]}
    set stream [open $constraints]
    set lines [split [read $stream] "\n"]
    close $stream
    set found [lsearch -all -exact $lines $port_case]
    if {[llength $found] != 1} {
        error "$constraints holds [llength $found] lines '$port_case', expected one"
    }
    set constraints $views/${tag_name}_source.sdc
    set stream [open $constraints w]
    puts -nonewline $stream [join [lreplace $lines $found $found $pin_case] "\n"]
    close $stream
}
read_sdc $constraints
if {$mode eq "shift"} {
    file delete $constraints
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == GCLK"] {
        foreach corner $corners {
            with_output_to_variable report [list report_arrival -scene $corner $pin]
            if {![regexp {\(scan_clk \^\) r [-0-9.]+:[-0-9.]+} $report]} {
                error "clock gate output [get_full_name $pin] sees no rising edge of scan_clk at $corner"
            }
        }
    }
}
set_propagated_clock [all_clocks]

# HAND-OFF SDC
# The driving cell loses its library name, which is the SS library's and
# would not resolve in a session of another corner. The time and capacitance
# units are stated, because the SRAM views are in ns and a reader that takes
# them first would read every figure a thousand times too large.
set sdc_file $views/$tag_name.sdc
write_sdc -no_timestamp -digits 4 $sdc_file.raw
set stream [open $sdc_file.raw]
set text [read $stream]
close $stream
file delete $sdc_file.raw
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
if {![regsub -line {^current_design \S+$} $text "&\nset_units -time ps -capacitance fF" text]} {
    error "write_sdc gave no current_design line"
}
foreach pattern {{(^|\n)\s*source\s} {at_mean_arrival} {mean_clock_arrival} {/opt/signoff} {-library }} {
    if {[regexp -- $pattern $text]} {
        error "$tag_name.sdc still matches '$pattern'"
    }
}

# REFERENCE PINS
# A reference pin that sees no rising edge of its clock leaves every port
# delay on it untimed, without a warning, so each pin is checked here.
set references {}
foreach {match clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin_name $clock
}
dict for {pin_name clock} $references {
    foreach corner $corners {
        set pin [get_pins [list $pin_name]]
        with_output_to_variable report [list report_arrival -scene $corner $pin]
        if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:\[-0-9.\]+" $report]} {
            error "reference pin $pin_name sees no rising edge of $clock at $corner"
        }
    }
    puts "$clock reference pin $pin_name"
}

set stream [open $sdc_file w]
puts -nonewline $stream $text
close $stream
puts "wrote $sdc_file"

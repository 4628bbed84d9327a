set check_name timing_record
source scripts/timing_load.tcl

set core_count 10

# PATH GROUPS
# Each group is a label and the options that select its paths. Crossings and
# resets have no hold check, since the constraints make them false paths for
# hold.
proc register_pins {clock kind} {
    all_registers -clock $clock -$kind
}

proc unit_registers {prefixes excluded} {
    set cells {}
    foreach cell [all_registers -clock clk_core] {
        set name [get_full_name $cell]
        set inside 0
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { set inside 1 }
        }
        foreach prefix $excluded {
            if {[string first $prefix $name] == 0} { set inside 0 }
        }
        if {$inside} { lappend cells $cell }
    }
    return $cells
}

set rotation_cells {u_qr.u_rotate_0. u_qr.g_rotate_1.}
set units [list \
    "rotation cells" $rotation_cells {} \
    "boundary cell" {u_qr.u_boundary.} {} \
    "QR scheduler and row buffer" {u_qr.} [concat $rotation_cells u_qr.u_boundary.] \
    "error and basis unit" {u_err_basis.} {} \
    "back-substitution unit" {u_back_sub.} {} \
    "capture controller" {u_capture.} {} \
    "registers and sequencer" {u_apb. u_seq.} {}]

set apb_in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
set apb_out {apb_prdata[*] apb_pready apb_pslverr irq}
set tx_in {tx_ref_data[*] tx_ref_valid}
set tx_out {tx_coef_data[*] tx_coef_addr[*] tx_coef_strobe tx_coef_swap}
set fb_in {fb_lane[*] fb_frame}
set resets {rst_core_n fb_rst_n tx_rst_n presetn}

proc both_checks_groups {} {
    set groups {}
    foreach {label prefixes excluded} $::units {
        lappend groups [list "clk_core, $label" \
            [list -path_group clk_core -to [unit_registers $prefixes $excluded]]]
    }
    set macros {}
    foreach master $::macro_masters {
        set macros [concat $macros [get_cells -filter "ref_name == $master"]]
    }
    lappend groups [list "SRAM reads" [list -from $macros]]
    lappend groups [list "SRAM writes" [list -to $macros]]
    foreach clock {clk_tx pclk fb_clk} {
        lappend groups [list "$clock registers" \
            [list -from [register_pins $clock clock_pins] -to [register_pins $clock data_pins]]]
    }
    lappend groups [list "APB inputs" [list -from [get_ports $::apb_in]]]
    lappend groups [list "APB outputs" [list -to [get_ports $::apb_out]]]
    lappend groups [list "actuator inputs" [list -from [get_ports $::tx_in]]]
    lappend groups [list "actuator outputs" [list -to [get_ports $::tx_out]]]
    lappend groups [list "feedback inputs" [list -from [get_ports $::fb_in]]]
    lappend groups [list "scan inputs" [list -from [get_ports {scan_in[*]}]]]
    lappend groups [list "scan outputs" [list -to [get_ports {scan_out[*]}]]]
    return $groups
}

proc setup_only_groups {} {
    set groups [list [list "reset inputs" [list -from [get_ports $::resets]]]]
    foreach {from to} {fb_clk clk_core clk_core fb_clk clk_tx clk_core clk_core clk_tx pclk clk_core clk_core pclk} {
        lappend groups [list "$from to $to" \
            [list -from [register_pins $from clock_pins] -to [register_pins $to data_pins]]]
    }
    return $groups
}

# CLOCK ARRIVAL
# Arrival of the launching clock edge at a register's clock pin, in the
# corner and analysis of the path.
proc clock_arrival {pin corner side clock edge} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
        set paths [$vertex path_iterator $pin_edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [split [$path tag]]
            if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock || [lindex $tag 4] ne $edge} continue
            if {[string first "(clock prop)" [$path tag]] < 0} continue
            set arrival [ps [$path arrival]]
            if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
        }
        $paths finish
    }
    if {$found eq ""} { fail "no $clock arrival at [get_full_name $pin] in $corner" }
    return $found
}

proc short_name {master} {
    string map {_ASAP7_75t_ _} $master
}

proc is_macro {instance} {
    expr {[get_property $instance ref_name] in $::macro_masters}
}

# PATH FIGURES
# A stage is a cell with the wire into it. The data delay counts from the
# launching clock edge at the register, or from the arrival at an input port.
proc path_row {group end corner side} {
    set points [get_property $end points]
    set start_path [[$end path] start_path]
    set tag [split [$start_path tag]]
    set first [get_property [lindex $points 0] pin]
    set first_arrival [get_property [lindex $points 0] arrival]

    set stages {}
    set notes {}
    if {[$first is_top_level_port]} {
        set reference $first_arrival
        lappend notes [format "port arrival %.0f ps" $first_arrival]
    } else {
        set launch [get_cells -of_objects $first]
        # An R RAM has a read and a write clock: the launching one has the
        # timing arc to the path's first pin.
        set clock_pin {}
        foreach pin [get_pins -of_objects $launch -filter "is_clock"] {
            if {[llength [get_timing_edges -from $pin -to $first]]} { lappend clock_pin $pin }
        }
        if {[llength $clock_pin] != 1} {
            fail "[get_full_name $launch] has [llength $clock_pin] clock pins with an arc to [get_full_name $first]"
        }
        set reference [clock_arrival $clock_pin $corner $side [lindex $tag 3] [lindex $tag 4]]
        set launch_delay [expr {$first_arrival - $reference}]
        if {[is_macro $launch]} {
            lappend notes [format "SRAM read %.0f ps" $launch_delay]
        } else {
            lappend notes [format "clock to output %.0f ps" $launch_delay]
        }
    }

    set previous $first_arrival
    set input_arrival $first_arrival
    set last_wire 0.0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
            set input_arrival $arrival
            set last_wire [expr {$arrival - $previous}]
            continue
        }
        set instance [get_cells -of_objects $pin]
        lappend stages [list [get_property $instance ref_name] [expr {$arrival - $previous}] \
            [expr {$input_arrival - $previous}] [get_full_name $instance]]
        set previous $arrival
        set input_arrival $arrival
    }

    set end_pin [get_property [lindex $points end] pin]
    set arrival [get_property [lindex $points end] arrival]
    set delay [expr {$arrival - $reference}]
    set depth [llength $stages]
    if {![$end_pin is_top_level_port] && [is_macro [get_cells -of_objects $end_pin]]} {
        lappend notes "SRAM write"
    }

    # What limits the path
    set largest [lindex [lsort -real -decreasing -index 1 $stages] 0]
    set limit {}
    if {$largest ne ""} {
        lassign $largest master stage_delay wire_delay
        set share [expr {$delay > 0 ? 100.0 * $stage_delay / $delay : 0.0}]
        lappend limit [format "largest stage %s %.0f ps (%.0f%%)" [short_name $master] $stage_delay $share]
    }
    set wires $last_wire
    set longest_wire $last_wire
    set adders 0
    set hold_buffers 0
    set hold_delay 0.0
    foreach stage $stages {
        lassign $stage master stage_delay wire_delay name
        set wires [expr {$wires + $wire_delay}]
        set longest_wire [expr {max($longest_wire, $wire_delay)}]
        if {[regexp {^(FA|HA|MAJ)} $master]} { incr adders }
        if {[string match "HB*" $master] || [string match "hold*" $name]} {
            incr hold_buffers
            set hold_delay [expr {$hold_delay + $stage_delay}]
        }
    }
    if {$adders >= 4} { lappend limit "$adders adder cells" }
    if {$delay > 0} { lappend limit [format "wires %.0f%%" [expr {100.0 * $wires / $delay}]] }
    if {$longest_wire >= 25.0} { lappend limit [format "longest wire %.0f ps" $longest_wire] }
    if {$hold_buffers} { lappend limit [format "%d hold buffers %.0f ps" $hold_buffers $hold_delay] }
    set clock [lindex $tag 3]
    if {![$first is_top_level_port] && ![$end_pin is_top_level_port] && [get_full_name [$end target_clk]] eq $clock} {
        set edge_time [expr {[lindex $tag 4] eq "v" ? [get_property [get_clocks $clock] period] / 2 : 0.0}]
        set skew [expr {[ps [$end target_clk_delay]] - ($reference - $edge_time)}]
        lappend limit [format "capture clock %+.0f ps from launch" $skew]
    }
    set limit [concat $notes $limit]

    list $group [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [ps [$end slack]] [ps [$end data_arrival_time]] $depth [join $limit ", "]
}

proc worst_paths {group options corner side count} {
    set ends [find_timing_paths {*}$options -path_delay $side -corner $corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { fail "no [expr {$side eq "max" ? "setup" : "hold"}] path in $group at $corner" }
    set rows {}
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        lappend rows [path_row $group $end $corner $side]
    }
    return $rows
}

# MEASURE
# Setup at SS, hold at FF.
foreach corner {ss ff} {
    if {$corner ni $corners} { fail "corner $corner not loaded" }
}
set tables {}
foreach {corner side} {ss max ff min} {
    set rows [worst_paths clk_core [list -path_group clk_core] $corner $side $core_count]
    set groups [both_checks_groups]
    if {$side eq "max"} { set groups [concat $groups [setup_only_groups]] }
    foreach group $groups {
        lassign $group label options
        set rows [concat $rows [worst_paths $label $options $corner $side 1]]
    }
    set worst [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} { fail "no path at $corner" }
    lappend tables [list $corner $side $rows [path_row "worst of all groups" $worst $corner $side]]
}

# FRAGMENT
proc cell_text {text} {
    if {$text eq ""} { return "" }
    return "``$text``"
}

lassign [run_stamp] commit date
set fragment [open $out_dir/timing_record.rst w]
puts $fragment "Measured on commit $commit, $date, from [file tail $def_file] with parasitics $parasitics_note."
puts $fragment "Times are in ps. Depth counts the cells after the launching register. A stage is a cell with the"
puts $fragment "wire into it, and its share is of the data delay from the launching clock edge (or the port) to"
puts $fragment "the end point."
set summary {}
foreach table $tables {
    lassign $table corner side rows worst
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $fragment ""
    puts $fragment ".. list-table:: [string totitle $check] at [string toupper $corner]"
    puts $fragment "   :header-rows: 1"
    puts $fragment ""
    foreach heading {group "start point" "end point" "slack" "arrival" "depth" "what limits it"} {
        puts $fragment [format "   %s %s" [expr {$heading eq "group" ? "* -" : "  -"}] $heading]
    }
    foreach row [concat $rows [list $worst]] {
        lassign $row group start end slack arrival depth limit
        puts $fragment "   * - $group"
        puts $fragment "     - [cell_text $start]"
        puts $fragment "     - [cell_text $end]"
        puts $fragment [format "     - %+.1f" $slack]
        puts $fragment [format "     - %.1f" $arrival]
        puts $fragment "     - $depth"
        puts $fragment "     - $limit"
    }
    lappend summary [format "worst %s at %s %+.1f ps" $check [string toupper $corner] [lindex $worst 3]]
}
close $fragment

set result [open $out_dir/timing_record.result w]
puts $result "PASS [join $summary {, }]"
close $result
puts "PASS timing record: [join $summary {, }]"

set check_name lane_table
source scripts/timing_load.tcl

set match_limit 40.0
set lanes {fb_lane[0] fb_lane[1] fb_lane[2] fb_lane[3] fb_lane[4] fb_lane[5] fb_lane[6] fb_frame}

# CAPTURE FLOPS
# Index 7 of the capture registers is the frame lane.
proc capture_flop {edge index} {
    set found {}
    foreach cell [get_cells u_capture.u_fb_rx.lane_*] {
        if {[string first "u_fb_rx.lane_${edge}_q\[$index\]" [get_full_name $cell]] >= 0} { lappend found $cell }
    }
    if {[llength $found] != 1} { fail "expected one capture flop lane_${edge}_q\[$index\], found [llength $found]" }
    set data [get_pins -of_objects [lindex $found 0] -filter "direction == input"]
    foreach pin $data {
        if {[get_property $pin lib_pin_name] eq "D"} { return $pin }
    }
    fail "capture flop lane_${edge}_q\[$index\] has no D pin"
}

# Pin-to-D delay, clock latency at the flop, slack and capture edge of the
# worst path from the port.
proc lane_path {port pin corner side} {
    set ends [find_timing_paths -from [get_ports $port] -to $pin -path_delay $side -corner $corner]
    if {[llength $ends] == 0} { fail "no $side path from $port to [get_full_name $pin] at $corner" }
    set end [lindex $ends 0]
    set launch [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[ps [$end data_arrival_time]] - $launch}]
    set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    list [ps [$end slack]] $data [ps [$end target_clk_delay]] $capture
}

# MEASURE
# Data delay and clock arrival are each taken midway between the late and the
# early analysis, which is the delay without the OCV derate; the derate is in
# the slacks.
set rows {}
set misses {}
set worst_difference 0.0
set worst_setup 1e9
set worst_hold 1e9
set index 0
foreach port $lanes {
    foreach edge {rise fall} {
        set pin [capture_flop $edge $index]
        foreach corner $corners {
            lassign [lane_path $port $pin $corner max] setup data_late clock_early setup_edge
            lassign [lane_path $port $pin $corner min] hold data_early clock_late hold_edge
            if {$setup_edge ne $edge || $hold_edge ne $edge} {
                fail "[get_full_name $pin] captures on $setup_edge/$hold_edge, expected $edge"
            }
            set data [expr {($data_late + $data_early) / 2}]
            set clock [expr {($clock_early + $clock_late) / 2}]
            set difference [expr {$data - $clock}]
            lappend rows [list $port $edge $corner $setup $hold $data $clock $difference]
            if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold [expr {min($worst_hold, $hold)}]
            if {abs($difference) > $match_limit} {
                lappend misses [list [expr {abs($difference) - $match_limit}] \
                    [format "%s %s %s difference %+.1f ps" $port $edge $corner $difference]]
            }
            if {$setup < 0} { lappend misses [list [expr {-$setup}] [format "%s %s %s setup slack %.1f ps" $port $edge $corner $setup]] }
            if {$hold < 0} { lappend misses [list [expr {-$hold}] [format "%s %s %s hold slack %.1f ps" $port $edge $corner $hold]] }
        }
    }
    incr index
}

# TABLE
lassign [run_stamp] commit date
set table [open $out_dir/lane_table.rst w]
puts $table "Measured on commit $commit, $date, from [file tail $def_file] with parasitics $parasitics_note."
puts $table "Times are in ps. The difference is the pin-to-D data delay less the fb_clk arrival at the flop."
puts $table ""
set rule "==============  =====  ======  ===========  ==========  ==========  =============  =========="
puts $table $rule
puts $table [format "%-14s  %-5s  %-6s  %-11s  %-10s  %-10s  %-13s  %s" lane edge corner "setup slack" "hold slack" "data delay" "clock arrival" difference]
puts $table $rule
foreach row $rows {
    lassign $row port edge corner setup hold data clock difference
    puts $table [format "%-14s  %-5s  %-6s  %11.1f  %10.1f  %10.1f  %13.1f  %+10.1f" "``$port``" $edge $corner $setup $hold $data $clock $difference]
}
puts $table $rule
close $table

# VERDICT
set summary [format "worst difference %+.1f ps, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $worst_difference $worst_setup $worst_hold]
set result [open $out_dir/lane_table.result w]
if {[llength $misses]} {
    foreach miss $misses { puts "FAIL lane table: [lindex $miss 1]" }
    set worst [lindex [lsort -real -decreasing -index 0 $misses] 0 1]
    puts $result "FAIL $worst, [llength $misses] misses"
    close $result
    exit 1
}
puts "PASS lane table: $summary"
puts $result "PASS $summary"
close $result

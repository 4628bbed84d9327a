set check_name {fb_clk_tree clk_core_tree}
set ::env(CORNERS) ss
source scripts/timing_load.tcl

set fb_insertion_limit 120.0
set fb_spread_limit 30.0
set core_insertion_limit 350.0
set core_skew_limit 80.0

# SINK LATENCY
# The latency of a sink is taken from the clock edge that it captures on,
# midway between the early and the late arrival, which is the delay without
# the OCV derate.
proc sink_latency {pin clock source_edge} {
    set period [get_property [get_clocks $clock] period]
    set edge_time [expr {$source_edge eq "^" ? 0.0 : $period / 2}]
    set early ""
    set late ""
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $pin_edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [split [$path tag]]
                if {[lindex $tag 3] ne $clock || [lindex $tag 4] ne $source_edge} continue
                if {[string first "(clock prop)" [$path tag]] < 0} continue
                set latency [expr {[ps [$path arrival]] - $edge_time}]
                if {$side eq "min"} {
                    set early [expr {$early eq "" ? $latency : min($early, $latency)}]
                } else {
                    set late [expr {$late eq "" ? $latency : max($late, $latency)}]
                }
            }
            $paths finish
        }
    }
    if {$early eq "" || $late eq ""} { fail "no propagated $clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

# Clock pins of the clock's edge-triggered registers and of the macros that
# it reaches, each with the source edge that it captures on.
proc clock_sinks {clock} {
    set sinks {}
    foreach {option edge} {-rise_clock ^ -fall_clock v} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            dict set sinks [get_full_name $pin] [list $pin $edge]
        }
    }
    foreach cell [macro_cells] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock && direction == input"] {
            if {[lsearch [get_full_name [get_property $pin clocks]] $clock] < 0} continue
            dict set sinks [get_full_name $pin] [list $pin ^]
        }
    }
    return $sinks
}

proc macro_cells {} {
    set cells {}
    foreach master $::macro_masters {
        set cells [concat $cells [get_cells -filter "ref_name == $master"]]
    }
    return $cells
}

proc spread {latencies} {
    set sorted [lsort -real -index 1 $latencies]
    list [lindex $sorted 0] [lindex $sorted end]
}

set report [open $out_dir/clock_report.txt w]
lassign [run_stamp] commit date
puts $report "commit $commit, $date, [file tail $def_file], SS, parasitics $parasitics_note"

# FB_CLK CAPTURE BRANCH
set fb_latencies {}
foreach cell [get_cells u_capture.u_fb_rx.lane_*] {
    set name [get_full_name $cell]
    if {![regexp {u_fb_rx\.lane_(rise|fall)_q\[[0-7]\]} $name -> edge]} continue
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $pin] != 1} { fail "$name has [llength $pin] clock pins" }
    lappend fb_latencies [list $name [sink_latency $pin fb_clk [expr {$edge eq "rise" ? "^" : "v"}]]]
}
if {[llength $fb_latencies] != 16} { fail "expected 16 capture flops, found [llength $fb_latencies]" }
lassign [spread $fb_latencies] fb_first fb_last
set fb_insertion [lindex $fb_last 1]
set fb_spread [expr {[lindex $fb_last 1] - [lindex $fb_first 1]}]
puts $report ""
puts $report "fb_clk at the 16 capture flops"
foreach item [lsort -index 0 $fb_latencies] { puts $report [format "  %-48s %7.1f ps" {*}$item] }
puts $report [format "  insertion %.1f ps (limit %.0f), spread %.1f ps (limit %.0f)" \
    $fb_insertion $fb_insertion_limit $fb_spread $fb_spread_limit]

# CLK_CORE TREE
set core_latencies {}
set macro_pins 0
dict for {name item} [clock_sinks clk_core] {
    lassign $item pin edge
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} { incr macro_pins }
    lappend core_latencies [list $name [sink_latency $pin clk_core $edge]]
}
if {[llength $core_latencies] == 0} { fail "clk_core reaches no sink" }
lassign [spread $core_latencies] core_first core_last
set core_insertion [lindex $core_last 1]
set core_skew [expr {[lindex $core_last 1] - [lindex $core_first 1]}]
puts $report ""
puts $report "clk_core over [llength $core_latencies] sinks ($macro_pins SRAM clock pins)"
puts $report [format "  earliest %-48s %7.1f ps" {*}$core_first]
puts $report [format "  latest   %-48s %7.1f ps" {*}$core_last]
puts $report [format "  insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $core_insertion $core_insertion_limit $core_skew $core_skew_limit]
close $report

# VERDICT
proc verdict {name misses summary} {
    set result [open $::out_dir/$name.result w]
    if {[llength $misses]} {
        puts "FAIL $name: [join $misses {, }]"
        puts $result "FAIL [join $misses {, }]"
    } else {
        puts "PASS $name: $summary"
        puts $result "PASS $summary"
    }
    close $result
    llength $misses
}

set misses {}
if {$fb_insertion > $fb_insertion_limit} { lappend misses [format "fb_clk insertion %.1f ps" $fb_insertion] }
if {$fb_spread > $fb_spread_limit} { lappend misses [format "fb_clk spread %.1f ps" $fb_spread] }
set failed [verdict fb_clk_tree $misses [format "insertion %.1f ps, spread %.1f ps" $fb_insertion $fb_spread]]

set misses {}
if {$core_insertion > $core_insertion_limit} { lappend misses [format "clk_core insertion %.1f ps" $core_insertion] }
if {$core_skew > $core_skew_limit} { lappend misses [format "clk_core skew %.1f ps" $core_skew] }
incr failed [verdict clk_core_tree $misses [format "insertion %.1f ps, skew %.1f ps over %d sinks" \
    $core_insertion $core_skew [llength $core_latencies]]]

exit [expr {$failed ? 1 : 0}]

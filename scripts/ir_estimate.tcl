# A gate-level dump gives the second estimate, which keeps its own result.
set vcd_file [expr {[info exists ::env(VCD)] ? $::env(VCD) : ""}]
set check_name [expr {$vcd_file eq "" ? "ir_estimate" : "ir_estimate_gate"}]
set ::env(CORNERS) tt
source scripts/timing_load.tcl

set supply 0.70
set limit_percent 3.0
set sram_power 3.0e-3
set input_activity 0.2
set register_activity 0.1
set matched_limit 90.0
set source_size 1.6
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "build/power_sources.toml"}]

# VOLTAGE SOURCES
# Each bump point becomes a square the width of the M9 strap.
if {![file exists $sources_file]} { fail "missing $sources_file" }
set stream [open $sources_file]
set points [dict create]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$} $line -> net list]} continue
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $list] {
        if {$layer ne "M9"} { fail "$net source at ($x, $y) is on $layer, not on M9" }
        dict lappend points $net [list $x $y]
    }
}
close $stream
foreach {net voltage} [list VDD $supply VSS 0.0] {
    if {![dict exists $points $net]} { fail "no $net sources in $sources_file" }
    set stream [open $out_dir/${check_name}_$net.vsrc w]
    foreach point [dict get $points $net] {
        puts $stream [join [list {*}$point $source_size $voltage] ,]
    }
    close $stream
    puts "$net: [llength [dict get $points $net]] source points from $sources_file"
}

# ACTIVITY
# Vectorless: inputs toggle 0.2 and register outputs 0.1 times per cycle of
# their own clock. The activity option scales by the fastest clock only, so
# the densities are set directly (transitions per ps).
set core_period [get_property [get_clocks clk_core] period]
set_power_activity -input -density [expr {$input_activity / $core_period}]
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set outputs [all_registers -clock $clock -output_pins]
    if {[llength $outputs] == 0} continue
    set_power_activity -pins $outputs -density [expr {$register_activity / $period}]
}
set activity_note [format "vectorless activity %.1f on inputs and %.1f on register outputs" $input_activity $register_activity]

# Workload: the densities of the activity file replace the vectorless ones on
# every register that it matched and on the data inputs. The other registers
# and the SRAM outputs keep the vectorless figure.
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
if {$activity_file ne ""} {
    if {![file exists $activity_file]} { fail "missing $activity_file" }

    # A file made for other register names would spend an hour on failed
    # lookups, so a sample of its pins is looked up first.
    set stream [open $activity_file]
    set sample {}
    foreach {-> names} [regexp -all -inline {get_pins -quiet \{([^\}]*)\}} [read $stream]] {
        lappend sample {*}$names
        if {[llength $sample] >= 100} break
    }
    close $stream
    set sample [lrange $sample 0 99]
    set sample_found [llength [get_pins -quiet $sample]]
    if {[llength $sample] == 0 || 100.0 * $sample_found / [llength $sample] < $matched_limit} {
        fail [format "%d of the first %d registers matched by %s, under %.0f%%" \
            $sample_found [llength $sample] $activity_file $matched_limit]
    }
    if {[catch {source $activity_file} message]} { fail "$activity_file stopped: $message" }
    foreach name {activity_window_ns activity_registers activity_ports activity_mean_per_cycle activity_pins_found activity_ports_found} {
        if {![info exists $name]} { fail "$activity_file does not set $name" }
    }
    set flops [expr {[llength [all_registers -cells]] - [llength [get_cells -filter "ref_name =~ fake*"]]}]
    set matched_share [expr {100.0 * $activity_pins_found / $flops}]
    puts [format "Activity from %s: %d of %d registers, %d input ports, mean %.4f transitions a register per clk_core cycle" \
        $activity_file $activity_pins_found $flops $activity_ports_found $activity_mean_per_cycle]
    if {$activity_ports_found != $activity_ports} {
        fail "$activity_file names $activity_ports input ports, the layout has $activity_ports_found of them"
    }
    if {$activity_registers != $flops} {
        fail "$activity_file was made from a netlist of $activity_registers registers, the layout has $flops"
    }
    if {$matched_share < $matched_limit} {
        fail [format "%d of %d registers matched by %s (%.1f%%), under %.0f%%" \
            $activity_pins_found $flops $activity_file $matched_share $matched_limit]
    }
    set activity_note [format "workload activity from %.0f to %.0f ns, %d of %d registers matched (%.1f%%)" \
        {*}$activity_window_ns $activity_pins_found $flops $matched_share]
    if {$activity_pins_found < $flops} {
        append activity_note [format ", the rest at %.1f per cycle" $register_activity]
    }
}

# Gate level: the dump of the workload run on the netlist gives every net and
# cell pin its own density, so nothing is propagated through the logic. The
# vectorless figures stay only on pins that the dump does not name.
if {$vcd_file ne ""} {
    if {$activity_file ne ""} { fail "ACTIVITY and VCD both given, the estimate takes one of them" }
    if {![file exists $vcd_file]} { fail "missing $vcd_file" }
    set vcd_scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "workload_gate_dump/tb/dut"}]

    # Window
    set stream [open $vcd_file]
    set unit_ps ""
    set dump_start ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end} $line -> count unit]} {
            set unit_ps [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
        }
        if {[regexp {^#(\d+)\s*$} $line -> dump_start]} break
    }

    # The $dumpoff block at the end sets every variable unknown, which is
    # several MB here, so the last time step is sought further back each try.
    set size [file size $vcd_file]
    set dump_end ""
    for {set back 4000000} {$dump_end eq ""} {set back [expr {4 * $back}]} {
        seek $stream [expr {max(0, $size - $back)}]
        set times [regexp -all -inline -line {^#\d+} [read $stream]]
        if {[llength $times] > 0} { set dump_end [string range [lindex $times end] 1 end] }
        if {$back >= $size} break
    }
    close $stream
    if {$unit_ps eq "" || $dump_start eq "" || $dump_end eq ""} { fail "no timescale or no time steps in $vcd_file" }
    set window_ns [list [expr {$dump_start * $unit_ps / 1e3}] [expr {$dump_end * $unit_ps / 1e3}]]
    if {[lindex $window_ns 1] <= [lindex $window_ns 0]} { fail "empty window in $vcd_file" }

    if {[catch {tee -variable vcd_report [list read_vcd -scope $vcd_scope $vcd_file]} message]} {
        fail "$vcd_file stopped: $message"
    }
    if {![regexp {Annotated (\d+) pin activities} $vcd_report -> vcd_pins]} { fail "no annotation count from read_vcd" }
    report_activity_annotation

    # Coverage of nets and registers
    # Pins of the clock trees take the clocks' activity whatever the dump
    # holds, so those nets are counted apart. The SRAM outputs are reported
    # but left out of the register count.
    set srams [get_cells -filter "ref_name =~ fake*"]
    set sram_outputs [dict create]
    foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
        dict set sram_outputs [get_full_name $pin] 1
    }
    set nets 0
    set nets_found 0
    set clock_nets 0
    set unmatched {}
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "clock"} {
            incr clock_nets
            continue
        }
        incr nets
        if {$origin eq "vcd"} {
            incr nets_found
        } elseif {[llength $unmatched] < 10} {
            lappend unmatched "[get_full_name $pin] ($origin)"
        }
    }
    set flops 0
    set flops_found 0
    set flops_density 0.0
    set sram_found 0
    foreach pin [all_registers -output_pins] {
        lassign [get_property $pin activity] density duty origin
        if {[dict exists $sram_outputs [get_full_name $pin]]} {
            if {$origin eq "vcd"} { incr sram_found }
            continue
        }
        incr flops
        if {$origin eq "vcd"} {
            incr flops_found
            set flops_density [expr {$flops_density + $density}]
        }
    }
    if {$nets == 0 || $flops == 0} { fail "no nets or no register outputs to annotate" }
    set nets_share [expr {100.0 * $nets_found / $nets}]
    set flops_share [expr {100.0 * $flops_found / $flops}]
    puts [format "Activity from %s (%s): %d pins annotated, %d of %d nets (%.1f%%) outside %d clock tree nets, %d of %d register outputs (%.1f%%), %d of %d SRAM outputs" \
        $vcd_file $vcd_scope $vcd_pins $nets_found $nets $nets_share $clock_nets $flops_found $flops $flops_share \
        $sram_found [dict size $sram_outputs]]
    foreach name $unmatched { puts "  not in the dump: $name" }
    if {$flops_found > 0} {
        puts [format "Mean %.4f transitions a register per clk_core cycle" \
            [expr {$flops_density / $flops_found * [sta::time_ui_sta $core_period]}]]
    }
    if {$nets_share < $matched_limit || $flops_share < $matched_limit} {
        fail [format "%d of %d nets (%.1f%%) and %d of %d register outputs (%.1f%%) annotated from %s, under %.0f%%" \
            $nets_found $nets $nets_share $flops_found $flops $flops_share $vcd_file $matched_limit]
    }
    set activity_note [format "gate-level activity from %.0f to %.0f ns, %d of %d nets (%.1f%%) and %d of %d register outputs annotated" \
        {*}$window_ns $nets_found $nets $nets_share $flops_found $flops]
}

# POWER
# Each SRAM draws 3 mW on top of its own Liberty power. A power set on an
# instance replaces its Liberty power in the grid analysis, so each SRAM is
# set to the sum.
set srams [get_cells -filter "ref_name =~ fake*"]
if {[llength $srams] != 9} { fail "expected 9 SRAM instances, found [llength $srams]" }
set scene [sta::cmd_scene]
foreach sram $srams {
    set liberty_sram [lindex [sta::instance_power $sram $scene] 3]
    set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {$liberty_sram + $sram_power}]
}

report_power -digits 6
set design_power [sta::design_power $scene]
set liberty_power [lindex $design_power 3]
set sram_liberty [lindex $design_power 19]
set power_mw [expr {1e3 * ($liberty_power + [llength $srams] * $sram_power)}]
set grid_expected [expr {$liberty_power + [llength $srams] * $sram_power}]
puts [format "Estimated power: %.2f mW (cells %.2f mW, SRAMs %.2f mW from Liberty and %d x %.1f mW on top)" \
    $power_mw [expr {1e3 * ($liberty_power - $sram_liberty)}] [expr {1e3 * $sram_liberty}] [llength $srams] [expr {1e3 * $sram_power}]]

# GRID RESISTANCE
# The platform gives no M8 and M9 resistance. These are the extraction
# rules' values for the minimum width, in the units of the platform's own
# settings.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
set_debug_level PSM resistance 1

# GRID ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops [dict create]
foreach net {VDD VSS} {
    if {[catch {
        set command [list analyze_power_grid -net $net -corner tt -vsrc $out_dir/${check_name}_$net.vsrc]
        if {[info exists ::env(VOLTAGE_DIR)]} { lappend command -voltage_file $::env(VOLTAGE_DIR)/${check_name}_$net.csv }
        tee -variable grid_report $command
    } message]} {
        fail "$net analysis stopped: $message"
    }
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $grid_report -> drop]} { fail "no $net drop in the analysis report" }
    if {![regexp {Total power\s*:\s*(\S+)\s*W} $grid_report -> grid_power]} { fail "no $net power in the analysis report" }
    if {abs($grid_power - $grid_expected) > 0.01 * $grid_expected} {
        fail [format "$net analysis took %.2f mW, not %.2f mW" [expr {1e3 * $grid_power}] [expr {1e3 * $grid_expected}]]
    }
    dict set drops $net [expr {100.0 * abs($drop) / $supply}]
}

# RESULT
set verdict PASS
dict for {net percent} $drops {
    if {$percent > $limit_percent} { set verdict FAIL }
}
set line [format "%s VDD %.2f%% VSS %.2f%% of %.2f V at %.1f mW (estimate: %s, SRAMs at %.0f mW)" \
    $verdict [dict get $drops VDD] [dict get $drops VSS] $supply $power_mw $activity_note [expr {1e3 * $sram_power}]]
puts $line
set result [open $out_dir/$check_name.result w]
puts $result $line
close $result
exit [expr {$verdict eq "PASS" ? 0 : 1}]

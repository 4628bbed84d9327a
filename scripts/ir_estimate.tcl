set check_name ir_estimate
set ::env(CORNERS) tt
source scripts/timing_load.tcl

set supply 0.70
set limit_percent 3.0
set sram_power 3.0e-3
set input_activity 0.2
set register_activity 0.1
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
    set stream [open $out_dir/ir_estimate_$net.vsrc w]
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
        set command [list analyze_power_grid -net $net -corner tt -vsrc $out_dir/ir_estimate_$net.vsrc]
        if {[info exists ::env(VOLTAGE_DIR)]} { lappend command -voltage_file $::env(VOLTAGE_DIR)/ir_estimate_$net.csv }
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
set line [format "%s VDD %.2f%% VSS %.2f%% of %.2f V at %.1f mW (estimate: vectorless activity %.1f on inputs and %.1f on register outputs, SRAMs at %.0f mW)" \
    $verdict [dict get $drops VDD] [dict get $drops VSS] $supply $power_mw $input_activity $register_activity [expr {1e3 * $sram_power}]]
puts $line
set result [open $out_dir/ir_estimate.result w]
puts $result $line
close $result
exit [expr {$verdict eq "PASS" ? 0 : 1}]

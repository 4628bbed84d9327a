source flow/common.tcl
load_design $build/place/$top.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domain [dict create]
foreach inst $flops {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "cannot trace the clock of [$inst getName]" }
    dict lappend domain $port $inst
}

# A synchronizer's first stage reads a flop of another domain straight.
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[dict exists $domain_of [$source getName]]} {
        return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    return 0
}
set domain_of [dict create]
dict for {port insts} $domain {
    foreach inst $insts { dict set domain_of [$inst getName] $port }
}

# ORDER BY LOCATION
# Flops are taken along rows of 5 um bands, in alternate directions, so
# neighbours in a chain are neighbours on the die.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / 5000}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Falling-edge flops go first, next to scan_in, so that no rising-edge flop
# feeds a falling-edge one in shift.
proc falling_first {insts} {
    set falling {}
    set rising {}
    foreach inst $insts {
        if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    concat $falling $rising
}

# CHAINS
# Seventeen chains share clk_core; the other clocks get one each.
set chains {}
set core_flops [serpentine [dict get $domain clk_core]]
set core_chains 17
set count [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $count / $core_chains}]
    set last [expr {($index + 1) * $count / $core_chains - 1}]
    lappend chains clk_core [falling_first [lrange $core_flops $first $last]]
}
foreach port {fb_clk clk_tx pclk} {
    lappend chains $port [falling_first [serpentine [dict get $domain $port]]]
}

# STITCH
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

set chain_file [open $build/scan_chains.txt w]
set index 0
foreach {port insts} $chains {
    # No chain may end on a synchronizer's first stage.
    set last [expr {[llength $insts] - 1}]
    if {[first_stage [lindex $insts $last] $domain_of]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![first_stage [lindex $insts $other] $domain_of] &&
                [[[lindex $insts $other] getMaster] getName] eq [[[lindex $insts $last] getMaster] getName]} break
        }
        if {$other < 0} { error "chain $index has only synchronizer stages to end on" }
        set moved [lindex $insts $last]
        lset insts $last [lindex $insts $other]
        lset insts $other $moved
    }

    set previous [port_net scan_in\[$index\]]
    foreach inst $insts {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the tie cell gives way to the last flop.
    set out_term [$block findBTerm scan_out\[$index\]]
    set tie_net [$out_term getNet]
    foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $out_term disconnect
    odb::dbNet_destroy $tie_net
    $out_term connect $previous

    puts $chain_file "chain $index $port [llength $insts]"
    foreach inst $insts {
        puts $chain_file "  [$inst getName]"
    }
    incr index
}
close $chain_file
puts "stitched $index chains"

# The stitched design must leave no endpoint or port untimed.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup is not clean after stitching"
}

save_stage scan_stitch
write_verilog -remove_cells [list $tap_master] $build/scan_stitch/$top.v
